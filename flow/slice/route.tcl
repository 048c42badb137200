source flow/common/corners.tcl
source flow/slice/plan.tcl
set sdc constraints/wpf_slice_func.sdc
set ::clock_tree_built 1
open_stage build/wpf_slice/groute.odb $sdc

set block [ord::get_db_block]
set reports build/wpf_slice/reports
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6

# DETAILED ROUTE
# In slice_route_11 one M3 spacing violation stayed from the 41st iteration
# on, and the 53rd iteration had not ended after an hour and a half. The
# route stops at the 40th iteration, the nets named in what is left lose
# their wires, and those nets are routed again on their guides.
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 40 -verbose 1

proc violation_nets {report} {
  set source [open $report]
  set text [read $source]
  close $source
  set nets [dict create]
  # Names keep the escapes of the database, so they are not read as a list.
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  list [regexp -all -line {^violation type:} $text] $nets
}

for {set round 1} {$round <= 3} {incr round} {
  lassign [violation_nets $reports/route_drc.rpt] violations nets
  puts "route round $round: $violations violations on [dict size $nets] nets"
  if {!$violations} break
  if {![dict size $nets]} {
    error "$violations route violations name no signal net"
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 24 -verbose 1
}
lassign [violation_nets $reports/route_drc.rpt] violations nets
puts "router violations after the route: $violations"

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing.
check_antennas -report_file $reports/route_antennas.rpt

save_stage build/wpf_slice/route.odb
