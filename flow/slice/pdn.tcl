source flow/common/open.tcl
source flow/slice/plan.tcl
open_stage build/wpf_slice/pins.odb constraints/wpf_slice_func.sdc

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the supply pins
# of the slice, and the top reaches them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros bring their supplies out as M4 bars across their width, which the
# M5 straps above them pick up. The rails stop at the same halo as the rows.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $bank_master $log_master] \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage build/wpf_slice/pdn.odb
