source flow/common/corners.tcl
source flow/slice/plan.tcl
set sdc constraints/wpf_slice_func.sdc
set ::clock_tree_built 1
open_stage build/wpf_slice/groute.odb $sdc

set reports build/wpf_slice/reports
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing.
check_antennas -report_file $reports/route_antennas.rpt

save_stage build/wpf_slice/route.odb
