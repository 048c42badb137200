# TIME_IN BUDGET
# With both corners loaded, at_mean_arrival takes the register nearest the
# mean at both corners at once. On the tree of the first build with early
# time_in leaves that register stood 23.9 ps after the mean at slow, so
# time_in setup read that much short in the stage sessions, and the hold
# repair stopped with time_now 9.0 ps short (RSZ-0064). Sign-off reads one
# corner a session, against the register nearest that corner's mean. The
# time_in budget is set again as sign-off applies it where it binds: the
# maximum delay from the register nearest the slow mean, the minimum from
# the one nearest the fast mean. The delays are those of the SDC.
proc time_in_budget {sdc} {
  set source [open $sdc]
  set text [read $source]
  close $source
  if {![regexp {set_input_delay \{\*\}\$outside -max (\S+) \$inputs} $text -> late]
      || ![regexp {set_input_delay \{\*\}\$outside -min (\S+) \[get_ports \{time_in\[\*\]\}\]} $text -> early]} {
    error "$sdc: no time_in budget found"
  }
  lassign [::clock_arrival::measure clk] name pins means
  set reference [dict create]
  foreach corner {slow fast} {
    set best ""
    set best_offset 1e30
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising clk $corner]} continue
      set offset [expr {abs([dict get $rising clk $corner] - [dict get $means $corner])}]
      if {$offset < $best_offset} {
        set best_offset $offset
        set best $pin
      }
    }
    if {$best eq ""} { error "no register for the time_in budget at $corner" }
    dict set reference $corner $best
    puts [format "time_in budget at %s counts from %s, %.1f ps from the mean" $corner \
      [get_full_name $best] [sta::time_sta_ui $best_offset]]
  }
  set ports [get_ports {time_in[*]}]
  set_input_delay -clock clk -reference_pin [dict get $reference slow] -max $late $ports
  set_input_delay -clock clk -reference_pin [dict get $reference fast] -min $early $ports
}
