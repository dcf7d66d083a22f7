source flow/open.tcl
read_db build/$level/3_1_global_place.odb
read_sdc constraints/${level}_flow.sdc
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source flow/scan_stitch.tcl
estimate_parasitics -placement

# electrical repair
# Port buffers keep the partition's own pins off its internal nets; repair then fixes slew, capacitance
# and fanout against the placed wire estimate.
buffer_ports
repair_design

# legal placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# supplies of the cells added since the grid was built
global_connect
write_db build/$level/3_place.odb
write_verilog build/$level/3_place.v

# placed timing at the slow corner, with the constraints' derates
estimate_parasitics -placement
file mkdir build/$level/reports
report_tns > build/$level/reports/3_place_timing.txt
report_wns >> build/$level/reports/3_place_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> build/$level/reports/3_place_timing.txt
report_checks -corner fast -path_delay min -group_path_count 3 >> build/$level/reports/3_place_timing.txt
report_design_area >> build/$level/reports/3_place_timing.txt
