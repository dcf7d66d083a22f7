# scan shift: each clock port carries a 100 MHz test clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_noc -period 10000 [get_ports clk_noc]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan enable on and every clock gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# reserved bits of the fused record
# The fusion partition ties bits 127 to 120 of its record to 0, so its timing view gives those pins no
# arc, and the top's output slice would see them unclocked.
set_case_analysis 0 [get_pins {u_fusion/fused_tdata[120] u_fusion/fused_tdata[121] u_fusion/fused_tdata[122] u_fusion/fused_tdata[123] u_fusion/fused_tdata[124] u_fusion/fused_tdata[125] u_fusion/fused_tdata[126] u_fusion/fused_tdata[127]}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set noc_clock [at_mean_arrival clk_noc]
set apb_clock [at_mean_arrival clk_apb]

# ports by the clock of their domain
# The tester drives and samples every port within 3 ns of the 10 ns shift cycle. The resets are held
# inactive during shift and are bounded as in functional mode.
set core_inputs [get_ports {ref_tdata* ref_tuser* ref_tvalid ref_tlast fill_tdata* fill_tdest* fill_tuser* fill_tvalid fill_tlast fused_tready vis_tready}]
set core_outputs [get_ports {ref_tready fill_tready fused_tdata* fused_tvalid fused_tlast vis_tdata* vis_tuser* vis_tvalid vis_tlast}]
set noc_inputs [get_ports {noc_s_data* noc_s_valid noc_n_credit}]
set noc_outputs [get_ports {noc_n_data* noc_n_valid noc_s_credit}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
foreach {clock inputs outputs} [list $core_clock $core_inputs $core_outputs $noc_clock $noc_inputs $noc_outputs $apb_clock $apb_inputs $apb_outputs] {
  set_input_delay {*}$clock -max 3000 $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_output_delay {*}$clock -max 3000 $outputs
  set_output_delay {*}$clock -min 0 $outputs
}

# scan chains
# Chains 0 to 23 shift on the core clock, 24 and 25 on the noc clock and 26 on the apb clock.
foreach {first last clock} [list 0 23 $core_clock 24 25 $noc_clock 26 26 $apb_clock] {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$clock -max 3000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 3000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# asynchronous resets
# Both reset pins are asynchronous, so each is bounded to one shift period instead of timed against a
# clock, and has no hold check. rst_apb_n also reaches the APB slave's registers and its two handshake
# outputs directly, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# apb and core crossings
# The toggle pair and the synchronized resets cross between the apb and core domains only through
# two-flop synchronizers, with the data they qualify held stable, so these paths are bounded to one shift
# period instead of timed, and have no hold check. Scan chains never mix domains.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
