# PORT BUDGETS BY CORNER
# With both corners loaded, at_mean_arrival takes the register nearest the
# mean at both corners at once. Sign-off reads one corner a session and
# counts from the register nearest that corner's mean. In run top_route_11
# the ECO stage read hold at fast no worse than +8.1 ps after its repair,
# and sign-off read -5.4 ps on tap inputs. The core port budgets of the SDC
# are therefore set again as sign-off applies them where they bind: each
# maximum delay from the register nearest the slow mean, each minimum from
# the one nearest the fast mean. The values and ports are read from the SDC.
proc register_near_mean {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set best ""
  set best_offset 1e30
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock $corner]} continue
    set offset [expr {abs([dict get $rising $clock $corner] - [dict get $means $corner])}]
    if {$offset < $best_offset} {
      set best_offset $offset
      set best $pin
    }
  }
  if {$best eq ""} { error "no register of $clock at $corner" }
  return $best
}

proc core_budgets_by_corner {sdc} {
  set source [open $sdc]
  set text [read $source]
  close $source
  if {![regexp {set taps \[get_ports \{([^\}]+)\}\]} $text -> tap_ports]} {
    error "$sdc: no tap ports found"
  }
  set reference [dict create max [register_near_mean clk slow] min [register_near_mean clk fast]]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay \{\*\}\$core -(max|min) (\S+) (.+)$} $line -> direction side value ports]} continue
    if {$ports eq {$taps}} {
      set objects [get_ports $tap_ports]
    } elseif {[regexp {^\[get_ports \{([^\}]+)\}\]$} $ports -> pattern]
        || [regexp {^\[get_ports ([^\s\{\}\[\]]+)\]$} $ports -> pattern]} {
      set objects [get_ports $pattern]
    } else {
      continue
    }
    if {![string is double -strict $value]} continue
    set_${direction}_delay -clock clk -reference_pin [dict get $reference $side] -$side $value $objects
    incr count
  }
  if {$count == 0} { error "$sdc: no core port budget found" }
  puts "core port budgets set by corner: $count, maximum from [get_full_name [dict get $reference max]], minimum from [get_full_name [dict get $reference min]]"
}
