# Times in ps and loads in fF, the units of the ASAP7 libraries.

# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan off, so the clock gates follow their enables and
# the macros see their own chip and write enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The kit gives the macros a typical view only, so their delays carry 10%
# either way in place of the 5% of the cells.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every input ends at a flop behind its pin and every output starts at one,
# so the top keeps 60% of the cycle for its wires on either side. Delays count
# from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# REBUDGET
# From the per-instance port slack of the flat top (func, slow and fast).
# The log outputs kept at least 190 ps of flat setup slack in every
# instance while the slice missed them by 29 ps, so the top gives the slice
# 100 ps of them. The south slices see the clock about 50 ps after the top
# registers, and time_in missed flat hold by up to 52.4 ps there (fast), so
# the slice holds time_in for 60 ps more.
set_output_delay {*}$outside -max 400 [get_ports {log_valid log_data[*]}]
set_input_delay {*}$outside -min -60 [get_ports {time_in[*]}]
