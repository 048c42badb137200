source [file join [file dirname [info script]] open.tcl]

set build $::env(TOP_BUILD)
open_stage $build/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# CLOCK DOMAINS
# Each flop belongs to the clock port that its CLK pin reaches back through
# clock gates, buffers and inverters.
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set root ""
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    set root [[lindex $ports 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set clock_roots($name) $root
  return $root
}

# SYNCHRONIZERS
# The first stages of the two-flop synchronizers stay plain flops and join
# no chain. A scan mux there would put test data on a metastable node, and a
# chain that ends on one fails the crossing check.
set first_stages {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)u_\w*sync/stage1(\[\d+\])?\$} [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
if {[llength $first_stages] == 0} {
  error "no synchronizer first stage found by name, the wrapper instances may have been renamed"
}
puts "synchronizer first stages kept out of the chains: [llength $first_stages]"
foreach name [lsort $first_stages] {
  puts "  $name"
}

# SCAN FLOPS
# SDFH has the pins of DFFHQN plus SE and SI, so odb cannot swap the master in
# place. Each flop is rebuilt under its own name at its own location and back
# in the fence group of its module. Detailed placement makes room for the
# wider cell afterwards.
set scan_en [[$block findBTerm scan_en] getNet]
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} continue
  set name [$inst getName]
  if {$name in $first_stages} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set clock ""
  if {[dict get $nets CLK] ne "NULL"} {
    set clock [clock_root [dict get $nets CLK]]
  }
  if {![dict exists $domains $clock]} {
    error "$name is clocked from '$clock', not from clk or reg_clk"
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  if {$group ne "NULL"} { $group addInst $flop }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_en
  dict lappend domains $clock $flop
}
dict for {clock flops} $domains {
  puts "scan flops on $clock: [llength $flops]"
}

# CHAIN ORDER
# The flops of a chain are cut into columns about 10 um wide and taken as a
# snake, each column by height, up and down in turn, from the side of
# scan_in to the side of scan_out. The number of columns is chosen so that
# the last column runs towards the scan_out pin. If the columns come out one
# short or over, the fullest is split in two.
proc pin_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {flops in_port out_port} {
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend points [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set left [lindex $xs 0]
  set span [expr {[lindex $xs end] - $left + 1}]
  set middle [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]

  set count [expr {max(1, round($span / double([ord::microns_to_dbu 10.0])))}]
  set columns [lrepeat $count {}]
  foreach point $points {
    set index [expr {min($count - 1, ([lindex $point 1] - $left) * $count / $span)}]
    lset columns $index [linsert [lindex $columns $index] end $point]
  }
  set columns [lsearch -all -inline -not -exact $columns {}]

  lassign [pin_centre $in_port] in_x in_y
  lassign [pin_centre $out_port] out_x out_y
  set rising [expr {$in_y < $middle}]
  set want_even [expr {($in_y < $middle) == ($out_y < $middle)}]
  if {([llength $columns] % 2 == 0) != $want_even} {
    set fullest 0
    for {set index 1} {$index < [llength $columns]} {incr index} {
      if {[llength [lindex $columns $index]] > [llength [lindex $columns $fullest]]} {
        set fullest $index
      }
    }
    set members [lsort -integer -index 1 [lindex $columns $fullest]]
    set half [expr {[llength $members] / 2}]
    set columns [lreplace $columns $fullest $fullest \
      [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]]
  }
  if {$in_x > $out_x} {
    set columns [lreverse $columns]
  }

  set order {}
  foreach column $columns {
    set column [lsort -integer -index 2 $column]
    if {!$rising} { set column [lreverse $column] }
    foreach point $column { lappend order [lindex $point 0] }
    set rising [expr {!$rising}]
  }
  return $order
}

proc port {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  return $port
}

# Chains 8 and 9 take alternate flops of one snake over the core flops, so
# both run from beside scan_in[8:9] to beside scan_out[8:9] at equal length.
set core_order [snake [dict get $domains clk] [port "scan_in\[8\]"] [port "scan_out\[8\]"]]
set chains [dict create 8 {} 9 {}]
foreach {even odd} $core_order {
  dict lappend chains 8 $even
  if {$odd ne ""} { dict lappend chains 9 $odd }
}
dict set chains 10 [snake [dict get $domains reg_clk] [port "scan_in\[10\]"] [port "scan_out\[10\]"]]

dict for {index order} $chains {
  if {[llength $order] == 0} { error "chain $index has no flop" }
}

# TIE CELLS
# The RTL ties scan_out[10:8] low. Each port is taken off the tie net, and
# the tie cell and any buffer behind it go once nothing else reads them.
proc drop_unused {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB)\w*_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} return
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
  }
  foreach inst $drivers {
    puts "removed [[$inst getMaster] getName] [$inst getName]"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_unused $input
  }
}

