source flow/common/open.tcl
read_db build/wpf_slice/leaves.odb

# FILL
# Fillers go in after the ECO's detailed route, which is saved first, and each
# threshold flavour needs fillers of its own implant.
filler_placement [concat {*}[lmap flavour {R L SL} {list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour}]]
check_placement
global_connect

# The DEF is written before any extraction, which would drop the router's
# patches.
write_db build/wpf_slice/final.odb.partial
file rename -force build/wpf_slice/final.odb.partial build/wpf_slice/final.odb
write_def build/wpf_slice/final.def
write_verilog build/wpf_slice/final.v
report_design_area
