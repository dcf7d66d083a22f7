source flow/open.tcl
read_db build/$level/2_3_pin_place.odb

# rows end 1 um from every macro, the keep-out, and taps stand 25 um apart
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

write_db build/$level/2_4_tapcell.odb
