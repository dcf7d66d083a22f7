source flow/open.tcl
read_db build/$level/2_2_macro_place.odb

# pin order, north to south
# Lane results, the reference fields and configuration enter on the east edge, which faces the spine;
# the fused-point and visibility streams leave on the west edge. Pins stand on every third M4 track.
set east_groups {
  {res0_* res2_*}
  {ref_*}
  {clk_core rst_core_n dequeue clear_busy drain_done* cfg_*}
  {res1_* res3_*}
  {scan_en test_mode scan_in* scan_out*}
}
set west_groups {
  {fused_*}
  {vis_*}
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {3 * $track_pitch}]

proc ordered_ports {groups} {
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
  return $ordered
}

# each edge's pins centred, from the lowest track up
set east [ordered_ports $east_groups]
set west [ordered_ports $west_groups]
if {[llength $east] + [llength $west] != [llength [get_ports *]]} {
  error "the pin order names [expr {[llength $east] + [llength $west]}] of [llength [get_ports *]] ports"
}
foreach {names x} [list $east [ord::dbu_to_microns [$die xMax]] $west 0.0] {
  set span [expr {[llength $names] * $pin_pitch}]
  set first_track [expr {round((($die_height - $span) / 2 - $track_offset) / $track_pitch)}]
  set y [expr {$track_offset + $first_track * $track_pitch}]
  foreach name [lreverse $names] {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.4 0.024} -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
}

write_db build/$level/2_3_pin_place.odb
