read_db $::env(TOP_BUILD)/pdn.odb
set block [ord::get_db_block]

# BUMP SITES
# Each rail has a 50 um grid, the VSS grid offset by 25 um in x and y. The
# joint 25 um grid is centred on the die with every pad inside it.
set pitch 25.0
set pad 16.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(($die_width - $pad) / $pitch)}]
set rows [expr {int(($die_height - $pad) / $pitch)}]
set first_x [expr {($die_width - $columns * $pitch) / 2}]
set first_y [expr {($die_height - $rows * $pitch) / 2}]

# M9 STRAPS
proc straps {name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  return $found
}

# POINTS
set output [open $::env(TOP_BUILD)/power_sources.toml w]
foreach {name parity} {VDD 0 VSS 1} {
  set points {}
  set bumps 0
  for {set column $parity} {$column <= $columns} {incr column 2} {
    for {set row $parity} {$row <= $rows} {incr row 2} {
      set x [expr {$first_x + $column * $pitch}]
      set y [expr {$first_y + $row * $pitch}]
      incr bumps
      foreach strap [straps $name] {
        lassign $strap left bottom right top
        set middle [expr {($left + $right) / 2}]
        if {abs($middle - $x) > $pad / 2} continue
        foreach step {-8 -4 0 4 8} {
          set point_y [expr {$y + $step}]
          if {$point_y < $bottom || $point_y > $top} continue
          lappend points [format {["M9", %.3f, %.3f]} $middle $point_y]
        }
      }
    }
  }
  puts "$name: $bumps bumps, [llength $points] points"
  puts $output "sources.$name = \[\n  [join $points ",\n  "],\n\]"
}
close $output
