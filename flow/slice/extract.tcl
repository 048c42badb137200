source flow/common/open.tcl
read_db build/wpf_slice/final.odb
set views build/wpf_slice/views
file mkdir $views

# NETLIST AND PARASITICS
write_verilog $views/wpf_slice.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/wpf_slice.spef

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/wpf_slice.lef
