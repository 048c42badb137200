source flow/common/corners.tcl
source flow/slice/plan.tcl
set sdc constraints/wpf_slice_func.sdc
open_stage build/wpf_slice/scan.odb $sdc
source flow/slice/clock_ports.tcl

set block [ord::get_db_block]
set reports build/wpf_slice/reports
file mkdir $reports

# MACRO CLOCKS
# The tree builder gives the macros a tree of their own, clocked well apart
# from the registers. Their clock pins are taken off clk for the build and
# hung on the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend macro_clocks $iterm
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "macro clock pins taken off: [llength $macro_clocks]"

# CLOCK TREE
# Clusters of at most 12 registers within 30 um: with the builder's own
# choice (10 within 50 um, or by the buffers' load limit behind the clock
# gates) 16 clock pins of a log staging slot saw 69.8 ps of slew at TT
# against 60 (run slice_route_1).
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -root_buf BUFx12_ASAP7_75t_L -distance_between_buffers 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Leaf buffers of the register tree: driving flops, and reached from clk
# without a clock gate.
proc ungated {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [expr {[llength [$net getBTerms]] > 0}] }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

# Each macro is hung on a net three levels above the register leaves. From
# two levels above, the macros were clocked 18 to 37 ps after the registers'
# mean, and the 50 ps hold of their inputs took about 1,900 buffers.
set macro_levels 3
set parents {}
foreach net [$block getNets] {
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { incr flops }
  }
  if {$flops == 0 || $driver eq ""} continue
  if {![ungated $net]} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  for {set level 1} {$level < $macro_levels} {incr level} {
    set upper [driver_of $parent]
    if {$upper eq ""} break
    set parent [[$upper findITerm A] getNet]
  }
  set upper [driver_of $parent]
  if {$upper eq ""} continue
  dict set parents [$parent getName] [list $parent [[$driver getInst] getMaster] {*}[centre [$upper getBBox]]]
}
puts "register tree nets $macro_levels levels above the leaves: [dict size $parents]"

# Each macro gets a buffer of the leaf kind beside its clock pins, driven from
# the nearest of those nets.
set macros [lsort -unique [lmap iterm $macro_clocks {$iterm getInst}]]
set index 0
foreach macro $macros {
  set pins [lmap iterm $macro_clocks {expr {[$iterm getInst] eq $macro ? $iterm : [continue]}}]
  lassign [centre [[lindex $pins 0] getBBox]] x y
  set best ""
  set distance 1e30
  dict for {name parent} $parents {
    lassign $parent net master parent_x parent_y
    set length [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set best $parent
    }
  }
  lassign $best net master
  set buffer [odb::dbInst_create $block $master clkbuf_macro_[incr index]]
  set output [odb::dbNet_create $block [$buffer getName]_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $pins { $iterm connect $output }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$macro getName] on [$net getName] by [$buffer getName], [format %.1f [expr {$distance / 1000.0}]] um"
}

detailed_placement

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

foreach iterm $macro_clocks {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins $name]
  puts "clock arrival at $name: [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]"
}
puts "mean register arrival: slow [format %.1f [mean_clock_arrival clk slow]] fast [format %.1f [mean_clock_arrival clk fast]]"

# GATED AND FREE BRANCHES
# The builder takes the clock gates as sinks of the clk tree and balances the
# subtree of the free registers against them with delay buffers at its root.
# In the first build that left the free registers 87 ps after the gated ones
# (run slice_route_1, the worst setup path). The delay buffers ahead of the
# free subtree are taken out one at a time while that brings the two means
# closer.
proc branch_means {block} {
  set free {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set at [arrival [clock_pin $inst] slow]
    if {$at eq ""} continue
    if {[clock_root $net] eq "clk"} { lappend free $at } else { lappend gated $at }
  }
  set mean_free [expr {[tcl::mathop::+ {*}$free] / max(1, [llength $free])}]
  set mean_gated [expr {[tcl::mathop::+ {*}$gated] / max(1, [llength $gated])}]
  list $mean_free $mean_gated [llength $free] [llength $gated]
}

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

set free_flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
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

# PORT REGISTERS
# Registers at the ports are brought within the window of the mean arrival.
hang_port_registers $block 30.0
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

save_stage build/wpf_slice/cts.odb
