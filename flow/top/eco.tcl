set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set build $::env(TOP_BUILD)
set threads $::env(TOP_THREADS)
set eco_dir $build/eco
set reports $build/reports
file mkdir $eco_dir $reports
set started [clock seconds]

open_stage $build/route.odb
set_thread_count $threads
set block [ord::get_db_block]

proc elapsed {} {
  format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]
}

# PARASITICS
# Extraction drops the router's patches from the database in memory, so it
# runs on a saved database in a second session, and this session reads the
# SPEF at both corners.
set extract_script [file normalize flow/common/extract_session.tcl]
proc extract {odb name} {
  global eco_dir threads extract_script
  set spef [file normalize $eco_dir/$name.spef]
  file delete $spef
  if {[catch {exec env EXTRACT_ODB=[file normalize $odb] EXTRACT_SPEF=$spef \
      openroad -exit -no_init -threads $threads $extract_script > $eco_dir/extract_$name.log 2>@1} message]
      || ![file exists $spef]} {
    error "extraction of $odb failed, see $eco_dir/extract_$name.log: $message"
  }
  return $spef
}

proc read_routed {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# FIGURES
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
  foreach corner {slow fast} {
    set line [format "%s %s: top registers %.1f ps, slice pins" $label $corner [mean_clock_arrival clk $corner]]
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      append line [format " %.1f" [pin_arrival $slice/clk $corner]]
    }
    puts $line
  }
}

proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  sta::time_sta_ui [dict get $times clk $corner]
}

# FLAT CLOCK LEVELS
# The project's own check times the top netlist and four copies of the slice
# netlist with their parasitics, one corner a session. It fails while a
# slice is outside the window, so its table is read and judged here.
set slice_run $eco_dir/flat_slice
file mkdir $slice_run/layout $slice_run/parasitics
proc link_file {link target} {
  file delete $link
  file link -symbolic $link [file normalize $target]
}

proc clock_levels {name spef} {
  global eco_dir slice_run
  set top_run $eco_dir/flat_$name
  file mkdir $top_run/layout $top_run/parasitics
  write_verilog $top_run/layout/final.v
  foreach stem {SS FF} {
    link_file $top_run/parasitics/$stem.spef $spef
  }
  set jobs {}
  foreach corner {slow fast} {
    lappend jobs "FLAT_CORNER=$corner FLAT_TOP_RUN=$top_run FLAT_SLICE_RUN=$slice_run\
      FLAT_OUT=$eco_dir/flat_liberty_$corner sta -no_splash -exit scripts/check_clock_levels.tcl 2>&1\
      | grep -v '^Warning' > $top_run/clock_levels_$corner.log"
  }
  catch {exec sh -c "[join $jobs { & }] & wait"}

  set levels {}
  foreach corner {slow fast} {
    set source [open $top_run/clock_levels_$corner.log]
    while {[gets $source line] >= 0} {
      if {[regexp {^(top|u_slice[0-3])\s+\d+\s+\S+\s+(\S+)\s+\S+\s+(\S+)$} $line -> level mean offset]} {
        dict set levels $corner $level $offset
        if {$level eq "top"} {
          dict set levels $corner mean $mean
        }
      }
    }
    close $source
    foreach level {mean u_slice0 u_slice1 u_slice2 u_slice3} {
      if {![dict exists $levels $corner $level]} {
        error "no clock level table for $level at $corner, see $top_run/clock_levels_$corner.log"
      }
    }
    set line [format "%s clock levels %s: top mean %.1f ps, slices" $name $corner [dict get $levels $corner mean]]
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      append line [format " %+.1f" [dict get $levels $corner $slice]]
    }
    puts "$line ps from it"
  }
  return $levels
}

# SNAPSHOT
# Masters, locations and connections before any edit, to find the cells to
# legalize and the nets to route again.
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

set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[routable $net]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# BEFORE
set slice_spef [file normalize $eco_dir/slice.spef]
file delete $slice_spef
if {[catch {exec env EXTRACT_ODB=[file normalize $::env(SLICE_ODB)] EXTRACT_SPEF=$slice_spef \
    openroad -exit -no_init -threads $threads $extract_script > $eco_dir/extract_slice.log 2>@1} message]
    || ![file exists $slice_spef]} {
  error "extraction of the slice failed, see $eco_dir/extract_slice.log: $message"
}
link_file $slice_run/layout/final.v $::env(SLICE_NETLIST)
foreach stem {SS FF} {
  link_file $slice_run/parasitics/$stem.spef $slice_spef
}

set route_spef [extract $build/route.odb route]
read_routed $route_spef
report_figures before
set before_levels [clock_levels before $route_spef]
puts "measured before the ECO: [elapsed]"

