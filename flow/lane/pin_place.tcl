source flow/open.tcl
read_db build/$level/2_2_macro_place.odb

# pin order along the east edge, north to south
# Pins stand on every third M4 track of the spine-facing edge. The mirrored copies keep the same heights,
# so every lane meets the same spine tracks. Groups follow the data flow: pixel broadcast and fill from
# the spine's centre side, configuration and buffer handshakes, results, then scan.
set groups {
  {scan_en test_mode scan_in* scan_out*}
  {res_valid res_agree res_u* res_v* res_z* res_index* res_ref_u* res_ref_v* res_ref_depth* res_ref_conf* res_tag* res_last}
  {buf_state* buf_tag* buf_release* read_pending*}
  {cfg_write cfg_addr* cfg_wdata* cfg_rdata*}
  {clk_core rst_core_n}
  {pix_valid pix_x* pix_y* pix_z* pix_u* pix_v* pix_depth* pix_nx* pix_ny* pix_nz* pix_conf* pix_tag* pix_last}
  {fill_valid fill_ready fill_first fill_origin_x* fill_origin_y* fill_tag* fill_data*}
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die dy]]
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {3 * $track_pitch}]

set ordered {}
foreach group $groups {
  foreach pattern $group {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      if {$name ni $ordered} {
        lappend ordered $name
      }
    }
  }
}
if {[llength $ordered] != [llength [get_ports *]]} {
  error "the pin order names [llength $ordered] of [llength [get_ports *]] ports"
}
set span [expr {[llength $ordered] * $pin_pitch}]
if {$span > $die_height - 4.0} {
  error "[llength $ordered] pins need $span um of a $die_height um edge"
}

# centred on the edge, from the lowest track up
set first_track [expr {round((($die_height - $span) / 2 - $track_offset) / $track_pitch)}]
set y [expr {$track_offset + $first_track * $track_pitch}]
foreach name [lreverse $ordered] {
  place_pin -pin_name $name -layer M4 -location [list $die_x $y] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}

write_db build/$level/2_3_pin_place.odb
