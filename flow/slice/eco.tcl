source flow/common/corners.tcl
source flow/slice/plan.tcl
set sdc constraints/wpf_slice_func.sdc
set ::clock_tree_built 1
open_stage build/wpf_slice/route.odb $sdc

set block [ord::get_db_block]
set reports build/wpf_slice/reports
set_routing_layers -signal M2-M6 -clock M4-M6

# ROUTED PARASITICS
# One extraction serves both corners, read back for each, because a single
# extraction annotates only the first corner of the session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/wpf_slice/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/wpf_slice/eco_routed.spef
}
report_stage eco_before_repair

# REPAIR
# Slew, sizing, buffering and hold cells on the routed parasitics. Buffer removal
# is left out, so that every net whose pins change belongs to an instance
# that is new, resized or moved.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 5 -skip_buffer_removal -max_buffer_percent 2
detailed_placement -max_displacement {20 20}
check_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "nets changed by the repair: [dict size $touched]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# With only the changed nets' wires removed, the detailed route stopped on
# broken connectivity in about 4,000 nets. Every signal wire is removed
# instead, and the nets are routed again from the updated guides.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/wpf_slice/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/wpf_slice/eco_routed.spef
}
report_stage eco
save_stage build/wpf_slice/eco.odb
