source flow/common/open.tcl
read_db build/wpf_slice/route.odb

# The DEF is written before any extraction, which would drop the router's
# patches.
write_db build/wpf_slice/final.odb.partial
file rename -force build/wpf_slice/final.odb.partial build/wpf_slice/final.odb
write_def build/wpf_slice/final.def
write_verilog build/wpf_slice/final.v
report_design_area
