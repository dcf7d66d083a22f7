create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# partition ports
# Every input comes from a register of the top placed beside the lane and every output goes to one, so the
# wiring and buffers outside get 300 ps each way and the lane keeps the rest of the cycle.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
# scan_en and test_mode get the ports' budget like any input. Only the sign-off modes hold them by case
# analysis, so in the flow the clock passes every clock gate and shift paths are repaired for hold.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_clock -max 300 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 300 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# the SRAM has a typical view only, so its delays carry twice the variation
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x34]
