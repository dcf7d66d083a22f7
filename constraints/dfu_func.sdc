# functional mode: scan and the clock gates' test enable are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# reserved bits of the fused record
# The fusion partition ties bits 127 to 120 of its record to 0, so its timing view gives those pins no
# arc, and the top's output slice would see them unclocked.
set_case_analysis 0 [get_pins {u_fusion/fused_tdata[120] u_fusion/fused_tdata[121] u_fusion/fused_tdata[122] u_fusion/fused_tdata[123] u_fusion/fused_tdata[124] u_fusion/fused_tdata[125] u_fusion/fused_tdata[126] u_fusion/fused_tdata[127]}]

source [file join [file dirname [info script]] dfu_flow.sdc]
