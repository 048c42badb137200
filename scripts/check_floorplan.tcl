source flow/slice/plan.tcl
source flow/slice/pin_order.tcl

set database build/wpf_slice/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# LIMITS
set limits [open signoff/wpf_slice.limits.toml]
set limits_text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer

# UTILIZATION
# Cells, taps and macros over the core, as the sign-off figure counts them.
set used 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used [expr {$used + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    lappend cells $inst
    set used [expr {$used + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - 53.0) <= 3.0}] \
  [format "%.1f%% of the core, target 53 +- 3" $utilization]

# MACROS
set banks {}
set logs {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {$name eq $bank_master} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  } elseif {$name eq $log_master} {
    lappend logs [list [[$inst getBBox] xMin] $inst]
  }
}
verdict macro_count [expr {[llength $banks] == 8 && [llength $logs] == 4 && [llength $macros] == 12}] \
  "[llength $banks] banks, [llength $logs] log macros, [llength $macros] macros in all"

# Each row of macros runs from the west core edge in facing pairs: the west
# macro mirrored, the channel, the east macro unmirrored, and the next pair
# back to back.
set channels {}
foreach {row_name row edge channel} [list \
  banks $banks north $bank_channel \
  logs $logs south $log_channel] {
  set row [lsort -integer -index 0 $row]
  set problems {}
  set expected_x [$core xMin]
  set index 0
  foreach entry $row {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] is [$inst getOrient], not $orient"
    }
    if {[$box xMin] != $expected_x} {
      lappend problems "[$inst getName] starts at x [um [$box xMin]], not [um $expected_x]"
    }
    if {$edge eq "north" && [$box yMax] != [$core yMax]} {
      lappend problems "[$inst getName] is not flush with the north core edge"
    }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
      lappend problems "[$inst getName] is not flush with the south core edge"
    }
    if {![string equal [$inst getPlacementStatus] FIRM] && ![string equal [$inst getPlacementStatus] LOCKED]} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    set grid [$tech getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "[$inst getName] is off the manufacturing grid"
    }
    set expected_x [$box xMax]
    if {$index % 2 == 0} {
      set gap [ord::microns_to_dbu $channel]
      lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
      incr expected_x $gap
    }
    incr index
  }
  verdict ${row_name}_arrangement [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "facing pairs along the $edge edge from the west corner"}]
}

# KEEP-OUTS
# No row and no cell may come within the halo of a macro or into a channel.
set keep_outs $channels
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set halo [ord::microns_to_dbu $macro_halo]
  lappend keep_outs [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
    [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders {}
foreach row [$block getRows] {
  foreach zone $keep_outs {
    if {[overlaps [box_of $row] $zone]} {
      lappend intruders "row [$row getName]"
    }
  }
}
foreach inst $cells {
  set box [box_of $inst]
  foreach zone $keep_outs {
    if {[overlaps $box $zone]} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep_outs [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] inside, first [lindex $intruders 0]" : "[llength $keep_outs] halos and channels clear"}]

# SIGNAL PINS
set signals [slice_pin_order $block]
set placed {}
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    lappend problems "[$bterm getName] has [llength $shapes] shapes"
    continue
  }
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $pin_layers} {
    lappend problems "[$bterm getName] is on $layer"
  }
  if {[$box xMax] != [$die xMax]} {
    lappend problems "[$bterm getName] is not on the east edge"
  }
  lappend placed [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName] $layer]
}
verdict pin_edge_and_layers [expr {![llength $problems]}] \
  [expr {[llength $problems] ? "[llength $problems] faults, first [lindex $problems 0]" : "[llength $placed] pins on the east edge on [join $pin_layers /]"}]

set placed [lsort -integer -index 0 $placed]
set sequence {}
set alternating 1
set previous_layer ""
foreach pin $placed {
  lassign $pin y name layer
  if {$name ne "clk"} {
    lappend sequence $name
  } else {
    set clock_y $y
  }
  if {$layer eq $previous_layer} {
    set alternating 0
  }
  set previous_layer $layer
}
verdict pin_order [expr {$sequence eq $signals}] \
  "[llength $sequence] signal pins against [llength $signals] in the interface order"
verdict pin_layers_alternate $alternating "neighbouring pins on different layers"

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
verdict clock_pin [expr {[info exists clock_y] && abs($clock_y - $middle) <= [ord::microns_to_dbu 2.0]}] \
  [expr {[info exists clock_y] ? "clk at y [um $clock_y], edge middle [um $middle]" : "no clk pin"}]

# SUPPLY PINS
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [$bterm getName] [[$box getTechLayer] getName] 1
    }
  }
}
set supply_ok [expr {[dict size $supply_layers] == 2}]
dict for {net layers} $supply_layers {
  if {[dict keys $layers] ne [list $top_supply_layer]} {
    set supply_ok 0
  }
}
verdict supply_pins $supply_ok "supply pin layers $supply_layers, limit $top_supply_layer"

# ROUTING LAYERS
# The flow's limit is kept in the database. Nothing may be drawn above it.
set max_level [$block getMaxRoutingLayer]
set max_layer [expr {$max_level > 0 ? [[$tech findRoutingLayer $max_level] getName] : "unset"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [$wire getTechLayer]
      } elseif {[$wire getTechVia] ne "NULL"} {
        set layer [[$wire getTechVia] getTopLayer]
      } else {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        dict set above [$layer getName] 1
      }
    }
  }
}
verdict routing_layers [expr {$max_layer eq $top_layer && ![dict size $above]}] \
  "flow limit $max_layer, limit $top_layer, shapes above it: [expr {[dict size $above] ? [dict keys $above] : "none"}]"

# SCAN
# Two chains, and every flop must have a scan twin for the swap.
set scan_ok [expr {[llength [bus_bits $block scan_in]] == 2 && [llength [bus_bits $block scan_out]] == 2}]
foreach port {scan_en test_mode} {
  if {[$block findBTerm $port] eq "NULL"} {
    set scan_ok 0
  }
}
verdict scan_ports $scan_ok "two scan_in and scan_out bits, scan_en and test_mode"

set flops 0
set foreign {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match *DFF* $name] || [string match SDF* $name]} {
    incr flops
    if {![string match DFFHQN* $name] && ![string match SDFH* $name]} {
      dict incr foreign $name
    }
  }
}
verdict scan_flops [expr {![dict size $foreign]}] \
  "$flops flops, without scan twin: [expr {[dict size $foreign] ? $foreign : "none"}]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
