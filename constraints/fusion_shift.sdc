create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# scan shift: scan enable on and every clock gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ports at the shift clock
# The tester drives and samples every port within 3 ns of the 10 ns shift cycle.
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk_core]
set_input_delay {*}$shift_clock -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$shift_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift_clock -max 3000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# the register file has a typical view only, so its delays carry twice the variation
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
