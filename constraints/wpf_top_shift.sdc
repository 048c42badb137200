# CLOCKS
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# test_mode stays high for the whole test and keeps the macro enables low.
# scan_en switches between shift and capture in every pattern, so it is not
# held here and is timed as a port below.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# FUNCTIONAL PORTS
# Shift mode gives every port 30% of the 10 ns period.
set port_budget [expr {0.3 * $core_period}]
set taps [get_ports {tap_valid[*] tap_addr[*] tap_be[*] tap_wdata[*] tap_rdata[*]}]
set_input_delay {*}$core -max $port_budget $taps
set_input_delay {*}$core -min 0 $taps

set core_outputs [get_ports {tap_ready[*] trace_valid trace_data[*] trig_out}]
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# SCAN PORTS
# The tester changes scan_en on the shift clock, and its tree reaches every
# SE pin and clock gate test enable, in the slices too, within the period.
set_input_delay {*}$core -max $port_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max $port_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $port_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set_input_delay {*}$register -max 3000 [get_ports {scan_in[10]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$register -max 3000 [get_ports {scan_out[10]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[10]}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# REGISTER PORT CROSSING
# The handshake holds address, data and write flag stable until the
# synchronized request or acknowledge has been seen. Each path across is
# bounded at one core period from flop to flop, and has no hold check because
# the receiving clock samples it at an unrelated phase.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers on
# their own clocks, so the input delay only anchors the path. They are bounded
# at one core period to the first stage and have no hold check. reg_rst_n also
# reaches the core side of the crossing, so both are anchored to clk. The
# anchor is the ideal clock edge, because a reference pin would add the tree
# latency (about 440 ps) to the input delay, which -ignore_clock_latency
# leaves in, and the bound would then allow the wire barely 80 ps.
set resets [get_ports {rst_n reg_rst_n}]
set_input_delay -clock clk -max $port_budget $resets
set_input_delay -clock clk -min 0 $resets
set_max_delay -ignore_clock_latency -from $resets $core_period
set_false_path -hold -from $resets
