# functional mode: scan and the clock gates' test enable are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dfu_flow.sdc]
