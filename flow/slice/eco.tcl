source flow/common/corners.tcl
source flow/slice/plan.tcl
set sdc constraints/wpf_slice_func.sdc
set ::clock_tree_built 1
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/wpf_slice/route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "build/wpf_slice/eco.odb"}]
open_stage $eco_input $sdc

set block [ord::get_db_block]
set reports [expr {[info exists ::env(ECO_REPORTS)] ? $::env(ECO_REPORTS) : "build/wpf_slice/reports"}]
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6

# ROUTED PARASITICS
# One extraction serves both corners, read back for each, because a single
# extraction annotates only the first corner of the session.
proc extract_both {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
extract_both build/wpf_slice/eco_before.spef
report_stage eco_before_repair

# REPAIR
# Slew, sizing, buffering and hold cells on the routed parasitics, without
# buffer removal or pin swaps, so that every net whose pins change belongs to
# a cell that is new or resized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 5 -skip_buffer_removal -max_buffer_percent 2

# LEGALIZATION
# Only new and resized cells move: every other placed cell is locked while
# the detailed placer runs, and released after. In the first ECO run the
# placer moved neighbours too, and the route then broke on about 4,000 nets.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set touched [dict create]
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} continue
    incr resized
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "ECO: $new_cells new cells, $resized changed, [dict size $touched] nets to route again"

# The touched nets lose their detailed wires and get new guides.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect

# DETAILED ROUTE
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# REPORTS
extract_both build/wpf_slice/eco_routed.spef
report_stage eco
save_stage $eco_output
