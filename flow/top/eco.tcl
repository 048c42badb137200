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
source flow/top/budget.tcl
core_budgets_by_corner $::env(TOP_SDC)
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
proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

# PORT REGISTER LEAVES
# Routed, the band's leaves spread twice as wide as the tree stage's
# estimate: in release_1 the port registers lay from 49.6 ps before to 41.4 ps
# after the mean at slow on the extracted wires (-18.2 to +27.5 ps at the tree
# stage), and sign-off's port skew failed on 333 of them, the early leaves at
# the foot of the spine. A leaf whose port registers lie more than 25 ps
# before the mean gets up to two delay buffers ahead of its leaf buffer,
# chosen from measured steps to bring it nearest 5 ps before the mean. The
# late leaves are left alone. In scratch on the routed top of release_1, 23
# early leaves took delays, and the port registers were then expected from
# 28.2 ps before to 36.3 ps after the mean. Feeding the 21 late leaves from
# one level higher as well loaded the nets above them, and the latest was
# then expected 40.6 ps after it.
set port_registers {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -from [get_ports {tap_valid* tap_addr* tap_be* tap_wdata* tap_rdata*}]] {
  lappend port_registers [get_full_name [[get_property $path endpoint] instance]]
}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -to [get_ports {tap_ready* trace_* trig_out}]] {
  lappend port_registers [get_full_name [[get_property $path startpoint] instance]]
}
set port_registers [lsort -unique $port_registers]

proc leaf_offsets {leaves} {
  set means {}
  foreach corner {slow fast} { dict set means $corner [mean_clock_arrival clk $corner] }
  set found [dict create]
  dict for {name pins} $leaves {
    foreach corner {slow fast} {
      set total 0.0
      foreach pin $pins { set total [expr {$total + [pin_arrival $pin $corner]}] }
      dict set found $name $corner [expr {$total / [llength $pins] - [dict get $means $corner]}]
    }
  }
  return $found
}

read_routed $route_spef

# CLOCK GATE ENABLES
# The top's clock gates are ICGx1 of regular threshold, as the RTL gives
# them, and their enable setup at slow is 75 ps. In run top_route_12 the
# top alone read +28.5 ps of setup on the register port's command gate,
# whose enable comes from u_slice3's clear engine, and flat timing read
# -2.3 ps on the same path. A top clock gate whose enable keeps less than
# 60 ps of setup moves to super-low threshold, which keeps its footprint:
# in scratch on that route it took the command gate to +63.3 ps and the
# read data gate from +37.7 to +65.2 ps, with enable hold above 150 ps.
set gate_swaps 0
foreach cell [get_cells -hierarchical *] {
  if {![regexp {^(ICG.*_ASAP7_75t)_(L|R)$} [get_property $cell ref_name] -> base]} continue
  set enable [get_pins [get_full_name $cell]/ENA]
  set before [get_property $enable slack_max]
  if {$before >= 60.0} continue
  [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster ${base}_SL]
  incr gate_swaps
  puts [format "clock gate %s: enable setup %.1f -> %.1f ps as %s" [get_full_name $cell] $before \
    [get_property $enable slack_max] ${base}_SL]
}
puts "clock gates to super-low threshold: $gate_swaps"

set port_leaves [dict create]
foreach cell $port_registers {
  set pin [get_pins -quiet $cell/CLK]
  if {$pin eq ""} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  dict lappend port_leaves [$driver getName] [get_full_name $pin]
}
set routed_offsets [leaf_offsets $port_leaves]

