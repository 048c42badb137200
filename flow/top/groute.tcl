source [file join [file dirname [info script]] open.tcl]

set build $::env(TOP_BUILD)
open_stage $build/place.odb

set reports $build/reports
file mkdir $reports

# GLOBAL ROUTE
# The floorplan keeps the top off M1 to M6 over the slices, so a top wire
# crosses a slice on M7 alone. The lower layers are derated more than the
# upper ones, which pushes the long spine and band wires up to M5 to M7.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
pin_access
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# TIMING ON ROUTED WIRES
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_timing.rpt
report_tns >> $reports/groute_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full >> $reports/groute_timing.rpt
report_interfaces $reports/groute_interfaces.rpt

save_stage $build/groute.odb

# PICTURES
# The GUI opens in this session, so the congestion map is that of this route.
set images $::env(TOP_IMAGES)
file mkdir $images
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set ::picture_resolution [expr {$die_height / 1400}]
set ::picture_folder $images

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::picture_resolution $::picture_folder/top_place.png

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution $::picture_resolution $::picture_folder/top_congestion.png
} false
