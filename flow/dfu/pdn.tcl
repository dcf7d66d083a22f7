source flow/open.tcl
read_db build/$level/2_4_tapcell.odb

# supply nets, partitions included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# top grid
# Rails on M1 and M2 follow the top's rows, and vertical M5 straps tie them together in the spine, the
# channels and the APB region; the partitions block M5 under themselves. The M8 and M9 mesh spans the
# die above the partitions, and its M9 straps are the block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stock via arrays break the kit's cut spacing on V6 and V8, so the stacks from M5 and M6 upwards
# and the M8 to M9 vias get a wider cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition supply
# A lane's supply pins are its vertical M5 straps, which the horizontal M8 straps cross. The fusion
# partition's are horizontal M6 straps, which run beside M8, so the vertical M9 straps reach them.
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dfu_lane"} {
    lappend lanes [$inst getName]
  }
}
define_pdn_grid -name lane -macro -instances $lanes -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch 0.078
define_pdn_grid -name fusion -macro -cells dfu_fusion -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid fusion -layers {M6 M9} -cut_pitch 0.078

pdngen

# connectivity of both nets
# The platform gives M8 and M9 no resistance, which the grid check needs, so they take the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/$level/2_5_pdn.odb
