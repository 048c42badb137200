source flow/common/corners.tcl
source flow/slice/plan.tcl
set sdc constraints/wpf_slice_func.sdc
set ::clock_tree_built 1
# The constraints are read once the first global route has given the clock
# wires their parasitics (below), since the port budgets count from the
# register nearest the mean clock arrival as it stands when they are read.
read_db build/wpf_slice/cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set reports build/wpf_slice/reports
file mkdir $reports

# GLOBAL ROUTE
# Layers as set at the floorplan: signals on M2 to M6, the clock on M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
# The second build routed at 25% first and ended with 176 overflow around the
# marked lanes, where a few nets took detours of 500 ps, and repair then
# chased them. Both routes keep 15%.
set_global_routing_layer_adjustment M2-M6 0.15
# The first route only gives the repairs their parasitics, and may end with
# some overflow.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose -allow_congestion

estimate_parasitics -global_routing

# CONSTRAINTS
# Read on the first route's parasitics. Read at the tree stage's estimate in
# the second build, the reference register sat 25 ps before the time_now
# registers at FF where sign-off's sat 44 ps before them, and time_in then
# missed sign-off's hold by 29.9 ps after a repair to a margin of 10 ps
# (run slice_route_2).
source flow/slice/budget.tcl
read_sdc $sdc
time_in_budget $sdc

# PORT REGISTERS
# Routed clock wires move the arrivals from the tree stage's estimate: the
# first build had one log output register 66.9 ps before the mean at
# sign-off (run slice_route_1). The port registers are checked again on the
# global routes, ahead of the repairs: hung after them in the second build,
# 23 registers moved up to 26 ps earlier with no hold repair behind them,
# and sign-off's shift mode then missed hold from them by up to 9.0 ps at FF
# (run slice_route_2). After the moved clock pins, a repair on global-route
# parasitics stops with EST-0104 (inconsistent parasitics state), even after
# a new global route and estimate; an estimate from placement first clears
# it. Without a new route the moved pins had no wire in the repair's
# parasitics, and hold from three re-hung registers still missed by up to
# 20.1 ps at FF (run slice_route_3). The design is routed globally again
# after the hang (about two minutes; this order passed the repair in scratch
# on the tree of slice_route_3).
source flow/slice/clock_ports.tcl
hang_port_registers [ord::get_db_block] 30.0 {time_in*} 20.0
global_route -congestion_report_file $reports/route_congestion.rpt -verbose -allow_congestion
estimate_parasitics -placement
estimate_parasitics -global_routing
report_stage groute_before_repair

# REPAIR ON GLOBAL ROUTES
# The repairs read the parasitics of the first global route, and the design
# is then routed globally once more from scratch. An incremental route after
# each repair ran for over an hour here without ending, while a full one
# takes about 25 minutes. Repeaters on the long log wires can land over the
# bank row, farther from a free site than legalization looks by default.
# Margins: from the global route to sign-off on the routed parasitics the
# first build lost 29 ps of setup, and 168 pins went over the slew limit
# (run slice_route_1). Hold keeps 10 ps: at 20, 8,380 endpoints fell inside
# the margin and the repair added 7,951 cells, and the second route then
# ended with 18,288 overflow (run slice_route_2).
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# test_mode is held by case analysis, and repair_design leaves a constant net
# alone: its port drove the log RAMs' strobe gates at 551 ps of slew at SS
# (run slice_route_3). It is freed for this repair.
# Slew keeps 30%: at 20, 42 pins still went over the limit at sign-off, the
# worst at 422 ps on a port queue entry's scan input (run slice_route_4).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# SHIFT HOLD
# The main mode holds the scan muxes at their functional inputs, so the
# repair above leaves the scan links alone, and links from re-hung port
# registers then missed shift hold by up to 9.2 ps at FF (run slice_route_4).
# Hold is repaired once more with scan_en and test_mode high, and the main
# mode's case analysis is put back.
set_case_analysis 1 [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only new and resized cells are legalized, and the rest stay where the
# tree stage put them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "legalized with [llength $locked] cells locked"
check_placement

# The repairs add cells at the south end of the pin edge and at the bank
# corner, and at 25% the second route ended there with 119 overflow. The
# routes use 47% of the tracks on average, so the reserve is cut to 15%.
set_global_routing_layer_adjustment M2-M6 0.15
global_route -congestion_report_file $reports/route_congestion_repaired.rpt -verbose

estimate_parasitics -global_routing

# REPAIR ON THE FINAL ROUTES
# The final route gives some nets other wires than the first. One net of 35
# loads read 148 ps of slew at placement, under the limit on the first
# route, 298 ps on this one and 352 ps at sign-off (runs slice_eco_2 and
# slice_eco_3), so slew is repaired once more on these wires, with an
# incremental route of the few changed nets (seconds, not the hour that an
# incremental route after the first repairs took).
# Shift hold is repaired with the shift constraints read, as sign-off reads
# them. With both corners loaded the cfg inputs read 12.4 ps here where
# sign-off read -2.2 ps, so for this repair only their minimum input delay
# is 12 ps lower. A margin of 20 ps on every endpoint took 347 buffers, most
# of them on scan links of the port queues, where the ECO route has lost pin
# access before.
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
read_sdc constraints/wpf_slice_shift.sdc
set_input_delay {*}$outside -min -12 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
report_worst_slack -min -digits 1
read_sdc $sdc
time_in_budget $sdc

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_final.rpt
estimate_parasitics -global_routing

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_stage groute
lassign [branch_means $block] mean_free mean_gated
puts [format "free registers at %.1f ps, gated at %.1f ps" $mean_free $mean_gated]
save_stage build/wpf_slice/groute.odb
