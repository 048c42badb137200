# Clock helpers shared by the clock tree and global route stages of the
# slice.

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Clock arrival at a pin, in ps, at one corner.
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} { return "" }
  sta::time_sta_ui [dict get $times clk $corner]
}

proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "clk" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_pin {inst} { get_pins [$inst getName]/CLK }

# Mean clock arrival at the slow corner of the free registers, those under
# clk through buffers alone, and of the registers behind a clock gate.
proc branch_means {block} {
  set free {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set at [arrival [clock_pin $inst] slow]
    if {$at eq ""} continue
    if {[clock_root $net] eq "clk"} { lappend free $at } else { lappend gated $at }
  }
  set mean_free [expr {[tcl::mathop::+ {*}$free] / max(1, [llength $free])}]
  set mean_gated [expr {[tcl::mathop::+ {*}$gated] / max(1, [llength $gated])}]
  list $mean_free $mean_gated [llength $free] [llength $gated]
}

# PORT REGISTERS
# A port's budget counts from the mean arrival at the registers, and sign-off
# wants each register at a port within 5% of the period of that mean. A
# register on a short or long branch is hung on a nearby leaf net of the same
# clock root (clk itself or one clock gate) whose registers see the clock
# closest to the mean.

# Registers reached from an input port, or reaching an output port, through
# logic alone.
proc is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc port_registers {block skip {only *}} {
  set flops [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set kept [string match $only $name]
    foreach pattern $skip {
      if {[string match $pattern $name]} { set kept 0 }
    }
    if {!$kept || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend forward [$bterm getNet] }
    if {[$bterm getIoType] eq "OUTPUT"} { lappend backward [$bterm getNet] }
  }
  while {[llength $forward] > 0} {
    set forward [lassign $forward net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} { dict set flops [$inst getName] $inst }
        continue
      }
      if {[[$inst getMaster] isBlock] || [dict exists $seen f[$inst getName]]} continue
      dict set seen f[$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend forward [$out getNet] }
      }
    }
  }
  while {[llength $backward] > 0} {
    set backward [lassign $backward net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        dict set flops [$inst getName] $inst
        continue
      }
      if {[[$inst getMaster] isBlock] || [dict exists $seen b[$inst getName]]} continue
      dict set seen b[$inst getName] 1
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend backward [$in getNet] }
      }
    }
  }
  dict values $flops
}
# The registers behind the early ports aim that far before the mean. They
# move unless they are within a third of the window of that aim, to the
# nearby leaf closest to it, no earlier than half that third before it and
# no later than half the window after the mean. The time_in registers take
# their input 60 ps before the mean at the fast corner, and clocked at the
# mean or after it they missed hold by up to 20.3 ps at FF, where the hold
# cells that would close it cost more setup at SS than the path had (run
# slice_route_6). An earlier clock buys that hold for less setup than hold
# cells do.
proc hang_port_registers {block port_window {early_ports ""} {early 0.0}} {
  set skip {clk rst_n scan_en test_mode scan_in* scan_out*}
  set mean [mean_clock_arrival clk slow]
  set port_flops [port_registers $block $skip]
  set early_flops [dict create]
  if {$early_ports ne ""} {
    foreach flop [port_registers $block $skip $early_ports] { dict set early_flops [$flop getName] 1 }
  }
  puts "port registers: [llength $port_flops], [dict size $early_flops] of them early, mean arrival [format %.1f $mean] ps"

  # Leaf nets of the tree, with their clock root and the mean arrival of their
  # registers.
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks [lmap iterm [$net getITerms] {
      expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {[llength $sinks] == 0} continue
    dict set leaves [$net getName] [list $net [clock_root $net] {*}[centre [$driver getBBox]]]
  }

  # A leaf takes moved registers only up to two more than the tree builder's
  # clusters of 12. Without a limit, 11 time_now registers moved onto one leaf,
  # which then drove 27 clock pins at 66.5 ps of slew at TT against 60
  # (run slice_route_7).
  set leaf_limit 14
  set moved 0
  foreach flop $port_flops {
    set target $mean
    set window $port_window
    set earliest [expr {$mean - $port_window / 2}]
    set latest [expr {$mean + $port_window / 2}]
    if {[dict exists $early_flops [$flop getName]]} {
      set target [expr {$mean - $early}]
      set window [expr {$port_window / 3}]
      set earliest [expr {$target - $window / 2}]
    }
    set at [arrival [clock_pin $flop] slow]
    if {$at eq "" || abs($at - $target) <= $window} continue
    set clock_iterm [$flop findITerm CLK]
    set root [clock_root [$clock_iterm getNet]]
    lassign [centre [$flop getBBox]] x y
    set best ""
    set best_cost 1e30
    dict for {name leaf} $leaves {
      lassign $leaf net leaf_root leaf_x leaf_y
      if {$leaf_root ne $root || $net eq [$clock_iterm getNet]} continue
      set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}]
      if {$distance > 40.0} continue
      set sinks [lmap iterm [$net getITerms] {
        expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}
      }]
      if {[llength $sinks] == 0 || [llength $sinks] >= $leaf_limit} continue
      set sink [lindex $sinks 0]
      set leaf_at [arrival [clock_pin [$sink getInst]] slow]
      if {$leaf_at eq "" || $leaf_at < $earliest || $leaf_at > $latest} continue
      if {abs($leaf_at - $target) >= abs($at - $target)} continue
      set cost [expr {abs($leaf_at - $target) + $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best eq ""} {
      puts "port register [$flop getName] at [format %.1f $at] ps: no leaf net near it"
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr moved
    puts "port register [$flop getName] at [format %.1f $at] ps moved to [$best getName]: [format %.1f [arrival [clock_pin $flop] slow]] ps"
  }
  puts "port registers moved to another leaf: $moved"
}
