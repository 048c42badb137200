source [file join [file dirname [info script]] open.tcl]

set build $::env(TOP_BUILD)
open_stage $build/pdn.odb

set block [ord::get_db_block]

# FENCES
proc fence {name boxes prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  }
  odb::dbGroup_create $region $name
  set ::fence_prefixes($name) $prefixes
  join_fence $name
}

# Before placement every cell of a fenced module joins its fence. Later,
# buffers from repair join a fence only when repair has put them inside it,
# whatever their module, or legalization would have to move them out. Those
# outside stay free, because they drive long wires from the slice pins and
# must not be pulled back into the fence of their module.
proc join_fence {name} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set boxes [[$group getRegion] getBoundaries]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    if {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr count
          break
        }
      }
      continue
    }
    foreach prefix $::fence_prefixes($name) {
      if {[string match $prefix/* [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "fence $name: $count instances joined"
}

proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
lassign [inst_box u_slice1] - - spine_left north_bottom
lassign [inst_box u_slice2] spine_right
set spine_middle [expr {($spine_left + $spine_right) / 2}]

# Each band group and the trace register stand in a strip along the south
# edge, under their own pins. The strip is kept low so that buffers on the
# way to the spine still find rows above it.
set strip_top [expr {$core_bottom + 10.8}]
set bands {
  u_band0  tap_valid[0]  tap_rdata[255]
  u_band1  tap_valid[4]  tap_rdata[511]
  u_trace  trace_valid   trace_data[255]
  u_band2  tap_valid[8]  tap_rdata[767]
  u_band3  tap_valid[12] tap_rdata[1023]
}
foreach {prefix first last} $bands {
  fence $prefix [list [list [pin_x $first] $core_bottom [pin_x $last] $strip_top]] $prefix
}

# The sequencer, the register block and the register port take the north
# band and the head of the spine, above the last slice pins that the spine
# logic serves.
set head_bottom [expr {$north_bottom - 20.0}]
fence north [list \
  [list [expr {$spine_left - 40.0}] $north_bottom [expr {$spine_right + 40.0}] $core_top] \
  [list $spine_left $head_bottom $spine_right $north_bottom]] \
  {u_sequencer u_regblock u_regport}

# One synchronizer closes tap_ready, trace_valid and trig_out at reset. It
# stands low in the spine, where the band ends, the band centre and the north
# edge leave the three outputs about equal margins.
set reset_y 100.0
fence reset [list [list [expr {$spine_middle - 5.0}] [expr {$reset_y - 5.0}] \
  [expr {$spine_middle + 5.0}] [expr {$reset_y + 5.0}]]] u_reset

# PORT BUFFERS
# Sign-off wants a buffer between a port and any logic, registers included.
# Ports that meet registers, repeaters or slice pins only are left as they
# are, because hold repair puts delay cells at their pins later. The reset
# inputs have no hold check, so they get no such cells, and are buffered
# like the ports that meet other logic (the reset synchronizer's tap_ready
# outputs, reg_ack and a few more in run top_route_1). Each buffer starts at
# its pin.
proc meets_logic {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    if {[string match {[BI][UN][FV]*} [$master getName]]} continue
    return 1
  }
  return 0
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk reg_clk}} continue
  if {![meets_logic $net] && [$bterm getName] ni {rst_n reg_rst_n}} continue
  # The port keeps its net, which carries the port's name in the netlist,
  # and the cells move to a new net behind the buffer.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] port_buffer_[incr port_buffers]]
  set inner [odb::dbNet_create $block [$buffer getName]_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED
  puts "port buffer for [$bterm getName]"
}
puts "port buffers: $port_buffers"

# GLOBAL PLACEMENT
# On the routed slice views the routability pass inflated the cells by 383%
# and the placer diverged (GPL-0305). Inflation is capped at twice the cell
# area, which left +16% and met setup at placement.
global_placement -density 0.6 -timing_driven -routability_driven -routability_max_inflation_ratio 2 \
  -pad_left 1 -pad_right 1

# TRANSPORT REGISTERS
# Each transport register is moved halfway along the run from the band
# register that drives it to the slice pin that it drives, so that the two
# wires share the cycle. Where that point falls on a slice or its halo, it is
# moved to the nearest row edge along one axis and balanced along the other.
proc halfway {from to} {
  global keep_out
  lassign $from from_x from_y
  lassign $to to_x to_y
  set x [expr {($from_x + $to_x) / 2.0}]
  set y [expr {($from_y + $to_y) / 2.0}]
  set box ""
  foreach candidate $keep_out {
    lassign $candidate left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set box $candidate
    }
  }
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box left bottom right top
  set low_x [expr {min($from_x, $to_x)}]
  set high_x [expr {max($from_x, $to_x)}]
  set low_y [expr {min($from_y, $to_y)}]
  set high_y [expr {max($from_y, $to_y)}]

  # On the edge that faces the spine, or on the top of the band
  set edge_x [expr {($left + $right) / 2.0 < $::spine_middle ? $right : $left}]
  set edge_y [expr {($from_y + $to_y + abs($to_x - $edge_x) - abs($edge_x - $from_x)) / 2.0}]
  set edge [list $edge_x [expr {min(max($edge_y, $low_y), $high_y)}]]
  set band_x [expr {($from_x + $to_x + abs($to_y - $bottom) - abs($bottom - $from_y)) / 2.0}]
  set band [list [expr {min(max($band_x, $low_x), $high_x)}] $bottom]

  set best ""
  set distance 1e30
  foreach candidate [list $edge $band] {
    lassign $candidate candidate_x candidate_y
    set length [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set best $candidate
    }
  }
  return $best
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
  string match {[IB][NU][VF]*} [[$inst getMaster] getName]
}

# Driver of a net, seen through inverters and buffers
proc source_point {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![is_repeater $driver]} { return [inst_centre $driver] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Slice pin that a net reaches, seen through inverters and buffers
proc sink_point {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
      if {[is_repeater $inst]} { set next [[$inst findITerm Y] getNet] }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

set halo_x 1.08
set halo_y 2.16
set keep_out {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  lassign [inst_box $name] left bottom right top
  lappend keep_out [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] \
    [expr {$right + $halo_x}] [expr {$top + $halo_y}]]
}

# Repeaters between a net and the slice pin that it reaches
proc pin_chain {net} {
  set chain {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { return $chain }
      if {[is_repeater $inst]} { set next $inst }
    }
    if {$next eq ""} { return {} }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return {}
}

# The same function at drive 4 and the same threshold voltage
proc drive_four {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF)x[0-9]+f?_(ASAP7_75t_[A-Z]+)$} $name -> function flavour]} return
  set master [[ord::get_db] findMaster ${function}x4_$flavour]
  if {$master ne "NULL" && [$master getName] ne $name} {
    $inst swapMaster $master
  }
}

# Global placement put each register's output inverter beside the register,
# often back in the band, and the inverter stayed there when the register
# moved. In run top_route_6 the output then ran back and forth on x1 and x2
# cells, 150 um on average against 116 um direct. The repeaters between the
# register and its slice pin now move with it, the first one beside it and
# any others spread along the way to the pin. They and the driver of the
# register's input each drive half the run, so all of them are taken to
# drive 4. The register itself then drives only the inverter beside it and
# keeps its size.
set moved 0
set skipped 0
set run_length 0.0
set resized 0
foreach inst [$block getInsts] {
  if {![string match u_transport* [$inst getName]]} continue
  if {![[$inst getMaster] isSequential]} continue
  set input [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set from [source_point $input]
  set to [sink_point $output]
  if {$from eq "" || $to eq ""} {
    incr skipped
    continue
  }
  lassign [halfway $from $to] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set chain [pin_chain $output]
  set count [llength $chain]
  set index 0
  foreach repeater $chain {
    set share [expr {double($index) / $count}]
    set repeater_x [expr {$x + $share * ([lindex $to 0] - $x)}]
    set repeater_y [expr {$y + $share * ([lindex $to 1] - $y)}]
    lassign [halfway [list $repeater_x $repeater_y] [list $repeater_x $repeater_y]] repeater_x repeater_y
    $repeater setLocation [ord::microns_to_dbu $repeater_x] [ord::microns_to_dbu $repeater_y]
    drive_four $repeater
    incr resized
    incr index
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
      drive_four [$iterm getInst]
      incr resized
    }
  }
  set run_length [expr {$run_length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  incr moved
}
puts [format "transport registers: %d moved halfway, %d left to the placer, mean run %.1f um, %d repeaters at drive 4" \
  $moved $skipped [expr {$moved ? $run_length / $moved : 0}] $resized]
foreach name [array names fence_prefixes] {
  join_fence $name
}
detailed_placement

# REPAIR
# test_mode is held by case analysis, and repair_design leaves a constant net
# alone: in run top_route_1 its port drove all its loads at 949 ps of slew.
# It is freed for this repair.
#
# Long wires are cut every 130 um, where a BUFx4 gives the least delay per
# um: sqrt(2 t / (r c)) with its 23 ps at no load (slow corner, its own
# input included) and the mean of M5 and M7 (15.9 ohm/um, 0.159 fF/um),
# which carry the long spine and band wires after global routing.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 130
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100

# REPAIR CELLS ON THE SLICES
# repair_design cuts a long wire where its length falls, and a cut over a
# slice leaves the buffer far inside the slice's outline. The detailed
# placer searches 27 um around a cell, so in the first top on the views of
# slice_route_12 after its swap stage it found no site for one such buffer
# (wire17107) and stopped (DPL-0036). A cell whose centre lies on a slice
# or its halo is moved to the nearest point just outside it first.
set moved_off 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [inst_centre $inst] x y
  foreach box $keep_out {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$left - 1.0}] $y] [list [expr {$right + 1.0}] $y] \
      [list $x [expr {$bottom - 1.0}]] [list $x [expr {$top + 1.0}]]]
    set best [lindex [lsort -real -index 0 [lmap move $moves {
      list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
    }]] 0]
    set box_now [$inst getBBox]
    set half_w [expr {([$box_now xMax] - [$box_now xMin]) / 2}]
    set half_h [expr {([$box_now yMax] - [$box_now yMin]) / 2}]
    $inst setLocation [expr {[ord::microns_to_dbu [lindex $best 1]] - $half_w}] \
      [expr {[ord::microns_to_dbu [lindex $best 2]] - $half_h}]
    puts [format "%s (%s) at (%.1f, %.1f) on a slice: moved %.1f um to (%.1f, %.1f)" [$inst getName] \
      [[$inst getMaster] getName] $x $y [lindex $best 0] [lindex $best 1] [lindex $best 2]]
    incr moved_off
    break
  }
}
puts "cells moved off the slices before legalization: $moved_off"

# LEGALIZATION
foreach name [array names fence_prefixes] {
  join_fence $name
}
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
report_interfaces $reports/place_interfaces.rpt
report_design_area

save_stage $build/place.odb
