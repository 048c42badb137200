# The same global route serves the placed top, with ideal clocks at the slow
# corner, and the top after the clock tree, at both corners.
set from $::env(GROUTE_FROM)
if {$from eq "place"} {
  source [file join [file dirname [info script]] open.tcl]
  set stage place_groute
} else {
  set ::clock_tree_built 1
  source [file join [file dirname [info script]] corners.tcl]
  set stage groute
}

set build $::env(TOP_BUILD)
open_stage $build/$from.odb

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
# Before its tree the clock is one net of 6,400 pins, which would take most of
# the router's time and tracks, so the placed top is routed without it.
set skip_clock [expr {$from eq "place" ? {-skip_large_fanout_nets 1000} : {}}]

# The last overflow sits in a few cells beside the slice pins, where the
# extra iterations grew to minutes each without removing it. The route stops
# after ten of them and the overflow is reported for the detailed router.
global_route -congestion_report_file $reports/${stage}_congestion.rpt -verbose {*}$skip_clock \
  -congestion_iterations 10 -allow_congestion

# REPAIR
# Repairs on global-route parasitics stop OpenROAD 26Q2 at the top: with a
# pin_access run ahead of the route, repair_design crashed in the router's
# dirty-net update (grt addDirtyNet), and without it the same update had
# made no progress after 25 minutes. The clock tree stage repairs with slew
# and capacitance margins instead, and the route is judged here as it is.
check_placement
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage $stage
if {$from ne "place"} {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}

save_stage $build/$stage.odb

# PICTURES
# The GUI opens in this session, so the congestion map is that of this route.
set images $::env(TOP_IMAGES)
file mkdir $images
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set ::picture_resolution [expr {$die_height / 1400}]
set ::picture_path $images/$stage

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
  save_image -resolution $::picture_resolution $::picture_path.png

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution $::picture_resolution ${::picture_path}_congestion.png
} false
