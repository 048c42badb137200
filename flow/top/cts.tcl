source [file join [file dirname [info script]] corners.tcl]

set build $::env(TOP_BUILD)
open_stage $build/scan.odb

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# FENCES
# The fences have done their work in placement. Left in place, they would
# keep tree and repair buffers out of the north band and the band strip.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SLICE INSERTION DELAY
# The slice views give clk a clock tree path, the latency from the pin to the
# slice registers. Sign-off times the path midway between its early and late
# values, and so does the balance below.
proc slice_latency {corner} {
  set source [open $::env(SLICE_VIEWS)/wpf_slice_$corner.lib]
  set values {}
  set wanted 0
  while {[gets $source line] >= 0} {
    if {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $line]} {
      set wanted 1
    } elseif {$wanted && [regexp {values\s*\(\s*"([^"]*)"} $line -> row]} {
      lappend values [lindex [split $row ,] 0]
      set wanted 0
    }
  }
  close $source
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set slice_latency [dict create]
foreach corner {slow fast} {
  dict set slice_latency $corner [slice_latency $corner]
  puts [format "slice clock latency %s: %.1f ps" $corner [dict get $slice_latency $corner]]
}

# SLICE CLOCK PINS
# The slices are taken off clk while the tree is built, or the tree builder
# would give them a macro tree of its own, and hung on the register tree
# afterwards at the point that matches their latency.
set clock_net [[$block findBTerm clk] getNet]
set slice_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_clocks $iterm
  }
}
foreach iterm $slice_clocks {
  $iterm disconnect
}
puts "slice clock pins taken off: [llength $slice_clocks]"

# CLOCK TREE
# The port registers stand in a strip 10.8 um high along the south edge. In
# leaf clusters of the default 50 um and with unbuffered trunk segments up to
# 70 um long, they lay -40.8 to +61.2 ps around the mean, outside the port
# window. Clusters of at most 25 um and a buffer every 40 um brought them to
# -18.6 to +27.7 ps.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_max_diameter 25 -distance_between_buffers 40 \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
detailed_placement

# TRUNK REGISTERS
# The tree builder leaves a few registers alone on trunk nets of the register
# tree. The global router takes a clock net with a register on it for a leaf
# net and routes it on the signal layers, so in run top_route_6 such trunk
# nets went onto M2 and M3, every leaf below them came out up to 130 ps
# later than estimated, and five merge registers on them saw 307 ps of clock
# slew at TT. Each such register gets a leaf buffer of its own beside it, so
# that the trunk net drives buffers only. Joined to the nearest leaf net
# instead, a register 26 um away gave that leaf 93 ps of slew at the slow
# corner.
proc below_register_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq "clk_regs"} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set trunk_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clknet_leaf_* [$net getName]]} continue
  if {![below_register_root $net]} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } elseif {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
  if {$buffers > 0} {
    lappend trunk_pins {*}$registers
  }
}
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_leaves 0
foreach iterm $trunk_pins {
  set trunk [$iterm getNet]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_trunk_[incr trunk_leaves]]
  set leaf [odb::dbNet_create $block [$buffer getName]_clk]
  $leaf setSigType CLOCK
  $iterm disconnect
  $iterm connect $leaf
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "trunk register [[$iterm getInst] getName]: own leaf buffer on [$trunk getName]"
}
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# SCAN ORDER BY CLOCK LEAF
# Chains 8 and 9 were stitched by location before the tree existed, so
# neighbours in a chain often hang on different branches, and the skew
# between them made most links miss hold in shift. The two chains are
# stitched again with the flops of each leaf net together. The leaves of the
# west half are taken as a snake of three bands from south to north and those
# of the east half from north to south, so that the chains start by scan_in
# at the west end of the band and end by scan_out at its east end. The flops
# of a leaf alternate between the chains, so both run the same course.
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
  set tail [[$block findInst scan_out_buffer_$index] findITerm A]
  set flops {}
  while {$net ne [$tail getNet]} {
    set next [next_flop $net [$tail getNet]]
    if {$next eq ""} { error "chain $index breaks at net [$net getName]" }
    if {$next eq "tail"} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# The scan stage repaired the design after stitching, so a link can run
# through buffers that are shared with functional loads.
proc next_flop {net tail} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq $tail} { return tail }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return ""
}

