set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set build $::env(TOP_BUILD)
open_stage $build/route.odb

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
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_stage final
