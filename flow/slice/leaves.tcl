# CLOCK LEAF STAGE
# In slice_route_13 sign-off read 101.0 ps of clock slew at TT against 60 ps
# on one payload register of port 0, and 59.7 to 63.2 ps on five more. The
# gated tree of that payload spans the slice from the queues at the south
# edge to the bank row, and the tree builder left a leaf buffer 35 um south
# of the nine registers that it drives and two registers 60 to 78 um from
# the leaves that drive them. No later stage looks at clock slew. On the
# routed database a leaf buffer that lies far from its registers moves to
# their median, a register far from its leaf joins the nearest leaf of the
# same gate at the same depth, and only the nets so changed are routed
# again. Slew is judged at TT, the corner that sign-off reads it at.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
foreach macro {fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

source flow/slice/repair.tcl
read_db build/wpf_slice/swapped.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set eco_dir build/wpf_slice/eco
set reports build/wpf_slice/reports
file mkdir $eco_dir $reports
set threads 8
set_thread_count $threads
set sdc constraints/wpf_slice_func.sdc
set ::clock_tree_built 1

set slew_target 55.0
set slew_limit 60.0
set reach 25.0

proc extract_and_time {odb name} {
  global eco_dir threads sdc
  set spef [file normalize $eco_dir/$name.spef]
  file delete $spef
  if {[catch {exec env EXTRACT_ODB=[file normalize $odb] EXTRACT_SPEF=$spef \
      openroad -exit -no_init -threads $threads flow/common/extract_session.tcl \
      > $eco_dir/extract_$name.log 2>@1} message] || ![file exists $spef]} {
    error "extraction of $odb failed, see $eco_dir/extract_$name.log: $message"
  }
  read_spef $spef
  read_sdc $sdc
}

# Register clock pins, less those of the macros, which have a slew limit of their own.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_clock_slew {label} {
  global slew_target slew_limit
  set worst 0.0
  set where ""
  foreach pin [register_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  puts [format "%s: worst register clock slew at TT %.1f ps (%s), %d pins over %.0f ps, %d over %.0f ps" \
    $label $worst $where [llength [slow_clock_pins $slew_target]] $slew_target \
    [llength [slow_clock_pins $slew_limit]] $slew_limit]
}

proc centre {inst} {
  global microns
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tree builder's dummy loads stay beside their leaf buffer.
proc dummy_load {inst} {
  string match clkload* [$inst getName]
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![dummy_load $inst] && ![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The gate (or clock port) above a leaf and the number of buffers between.
proc tree_root {net} {
  set depth 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list [expr {$driver eq "" ? [$net getName] : [$driver getName]}] $depth]
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    incr depth
  }
}

# BEFORE
extract_and_time build/wpf_slice/swapped.odb leaves_before
report_clock_slew before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set slow_sinks {}
set slow_nets [dict create]
foreach pin [slow_clock_pins $slew_target] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend slow_sinks $iterm
  dict set slow_nets [[$iterm getNet] getName] [$iterm getNet]
}

# LEAF BUFFERS TO THEIR REGISTERS
set touched [dict create]
set moved {}
dict for {name net} $slow_nets {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [register_sinks $net] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set target [list [median $xs] [median $ys]]
  set from [centre $driver]
  if {[distance $from $target] <= $reach} continue
  set followers [list $driver]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dummy_load [$iterm getInst]]} {
      lappend followers [$iterm getInst]
    }
  }
  foreach inst $followers {
    set box [$inst getBBox]
    $inst setLocation [expr {round([lindex $target 0] * $microns - ([$box xMax] - [$box xMin]) / 2.0)}] \
      [expr {round([lindex $target 1] * $microns - ([$box yMax] - [$box yMin]) / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
  dict set touched $name $net
  dict set touched [[[$driver findITerm A] getNet] getName] [[$driver findITerm A] getNet]
  puts [format "leaf %s moved from (%.1f, %.1f) to (%.1f, %.1f) with %d dummy loads" [$driver getName] \
    {*}$from {*}$target [expr {[llength $followers] - 1}]]
}

# Only the moved cells may move in legalization, so every routed cell
# keeps its place and its wires.
set fixed [dict create]
foreach inst [$block getInsts] {
  if {$inst in $moved} continue
  dict set fixed [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $fixed [$inst getName]]} {
    $inst setPlacementStatus [dict get $fixed [$inst getName]]
  }
}
foreach inst $moved {
  puts [format "  %s placed at (%.1f, %.1f)" [$inst getName] {*}[centre $inst]]
}
check_placement

# FAR REGISTERS TO THE NEAREST LEAF
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {![llength [register_sinks $net]]} continue
  dict lappend leaves [tree_root $net] $net
}
set rejoined 0
foreach iterm $slow_sinks {
  set net [$iterm getNet]
  set place [centre [$iterm getInst]]
  set best $net
  set best_distance [distance $place [centre [driver_of $net]]]
  if {$best_distance <= $reach} continue
  foreach other [dict get $leaves [tree_root $net]] {
    set gap [distance $place [centre [driver_of $other]]]
    if {$gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  if {$best eq $net || $best_distance > $reach} {
    puts "[[$iterm getInst] getName]: no leaf of its gate within $reach um"
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict set touched [$net getName] $net
  dict set touched [$best getName] $best
  incr rejoined
  puts [format "%s moved from %s to %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [$net getName] [$best getName] $best_distance]
}
puts "leaf buffers moved: [llength $moved] cells, registers moved to another leaf: $rejoined"

# ROUTE
# The changed clock nets alone lose their wires and are routed again around
# every other net, as the trim stage does for its repair.
if {[dict size $touched]} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.15
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  global_route -allow_congestion -verbose
  file delete $reports/leaves_drc.rpt
  detailed_route -output_drc $reports/leaves_drc.rpt -droute_end_iter 40 -verbose 1
  lassign [repair_read_report $reports/leaves_drc.rpt] violations
  puts "router violations after the leaf route: $violations"
  # Violations left go through the rounds of repair (flow/slice/repair.tcl).
  # What the rounds leave stays in the database and is counted here; sign-off's
  # routing item fails on it.
  if {$violations} {
    set left [repair_route $reports/leaves_drc.rpt $reports/leaves_repair]
    puts "router violations after the repair: $left"
    if {$left} {
      puts "MISS: the leaf route keeps $left router violations after the repair rounds,\
        see the last $reports/leaves_repair_*.rpt"
    }
  }
}
global_connect
write_db build/wpf_slice/leaves.odb.partial

# AFTER
extract_and_time build/wpf_slice/leaves.odb.partial leaves_after
report_clock_slew after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set over [slow_clock_pins $slew_limit]
if {[llength $over]} {
  error "[llength $over] register clock pins still over $slew_limit ps at TT: [get_full_name [lindex $over 0]] and others"
}
file rename -force build/wpf_slice/leaves.odb.partial build/wpf_slice/leaves.odb
