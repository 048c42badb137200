source [file join [file dirname [info script]] session.tcl]
read_design

# The project's SDC takes its port references from sign-off's clock procedures,
# which measure the clock tree at the session's one corner. The written SDC
# holds the register they chose at this corner by name, so that it reads
# without them.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set sdc $views/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc.partial
file rename -force $sdc.partial $sdc