proc snake {items bands {southward 0}} {
  set ranked [lsort -integer -index 2 $items]
  if {$southward} { set ranked [lreverse $ranked] }
  set size [llength $ranked]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $size / $bands}]
    set last [expr {($band + 1) * $size / $bands - 1}]
    set row [lsort -integer -index 1 [lrange $ranked $first $last]]
    if {$band % 2 == 1} { set row [lreverse $row] }
    foreach item $row { lappend order [lindex $item 0] }
  }
  return $order
}

set leaves {}
foreach index {8 9} {
  foreach flop [chain_flops $index] {
    set box [$flop getBBox]
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] \
      [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    [$flop findITerm SI] disconnect
  }
}
set centres {}
dict for {leaf members} $leaves {
  set xs 0
  set ys 0
  foreach item $members {
    incr xs [lindex $item 1]
    incr ys [lindex $item 2]
  }
  lappend centres [list $leaf [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
}
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west {}
set east {}
foreach item $centres {
  if {[lindex $item 1] < $middle} { lappend west $item } else { lappend east $item }
}
set chains [dict create 8 {} 9 {}]
set turn 8
foreach leaf [concat [snake $west 3] [snake $east 3 1]] {
  set members [dict get $leaves $leaf]
  set bands [expr {max(1, int(sqrt([llength $members] / 16.0)))}]
  foreach flop [snake $members $bands] {
    dict lappend chains $turn $flop
    set turn [expr {$turn == 8 ? 9 : 8}]
  }
}
dict for {index order} $chains {
  set previous [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_leaf_net_${index}_$position]
      $output connect $previous
    }
    incr position
  }
  set tail [[$block findInst scan_out_buffer_$index] findITerm A]
  $tail disconnect
  $tail connect $previous
  puts "chain $index restitched over [dict size $leaves] leaves: [llength $order] flops"
}

# Buffers that served only the old links now drive nothing.
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [llength [$output getBTerms]]} continue
    if {[llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    incr unloaded
  }
}
puts "buffers left without loads and removed: $unloaded"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
  if {[llength [$net getITerms]] == 1 && [string match scan_* [$net getName]]} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# SLICE BALANCE
# A slice register must see the clock with the top registers, so the slice
# pin is fed that much ahead of them. Each slice gets a BUFx12 next to the
# tree buffer whose output arrival suits it best, and the buffer drives the
# wire to the pin.
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} { return "" }
  sta::time_sta_ui [dict get $times clk $corner]
}

# Whether a tree net hangs from clk through buffers alone, with no clock gate
proc ungated {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} { return 1 }
      }
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Target arrival at the slice pins, and the nets of the register tree that a
# slice can hang from, with their arrival and driver location
proc update_taps {} {
  global register_mean target taps slice_latency
  set register_mean [mean_clock_arrival clk slow]
  set target [expr {$register_mean - [dict get $slice_latency slow]}]
  puts [format "mean register arrival slow %.1f ps, slice pin target %.1f ps" $register_mean $target]
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[string match clkbuf_slice_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    if {![ungated $net]} continue
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set time [arrival [get_pins $name] slow]
    if {$time eq ""} continue
    lappend taps [list $net $time {*}[centre [[$driver getInst] getBBox]]]
  }
}

