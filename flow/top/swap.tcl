# SWAP STAGE
# Threshold swaps on the routed database of the ECO, with no routing. Every
# flavour of an ASAP7 cell has the same footprint and pin shapes, so a
# swapMaster keeps each wire and via, and the extracted parasitics stay as
# they are.
#
# In run top_route_18 the ECO's repair met setup at slow by +15.8 ps on the
# route stage's wires, and its full detailed route then left -18.6 ps on six
# endpoints: u_slice2/log_valid into u_merge/merged_data through the select
# buffers, and slice credits into the band's credit counters. The slice
# feeds put the slices 25 to 29 ps after the top's mean at slow on those
# wires. Cells of the worst path to an endpoint short of the margin move to
# super-low threshold, the slowest cell first, one at a time. A swap stands
# only if it gains setup on its endpoint and every path through the cell
# keeps the hold floor at fast; otherwise it is undone and not tried again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set build $::env(TOP_BUILD)
set threads $::env(TOP_THREADS)
set eco_dir $build/eco
set reports $build/reports
file mkdir $eco_dir $reports

open_stage $build/eco.odb
set_thread_count $threads
set block [ord::get_db_block]

# PARASITICS
# Extraction drops the router's patches from the database that it reads, so
# it runs in a second session.
set spef [file normalize $eco_dir/swap.spef]
file delete $spef
if {[catch {exec env EXTRACT_ODB=[file normalize $build/eco.odb] EXTRACT_SPEF=$spef \
    openroad -exit -no_init -threads $threads flow/common/extract_session.tcl \
    > $eco_dir/extract_swap.log 2>@1} message] || ![file exists $spef]} {
  error "extraction failed, see $eco_dir/extract_swap.log: $message"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
source flow/top/budget.tcl
core_budgets_by_corner $::env(TOP_SDC)

set setup_margin 5.0
set hold_floor 6.0

proc slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc endpoint_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
  get_property $path slack
}

# Worst hold at fast over every path through the cell's pins
proc cell_hold {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach path [find_timing_paths -through $pin -path_delay min -scenes fast -group_path_count 20] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Cells of a path that can move to a faster flavour, slowest first, each
# with its delay on the path
proc path_candidates {path} {
  set found {}
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm isOutputSignal] && $previous ne ""} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && ![$master isSequential]
          && [regexp {^(.*_ASAP7_75t)_(L|R)$} [$master getName] -> base]} {
        lappend found [list $inst [expr {$arrival - $previous}] ${base}_SL]
      }
    }
    set previous $arrival
  }
  lsort -real -decreasing -index 1 $found
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set start_setup [slack slow max]
set start_hold [slack fast min]

# SWAPS
set table [open $reports/swap.rpt w]
puts $table "# Threshold swaps of the top's swap stage (flow/top/swap.tcl): cell, masters, delay on the path, endpoint setup at slow and hold at fast through the cell (ps) before and after."
set tried [dict create]
set swapped 0
for {set round 1} {$round <= 40} {incr round} {
  set ends [lmap path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 200 -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
  if {![llength $ends]} break
  set changed 0
  foreach name $ends {
    set end [get_pins -quiet $name]
    if {$end eq ""} { set end [get_ports $name] }
    set setup [endpoint_slack $end]
    if {$setup >= $setup_margin} continue
    foreach candidate [path_candidates [lindex [find_timing_paths -to $end -path_delay max -scenes slow] 0]] {
      lassign $candidate inst delay faster
      if {[dict exists $tried [$inst getName]]} continue
      dict set tried [$inst getName] 1
      set old [[$inst getMaster] getName]
      set hold [cell_hold $inst]
      $inst swapMaster [[ord::get_db] findMaster $faster]
      set new_setup [endpoint_slack $end]
      set new_hold [cell_hold $inst]
      set kept [expr {$new_setup > $setup && $new_hold >= min($hold_floor, $hold)}]
      if {!$kept} {
        $inst swapMaster [[ord::get_db] findMaster $old]
      } else {
        incr swapped
        set changed 1
      }
      puts $table [format "%s %s -> %s delay %.1f, %s setup %.1f -> %.1f, hold %.1f -> %.1f %s" \
        [$inst getName] $old $faster $delay [get_full_name $end] $setup $new_setup $hold $new_hold \
        [expr {$kept ? "kept" : "undone"}]]
      if {$kept} break
    }
  }
  if {!$changed} break
}
close $table
puts [format "cells to super-low threshold: %d; setup at slow %.1f -> %.1f ps, hold at fast %.1f -> %.1f ps" \
  $swapped $start_setup [slack slow max] $start_hold [slack fast min]]

save_stage $build/swapped.odb
report_stage swap
