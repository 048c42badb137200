source flow/common/open.tcl
source flow/slice/plan.tcl
source flow/slice/pin_order.tcl
open_stage build/wpf_slice/macros.odb constraints/wpf_slice_func.sdc

set block [ord::get_db_block]
set die [$block getDieArea]

# ORDER
set signals [slice_pin_order $block]
set expected [lsort [concat $signals clk]]
set present {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend present [$bterm getName]
  }
}
if {$expected ne [lsort $present]} {
  error "pin order and ports differ"
}

# clk takes the middle slot. Slots alternate M4 and M6 from the south, and clk
# is put on an M6 slot.
set count [expr {[llength $signals] + 1}]
set middle [expr {$count / 2}]
if {$middle % 2 == 0} {
  incr middle
}
set pins [linsert $signals $middle clk]

# TRACKS
foreach layer $pin_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks($layer) [lsort -integer -unique [$grid getGridY]]
  set pitch($layer) [expr {[lindex $tracks($layer) 1] - [lindex $tracks($layer) 0]}]
  set next($layer) 0
  set last($layer) -1000000
}

# SLOTS
# Pins are spread evenly along the edge, each on the first track of its layer
# at or above its share, above the pin before it and two tracks clear of the
# last pin on its own layer.
set bottom [expr {[$die yMin] + [ord::microns_to_dbu $pin_edge_margin]}]
set top [expr {[$die yMax] - [ord::microns_to_dbu $pin_edge_margin]}]
set step [expr {double($top - $bottom) / $count}]
set length [ord::microns_to_dbu $pin_length]
set x [expr {[$die xMax] - $length / 2}]
set previous -1000000

for {set slot 0} {$slot < $count} {incr slot} {
  set layer [lindex $pin_layers [expr {$slot % 2}]]
  set floor [expr {max(round($bottom + $slot * $step), $previous + 1,
                       $last($layer) + 2 * $pitch($layer))}]
  set available [llength $tracks($layer)]
  while {$next($layer) < $available && [lindex $tracks($layer) $next($layer)] < $floor} {
    incr next($layer)
  }
  set y [lindex $tracks($layer) $next($layer)]
  if {$y eq "" || $y > $top} {
    error "pins do not fit on the east edge"
  }
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  place_pin -pin_name [lindex $pins $slot] -layer $layer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -pin_size [list $pin_length [ord::dbu_to_microns $width]]
  set previous $y
  set last($layer) $y
}

puts "placed $count pins from [ord::dbu_to_microns $bottom] to [ord::dbu_to_microns $previous] um"

save_stage build/wpf_slice/pins.odb
