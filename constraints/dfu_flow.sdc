create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_noc -period 909 [get_ports clk_noc]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_noc}]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 10 [all_clocks]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set noc_clock [at_mean_arrival clk_noc]
set apb_clock [at_mean_arrival clk_apb]

# reference in
set_input_delay {*}$core_clock -max 400 [get_ports {ref_tdata* ref_tuser* ref_tvalid ref_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {ref_tdata* ref_tuser* ref_tvalid ref_tlast}]
set_output_delay {*}$core_clock -max 400 [get_ports ref_tready]
set_output_delay {*}$core_clock -min 0 [get_ports ref_tready]

# fill in
set_input_delay {*}$core_clock -max 450 [get_ports {fill_tdata* fill_tdest* fill_tuser* fill_tvalid fill_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {fill_tdata* fill_tdest* fill_tuser* fill_tvalid fill_tlast}]
set_output_delay {*}$core_clock -max 450 [get_ports fill_tready]
set_output_delay {*}$core_clock -min 0 [get_ports fill_tready]

# fused point out
set_output_delay {*}$core_clock -max 450 [get_ports {fused_tdata* fused_tvalid fused_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {fused_tdata* fused_tvalid fused_tlast}]
set_input_delay {*}$core_clock -max 450 [get_ports fused_tready]
set_input_delay {*}$core_clock -min 0 [get_ports fused_tready]

# visibility out
set_output_delay {*}$core_clock -max 500 [get_ports {vis_tdata* vis_tuser* vis_tvalid vis_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {vis_tdata* vis_tuser* vis_tvalid vis_tlast}]
set_input_delay {*}$core_clock -max 500 [get_ports vis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports vis_tready]

# noc credit link, both directions
set_input_delay {*}$noc_clock -max 500 [get_ports {noc_s_data* noc_s_valid noc_n_credit}]
set_input_delay {*}$noc_clock -min 0 [get_ports {noc_s_data* noc_s_valid noc_n_credit}]
set_output_delay {*}$noc_clock -max 500 [get_ports {noc_n_data* noc_n_valid noc_s_credit}]
set_output_delay {*}$noc_clock -min 0 [get_ports {noc_n_data* noc_n_valid noc_s_credit}]

# apb3
set_input_delay {*}$apb_clock -max 4000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb_clock -min 0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan
# Chains 0 to 23 shift on the core clock, 24 and 25 on the noc clock and 26 on the apb clock. Scan ports
# get 300 ps each way of the functional cycles, as the partitions' ports do. scan_en and test_mode are
# static in every mode and get no delay. Only the sign-off modes hold them by case analysis, so in the
# flow the clock passes every clock gate and shift paths are repaired for hold.
foreach {first last clock} [list 0 23 $core_clock 24 25 $noc_clock 26 26 $apb_clock] {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$clock -max 300 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 300 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# asynchronous resets
# Both reset pins are asynchronous, so each is bounded to one core period instead of timed against a
# clock, and has no hold check. rst_core_n enters only its two-flop reset synchronizer. rst_apb_n enters
# its synchronizer and also stops the APB slave at once, as a synchronous reset of its registers and
# through a gate on apb_pready and apb_pslverr. That gate gets one core period inside the block on top
# of the outputs' 4 ns budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_max_delay 5000 -from [get_ports rst_apb_n] -to [get_ports {apb_pready apb_pslverr}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# apb to core crossing
# The request toggle and the synchronized apb reset enter the core domain through two-flop synchronizers,
# and the address and write data they qualify are held stable until the acknowledge returns, so these
# paths are bounded to one core period instead of timed, and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# core to apb crossing
# The acknowledge toggle and the synchronized core reset enter the apb domain through two-flop
# synchronizers, and the read data they qualify is held stable until the next request, so these paths are
# bounded to one core period, and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
