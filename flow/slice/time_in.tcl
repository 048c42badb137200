# TIME_IN PATHS
# Each time_in pin runs through its port buffer and a string of hold buffers
# to one time_now register. Read by sign-off one corner at a time, setup at
# slow and hold at fast add up to 4 to 44 ps on these paths, because the
# reference register sits on another branch of the tree and the derates on
# both clock paths count in full (release_1: time_now[26] +23.6 ps setup,
# -19.7 ps hold). A regular-threshold BUFx2 is 1.9 times slower at slow than
# at fast, a super-low-threshold one 1.65 times, so the same hold at fast
# costs about a seventh less setup at slow in SLVT. Every cell on these
# paths is moved to SLVT, and SLVT buffers are then added ahead of each
# register until hold at fast reaches its target or the next buffer would
# take setup at slow below its floor. On release_1's routed database, with
# the new nets not yet extracted, this left every time_in path with setup
# at slow of 6.1 ps or more and hold at fast of 0.4 ps or more (179
# buffers, 279 cells swapped).

proc time_in_slack {pin scene delay} {
  set path [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
  if {$path eq ""} { error "no $delay path to [get_full_name $pin] at $scene" }
  get_property $path slack
}

proc time_in_endpoints {} {
  set ends {}
  foreach path [find_timing_paths -from [get_ports {time_in[*]}] -path_delay min -scenes fast \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  if {[llength $ends] != 48} {
    error "[llength $ends] time_in endpoints found, 48 expected"
  }
  lsort -dictionary $ends
}

# The cells between the port and the register, which drive this path alone.
proc time_in_path_cells {end} {
  set path [find_timing_paths -to [get_pins $end] -path_delay min -scenes fast]
  set cells {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || $inst in $cells} continue
    lappend cells $inst
  }
  return $cells
}

proc time_in_to_slvt {hold_target setup_floor} {
  set ends [time_in_endpoints]

  # SWAP
  set swapped 0
  foreach end $ends {
    foreach inst [time_in_path_cells $end] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base]} continue
      set target [[ord::get_db] findMaster ${base}_SL]
      if {$target eq "NULL"} continue
      $inst swapMaster $target
      incr swapped
    }
  }
  puts "time_in paths: $swapped cells moved to SLVT"

  # HOLD BUFFERS
  # A buffer goes right ahead of the register. Its cost at each corner is
  # taken from the first buffer on the path, and the next one goes in only
  # if its predicted setup stays above the floor.
  # Before the first buffer, its cost at slow is taken as 20 ps (BUFx2 SLVT
  # at 5 fF and 10 ps slew, with the late derate).
  set buffer_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_SL] 0]
  set added 0
  set short {}
  foreach end $ends {
    set pin [get_pins $end]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set hold [time_in_slack $pin fast min]
    set setup [time_in_slack $pin slow max]
    set setup_step 20.0
    for {set count 0} {$hold < $hold_target && $count < 10} {incr count} {
      if {$setup - $setup_step < $setup_floor} break
      set buffer_name time_in_hold_[regsub -all {[^0-9]} [lindex [split $end /] 0] ""]_$count
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -location $location -buffer_name $buffer_name
      incr added
      set new_hold [time_in_slack $pin fast min]
      set new_setup [time_in_slack $pin slow max]
      set setup_step [expr {$setup - $new_setup}]
      set hold $new_hold
      set setup $new_setup
    }
    if {$hold < $hold_target} {
      lappend short [format "%s %.1f/%.1f" $end $setup $hold]
    }
  }
  puts "time_in paths: $added SLVT hold buffers added"
  foreach line $short {
    puts "time_in path short of its hold target (setup slow/hold fast, ps): $line"
  }
}

# Setup at slow against hold at fast for every time_in register.
proc time_in_window {file} {
  set window [open $file w]
  puts $window [format "%-28s %12s %12s" endpoint "setup slow" "hold fast"]
  foreach end [time_in_endpoints] {
    set pin [get_pins $end]
    puts $window [format "%-28s %12.1f %12.1f" $end [time_in_slack $pin slow max] [time_in_slack $pin fast min]]
  }
  close $window
}
