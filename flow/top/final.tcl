set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set build $::env(TOP_BUILD)
open_stage $build/swapped.odb

# FILL
# Fillers go in after the detailed route, which is saved first, and each
# threshold flavour needs fillers of its own implant.
filler_placement [concat {*}[lmap flavour {R L SL} {list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour}]]
check_placement
global_connect

# The database and the DEF are written before extraction, which would drop the
# router's patches.
write_db $build/final.odb.partial
write_def $build/final.def
write_verilog $build/final.v
file rename -force $build/final.odb.partial $build/final.odb

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef

# Timed on the in-session extraction, the slow corner read pin loads alone
# (0.5 fF on a net of one load) and setup at -30.1 ps where the swap stage
# read +5.3 ps on the same wires. The written SPEF is read back at each
# corner, with the port budgets of each corner as in sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
source flow/top/budget.tcl
core_budgets_by_corner $::env(TOP_SDC)
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_stage final