proc hang {buffer tap} {
  lassign $tap net time x y
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Each slice pin tries the taps that a model of the buffer and its wire (20 ps
# and 0.1 ps/um) ranks best within 100 um, and keeps the one whose measured
# arrival lands nearest the target. With the model's first and second choice
# alone, run top_route_1 took the register tree's root 150 um away for the
# south slices, whose registers then saw the clock 50 ps after the top's.
proc candidate_taps {pin_x pin_y count} {
  global taps target
  set scored {}
  foreach tap $taps {
    lassign $tap net time x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$distance > 100.0} continue
    set cost [expr {abs($time + 20.0 + 0.1 * $distance - $target)}]
    lappend scored [list $cost [list {*}$tap $distance]]
  }
  return [lrange [lmap entry [lsort -real -index 0 $scored] {lindex $entry 1}] 0 [expr {$count - 1}]]
}

# Hangs every slice buffer on its best tap and returns the latest pin's
# arrival past the target.
proc hang_slices {} {
  global slice_buffers target
  set latest -1e30
  foreach {iterm buffer} $slice_buffers {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    clear_delays $buffer
    set best ""
    set best_error 1e30
    foreach tap [candidate_taps $pin_x $pin_y 8] {
      hang $buffer $tap
      estimate_parasitics -placement
      set time [arrival [get_pins $name] slow]
      lassign $tap net tap_time x y distance
      puts [format "%s: tap %s at %.1f ps, %.1f um away, gives %.1f ps at the pin (target %.1f)" \
        $name [$net getName] $tap_time $distance $time $target]
      if {abs($time - $target) < $best_error} {
        set best_error [expr {abs($time - $target)}]
        set best [list $tap $time]
      }
    }
    if {$best eq ""} {
      error "no clock tap within 100 um of $name"
    }
    lassign $best tap time
    clear_delays $buffer
    hang $buffer $tap
    # A pin that every near tap leaves early gets delay buffers ahead of its
    # own buffer, one at a time while each brings it nearer the target.
    set delays 0
    while {$time - $target < -10.0 && $delays < 8} {
      add_delay $buffer
      estimate_parasitics -placement
      set next [arrival [get_pins $name] slow]
      if {abs($next - $target) >= abs($time - $target)} {
        remove_last_delay $buffer
        break
      }
      set time $next
      incr delays
    }
    puts [format "%s: hung on %s with %d delay buffers, %.1f ps at the pin, target %.1f ps" \
      $name [[lindex $tap 0] getName] $delays $time $target]
    set latest [expr {max($latest, $time - $target)}]
  }
  estimate_parasitics -placement
  return $latest
}

# Delay buffers between a slice buffer and its tap
set slice_delays [dict create]
proc add_delay {buffer} {
  global slice_delays
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set tap_net [$input getNet]
  set count [expr {[dict exists $slice_delays [$buffer getName]] ? [llength [dict get $slice_delays [$buffer getName]]] : 0}]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] [$buffer getName]_delay_$count]
  set between [odb::dbNet_create $block [$delay getName]_clk]
  $between setSigType CLOCK
  $input disconnect
  $input connect $between
  [$delay findITerm A] connect $tap_net
  [$delay findITerm Y] connect $between
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  dict lappend slice_delays [$buffer getName] $delay
}

proc remove_last_delay {buffer} {
  global slice_delays
  set delays [dict get $slice_delays [$buffer getName]]
  set delay [lindex $delays end]
  set tap_net [[$delay findITerm A] getNet]
  set between [[$delay findITerm Y] getNet]
  set input [$buffer findITerm A]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $between
  $input connect $tap_net
  dict set slice_delays [$buffer getName] [lrange $delays 0 end-1]
}

proc clear_delays {buffer} {
  global slice_delays
  while {[dict exists $slice_delays [$buffer getName]] && [llength [dict get $slice_delays [$buffer getName]]] > 0} {
    remove_last_delay $buffer
  }
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set slice_buffers {}
set index 0
foreach iterm $slice_clocks {
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_slice_[incr index]]
  set output [odb::dbNet_create $block [$buffer getName]_clk]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lappend slice_buffers $iterm $buffer
}
update_taps
set late [hang_slices]

# REGISTER TREE DELAY
# The clock port is on the north edge, and no tap within reach brings the
# south slices' pins to the target: their nearest early tap is the root of
# the register tree (clk_regs). Delay buffers between that root net and the
# tree below it then move the top's registers, and with them the target,
# later, until the latest slice is within 10 ps, while the root net keeps
# its time. Clock gates fed from clk outside that tree get the same buffers
# ahead of their clock pins, so that gated and free registers stay together.
# The other slices take later taps in a second pass.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Whether a net hangs from the clk port through buffers alone, and whether
# clk_regs lies on the way
proc clock_path {net} {
  set below 0
  while {1} {
    if {[$net getName] eq "clk_regs"} { set below 1 }
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} { return [list 1 $below] }
      }
      return [list 0 $below]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} { return [list 0 $below] }
    set net [[$driver findITerm A] getNet]
  }
}

# Puts one delay buffer between a net and the given loads
proc delay_loads {net loads name} {
  set block [ord::get_db_block]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set between [odb::dbNet_create $block ${name}_clk]
  $between setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $between
  }
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $between
  set driver [driver_of $net]
  set anchor [expr {$driver ne "" ? $driver : [[lindex $loads 0] getInst]}]
  $delay setLocation {*}[$anchor getLocation]
  $delay setPlacementStatus PLACED
  return $between
}

