source flow/common/corners.tcl
source flow/slice/plan.tcl
set sdc constraints/wpf_slice_func.sdc
open_stage build/wpf_slice/scan.odb $sdc
source flow/slice/clock_ports.tcl

set block [ord::get_db_block]
set reports build/wpf_slice/reports
file mkdir $reports

# MACRO CLOCK GATES
# Every clock pin of a macro is driven by a clock gate of its own. The gates
# are taken off clk for the build, so that the builder does not cluster them
# with the register gates, and are hung on the register tree afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  foreach iterm [$inst getITerms] {
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if {$port eq "NULL" || ![get_property $port is_clock]} continue
    set label [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "macro clock pin $label is not connected" }
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    set gate [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : ""}]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]
        || [[[lindex $drivers 0] getMTerm] getName] ne "GCLK"
        || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      error "macro clock pin $label is not driven by a clock gate of its own"
    }
    lappend macro_gates [list $iterm $gate]
  }
}
if {[llength $macro_gates] == 0} { error "no gated macro clock pin found" }
if {[llength $macro_gates] != 16} {
  error "gated macro clock pins: [llength $macro_gates], where the slice has 16"
}
puts "gated macro clock pins: [llength $macro_gates]"

# The channels beside the macro pins have no rows, so each gate goes to the
# channel's mouth, next to the macro edge nearest its pin, and the detailed
# placer takes it to the closest free site there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach pair $macro_gates {
  lassign $pair iterm gate
  set box [[$iterm getInst] getBBox]
  lassign [centre [$iterm getBBox]] x y
  set height [[$gate getMaster] getHeight]
  set places {}
  if {[$box yMax] + $halo + $height <= [$core yMax]} { lappend places [expr {[$box yMax] + $halo}] }
  if {[$box yMin] - $halo - $height >= [$core yMin]} { lappend places [expr {[$box yMin] - $halo - $height}] }
  set best_y ""
  foreach place $places {
    if {$best_y eq "" || abs($place - $y) < abs($best_y - $y)} { set best_y $place }
  }
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $best_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
}

# A bank's clock pin lies 42.8 um up a channel without rows, and over that
# wire the gate alone gave the pin 96.5 ps of slew at TT against 60. A gate
# that far from its pin drives it through a BUFx16f beside the gate, which
# gave 76 ps. The wire itself sets most of that: a BUFx24 gave 75 ps.
set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_drivers 0
foreach pair $macro_gates {
  lassign $pair iterm gate
  lassign [centre [$iterm getBBox]] x y
  lassign [centre [$gate getBBox]] gate_x gate_y
  if {abs($gate_x - $x) + abs($gate_y - $y) <= 15 * $dbu} continue
  set buffer [odb::dbInst_create $block $driver_master macro_clock_driver_[incr macro_drivers]]
  set net [odb::dbNet_create $block [$buffer getName]_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}
puts "macro clock pins driven through a buffer: $macro_drivers"
detailed_placement
foreach pair $macro_gates {
  lassign $pair iterm gate
  lassign [centre [$iterm getBBox]] x y
  lassign [centre [$gate getBBox]] gate_x gate_y
  puts [format "%s beside %s/%s, %.1f um" [$gate getName] [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu)}]]
}

# CLOCK TREE
# Clusters of at most 12 registers within 30 um: with the builder's own
# choice (10 within 50 um, or by the buffers' load limit behind the clock
# gates) 16 clock pins of a log staging slot saw 69.8 ps of slew at TT
# against 60 (run slice_route_1).
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -root_buf BUFx12_ASAP7_75t_L -distance_between_buffers 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# PROPAGATED CLOCKS
# Port delays now count from the mean arrival at the registers, so the SDC is
# read again over the built tree.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_stage cts_before_repair

# GATED AND FREE BRANCHES
# The builder takes the clock gates as sinks of the clk tree and balances the
# subtree of the free registers against them with delay buffers at its root.
# In the first build that left the free registers 87 ps after the gated ones
# (run slice_route_1, the worst setup path). The delay buffers ahead of the
# free subtree are taken out one at a time while that brings the two means
# closer.
proc remove_clock_buffer {block inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  return $loads
}

