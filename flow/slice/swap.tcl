# SWAP STAGE
# Threshold swaps on the trimmed, routed database, with no routing. Every
# flavour of an ASAP7 cell has the same footprint and pin shapes, so a
# swapMaster keeps each wire and via, and the extracted parasitics stay as
# they are: what this stage reads is what sign-off reads, which a route
# never gave (each full route of the slice moved the time_in paths by
# several ps; run slice_route_12).
#
# In run slice_route_12 after the trim, sign-off read setup -0.6 ps at SS on
# time_in[43] -> time_now[43] alone, with hold +20 ps at FF on that path, and
# time_now[23] at +0.3 ps. The capture register of a time_in path with less
# than the margin below of setup at slow moves to super-low threshold, which
# shortens its setup time. A swap stands only if hold on every pin that the
# register's timing reaches (its data, scan input and output) keeps the
# hold floor at fast in both modes; otherwise it is undone.
source flow/common/corners.tcl
source flow/slice/plan.tcl
source flow/slice/budget.tcl
source flow/slice/time_in.tcl
set sdc constraints/wpf_slice_func.sdc
set shift_sdc constraints/wpf_slice_shift.sdc
set ::clock_tree_built 1
read_db build/wpf_slice/trimmed.odb

set block [ord::get_db_block]
set eco_dir build/wpf_slice/eco
set reports build/wpf_slice/reports
file mkdir $eco_dir $reports
set threads 8
set_thread_count $threads

set setup_margin 3.0
set hold_floor 8.0

set spef [file normalize $eco_dir/swap.spef]
file delete $spef
if {[catch {exec env EXTRACT_ODB=[file normalize build/wpf_slice/trimmed.odb] EXTRACT_SPEF=$spef \
    openroad -exit -no_init -threads $threads flow/common/extract_session.tcl \
    > $eco_dir/extract_swap.log 2>@1} message] || ![file exists $spef]} {
  error "extraction failed, see $eco_dir/extract_swap.log: $message"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc read_mode {mode} {
  global sdc shift_sdc
  if {$mode eq "shift"} {
    read_sdc $shift_sdc
  } else {
    read_sdc $sdc
    time_in_budget $sdc
  }
}

# The worst hold at fast over the pins that a register's swap can move: its
# own data and scan pins, and every pin that its output drives through to
# the next register.
proc register_hold {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set paths [find_timing_paths -through $pin -path_delay min -scenes fast -group_path_count 20]
    } else {
      set paths [find_timing_paths -to $pin -path_delay min -scenes fast]
    }
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

read_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set swapped {}
set table [open $reports/swap.rpt w]
puts $table "# Threshold swaps of the swap stage (flow/slice/swap.tcl): register, cells, setup at slow and worst hold at fast (ps) before and after, in the main and shift modes."
foreach end [time_in_endpoints] {
  set setup [time_in_slack [get_pins $end] slow max]
  if {$setup >= $setup_margin} continue
  set cell [get_cells -of_objects [get_pins $end]]
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $old -> base]} {
    puts $table [format "%s %s setup %.1f: no faster flavour, left" [$inst getName] $old $setup]
    continue
  }
  set hold_func [register_hold $cell]
  read_mode shift
  set hold_shift [register_hold $cell]
  read_mode func
  $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
  set new_setup [time_in_slack [get_pins $end] slow max]
  set new_func [register_hold $cell]
  read_mode shift
  set new_shift [register_hold $cell]
  read_mode func
  set kept [expr {$new_setup > $setup && min($new_func, $new_shift) >= min($hold_floor, $hold_func, $hold_shift)}]
  if {!$kept} {
    $inst swapMaster [[ord::get_db] findMaster $old]
  } else {
    lappend swapped [$inst getName]
  }
  puts $table [format "%s %s -> %s setup %.1f -> %.1f hold func %.1f -> %.1f shift %.1f -> %.1f %s" \
    [$inst getName] $old ${base}_SL $setup $new_setup $hold_func $new_func $hold_shift $new_shift \
    [expr {$kept ? "kept" : "undone"}]]
}
puts "registers swapped to super-low threshold: [llength $swapped]"
foreach name $swapped { puts "  $name" }

# HOLD BY SLOWER FLAVOURS
# The trim's route can leave a time_in path short of hold at fast: in run
# slice_route_13 the ECO's route left -5.2 ps and the trim's estimate
# -11.2 ps. The cells of such a path drive it alone, so each moves to the
# next slower flavour (SLVT to LVT to RVT), nearest the register first,
# until hold at fast reaches its target. A step that would take setup at
# slow below the margin is undone, and the path is left there.
set hold_target 2.0
set slower {SL L L R}
set slowed 0
foreach end [time_in_endpoints] {
  set pin [get_pins $end]
  set hold [time_in_slack $pin fast min]
  if {$hold >= $hold_target} continue
  set first_hold $hold
  set first_setup [time_in_slack $pin slow max]
  set steps 0
  set stopped 0
  foreach inst [lreverse [time_in_path_cells $end]] {
    while {$hold < $hold_target} {
      set old [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)_(SL|L)$} $old -> base flavour]} break
      $inst swapMaster [[ord::get_db] findMaster ${base}_[dict get $slower $flavour]]
      set setup [time_in_slack $pin slow max]
      if {$setup < $setup_margin} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        set stopped 1
        break
      }
      set hold [time_in_slack $pin fast min]
      incr steps
      incr slowed
    }
    if {$stopped || $hold >= $hold_target} break
  }
  puts $table [format "%s hold %.1f -> %.1f setup %.1f -> %.1f, %d flavour steps slower%s" \
    $end $first_hold $hold $first_setup [time_in_slack $pin slow max] $steps \
    [expr {$stopped ? ", stopped at the setup margin" : ""}]]
}
puts "time_in cells slowed for hold: $slowed"

# SLEW BY FASTER DRIVERS
# The ECO's full route of slice_route_13 left 18 pins of the prior queues'
# select nets (fanout 40 to 65 on LVT BUFx5 and BUFx6f) up to 331.9 ps
# against the 320 ps limit, and no later stage repairs slew. The driver of
# a net of eight or more loads with a pin within 10 ps of the limit moves
# to SLVT, which drives harder on the same footprint and wires.
proc slew_nets {limit} {
  set nets {}
  foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] < 8} continue
    set worst 0.0
    foreach pin $loads {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}
set faster 0
foreach name [slew_nets 310] {
  set driver ""
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == output"] {
    set driver [[sta::sta_to_db_pin $pin] getInst]
  }
  if {$driver eq ""} continue
  set old [[$driver getMaster] getName]
  if {[string match TIE* $old] || ![regexp {^(.*_ASAP7_75t)_(L|R)$} $old -> base]} continue
  $driver swapMaster [[ord::get_db] findMaster ${base}_SL]
  puts $table [format "%s %s -> %s_SL for the slew of %s" [$driver getName] $old $base $name]
  incr faster
}
puts "net drivers moved to SLVT for slew: $faster, slew violations now [sta::max_slew_violation_count]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

close $table
save_stage build/wpf_slice/swapped.odb
time_in_window $reports/swap_time_in_window.rpt
report_stage swap
