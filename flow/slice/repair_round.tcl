# REPAIR ROUND
# One round of repair (flow/slice/repair.tcl) in an openroad session of its
# own, started by repair_route_in_sessions. It reads a routed database and
# the router's report of its violations, takes the wires off the round's
# signal nets, routes them again around all others and saves the result
# with the new report. The result file, written last, holds the number of
# nets routed again and the violations left; a session that stops before
# it writes nothing there, and its caller counts the round as failed.
#
# Environment: REPAIR_ODB and REPAIR_REPORT (the input), REPAIR_ROUND,
# REPAIR_MARGIN (um), REPAIR_OUT_ODB, REPAIR_OUT_REPORT and REPAIR_RESULT.
source flow/slice/repair.tcl
foreach name {REPAIR_ODB REPAIR_REPORT REPAIR_ROUND REPAIR_MARGIN REPAIR_OUT_ODB REPAIR_OUT_REPORT REPAIR_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "repair round: $name is not set"
  }
  set $name $::env($name)
}

proc write_result {file text} {
  set sink [open $file.partial w]
  puts $sink $text
  close $sink
  file rename -force $file.partial $file
}

read_db $REPAIR_ODB
set_routing_layers -signal M2-M6 -clock M4-M6
lassign [repair_read_report $REPAIR_REPORT] count names boxes
set nets [repair_nets $names $boxes $REPAIR_MARGIN]
puts [format "repair round %d: %d violations, %d signal nets within %.1f um routed again: %s" \
  $REPAIR_ROUND $count [dict size $nets] $REPAIR_MARGIN [join [dict keys $nets] { }]]
if {![dict size $nets]} {
  puts "repair round $REPAIR_ROUND: the violations name no signal net and have none within the margin"
  write_result $REPAIR_RESULT "nets 0 violations $count"
} else {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete $REPAIR_OUT_REPORT
  repair_detailed_route $REPAIR_OUT_REPORT 40
  lassign [repair_read_report $REPAIR_OUT_REPORT] left
  puts "repair round $REPAIR_ROUND: $left violations left, see $REPAIR_OUT_REPORT"
  file mkdir [file dirname $REPAIR_OUT_ODB]
  write_db $REPAIR_OUT_ODB.partial
  file rename -force $REPAIR_OUT_ODB.partial $REPAIR_OUT_ODB
  write_result $REPAIR_RESULT "nets [dict size $nets] violations $left"
}