# PORT BUFFERS
# Each scan port of the top's own chains gets a buffer just inside the core
# beside its pin. Detailed placement moves it onto a free site.
set core [$block getCoreArea]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc buffer_at {name input output x y} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc beside {port} {
  global core buffer_master
  lassign [pin_centre $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  return [list $x $y]
}

# The register-port flops stand at the head of the spine, 500 um from the
# ports of chain 10 at the foot of the die edges. A straight wire between
# them would cross a slice, where no repair buffer can stand, so both port
# nets of that chain turn at a buffer at the foot of the spine.
set west_box [[$block findInst u_slice1] getBBox]
set east_box [[$block findInst u_slice2] getBBox]
set spine_middle [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set turned {10}

# STITCH
set chain_file [open $reports/scan_chains.txt w]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {index order} $chains {
  set in_port [port "scan_in\[$index\]"]
  set out_port [port "scan_out\[$index\]"]
  lassign [pin_centre $in_port] in_x in_y
  lassign [pin_centre $out_port] out_x out_y

  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block scan_in_net_$index]
  }
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  buffer_at scan_in_buffer_$index [$in_port getNet] $previous {*}[beside $in_port]
  if {$index in $turned} {
    set input $previous
    set previous [odb::dbNet_create $block scan_in_turned_$index]
    buffer_at scan_in_turn_$index $input $previous $spine_middle $in_y
  }

  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_net_${index}_$position]
      $output connect $previous
    }
    puts $chain_file "$index [$flop getName]"
    incr position
  }

  if {$index in $turned} {
    set input $previous
    set previous [odb::dbNet_create $block scan_out_turned_$index]
    buffer_at scan_out_turn_$index $input $previous $spine_middle $out_y
  }
  set tie_net [$out_port getNet]
  $out_port disconnect
  drop_unused $tie_net
  set out_net [odb::dbNet_create $block scan_out_net_$index]
  $out_port connect $out_net
  buffer_at scan_out_buffer_$index $previous $out_net {*}[beside $out_port]

  set head_box [[lindex $order 0] getBBox]
  set tail_box [[lindex $order end] getBBox]
  puts [format "chain %d: %d flops, %s (%.1f um from scan_in) to %s (%.1f um from scan_out)" \
    $index [llength $order] [[lindex $order 0] getName] \
    [expr {(abs([$head_box xMin] - $in_x) + abs([$head_box yMin] - $in_y)) / double($dbu)}] \
    [[lindex $order end] getName] \
    [expr {(abs([$tail_box xMin] - $out_x) + abs([$tail_box yMin] - $out_y)) / double($dbu)}]]
}
close $chain_file
global_connect

# SCAN ENABLE
# The enable reaches 6,700 loads and is held constant in both modes, so it
# gets a tree of its own, built by location: the loads are halved until a
# group has at most 32, each group gets a buffer, and every eight buffers
# below a split get one more. A buffer goes to the cell of its group nearest
# the group's centre, because the centre itself can fall on a slice, out of
# reach of the detailed placer.
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_L]
set tree_buffers 0
set max_span [expr {40 * $dbu}]

