# TRIM REPAIR
# Repairs the violations that the trim stage's route left, in up to three
# widening rounds, each in an openroad session of its own on the saved
# route (repair_route_in_sessions, flow/slice/repair.tcl). In
# slice_route_13 the route of the one net of such a violation, run in a new
# session on the saved trim route, left no violation; in the same session
# as the route, in the failing runs of commit 968e5db, it left one. This
# session reads no database until the rounds are over, then reads the one
# with the fewest violations. A violation that the rounds leave is kept in
# the database and printed as a MISS with its count, not waived: sign-off's
# routing item fails on it. The stage then times the result.
source flow/slice/trim_common.tcl

set source [open $reports/trim_route.txt]
set route [string trim [read $source]]
close $source
set odb build/wpf_slice/trim_route.odb
if {$route eq "full"} {
  lassign [repair_read_report $reports/trim_drc.rpt] violations
  puts "router violations after the trim's route: $violations"
  set left 0
  if {$violations} {
    lassign [repair_route_in_sessions $odb $reports/trim_drc.rpt $reports/trim_repair \
      $eco_dir/trim_repair $threads] left odb
  }
  puts "router violations after the repair: $left, in $odb"
  if {$left} {
    puts "MISS: the trim's route keeps $left router violations after the repair rounds, in $odb"
  }
} elseif {$route eq "kept"} {
  puts "no hold buffer removed: the route is kept and nothing is repaired"
} else {
  error "$reports/trim_route.txt reads '$route', not full or kept"
}
read_db $odb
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
