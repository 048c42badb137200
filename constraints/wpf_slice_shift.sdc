# Times in ps and loads in fF, the units of the ASAP7 libraries.

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# test_mode stays high for the whole test and holds the macro enables low, so
# that shifting leaves the bitmap and the log unchanged. scan_en is left free:
# it switches between shift and capture in every pattern, so its tree to the
# SE pins and the clock gate test enables is timed within the shift period,
# with the input budget of every other port.
set_case_analysis 1 [get_ports test_mode]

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

set_input_delay {*}$outside -max 6000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