# LATE PORT LEAVES
# In run top_route_12 sign-off's port skew failed at 46.7 ps after the mean
# at slow, on 229 registers of the 15 leaves at the band's west end. All of
# them hang from one branch buffer (clkbuf_5_2_0_clk_regs) whose net runs
# 60 um along the band to 17 leaf buffers, and the leaves' registers saw the
# clock 75 to 82 ps after that buffer's output. A stronger buffer on each
# late leaf loaded that net more and was expected 68.9 ps late; feeding the
# late leaves from one level higher (release_1) was expected 40.6 ps late,
# against 36.3 without. A late leaf and the buffer that drives it move to
# super-low threshold instead, which keeps their footprint, pins and input
# load. In scratch on the routed top of run top_route_12, on sign-off's
# parasitics, that moved the latest port register from 46.7 to 31.7 ps after
# the mean at slow (41.0 to 35.2 ps at fast), with the earliest at -25.0 ps.
set late_cells [dict create]
dict for {name offsets} $routed_offsets {
  if {[dict get $offsets slow] <= 30.0} continue
  set leaf [$block findInst $name]
  dict set late_cells $name $leaf
  set parent [driver_of [[$leaf findITerm A] getNet]]
  if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
    dict set late_cells [$parent getName] $parent
  }
}
set late_swaps 0
dict for {name inst} $late_cells {
  if {[regexp {^(.*_ASAP7_75t)_(L|R)$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
    incr late_swaps
  }
}
set late_before [tcl::mathfunc::max {*}[lmap {name offsets} $routed_offsets {dict get $offsets slow}]]
set routed_offsets [leaf_offsets $port_leaves]
set late_after [tcl::mathfunc::max {*}[lmap {name offsets} $routed_offsets {dict get $offsets slow}]]
puts [format "late port leaves: %d buffers to super-low threshold, latest leaf %.1f -> %.1f ps after the mean at slow" \
  $late_swaps $late_before $late_after]

set early_leaves {}
set late_leaves 0
dict for {name offsets} $routed_offsets {
  if {[dict get $offsets slow] < -25.0} { lappend early_leaves $name }
  if {[dict get $offsets slow] > 30.0} { incr late_leaves }
}
puts "port register leaves: [dict size $port_leaves], [llength $early_leaves] more than 25 ps early, $late_leaves more than 30 ps late"

# Steps of one delay buffer of each type ahead of each early leaf, on
# placement estimates
estimate_parasitics -placement
set start_offsets [leaf_offsets $port_leaves]
set trials {}
foreach name $early_leaves {
  dict set trials $name [add_feed_delay [$block findInst $name] BUFx2_ASAP7_75t_L clkbuf_eco_leaf_trial_[llength $trials]]
}
set leaf_steps [dict create]
foreach master $delay_masters {
  dict for {name trial} $trials { $trial swapMaster [[ord::get_db] findMaster $master] }
  estimate_parasitics -placement
  set offsets [leaf_offsets $port_leaves]
  foreach name $early_leaves {
    foreach corner {slow fast} {
      dict set leaf_steps $name $master $corner \
        [expr {[dict get $offsets $name $corner] - [dict get $start_offsets $name $corner]}]
    }
  }
}
dict for {name trial} $trials { remove_feed_delay [$block findInst $name] $trial }

set leaf_delays 0
foreach name $early_leaves {
  set best {}
  set best_error 1e30
  foreach first $delay_masters {
    foreach second [concat [list {}] $delay_masters] {
      set chain [concat $first $second]
      set slow [dict get $routed_offsets $name slow]
      set fast [dict get $routed_offsets $name fast]
      foreach master $chain {
        set slow [expr {$slow + [dict get $leaf_steps $name $master slow]}]
        set fast [expr {$fast + [dict get $leaf_steps $name $master fast]}]
      }
      if {$fast > 30.0} continue
      set error [expr {abs($slow + 5.0) + 0.1 * [llength $chain]}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $chain $slow $fast]
      }
    }
  }
  if {![llength $best]} {
    puts "port register leaf $name: no delay keeps it within 30 ps at fast"
    continue
  }
  set leaf [$block findInst $name]
  foreach master [lindex $best 0] {
    add_feed_delay $leaf $master clkbuf_eco_leaf_[incr leaf_delays]
  }
  puts [format "port register leaf %s: %+.1f ps at slow, %+.1f at fast; %s ahead, expected %+.1f and %+.1f" $name \
    [dict get $routed_offsets $name slow] [dict get $routed_offsets $name fast] [join [lindex $best 0] { }] \
    [lindex $best 1] [lindex $best 2]]
}

estimate_parasitics -placement
set moved_offsets [leaf_offsets $port_leaves]
set low 1e30
set high -1e30
dict for {name offsets} $routed_offsets {
  set slow [expr {[dict get $offsets slow] + [dict get $moved_offsets $name slow] - [dict get $start_offsets $name slow]}]
  set low [expr {min($low, $slow)}]
  set high [expr {max($high, $slow)}]
}
puts [format "port register leaves expected at slow from %.1f to %.1f ps around the mean" $low $high]
puts "port register leaves set: [elapsed]"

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

# SLEW REPEATERS
# On a routed net the repair adds no buffer: in scratch on the routed top
# of release_1 it passed over all 16 pins that sign-off later found over
# the limit, 7 on the enable tree and 9 on transport and merge nets, whose
# routes ran two to three times their length between the pins. Each net
# still over the limit gets one repeater halfway between its driver and the
# loads more than 20 um from it, outside the slices, and is routed again.
# The full route below changes the wires again: in top_route_12 a tap net
# of 105 um into a spine repeater came out 11.7 ps over the limit, with no
# repeater. Nets within 30 ps of the 320 ps limit are taken as well, by a
# design limit that is set back to the Liberty value after the report.
set_max_transition 290 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition 320 [current_design]
set slew_nets [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set slice_boxes [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} {[$block findInst $slice] getBBox}]
proc outside_slices {x y} {
  global slice_boxes
  foreach box $slice_boxes {
    set margin 2000
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set moves [list [list [expr {[$box xMin] - $margin}] $y] [list [expr {[$box xMax] + $margin}] $y] \
        [list $x [expr {[$box yMin] - $margin}]] [list $x [expr {[$box yMax] + $margin}]]]
      set best [lindex [lsort -real -index 0 [lmap move $moves {
        list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
      }]] 0]
      return [lrange $best 1 2]
    }
  }
  list $x $y
}
set repeaters 0
dict for {name -} $slew_nets {
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {[get_property $pin direction] eq "output"} { set driver $iterm } else { lappend loads [list $pin $iterm] }
  }
  if {$driver eq ""} continue
  lassign [centre_of [$driver getBBox]] driver_x driver_y
  set far {}
  set xs 0
  set ys 0
  foreach load $loads {
    lassign $load pin iterm
    lassign [centre_of [$iterm getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 20000} continue
    lappend far $pin
    incr xs $x
    incr ys $y
  }
  if {![llength $far]} continue
  lassign [outside_slices [expr {($driver_x + $xs / [llength $far]) / 2}] [expr {($driver_y + $ys / [llength $far]) / 2}]] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $name] -load_pins $far \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew_[incr repeaters] -net_name eco_slew_net_$repeaters
}
puts "slew repeaters: $repeaters on [dict size $slew_nets] nets over the limit"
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
# Paths into the slices keep 18 ps more. The slice's timing view takes its
# hold times at the midway latency of its tree, while flat timing derates
# that tree late, and flat timing read 16.3 ps less than sign-off on
# u_slice1's cfg_wdata pins (run top_route_14).
set_clock_uncertainty -hold 26 [get_pins u_slice*/clk]
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $dont_use_cells
report_figures repaired
puts "repairs done: [elapsed]"

# LEGALIZATION
# Only new and resized cells move: every other placed cell is locked around
# the detailed placement. A cell that changed only its threshold flavour
# keeps its footprint and pin shapes, so it neither moves nor has its nets
# routed again.
proc flavour_base {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set new_cells 0
set resized_cells 0
set flavour_swaps 0
set locked {}
set edited [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr new_cells
    dict set edited $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]
      && [flavour_base [dict get $masters $name]] ne [flavour_base [[$inst getMaster] getName]]} {
    incr resized_cells
    dict set edited $name 1
  } else {
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr flavour_swaps
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed_cells [expr {[dict size $masters] + $new_cells - [llength [$block getInsts]]}]
puts "cells: $new_cells new, $resized_cells resized, $flavour_swaps swapped in flavour only, $removed_cells removed"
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

# FULL DETAILED ROUTE
# With the grid's straps along the spine edges, the detailed route of the
# changed nets alone, around the wires of all others, stopped at 5,490
# violations from its fourth to its 24th iteration (run top_route_11), most
# of them shorts on M3 in the spine where the ECO cells stand. Every signal
# wire is therefore removed and the whole top is routed again on its
# guides, which the global route above kept for the unchanged nets.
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
