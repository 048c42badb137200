# TRIM REPAIR
# Reads the trim stage's route from its own database and repairs the
# violations that the route left, in rounds (flow/slice/repair.tcl). A
# violation that the rounds leave is kept in the database and counted
# here, not waived: sign-off's routing item fails on it. The stage then
# times the result.
source flow/slice/trim_common.tcl
read_db build/wpf_slice/trim_route.odb
set block [ord::get_db_block]

set source [open $reports/trim_route.txt]
set route [string trim [read $source]]
close $source
if {$route eq "full"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  lassign [repair_read_report $reports/trim_drc.rpt] violations
  puts "router violations after the trim's route: $violations"
  set left 0
  if {$violations} {
    set left [repair_route $reports/trim_drc.rpt $reports/trim_repair]
  }
  puts "router violations after the repair: $left"
  if {$left} {
    puts "MISS: the trim's route keeps $left router violations after the repair rounds,\
      see the last $reports/trim_repair_*.rpt"
  }
} elseif {$route eq "kept"} {
  puts "no hold buffer removed: the route is kept and nothing is repaired"
} else {
  error "$reports/trim_route.txt reads '$route', not full or kept"
}
global_connect
save_stage build/wpf_slice/trimmed.odb

# AFTER
extract build/wpf_slice/trimmed.odb trim_after
read_sdc $sdc
time_in_budget $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
time_in_figures after
time_in_window $reports/trim_time_in_window.rpt
report_stage trim
