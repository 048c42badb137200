source [file join [file dirname [info script]] open.tcl]

set build $::env(TOP_BUILD)
open_stage $build/pins.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps serve the top rows. M7 is the only signal layer
# over the slices, and M8/M9 form the mesh under the bumps. M9 straps are the
# supply pins of the top. M7 straps every 10.8 um, to double the joins to
# the slices' M6 straps, cost the spine and band 6% of their vertical tracks,
# and a scratch global route then ended with 2,527 overflow where the tap
# buses turn north, against none at 21.6 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stock V6 arrays stand 34 nm apart, under the 45 nm that the DRC deck
# wants, and stock V8 arrays break the GDS wire check.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices bring their supply out as M6 straps, which the top's M7 straps
# cross and join.
define_pdn_grid -name slice -macro -cells wpf_slice -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/pdn.odb
