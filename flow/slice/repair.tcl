# REPAIR OF A DETAILED ROUTE'S VIOLATIONS
# Rounds of repair on the violations that a detailed route reported. Each
# round takes the wires off a set of signal nets and routes those nets again
# on their guides, around the wires of all others:
#   round 1: the signal nets that the violations name;
#   round 2: also every signal net with a route guide or a cell pin within
#            0.5 um of a violation's box, so that the wires beside it can
#            move too;
#   round 3: the same within 1.5 um.
# Routing the named nets alone again in the same surroundings can give the
# same wires, so the later rounds widen the set. repair_route runs the
# rounds in its caller's session, and a round that finds no signal net to
# route ends it; repair_route_in_sessions (at the end) runs each round in a
# session of its own. Both return the number of violations left; what the
# caller does with a remainder is its own.

proc repair_routable {net} {
  expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# Reads a report of detailed_route -output_drc: a list of the violation
# count, the net names and the boxes (in um, each as x0 y0 x1 y1). A report
# whose violations and boxes do not pair up is not read as a count.
proc repair_read_report {file} {
  if {![file exists $file]} {
    error "route violation report $file is missing"
  }
  set source [open $file]
  set text [read $source]
  close $source
  set count [regexp -all -line {^violation type:} $text]
  set boxes {}
  set number {(-?[0-9]+(?:\.[0-9]+)?)}
  foreach {- x0 y0 x1 y1} [regexp -all -inline -line \
      "bbox = \\($number, $number\\) - \\($number, $number\\)" $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] != $count} {
    error "$file: $count violations but [llength $boxes] boxes, the report is not read"
  }
  set names {}
  # Names keep the escapes of the database, so they are not read as a list.
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $names} { lappend names $name }
  }
  list $count $names $boxes
}

# The signal nets of a round: those named, and with a margin above 0 those
# with a route guide or a pin of a cell in a violation's box grown by the
# margin.
proc repair_nets {names boxes margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [repair_routable $net]} {
      dict set nets [$net getName] $net
    }
  }
  if {$margin <= 0} {
    return $nets
  }
  set areas {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend areas [list [expr {round(($x0 - $margin) * $units)}] [expr {round(($y0 - $margin) * $units)}] \
      [expr {round(($x1 + $margin) * $units)}] [expr {round(($y1 + $margin) * $units)}]]
  }
  # A net's route guides hold its wires, so a net whose guide meets the area
  # may have a wire in it.
  foreach net [$block getNets] {
    if {[dict exists $nets [$net getName]] || ![repair_routable $net]} continue
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set hit 0
      foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {[$rect xMin] <= $ax1 && [$rect xMax] >= $ax0 && [$rect yMin] <= $ay1 && [$rect yMax] >= $ay0} {
          set hit 1
          break
        }
      }
      if {$hit} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set hit 0
    foreach area $areas {
      lassign $area ax0 ay0 ax1 ay1
      if {[$box xMin] <= $ax1 && [$box xMax] >= $ax0 && [$box yMin] <= $ay1 && [$box yMax] >= $ay0} {
        set hit 1
        break
      }
    }
    if {!$hit} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [repair_routable $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# A detailed route that stops on a pin without an access point (DRT-1231)
# takes the wires off the nets of that pin's cell and starts again, up to
# three times.
proc repair_detailed_route {report iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {[catch {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} { error "$message\n$log" }
  } message]} {incr attempt} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
    if {$attempt > 3 || ![llength $pins]} {
      error "detailed route failed: $message"
    }
    foreach {- pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} { error "detailed route failed on $pin, whose cell is not found" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [repair_routable $net] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "route stopped at $pin: wires removed from the nets of its cell"
    }
  }
}

# Repairs the violations of report; the rounds write stem_1.rpt and on.
proc repair_route {report stem} {
  set margins {0 0.5 1.5}
  set current $report
  lassign [repair_read_report $current] count names boxes
  for {set round 1} {$round <= [llength $margins] && $count} {incr round} {
    set margin [lindex $margins [expr {$round - 1}]]
    set nets [repair_nets $names $boxes $margin]
    puts [format "repair round %d: %d violations, %d signal nets within %.1f um routed again: %s" \
      $round $count [dict size $nets] $margin [join [dict keys $nets] { }]]
    if {![dict size $nets]} {
      puts "repair round $round: the violations name no signal net and have none beside them"
      break
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set current ${stem}_$round.rpt
    file delete $current
    repair_detailed_route $current 40
    lassign [repair_read_report $current] count names boxes
    puts "repair round $round: $count violations left, see $current"
  }
  return $count
}

# The same rounds, each in an openroad session of its own
# (flow/slice/repair_round.tcl), for a stage that has not read a database
# yet. A round starts from the database with the fewest violations so far
# and that database's report. A round that finds no signal net to route
# goes on to the next, wider one. A round whose session fails (a route that
# stops on pins without an access point more often than
# repair_detailed_route allows, or any other error) is printed as a MISS
# with its log, and the next round starts from the same database as it did.
# Rounds write stem_N.rpt, and work_N.odb, .log and .result. Returns the
# violations left and the database that holds them.
proc repair_route_in_sessions {odb report stem work threads} {
  set margins {0 0.5 1.5}
  set best_odb $odb
  set best_report $report
  lassign [repair_read_report $report] best
  file mkdir [file dirname $stem] [file dirname $work]
  for {set round 1} {$round <= [llength $margins] && $best} {incr round} {
    set margin [lindex $margins [expr {$round - 1}]]
    set out_odb ${work}_$round.odb
    set out_report ${stem}_$round.rpt
    set result ${work}_$round.result
    set log ${work}_$round.log
    file delete -force $out_odb $out_report $result $log
    puts "repair round $round: a session of its own on $best_odb, margin $margin um, log $log"
    set failed [catch {exec env REPAIR_ODB=$best_odb REPAIR_REPORT=$best_report \
      REPAIR_ROUND=$round REPAIR_MARGIN=$margin REPAIR_OUT_ODB=$out_odb \
      REPAIR_OUT_REPORT=$out_report REPAIR_RESULT=$result \
      openroad -no_init -exit -threads $threads flow/slice/repair_round.tcl > $log 2>@1} message]
    if {$failed || ![file exists $result]} {
      puts "MISS: repair round $round stopped before its result ($message), see $log;\
        the next round starts from $best_odb"
      continue
    }
    set source [open $result]
    set figures [string trim [read $source]]
    close $source
    if {![regexp {^nets ([0-9]+) violations ([0-9]+)$} $figures -> nets left]} {
      error "$result reads '$figures', not nets N violations M"
    }
    if {!$nets} {
      puts "repair round $round: no signal net within $margin um of the violations"
      continue
    }
    if {![file exists $out_odb]} {
      error "repair round $round routed $nets nets but saved no $out_odb"
    }
    puts "repair round $round: $nets signal nets routed again, $left violations left, see $out_report"
    if {$left < $best} {
      set best $left
      set best_odb $out_odb
      set best_report $out_report
    }
  }
  list $best $best_odb
}
