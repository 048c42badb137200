source flow/slice/trim_common.tcl
read_db build/wpf_slice/eco.odb
set block [ord::get_db_block]

# BEFORE
extract build/wpf_slice/eco.odb trim_before
read_sdc $sdc
time_in_budget $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
time_in_figures before

# EARLY TIME_IN LEAVES
# The time_in leaves aim 20 ps before the mean, and in slice_route_12 the
# earliest of them put time_now[9] 41.9 ps before it at sign-off, over the
# port window of 41.65 ps. A leaf whose earliest register lies more than
# 39 ps before the mean at slow moves to the next slower threshold flavour
# (LVT to RVT, SLVT to LVT), which keeps its footprint and its wires.
proc leaf_early {leaf means} {
  set earliest 1e30
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising clk slow]} continue
    set earliest [expr {min($earliest, [dict get $rising clk slow] - [dict get $means slow])}]
  }
  sta::time_sta_ui $earliest
}
lassign [::clock_arrival::measure clk] - - means
set slower {SL L L R}
foreach inst [$block getInsts] {
  set leaf [$inst getName]
  if {![string match time_in_leaf_* $leaf] || [string match *_feed* $leaf]} continue
  set before [leaf_early $leaf $means]
  if {$before == 1e30 || $before >= -39.0} continue
  if {![regexp {^(.*_ASAP7_75t)_(SL|L)$} [[$inst getMaster] getName] -> base flavour]} continue
  $inst swapMaster [[ord::get_db] findMaster ${base}_[dict get $slower $flavour]]
  puts [format "time_in leaf %s: earliest register %.1f ps before the mean at slow, %.1f ps as %s" \
    $leaf [expr {-$before}] [expr {-[leaf_early $leaf $means]}] [[$inst getMaster] getName]]
}
time_in_figures "early leaves slowed"

# HOLD BUFFERS OUT
# The ECO sizes each time_in path on the wires of the route stage, and its
# full route then changes them: in slice_route_12 time_now[37] came out at
# -6.1 ps of setup at slow in the stage (-16.8 ps at sign-off) with +40.7 ps
# of hold at fast. On a path that misses setup, the hold buffer nearest the
# register is taken out while the hold left stays above 10 ps, and the net
# that joins its two sides is routed again.
set setup_floor 12.0
set hold_floor 10.0
set removed {}
set trimmed_ends [dict create]
foreach end [time_in_endpoints] {
  set pin [get_pins $end]
  for {set count 0} {$count < 4} {incr count} {
    set setup [time_in_slack $pin slow max]
    set hold [time_in_slack $pin fast min]
    if {$setup >= $setup_floor} break
    set buffer ""
    foreach inst [lreverse [time_in_path_cells $end]] {
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [string match "time_in_hold_*" [$inst getName]]} {
        set buffer $inst
        break
      }
    }
    if {$buffer eq ""} break
    # One SLVT BUFx2 is about 10 ps at fast, with the early derate.
    if {$hold - 12.0 < $hold_floor} break
    set name [$buffer getName]
    remove_buffers [list $name]
    if {[$block findInst $name] ne "NULL"} {
      error "$name was not removed"
    }
    lappend removed $name
    dict set trimmed_ends $end 1
  }
}
puts "time_in hold buffers removed: [llength $removed] ([join $removed { }])"
# A second removal on a path can delete the net that the first one joined,
# so the nets are looked up once all buffers are out.
set rejoined [dict create]
dict for {end -} $trimmed_ends {
  set joined [get_nets -of_objects [get_pins $end]]
  dict set rejoined [get_full_name $joined] [sta::sta_to_db_net $joined]
}
time_in_figures "buffers out (estimate)"

# ROUTE
# The joined nets get new guides, then every signal wire is removed and the
# whole slice is routed again on its guides, as in the ECO stage: a route of
# the joined nets alone, around the wires of all others, stops on pins
# without an access point (DRT-1231). Threshold changes keep every
# footprint and pin shape, so with no hold buffer out the routed wires stay
# as they are.
if {[llength $removed]} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.15
  dict for {name net} $rejoined {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  global_route -allow_congestion -verbose
  set rerouted 0
  foreach net [$block getNets] {
    if {![repair_routable $net]} continue
    if {![llength [$net getGuides]]} {
      error "[$net getName] has no route guide for the full detailed route"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "wires removed for the full detailed route: $rerouted"
  file delete $reports/trim_drc.rpt
  repair_detailed_route $reports/trim_drc.rpt 40
  lassign [repair_read_report $reports/trim_drc.rpt] violations
  puts "router violations after the trim: $violations"
  set route full
} else {
  puts "no hold buffer removed: the route is kept"
  set route kept
}

# The route takes over an hour, so it is saved as a stage of its own with
# the report of its violations, and the repair stage (trim_repair.tcl)
# starts from it, each of its rounds in a session of its own.
# trim_route.txt tells that stage whether this one routed.
set status [open $reports/trim_route.txt w]
puts $status $route
close $status
save_stage build/wpf_slice/trim_route.odb
