source flow/common/open.tcl
source flow/slice/plan.tcl
open_stage build/wpf_slice/synth.odb constraints/wpf_slice_func.sdc

# OUTLINE
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ROUTING LAYERS
# The slice routes on M1 to M6, and the top passes over it on M7.
set_routing_layers -signal M2-M6 -clock M4-M6

# CHECKS
check_setup -verbose
report_design_area

save_stage build/wpf_slice/floorplan.odb
