source flow/common/corners.tcl
source flow/slice/plan.tcl
source flow/slice/budget.tcl
set sdc constraints/wpf_slice_func.sdc
set ::clock_tree_built 1
read_db build/wpf_slice/route.odb

set block [ord::get_db_block]
set eco_dir build/wpf_slice/eco
set reports build/wpf_slice/reports
file mkdir $eco_dir $reports
set threads 8
set_thread_count $threads

# PARASITICS
# Extraction drops the router's patches from the database that it reads, so
# it runs on the saved database in a session of its own, and this session
# reads the SPEF at both corners.
proc extract {odb name} {
  global eco_dir threads
  set spef [file normalize $eco_dir/$name.spef]
  file delete $spef
  if {[catch {exec env EXTRACT_ODB=[file normalize $odb] EXTRACT_SPEF=$spef \
      openroad -exit -no_init -threads $threads flow/common/extract_session.tcl \
      > $eco_dir/extract_$name.log 2>@1} message] || ![file exists $spef]} {
    error "extraction of $odb failed, see $eco_dir/extract_$name.log: $message"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc negative_total {corner side} {
  sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
}

proc report_figures {label} {
  puts [format "%s: setup at slow %.1f ps (total %.1f ps), hold at fast %.1f ps (total %.1f ps), hold at slow %.1f ps, slew violations %d" \
    $label [slack slow max] [negative_total slow max] [slack fast min] [negative_total fast min] \
    [slack slow min] [sta::max_slew_violation_count]]
}

# BEFORE
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before the extracted wires, it
# picked one that put time_in hold at -31.0 ps where sign-off read -18.5 ps
# (run slice_eco_2), so it is read after them.
extract build/wpf_slice/route.odb route
read_sdc $sdc
time_in_budget $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
report_figures before
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/eco_before_setup_ends.rpt

# THRESHOLD SWAP
# Setup is repaired on the extracted wires by moving cells on the failing
# paths to a faster threshold flavour alone, RVT to LVT and LVT to SLVT. The
# three flavours share each cell's footprint and pins, so the routed wires
# stay as they are and no net is routed again. A repair that also sized and
# buffered took setup to +10.2 ps here, but the detailed route of its 395
# nets stopped improving at 2,670 violations, and the resizer's own swap
# stopped OpenROAD 26Q2 in grt addDirtyNet (runs/slice_eco_1.rst). The
# cells are swapped here through the database, one step a round, with the
# clock gates left alone.
# A time_in path that meets setup is left to the time_in step below.
proc failing_cells {margin} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    if {[string match time_in* [get_full_name [get_property $path startpoint]]] && [get_property $path slack] >= 0} continue
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set slash [string last / $name]
      if {$slash > 0} {
        dict set cells [string range $name 0 [expr {$slash - 1}]] 1
      }
    }
  }
  dict keys $cells
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set faster {R L L SL}
for {set round 1} {$round <= 8} {incr round} {
  if {[slack slow max] >= 10.0} break
  set moved 0
  foreach name [failing_cells 10.0] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    # Clock gates would move the clock of their branch
    if {[string match ICG* $master]} continue
    if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base flavour]} continue
    set target [[ord::get_db] findMaster ${base}_[dict get $faster $flavour]]
    if {$target eq "NULL"} continue
    $inst swapMaster $target
    incr moved
  }
  report_figures "swap round $round, $moved cells"
  if {!$moved} break
}

# Every changed cell must keep its footprint.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "the threshold swap added $name"
  }
  set before [dict get $masters $name]
  set after [$inst getMaster]
  if {$before eq $after} continue
  if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
    error "$name changed footprint from [$before getName] to [$after getName]"
  }
  foreach mterm [$before getMTerms] {
    if {[$after findMTerm [$mterm getName]] eq "NULL"} {
      error "$name lost pin [$mterm getName] in [$after getName]"
    }
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "the threshold swap removed cells"
}
puts "threshold swap: $swapped cells"

# ROUTED REPAIR
# What the swap cannot reach is hold: the time_in window, shift mode, and
# the margin that the slice needs inside the top. Hold cells are added on
# the extracted wires, legalized around every other placed cell, and only
# the nets they change are routed again. The result is kept only if the
# route ends clean, and the swapped database stands otherwise. A slew repair
# here (repair_design) put a repeater on a 120 um net across the bank row,
# and the route of that attempt stopped improving at 238 violations, most
# of them on the repeater's new net.
save_stage build/wpf_slice/eco_swapped.odb

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc routable {net} {
  expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}

set connections [dict create]
foreach net [$block getNets] {
  if {[routable $net]} {
    dict set connections [$net getName] [net_pins $net]
  }
}
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

source flow/slice/time_in.tcl
time_in_to_slvt 3.0 3.0
report_figures "time_in paths in SLVT"

