# Shared by the trim stage (trim.tcl, the hold buffers out and the route)
# and its repair stage (trim_repair.tcl): set-up, extraction and figures.
source flow/common/corners.tcl
source flow/slice/plan.tcl
source flow/slice/budget.tcl
source flow/slice/time_in.tcl
source flow/slice/repair.tcl
set sdc constraints/wpf_slice_func.sdc
set ::clock_tree_built 1
set eco_dir build/wpf_slice/eco
set reports build/wpf_slice/reports
file mkdir $eco_dir $reports
set threads 8
set_thread_count $threads

proc extract {odb name} {
  global eco_dir threads
  set spef [file normalize $eco_dir/$name.spef]
  file delete $spef
  if {[catch {exec env EXTRACT_ODB=[file normalize $odb] EXTRACT_SPEF=$spef \
      openroad -exit -no_init -threads $threads flow/common/extract_session.tcl \
      > $eco_dir/extract_$name.log 2>@1} message] || ![file exists $spef]} {
    error "extraction of $odb failed, see $eco_dir/extract_$name.log: $message"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc time_in_figures {label} {
  set setup 1e30
  set hold 1e30
  foreach end [time_in_endpoints] {
    set pin [get_pins $end]
    set setup [expr {min($setup, [time_in_slack $pin slow max])}]
    set hold [expr {min($hold, [time_in_slack $pin fast min])}]
  }
  puts [format "%s: time_in setup at slow %.1f ps, hold at fast %.1f ps; all paths: setup %.1f ps, hold %.1f ps" \
    $label $setup $hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}