# SLICE CLOCK FEEDS
# Each slice pin is fed by a BUFx12 beside a tap of the register tree. The
# clock tree stage chose those taps on placement estimates of the feed
# wires, which the routed wires beat by 40 to 60 ps at slow, so the slice
# registers see the clock early. A chain of delay buffers goes between the
# tap and the feed buffer. The buffers scale from slow to fast by about 0.6
# while the slices need from 0.45 to 0.85 of their slow shift at fast, so no
# chain puts all four exactly on the mean at both corners. The chains are
# chosen together, for the smallest spread of the four at the worse corner,
# with every slice at or after the mean and no more than 25 ps after it.
# The delay of each buffer type is measured on placement estimates, which are
# consistent with each other though not with the extracted wires, so only
# their differences are used.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc feed_arrivals {} {
  estimate_parasitics -placement
  set found {}
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    foreach corner {slow fast} {
      dict set found $slice $corner [pin_arrival $slice/clk $corner]
    }
  }
  return $found
}

proc add_feed_delay {feed master name} {
  set block [ord::get_db_block]
  set input [$feed findITerm A]
  set tap_net [$input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set between [odb::dbNet_create $block ${name}_clk]
  $between setSigType CLOCK
  $input disconnect
  $input connect $between
  [$delay findITerm A] connect $tap_net
  [$delay findITerm Y] connect $between
  $delay setLocation {*}[$feed getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}

proc remove_feed_delay {feed delay} {
  set input [$feed findITerm A]
  set tap_net [[$delay findITerm A] getNet]
  set between [[$delay findITerm Y] getNet]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $between
  $input connect $tap_net
}

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set feeds {}
foreach slice $slices {
  set feed [driver_of [[[$block findInst $slice] findITerm clk] getNet]]
  if {$feed eq ""} {
    error "$slice/clk has no driver"
  }
  dict set feeds $slice $feed
  puts "$slice/clk is fed by [$feed getName] ([[$feed getMaster] getName])"
}

# Delay of one buffer of each type ahead of each feed. The three threshold
# flavours scale differently from slow to fast, which widens the choice.
set delay_masters {}
foreach flavour {L R SL} {
  foreach size {2 3 4} {
    lappend delay_masters BUFx${size}_ASAP7_75t_$flavour
  }
}
set start [feed_arrivals]
set trials {}
foreach slice $slices {
  dict set trials $slice [add_feed_delay [dict get $feeds $slice] BUFx4_ASAP7_75t_L clkbuf_eco_trial_$slice]
}
set steps {}
foreach master $delay_masters {
  foreach slice $slices {
    [dict get $trials $slice] swapMaster [[ord::get_db] findMaster $master]
  }
  set times [feed_arrivals]
  foreach slice $slices {
    foreach corner {slow fast} {
      dict set steps $slice $master $corner [expr {[dict get $times $slice $corner] - [dict get $start $slice $corner]}]
    }
    puts [format "%s: one %s adds %.1f ps at slow and %.1f ps at fast" $slice $master \
      [dict get $steps $slice $master slow] [dict get $steps $slice $master fast]]
  }
}
foreach slice $slices {
  remove_feed_delay [dict get $feeds $slice] [dict get $trials $slice]
}

# Chains of up to four buffers, their delays added, kept where they leave the
# slice between 10 ps before and 40 ps after the mean
set all_chains {{}}
set layer {{}}
for {set length 1} {$length <= 4} {incr length} {
  set next {}
  foreach chain $layer {
    set first [expr {[llength $chain] ? [lindex $chain end] : 0}]
    for {set index $first} {$index < [llength $delay_masters]} {incr index} {
      lappend next [concat $chain $index]
    }
  }
  lappend all_chains {*}$next
  set layer $next
}
set all_chains [lmap chain $all_chains {lmap index $chain {lindex $delay_masters $index}}]
set options {}
foreach slice $slices {
  set found {}
  foreach chain $all_chains {
    set offsets {}
    foreach corner {slow fast} {
      set offset [dict get $before_levels $corner $slice]
      foreach master $chain {
        set offset [expr {$offset + [dict get $steps $slice $master $corner]}]
      }
      lappend offsets $offset
    }
    if {[tcl::mathfunc::min {*}$offsets] >= -10.0 && [tcl::mathfunc::max {*}$offsets] <= 40.0} {
      lappend found [list $chain {*}$offsets]
    }
  }
  if {![llength $found]} {
    error "no chain of up to four buffers brings $slice near the mean"
  }
  dict set options $slice $found
}

# For each pair of targets, every slice takes its nearest chain, and the
# pair whose choice scores best is kept.
proc feed_score {choice} {
  set score 0.0
  foreach index {1 2} {
    set offsets [lmap entry $choice {lindex $entry $index}]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set score [expr {max($score, $high - $low + 4.0 * max(0.0, -$low) + 4.0 * max(0.0, $high - 25.0))}]
  }
  return $score
}
set best_score 1e30
for {set slow_target 0} {$slow_target <= 25} {incr slow_target} {
  for {set fast_target 0} {$fast_target <= 25} {incr fast_target} {
    set choice {}
    foreach slice $slices {
      set nearest ""
      set nearest_error 1e30
      foreach option [dict get $options $slice] {
        lassign $option chain slow fast
        set distance [expr {max(abs($slow - $slow_target), abs($fast - $fast_target)) + 0.1 * [llength $chain]}]
        if {$distance < $nearest_error} {
          set nearest_error $distance
          set nearest $option
        }
      }
      lappend choice $nearest
    }
    set score [feed_score $choice]
    if {$score < $best_score} {
      set best_score $score
      set best $choice
    }
  }
}

foreach slice $slices option $best {
  set feed [dict get $feeds $slice]
  set index 0
  foreach master [lindex $option 0] {
    add_feed_delay $feed $master clkbuf_eco_[string range $slice 2 end]_[incr index]
  }
}
set times [feed_arrivals]
foreach slice $slices option $best {
  set line [format "%s: %d delay buffers (%s), expected" $slice [llength [lindex $option 0]] [join [lindex $option 0] { }]]
  foreach corner {slow fast} {
    set shift [expr {[dict get $times $slice $corner] - [dict get $start $slice $corner]}]
    append line [format " %+.1f ps at %s" [expr {[dict get $before_levels $corner $slice] + $shift}] $corner]
  }
  puts $line
}
puts "clock feeds set: [elapsed]"

# TIMING REPAIR
# The repairs run on the extracted wires. The global router is not started
# until they are done, because a repair under its incremental update stopped
# OpenROAD 26Q2 in grt addDirtyNet.
read_routed $route_spef
report_figures "clock feeds"

# The nets that a repair makes or changes are timed on placement estimates,
# which read better than their routes will (on the routed top of run
# top_route_6, setup at slow was +8.6 ps on placement estimates and -365.3 ps
# extracted). The margins stay small all the same: with 20% on slew and
# capacitance, 40 ps on setup and 20 ps on hold, an attempt of run top_eco_1
# added 4,903 cells, and the detailed route of the 11,492 changed nets began
# with 57,974 violations.
# The functional constraints hold scan_en at 0, so its buffer tree has no
# slew in this session, while sign-off checks slew in both modes: six of the
# 17 pins over the limit in run top_route_7 were on that tree, the worst at
# 660 ps. The case is lifted for the slew and load repair only.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
report_figures design
# Setup by sizing first, then with buffers for what is left. In run
# top_route_10 the repair left +10.3 ps on these estimates and the route
# gave -5.2 ps, so setup keeps 20 ps.
repair_timing -setup -skip_buffering -skip_gate_cloning -repair_tns 100 -setup_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 20
report_figures setup
# The HB delay cells are freed for hold, as in the clock tree stage. A repair
# that runs out of buffers leaves its misses to the reports.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Hold keeps 10 ps: this session, with both corners loaded, read +5.0 ps
# at fast where sign-off read -0.4 ps on tap inputs (run top_route_10).
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $dont_use_cells
report_figures repaired
puts "repairs done: [elapsed]"

# LEGALIZATION
# Only new and resized cells move: every other placed cell is locked around
# the detailed placement.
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
set removed_cells [expr {[dict size $masters] + $new_cells - [llength [$block getInsts]]}]
puts "cells: $new_cells new, $resized_cells resized, $removed_cells removed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGED NETS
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

# GLOBAL ROUTE OF THE CHANGED NETS
# The changed nets lose their wires and are routed alone, around the wires
# of all others, which keep their guides. The router's incremental mode is
# not used: started after the edits it rerouted none of them, and started
# before them it would be open during the repairs, where OpenROAD 26Q2 stops
# in grt addDirtyNet.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
}
# Ten congestion iterations, as in the global route stage
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $reports/eco_congestion.rpt
set unguided 0
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided changed nets have no route guide after the global route"
}
puts "global route done: [elapsed]"

# An ECO detailed route can stop on a pin without an access point
# (DRT-1231) on a net that was not edited. The router names the pin in its
# log only, so the log is captured. The nets of that cell lose their wires
# too, and the route runs again.
proc route_details {} {
  global reports
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 24 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    return -code error "$message\n$log"
  }
}
for {set attempt 1} {[catch route_details message]} {incr attempt} {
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
check_antennas -report_file $reports/eco_antennas.rpt
proc violations {file} {
  set source [open $file]
  set count [regexp -all -line {^violation type:} [read $source]]
  close $source
  return $count
}
puts "router violations: [violations $reports/route_drc.rpt] after the route, [violations $reports/eco_drc.rpt] after the ECO"
global_connect
save_stage $build/eco.odb
puts "routed: [elapsed]"

# AFTER
set eco_spef [extract $build/eco.odb eco]
read_routed $eco_spef
report_figures after
set after_levels [clock_levels after $eco_spef]
foreach corner {slow fast} {
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    puts [format "%s %s: %+.1f ps before, %+.1f ps after, from the top's mean" $slice $corner \
      [dict get $before_levels $corner $slice] [dict get $after_levels $corner $slice]]
  }
}
report_stage eco
puts "eco stage: [elapsed]"
