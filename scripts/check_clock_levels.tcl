# FLAT SESSION IN FUNCTIONAL MODE
set ::env(FLAT_MODE) func
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# BOUND
# The slice budgets count from the mean clock arrival at the slice registers
# and the top budgets from the mean at the top registers. Each slice mean must
# therefore lie within the window that signoff allows registers on port paths
# around the mean at ASAP7, the larger of 5% of the period and 30 ps.
set period [get_property [get_clocks clk] period]
set bound [expr {max(0.05 * $period, 30.0)}]

# ARRIVALS
# Each register's arrival is the midpoint of its early and late clock latency.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  fail "no register is reached by a propagated clk"
}
set arrivals {}
dict for {pin corners} [dict get $latencies clk] {
  set name [get_full_name $pin]
  set level top
  regexp {^(u_slice[0-3])/} $name -> level
  dict lappend arrivals $level [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
foreach level {top u_slice0 u_slice1 u_slice2 u_slice3} {
  if {![dict exists $arrivals $level]} {
    fail "no clocked register found in $level"
  }
}

# LEVELS
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set top_mean [mean [dict get $arrivals top]]
set all {}
set over {}
puts [format "%-9s %9s %9s %9s %9s %12s" level registers min_ps mean_ps max_ps "to top ps"]
foreach level {top u_slice0 u_slice1 u_slice2 u_slice3} {
  set values [dict get $arrivals $level]
  lappend all {*}$values
  set level_mean [mean $values]
  set offset [expr {$level_mean - $top_mean}]
  if {abs($offset) > $bound} {
    lappend over $level
  }
  puts [format "%-9s %9d %9.1f %9.1f %9.1f %12.1f" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] $level_mean [tcl::mathfunc::max {*}$values] $offset]
}
puts [format "spread over all registers: %.1f ps" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

if {[llength $over]} {
  fail [format "mean insertion delay of %s more than %.1f ps from the top's (%s corner)" [join $over {, }] $bound $corner]
}
puts [format "PASS: every slice mean within %.1f ps of the top's at the %s corner" $bound $corner]
exit 0
