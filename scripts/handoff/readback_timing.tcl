source [file join [file dirname [info script]] session.tcl]
set mode $::env(HANDOFF_MODE)

# NETLIST, PARASITICS AND CONSTRAINTS
read_verilog $views/$level.v
link_design $level
read_spef $views/${level}_$corner.spef
read_sdc $views/${level}_${mode}_$corner.sdc

set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
puts "clocks: $clocks"
if {![llength $clocks]} {
  error "$level $mode: the SDC defines no clock"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_checks -path_delay min_max -digits 1 -format full_clock_expanded

# TIMING MODEL
# The model is read after the netlist is linked, because it names a cell
# after the netlist's top module. Every port must be one of its pins.
read_liberty $views/${level}_$corner.lib
set missing {}
foreach port [lmap port [get_ports *] {get_full_name $port}] {
  if {![llength [get_lib_pins -quiet ${level}_$corner/$level/$port]]} {
    lappend missing $port
  }
}
puts "model pins missing: [llength $missing] [lrange $missing 0 4]"
if {[llength $missing]} {
  error "$level: the $corner model lacks [llength $missing] ports"
}
puts "READ BACK: $level $corner $mode"