proc centre {iterms} {
  set xs 0
  set ys 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$xs / [llength $iterms]}]
  set y [expr {$ys / [llength $iterms]}]
  set best [list $x $y]
  set distance inf
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] cell_x cell_y
    set length [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set best [list $cell_x $cell_y]
    }
  }
  return $best
}

proc drive {master loads} {
  global block tree_buffers
  set index [incr tree_buffers]
  set buffer [odb::dbInst_create $block $master scan_en_buffer_$index]
  set net [odb::dbNet_create $block scan_en_net_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  lassign [centre $loads] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# A group also splits while it spans more than 40 um: the transport
# registers stand far apart along their runs, and in run top_route_9 a leaf
# of 32 of them gave their SE pins up to 432 ps of slew at SS against 320.
proc split_tree {loads depth} {
  global leaf_master trunk_master max_span
  set ranked {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend ranked [list $iterm [$box xMin] [$box yMin]]
  }
  set xs [lmap item $ranked {lindex $item 1}]
  set ys [lmap item $ranked {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 32 && $width + $height <= $max_span || [llength $loads] == 1} {
    return [list [drive $leaf_master $loads]]
  }
  set axis [expr {[llength $loads] <= 32 ? ($width >= $height ? 1 : 2) : ($depth % 2 == 0 ? 1 : 2)}]
  set ranked [lsort -integer -index $axis $ranked]
  set half [expr {[llength $ranked] / 2}]
  set inputs {}
  foreach part [list [lrange $ranked 0 [expr {$half - 1}]] [lrange $ranked $half end]] {
    lappend inputs {*}[split_tree [lmap item $part {lindex $item 0}] [expr {$depth + 1}]]
  }
  if {[llength $inputs] >= 8} {
    return [drive_trunks $inputs]
  }
  return $inputs
}

# A trunk buffer drives buffers within 80 um of each other. One trunk net
# of run release_1 joined 14 buffers from the band to the north of the spine,
# 200 um apart, and their inputs saw up to 403 ps of slew at SS against 320.
set max_trunk_span [expr {80 * $dbu}]
proc drive_trunks {inputs} {
  global trunk_master max_trunk_span
  set ranked {}
  foreach iterm $inputs {
    set box [[$iterm getInst] getBBox]
    lappend ranked [list $iterm [$box xMin] [$box yMin]]
  }
  set xs [lmap item $ranked {lindex $item 1}]
  set ys [lmap item $ranked {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $inputs] == 1} {
    return $inputs
  }
  if {$width + $height <= $max_trunk_span} {
    return [list [drive $trunk_master $inputs]]
  }
  set ranked [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $ranked]
  set half [expr {[llength $ranked] / 2}]
  concat [drive_trunks [lmap item [lrange $ranked 0 [expr {$half - 1}]] {lindex $item 0}]] \
    [drive_trunks [lmap item [lrange $ranked $half end] {lindex $item 0}]]
}

set enable_loads [$scan_en getITerms]
set inputs [split_tree $enable_loads 0]
set root [drive $trunk_master $inputs]
$root connect $scan_en
puts "scan_en tree: $tree_buffers buffers for [llength $enable_loads] loads"

# REPAIR
# The transport registers stand far apart along their runs, so some enable
# nets are long. repair_design passes over a net that the mode holds
# constant, so scan_en is freed while it runs. The upper levels of the tree
# join buffers across the die: in run top_route_10 one net ran from the
# spine to four trunk buffers up to 140 um away, and their inputs saw 422 to
# 434 ps of slew at SS. Wires are cut every 130 um, as at placement.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 130
set_case_analysis 0 [get_ports scan_en]

# FENCES
# The detailed placer keeps cells out of a fence unless they belong to it.
# New buffers that stand inside one join its group, so that they stay beside
# their loads.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} break
  }
}
puts "new cells joined to fences: $joined"

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/scan_timing.rpt
report_tns >> $reports/scan_timing.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full >> $reports/scan_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/scan_timing.rpt
report_design_area
dict for {index order} $chains {
  puts "chain $index length: [llength $order]"
}

save_stage $build/scan.odb
