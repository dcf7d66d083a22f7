source flow/open.tcl
read_db build/$level/2_4_tapcell.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
# Rails on M1 and M2 follow the rows, vertical M5 straps tie them together, and horizontal M6 straps are
# the partition's supply pins, which the top reaches from above.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register file supply
# The register files' supply rails run on M4, and the M5 straps cross them.
define_pdn_grid -name register_file -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_file -layers {M4 M5}

pdngen
write_db build/$level/2_5_pdn.odb
write_db build/$level/2_floorplan.odb