proc balance_free_branch {block} {
  set free_flop ""
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && [clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
      set free_flop $inst
      break
    }
  }
  set delay_buffers {}
  if {$free_flop ne ""} {
    set net [[$free_flop findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne ""} {
      if {[string match delaybuf* [$driver getName]]} { lappend delay_buffers $driver }
      set net [[$driver findITerm A] getNet]
    }
  }
  lassign [branch_means $block] mean_free mean_gated free_count gated_count
  puts "free registers $free_count at [format %.1f $mean_free] ps, gated $gated_count at [format %.1f $mean_gated] ps, delay buffers ahead of the free subtree: [llength $delay_buffers]"
  foreach buffer [lreverse $delay_buffers] {
    set gap [expr {abs($mean_free - $mean_gated)}]
    set name [$buffer getName]
    set master [[$buffer getMaster] getName]
    set in_net [[$buffer findITerm A] getNet]
    set location [$buffer getLocation]
    set loads [remove_clock_buffer $block $buffer]
    estimate_parasitics -placement
    lassign [branch_means $block] new_free new_gated
    if {abs($new_free - $new_gated) >= $gap} {
      # No gain: the buffer goes back where it was.
      set again [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set out_net [odb::dbNet_create $block ${name}_out]
      $out_net setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out_net
      }
      [$again findITerm A] connect $in_net
      [$again findITerm Y] connect $out_net
      $again setLocation {*}$location
      $again setPlacementStatus PLACED
      estimate_parasitics -placement
      puts "delay buffer $name kept"
      break
    }
    set mean_free $new_free
    set mean_gated $new_gated
    puts "delay buffer $name removed: free [format %.1f $mean_free] ps, gated [format %.1f $mean_gated] ps"
  }
}
balance_free_branch $block

# STRAY SINKS
# The builder can cluster a register with a leaf buffer far away. Three
# payload registers of u_lookup had 70 um of clock wire and saw 96.8 ps of
# clock slew at TT against 60 (run slice_route_6). A register over 40 um from
# its leaf buffer moves to the nearest leaf net of the same clock root whose
# buffer is within 30 um of it and whose registers see the clock within
# 25 ps of its own.
set leaf_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set sink ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} { set sink [$iterm getInst] }
  }
  if {$sink eq ""} continue
  dict set leaf_nets [$net getName] [list $net [clock_root $net] {*}[centre [$driver getBBox]] [arrival [clock_pin $sink] slow]]
}
set strays 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  if {$net eq "NULL" || ![dict exists $leaf_nets [$net getName]]} continue
  lassign [centre [$inst getBBox]] x y
  lassign [dict get $leaf_nets [$net getName]] - root driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= 40 * $dbu} continue
  set at [arrival [clock_pin $inst] slow]
  set best ""
  set best_distance [expr {30 * $dbu}]
  dict for {name leaf} $leaf_nets {
    lassign $leaf leaf_net leaf_root leaf_x leaf_y leaf_at
    if {$leaf_root ne $root || $leaf_net eq $net || $leaf_at eq "" || abs($leaf_at - $at) > 25.0} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf_net
    }
  }
  if {$best eq ""} {
    puts "stray register [$inst getName]: no leaf net near it"
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  incr strays
}
estimate_parasitics -placement
puts "stray registers moved to a nearer leaf: $strays"

# MACRO CLOCK GATES ON THE TREE
# On a leaf net of the register tree a gate clocks its macro about 196 ps
# after the registers, so the gates hang higher up. Hung one by one on the
# root net of the free registers' subtree, the 16 gates loaded it to 88 fF
# and delayed those registers by about 15 ps, and hold repair then took
# 6,000 buffers. Each row of macros therefore gets one clock buffer of its
# own in the middle of its gates, and that buffer hangs on the register tree,
# the part reached from clk through buffers alone, above the leaf net nearest
# to it. The level is found by measurement: the buffer goes one level higher
# each round until some macro pin of its row sees the clock before the
# registers' mean at the slow corner, and the highest level at which every
# pin is still at the mean or after it is kept. One level higher with a
# weaker buffer is tried too, and the row keeps whichever brings its earliest
# pin closest after the mean.
proc on_register_tree {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] == 1 && [[lindex $ports 0] getName] eq "clk"}]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