# Hold keeps 6 ps for the slice inside the top: flat at FF, with the top's
# clock feed at the slice's clock pin, hold inside the slices of run
# top_route_9 was 4.8 ps short on paths that the slice alone passed.
repair_timing -hold -hold_margin 6 -setup_margin 5 -max_buffer_percent 2
report_figures "hold repair"

# Shift mode holds scan_en at 1, where the flops' data pins keep a longer
# hold than in the main mode: sign-off's shift mode missed hold by 2.2 ps at
# FF on four cfg inputs that the main mode passes (run slice_eco_2). The
# shift constraints are read for a hold repair of their own, and the main
# mode is read again after it. With both corners loaded the reference
# register differs from sign-off's, which reads one corner a session: this
# session read +3.5 ps on those paths where sign-off read -2.2 ps, so the
# repair keeps 8 ps.
read_sdc constraints/wpf_slice_shift.sdc
repair_timing -hold -hold_margin 8 -max_buffer_percent 1
report_figures "shift hold repair (shift mode)"
read_sdc $sdc
time_in_budget $sdc
report_figures "shift hold repair"

set new_cells 0
set resized_cells 0
set locked {}
set edited [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr new_cells
    dict set edited $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized_cells
    dict set edited $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "cells: $new_cells new, $resized_cells resized"
# In release_1 the route of this repair stopped twice on a pin without an
# access point (DRT-1231) and ended with 185 violations over the slice. New
# and resized cells keep a site clear on either side, so that they take no
# access from the pins beside them.
dict for {name -} $edited {
  dpl::set_padding_inst [$block findInst $name] 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# A net is routed again when its pins changed, or when a cell on it was
# added, resized or moved.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $edited $name] && [dict get $locations $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [routable $net]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![routable $net]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
puts "nets to route again: [dict size $changed]"

# Layers and adjustment as in the global route stage
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.15
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
}
global_route -allow_congestion -verbose -congestion_report_file $reports/eco_congestion.rpt

# FULL DETAILED ROUTE
# The route of the changed nets alone, around the wires of all others,
# stopped three times on a pin without an access point (DRT-1231, on the
# SE pins of a staging register and of time_now[22]) and began again each
# time with 3,800 to 4,100 violations (run slice_route_12, 584 nets). Every
# signal wire is removed and the whole slice is routed again on its guides,
# which the global routes kept for the unchanged nets, as the top's ECO
# does. The route stage needed about 30 iterations to come down to its
# last two violations, so this route may take 40.
set rerouted 0
foreach net [$block getNets] {
  if {![routable $net] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    error "[$net getName] has no route guide for the full detailed route"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "wires removed for the full detailed route: $rerouted"

# An ECO detailed route can stop on a pin without an access point
# (DRT-1231), on a net that was not edited: slice_eco_2 stopped so on a port
# queue register's SE pin. The router names the pin in its log only, so the
# log is captured. The nets of that cell lose their wires too, and the route
# runs again.
proc route_details {{iterations 24}} {
  global reports
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $iterations -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    return -code error "$message\n$log"
  }
}
for {set attempt 1} {[catch {route_details 40} message]} {incr attempt} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
  if {$attempt > 3 || ![llength $pins]} {
    error "detailed route failed: $message"
  }
  set again 0
  foreach {- pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "detailed route failed on $pin, whose cell is not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [routable $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr again
      }
    }
    puts "detailed route stopped at $pin: wires removed from the nets of its cell"
  }
  puts "attempt $attempt: wires removed from $again more nets"
}

set unrouted 0
foreach net [$block getNets] {
  if {[routable $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires after the detailed route"
}
set source [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
puts "router violations after the ECO: $violations"
global_connect
save_stage build/wpf_slice/eco_repaired.odb

# The route stage may leave a few violations of its own (two on M3 beside
# supply via stacks in slice_route_12, which routing their nets again did
# not clear). The repair is kept when its route leaves no more than that.
set source [open $reports/route_drc.rpt]
set route_violations [regexp -all -line {^violation type:} [read $source]]
close $source
puts "router violations left by the route stage: $route_violations"
if {$violations <= $route_violations} {
  file rename -force build/wpf_slice/eco_repaired.odb build/wpf_slice/eco.odb
  puts "routed repair kept"

  # AFTER
  extract build/wpf_slice/eco.odb eco
  read_sdc $sdc
  time_in_budget $sdc
  report_figures after
} else {
  file rename -force build/wpf_slice/eco_swapped.odb build/wpf_slice/eco.odb
  puts "routed repair not kept: the swapped database stands, and the reports below time the repaired one"
}
file delete build/wpf_slice/eco_swapped.odb build/wpf_slice/eco_repaired.odb

# TIME_IN WINDOW
time_in_window $reports/eco_time_in_window.rpt
report_stage eco