set gate_delays 0
if {$late > 15.0} {
  set root_net [$block findNet clk_regs]
  if {$root_net eq "NULL"} {
    error "the register tree has no root net clk_regs"
  }
  set gate_pins {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    lassign [clock_path [$pin getNet]] from_clk below
    if {$from_clk && !$below} { lappend gate_pins $pin }
  }
  set shift [expr {$late - 10.0}]
  set start $register_mean
  set added 0
  set tree_net $root_net
  while {$register_mean - $start < $shift && $added < 8} {
    incr added
    set loads [lmap iterm [$tree_net getITerms] {
      expr {[$iterm isOutputSignal] || [string match clkbuf_slice_* [[$iterm getInst] getName]] ? [continue] : $iterm}
    }]
    set tree_net [delay_loads $tree_net $loads clkbuf_regs_delay_$added]
    foreach pin $gate_pins {
      delay_loads [$pin getNet] [list $pin] clkbuf_gate_delay_[incr gate_delays]
    }
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival clk slow]
    puts [format "register tree delay buffer %d: registers at %.1f ps" $added $register_mean]
  }
  puts "delay buffers below clk_regs: $added, ahead of [llength $gate_pins] clock gates each"
  update_taps
  set late [hang_slices]
}
detailed_placement
estimate_parasitics -placement

foreach iterm $slice_clocks {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  foreach corner {slow fast} {
    set pin_time [arrival [get_pins $name] $corner]
    set registers [mean_clock_arrival clk $corner]
    puts [format "%s %s: pin %.1f ps, slice registers %.1f ps, top registers %.1f ps" $name $corner \
      $pin_time [expr {$pin_time + [dict get $slice_latency $corner]}] $registers]
  }
}

# PORT REGISTERS
# Port budgets count from the mean arrival, so the registers behind the tap,
# trace and trigger pins must sit close to it.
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
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set low 1e30
  set high -1e30
  foreach cell $port_registers {
    set clock_pin [get_pins -quiet $cell/CLK]
    if {$clock_pin eq ""} continue
    set time [arrival $clock_pin $corner]
    if {$time eq ""} continue
    set low [expr {min($low, $time - $mean)}]
    set high [expr {max($high, $time - $mean)}]
  }
  puts [format "port registers %s: %d, %.1f to %.1f ps from the mean of %.1f ps" \
    $corner [llength $port_registers] $low $high $mean]
}

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_stage cts_before_repair

# REPAIR
# No repair follows on global-route parasitics (see the global route stage),
# so slew and capacitance keep 20% in hand for the routed wires. Hold repair
# that runs out of buffers (RSZ-0060) leaves its misses to the reports,
# rather than stopping the stage.
# The main mode holds scan_en at 0, and repair_design leaves a constant net
# alone, so the case is lifted for it: in run top_route_9, 23 pins of the
# enable tree missed the slew limit in sign-off's shift mode, the worst at
# 458.5 ps.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
# Setup keeps 40 ps in hand: from this stage to sign-off on the routed
# parasitics run top_route_1 lost 71 ps on the transport-to-slice paths.
repair_timing -setup -setup_margin 40 -repair_tns 100 -hold_margin 10
# The tap inputs need about 100 ps of hold each, because their delays count
# from the mean arrival with early derates against registers clocked late.
# The platform bars the HB delay cells with the other xp cells, and they are
# freed for this repair, which takes far fewer of them than of buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 40} message]} {
  puts "hold repair stopped: $message"
}

# SHIFT HOLD
# In the main mode the core scan inputs are false paths, so the repair above
# leaves their hold alone; in run top_route_1 scan_in[9] then missed shift
# hold by 71 ps. Hold is repaired once more with scan_en high and those
# paths timed, and the main mode's constraints are put back.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
unset_path_exceptions -from $core_scan_in
set_case_analysis 1 [get_ports scan_en]
report_worst_slack -min -digits 1
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5} message]} {
  puts "shift hold repair stopped: $message"
}
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
set_false_path -from $core_scan_in
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_stage cts

save_stage $build/cts.odb
