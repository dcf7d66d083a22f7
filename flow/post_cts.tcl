# port budgets from the built tree
# The constraints put port delays at the registers' mean clock arrival, which exists only once the tree
# is built, so they are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# scan enable and test mode
# Both are constants in every sign-off mode, held by each mode's case analysis, so no setup path starts
# at them there. The flow keeps them free for the shift paths' hold repair but drops their setup, which
# would otherwise have repair build the scan enable's tree of ten thousand loads for 1 GHz.
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair after the tree
repair_timing_helper
detailed_placement
check_placement -verbose
