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

# BAND STRAPS
# In top_route_7 the drop peaked at 32 mV where repeaters and transport
# drivers fill the band's top rows at about ten times the top's mean power
# density. The rails there carry up to 5.4 um to an M5 strap, through two or
# three cuts a via level, so the band gets twice the M5 straps. Doubled up
# to the spine, with M6 doubled as well, the global route ended with 9,447
# overflow at the spine's foot, where the tap buses turn north (run
# top_route_8). Stopped 30 um short of the spine, they left the worst drop
# of run top_route_9 in that gap, at a transport driver 11 um east of the
# last strap. They now stop about 20 um short of the spine, with M6 as it is.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 8.1 \
  -number_of_straps 12
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 256.5 \
  -number_of_straps 12

# SPINE EDGES AND BAND TOP ROWS
# In top_route_10 the drop peaked at the transport registers along both
# edges of the spine, up to 8 um from the nearest M5 strap, and at the
# band's top rows under the slices, 10 um from an M7 strap. Two M5 straps
# go along each spine edge, seven M7 straps halve the M7 pitch under the
# south slices, and one M6 strap runs through the band's upper half. The M7
# straps keep clear of the band's west end, where over the first port's
# tap inputs they cost 21 ps of setup at global route (run top_ir_2).
foreach offset {146.3 148.5 224.1 232.3} {
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $offset \
    -number_of_straps 1
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 59.4 \
  -number_of_straps 4
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 253.8 \
  -number_of_straps 3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 40.5 \
  -number_of_straps 1

# SPINE EAST EDGE
# In top_route_11 the drop peaked at 15.8 mV on the clk_regs leaf buffers
# and transport cells along the spine's east edge (x 210 to 236 um, y 90 to
# 130 um), where the last M7 strap of the spine stands 13 um from the edge
# and the current crosses that far on M6. One more M7 strap 5 um inside the
# edge halves that distance. The west edge, 12 um from its strap, peaked at
# 12.2 mV and keeps its grid.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 229.0 \
  -number_of_straps 1
# M8 and M9 carry no signals, so the mesh is dense: at a 10.8 um pitch it
# gave 1.7% of the top's drop, about half. The 1.1 um spacing keeps the
# deck's 1 um rule for wide metal.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stock V6 arrays stand 34 nm apart, under the 45 nm that the DRC deck
# wants, and stock V8 arrays break the GDS wire check.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices bring their supply out as M6 straps, which M7 straps cross and
# join. Sign-off draws a slice's current from the middle of each M6 pin, so
# each slice gets its own M7 straps at the top's pitch with one pair across
# its middle, in place of the top's. With the top's straps, 1.5 to 2.2 um
# of M6 from the middle, the pins alone gave 1.2% to 1.65% of drop. pdngen
# takes the top's M7 off a slice with straps of its own, and the halo
# reaches half way into the 4.08 um gap of a pair, which pdngen cannot
# repair with the 1.08 um halo.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
  set grid slice_[$inst getName]
  define_pdn_grid -name $grid -macro -instances [$inst getName] -voltage_domains CORE \
    -halo {1.08 2.04 1.08 2.04}
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 \
    -offset [expr {fmod($width / 2 - 0.32, 21.6)}]
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/pdn.odb