proc tree_depth {net} {
  set depth 0
  while {[set driver [driver_of $net]] ne ""} {
    incr depth
    set net [[$driver findITerm A] getNet]
  }
  return $depth
}

proc iterm_pin {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

proc net_distance {net x y} {
  set best 1e30
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $best
}

set leaves {}
foreach net [$block getNets] {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} { incr flops }
  }
  if {$flops > 0 && [driver_of $net] ne "" && [on_register_tree $net]} { lappend leaves $net }
}
if {[llength $leaves] == 0} { error "no register leaf net for the macro clock gates" }

# One branch a macro master, its buffer at the middle of its gates.
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set branches [dict create]
foreach pair $macro_gates {
  lassign $pair iterm gate
  dict lappend branches [[[$iterm getInst] getMaster] getName] $pair
}
set index 0
dict for {master pairs} $branches {
  set buffer [odb::dbInst_create $block $branch_master macro_clock_branch_[incr index]]
  set net [odb::dbNet_create $block [$buffer getName]_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set xs 0
  set ys 0
  foreach pair $pairs {
    lassign [centre [[lindex $pair 1] getBBox]] x y
    incr xs $x
    incr ys $y
    [[lindex $pair 1] findITerm CLK] connect $net
  }
  set x [expr {$xs / [llength $pairs]}]
  set y [expr {$ys / [llength $pairs]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set nearest [lindex [lsort -real -index 1 [lmap leaf $leaves {list $leaf [net_distance $leaf $x $y]}]] 0 0]
  set chain [list $nearest]
  while {[set driver [driver_of [lindex $chain end]]] ne ""} {
    lappend chain [[$driver findITerm A] getNet]
  }
  dict set branches $master [list $buffer $pairs $chain]
}
detailed_placement

# A branch buffer on a tree net loads every register below it. Both hung on
# clk_regs in slice_route_7, which took the net from 1.5 to 24.3 fF and put
# the free registers 23 ps after the gated ones (8.6 ps before). A branch
# buffer is therefore fed by a copy of the tree buffer that drives its net,
# placed beside it on the same input.
proc feed_branch {block buffer net} {
  set input [$buffer findITerm A]
  set driver [driver_of $net]
  set feed [$block findInst [$buffer getName]_feed]
  if {$driver eq ""} {
    if {$feed ne "NULL"} {
      set out [[$feed findITerm Y] getNet]
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $out
    }
    if {[$input getNet] ne $net} {
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $net
    }
    return
  }
  if {$feed eq "NULL"} {
    set feed [odb::dbInst_create $block [$driver getMaster] [$buffer getName]_feed]
    set out [odb::dbNet_create $block [$feed getName]_out]
    $out setSigType CLOCK
    [$feed findITerm Y] connect $out
  } elseif {[$feed getMaster] ne [$driver getMaster]} {
    $feed swapMaster [$driver getMaster]
  }
  set feed_input [$feed findITerm A]
  set source [[$driver findITerm A] getNet]
  if {[$feed_input getNet] ne $source} {
    if {[$feed_input getNet] ne "NULL"} { $feed_input disconnect }
    $feed_input connect $source
  }
  $feed setLocation {*}[$driver getLocation]
  $feed setPlacementStatus PLACED
  set out [[$feed findITerm Y] getNet]
  if {[$input getNet] ne $out} {
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $out
  }
}

# Earliest macro pin of each branch against the registers' mean, with each
# branch buffer on the given net and of the given master.
proc try_branches {branches choice} {
  set block [ord::get_db_block]
  dict for {master branch} $branches {
    lassign $branch buffer pairs chain
    lassign [dict get $choice $master] net cell
    if {[[$buffer getMaster] getName] ne $cell} { $buffer swapMaster [[ord::get_db] findMaster $cell] }
    feed_branch $block $buffer $net
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set found [dict create]
  dict for {master branch} $branches {
    lassign $branch buffer pairs chain
    set earliest 1e30
    foreach pair $pairs {
      set earliest [expr {min($earliest, [arrival [iterm_pin [lindex $pair 0]] slow] - $mean)}]
    }
    dict set found $master $earliest
  }
  return $found
}

set level [dict create]
set done [dict create]
set results [dict create]
dict for {master branch} $branches { dict set level $master 0 }
for {set round 1} {$round <= 12} {incr round} {
  set choice [dict create]
  dict for {master branch} $branches {
    set chain [lindex $branch 2]
    if {![dict exists $done $master]} {
      dict set level $master [expr {min([dict get $level $master] + 1, [llength $chain] - 1)}]
    }
    dict set choice $master [list [lindex $chain [dict get $level $master]] BUFx12_ASAP7_75t_L]
  }
  if {[dict size $done] == [dict size $branches]} break
  set found [try_branches $branches $choice]
  dict for {master late} $found {
    if {[dict exists $done $master]} continue
    set chain [lindex [dict get $branches $master] 2]
    puts [format "%s branch at %d levels above its leaf: earliest pin %+.1f ps" $master [dict get $level $master] $late]
    dict set results $master [dict get $level $master] $late
    if {$late < 0 || [dict get $level $master] == [llength $chain] - 1} { dict set done $master 1 }
  }
}

# Candidates: the highest level still at or after the mean with the strong
# buffer, and the next level up with each weaker buffer.
set candidates [dict create]
dict for {master branch} $branches {
  set chain [lindex $branch 2]
  set top [dict get $level $master]
  set kept [expr {[dict get $results $master $top] < 0 ? max(1, $top - 1) : $top}]
  set options [list [list [lindex $chain $kept] BUFx12_ASAP7_75t_L]]
  if {$kept < [llength $chain] - 1} {
    foreach cell {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
      lappend options [list [lindex $chain [expr {$kept + 1}]] $cell]
    }
  }
  dict set candidates $master $options
}
set best [dict create]
for {set round 0} {$round < 4} {incr round} {
  set choice [dict map {master options} $candidates {lindex $options [expr {min($round, [llength $options] - 1)}]}]
  set found [try_branches $branches $choice]
  dict for {master late} $found {
    set option [dict get $choice $master]
    if {![dict exists $best $master]} {
      dict set best $master [list $option $late]
      continue
    }
    set kept [lindex [dict get $best $master] 1]
    # At or after the mean beats before it, and then the closer one wins.
    if {$late >= 0 ? ($kept < 0 || $late < $kept) : ($kept < 0 && $late > $kept)} {
      dict set best $master [list $option $late]
    }
  }
}
set found [try_branches $branches [dict map {master item} $best {lindex $item 0}]]
dict for {master late} $found {
  lassign [lindex [dict get $best $master] 0] net cell
  puts [format "%s branch: %s fed beside the driver of %s, %d buffers below clk, earliest pin %+.1f ps at slow" \
    $master $cell [$net getName] [tree_depth $net] $late]
}
detailed_placement

# The free against gated balance is checked again with the branches hung.
estimate_parasitics -placement
balance_free_branch $block

# The enables meet setup against the gate's own clock, which is now early.
proc enable_slacks {gates} {
  set slacks {}
  foreach gate $gates {
    set path [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max]
    if {$path eq ""} { error "no setup path to [$gate getName]/ENA" }
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc report_macro_clocks {macro_gates file} {
  set means {}
  foreach corner {slow fast} { dict set means $corner [mean_clock_arrival clk $corner] }
  set report [open $file w]
  puts $report [format "%-44s %-8s %5s %9s %9s %9s %9s" pin depth um slow_ps fast_ps slew_ps enable_ps]
  set gates [lmap pair $macro_gates {lindex $pair 1}]
  set slacks [enable_slacks $gates]
  foreach pair $macro_gates slack $slacks {
    lassign $pair iterm gate
    set pin [iterm_pin $iterm]
    lassign [centre [$iterm getBBox]] x y
    lassign [centre [$gate getBBox]] gate_x gate_y
    set net [[$gate findITerm CLK] getNet]
    set line [format "%-44s %-8d %5.1f" [get_full_name $pin] [tree_depth $net] \
      [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
    foreach corner {slow fast} {
      append line [format " %+9.1f" [expr {[arrival $pin $corner] - [dict get $means $corner]}]]
    }
    append line [format " %9.1f %9.1f" [get_property $pin slew_max] $slack]
    puts $report $line
    puts $line
  }
  puts $report [format "register mean: slow %.1f ps, fast %.1f ps" [dict get $means slow] [dict get $means fast]]
  puts $report [format "worst enable setup slack at the gates: %.1f ps" [tcl::mathfunc::min {*}$slacks]]
  close $report
  puts [format "worst enable setup slack at the macro clock gates: %.1f ps" [tcl::mathfunc::min {*}$slacks]]
}
report_macro_clocks $macro_gates $reports/cts_macro_clocks.rpt

# TIME_IN LEAVES
# The time_in registers aim 20 ps before the mean, but no free leaf near them
# sees the clock that early. In release_1 they stayed 3 to 26 ps after the
# mean at slow, spread from the pins to the log staging at the west end, and
# time_in missed hold at FF by 19.9 ps on 44 of them, where the hold repair
# could add no more cells. They are taken off the tree in groups of up to 12
# within 30 um, and each group gets a leaf buffer of its own, fed beside a
# driver higher up the register tree. Level and buffer are chosen by
# measurement, closest to the aim at the slow corner.
set port_skip {clk rst_n scan_en test_mode scan_in* scan_out*}
set early_flops [port_registers $block $port_skip {time_in*}]
if {[llength $early_flops] == 0} { error "no registers behind time_in" }
set groups {}
foreach flop [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $early_flops] {
  lassign [centre [$flop getBBox]] x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set members [lindex $groups $index]
    if {[llength $members] >= 12} continue
    set near 1
    foreach member $members {
      lassign [centre [$member getBBox]] member_x member_y
      if {abs($member_x - $x) + abs($member_y - $y) > 30 * $dbu} { set near 0; break }
    }
    if {$near} {
      lset groups $index [linsert $members end $flop]
      set joined 1
      break
    }
  }
  if {!$joined} { lappend groups [list $flop] }
}

set early_leaves {}
set index 0
foreach members $groups {
  set xs 0
  set ys 0
  foreach member $members {
    lassign [centre [$member getBBox]] x y
    incr xs $x
    incr ys $y
  }
  set x [expr {$xs / [llength $members]}]
  set y [expr {$ys / [llength $members]}]
  set chain [list [[[lindex $members 0] findITerm CLK] getNet]]
  while {[set driver [driver_of [lindex $chain end]]] ne ""} {
    lappend chain [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] time_in_leaf_[incr index]]
  set net [odb::dbNet_create $block [$buffer getName]_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach member $members {
    set clock_iterm [$member findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $net
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend early_leaves [list $buffer $members [lrange $chain 1 end]]
}
puts "time_in registers: [llength $early_flops] in [llength $groups] groups"

# A leaf buffer left without registers goes.
set emptied 0
for {set again 1} {$again} {} {
  set again 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    remove_clock_buffer $block $driver
    incr emptied
    set again 1
  }
}
puts "leaf buffers left without registers and removed: $emptied"

# Trials: every group one level higher each round, with each buffer size.
proc early_leaf_arrival {members} {
  set total 0.0
  foreach member $members { set total [expr {$total + [arrival [clock_pin $member] slow]}] }
  expr {$total / [llength $members]}
}
set early_aim [expr {[mean_clock_arrival clk slow] - 20.0}]
set early_best [dict create]
set early_cells {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
proc early_leaf_slew {members} {
  set slew 0.0
  foreach member $members { set slew [expr {max($slew, [get_property [clock_pin $member] slew_max])}] }
  return $slew
}
for {set level 0} {$level < 12} {incr level} {
  set active 0
  foreach cell $early_cells {
    foreach leaf $early_leaves {
      lassign $leaf buffer members chain
      set feed_net [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
      if {[[$buffer getMaster] getName] ne $cell} { $buffer swapMaster [[ord::get_db] findMaster $cell] }
      feed_branch $block $buffer $feed_net
    }
    estimate_parasitics -placement
    foreach leaf $early_leaves {
      lassign $leaf buffer members chain
      if {$level >= [llength $chain]} continue
      incr active
      # A weak buffer on a long feed can be late enough but too slow at
      # the pins: the clock slew limit is 60 ps at TT.
      if {[early_leaf_slew $members] > 40.0} continue
      set at [early_leaf_arrival $members]
      set name [$buffer getName]
      if {![dict exists $early_best $name] || abs($at - $early_aim) < abs([lindex [dict get $early_best $name] 2] - $early_aim)} {
        dict set early_best $name [list $level $cell $at]
      }
    }
  }
  if {!$active} break
}
foreach leaf $early_leaves {
  lassign $leaf buffer members chain
  if {![dict exists $early_best [$buffer getName]]} { error "no feed for [$buffer getName] keeps its clock slew" }
  lassign [dict get $early_best [$buffer getName]] level cell
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  feed_branch $block $buffer [lindex $chain $level]
}
detailed_placement
estimate_parasitics -placement
foreach leaf $early_leaves {
  lassign $leaf buffer members chain
  lassign [dict get $early_best [$buffer getName]] level cell
  set slew [early_leaf_slew $members]
  puts [format "%s: %d registers, %s fed beside the driver of %s, %+.1f ps from the mean at slow (aim -20.0), clock slew %.1f ps" \
    [$buffer getName] [llength $members] $cell [[lindex $chain $level] getName] \
    [expr {[early_leaf_arrival $members] - $early_aim - 20.0}] $slew]
}

# PORT REGISTERS
# Registers at the ports are brought within the window of the mean arrival.
hang_port_registers $block 30.0 {time_in*} 20.0
estimate_parasitics -placement

# CLOCK PIN BUFFER
# In the flat top the common point of two clock paths inside the slice is the
# last cell that they share. With several loads on the clk port net that was
# the top's feed buffer, so the derates counted on the top's wire to the pin
# for every path inside the slice (flat hold at fast -1.0 ps against +4.8 ps
# in the slice alone, run top_route_14). One buffer at the pin takes every
# load of the port net, and the common point then lies inside the slice.
set port_net [[$block findBTerm clk] getNet]
set port_loads [$port_net getITerms]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_pin_buffer]
set pin_net [odb::dbNet_create $block clk_pin_buffer_out]
$pin_net setSigType CLOCK
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $pin_net
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $pin_net

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lassign [centre $pin_box] pin_x pin_y
set core [$block getCoreArea]
set inset [expr {2 * $dbu}]
set buffer_x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset - [[$pin_buffer getMaster] getWidth])}]
set buffer_y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
$pin_buffer setLocation $buffer_x $buffer_y
$pin_buffer setPlacementStatus PLACED
puts "clk pin buffer: [llength $port_loads] loads moved from the port net"
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin 20 -cap_margin 10

# Hold is repaired with 10 ps to spare, for the difference between the slice
# alone and the slice in the flat top.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_stage cts
lassign [branch_means $block] mean_free mean_gated
puts [format "free registers at %.1f ps, gated at %.1f ps" $mean_free $mean_gated]
report_macro_clocks $macro_gates $reports/cts_macro_clocks.rpt

lassign [centre [$pin_buffer getBBox]] buffer_x buffer_y
puts [format "clk pin buffer %.1f um from the pin" [expr {(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / double($dbu)}]]

save_stage build/wpf_slice/cts.odb
