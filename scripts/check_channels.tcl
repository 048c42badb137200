set database build/wpf_top/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {![file readable $database]} {
  puts "FAIL: cannot read $database"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "FAIL: cannot read $database: $message"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "wpf_top"} {
  puts "FAIL: $database holds no wpf_top"
  exit 1
}

set max_gap 12.0
set orientations {u_slice0 R0 u_slice1 R0 u_slice2 MY u_slice3 MY}
set failed 0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# SLICES
set boxes {}
foreach {name orientation} $orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL: $database has no instance $name"
    exit 1
  }
  if {![[$inst getMaster] isBlock]} {
    puts "FAIL: $name is a [[$inst getMaster] getName], not a hardened block"
    exit 1
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "FAIL: $name is not placed ([$inst getPlacementStatus])"
    exit 1
  }
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set found [$inst getOrient]
  set verdict [expr {$found eq $orientation ? "ok" : "WRONG"}]
  if {$found ne $orientation} {
    incr failed
  }
  puts [format "%-9s %-3s (want %-2s) at %9.3f %9.3f to %9.3f %9.3f um  %s" $name $found $orientation {*}[dict get $boxes $name] $verdict]
}

# OVERLAP
set names [dict keys $boxes]
foreach first $names {
  foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts "FAIL: $first and $second overlap"
      incr failed
    }
  }
}

# PAIR GAPS
# Each pair stands one above the other, the south slice first, so the gap
# is measured between facing edges and only where the two share an x span.
foreach {side south north} {west u_slice0 u_slice1 east u_slice3 u_slice2} {
  lassign [dict get $boxes $south] sx0 sy0 sx1 sy1
  lassign [dict get $boxes $north] nx0 ny0 nx1 ny1
  if {!($sx0 < $nx1 && $nx0 < $sx1)} {
    puts "FAIL: $side pair $south and $north do not stand one above the other"
    incr failed
    continue
  }
  set gap [expr {$ny0 - $sy1}]
  set verdict [expr {$gap >= 0 && $gap <= $max_gap ? "ok" : "OVER"}]
  if {$verdict ne "ok"} {
    incr failed
  }
  puts [format "%-4s pair %s/%s: gap %.3f um (limit 0 to %.1f)  %s" $side $south $north $gap $max_gap $verdict]
}

if {$failed} {
  puts "FAIL: $failed slice placement misses in $database"
  exit 1
}
puts "PASS: slice pairs at most $max_gap um apart, no overlap, slices 0 and 1 R0, slices 2 and 3 MY"
exit 0
