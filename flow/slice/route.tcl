source flow/common/corners.tcl
source flow/slice/plan.tcl
set sdc constraints/wpf_slice_func.sdc
set ::clock_tree_built 1
open_stage build/wpf_slice/cts.odb $sdc

set reports build/wpf_slice/reports
file mkdir $reports

# GLOBAL ROUTE
# Layers as set at the floorplan: signals on M2 to M6, the clock on M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage groute_before_repair

# REPAIR ON GLOBAL ROUTES
# Each repair moves cells, so the moved nets are routed again before the
# next one reads the parasitics.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_stage groute
save_stage build/wpf_slice/groute.odb

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -droute_end_iter 64 -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing.
check_antennas -report_file $reports/route_antennas.rpt

# FILL
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
check_placement
global_connect

save_stage build/wpf_slice/route.odb
