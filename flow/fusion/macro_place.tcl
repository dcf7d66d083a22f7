source flow/open.tcl
read_db build/$level/2_1_floorplan.odb

# register file pairs
# Each lane's two count buffers face each other across a channel that holds the lane's read-modify-write
# unit, parity 0 (MY) on the left and parity 1 (R0) on the right. Lanes 0 and 2 stand along the north
# edge and lanes 1 and 3 along the south edge, each row of two pairs spread with equal gaps, so the band
# between them is free for averaging, world conversion and the output queue.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set macro_width 8.360
set macro_height 28.000
# the placer puts a macro's pins on M4 tracks, so its height is taken on the 48 nm track grid inside the core
set track_pitch 0.048
set channel_width [expr {200 * $site_width}]
set pair_width [expr {2 * $macro_width + $channel_width}]
set gap [expr {round(($core_width - 2 * $pair_width) / 3 / $site_width) * $site_width}]

# lane l: north for lanes 0 and 2, south for 1 and 3; west column for lanes 0 and 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp {u_vis_l(\d)_b(\d)} [$inst getName] -> lane parity]} {
    error "unexpected register file [$inst getName]"
  }
  set column [expr {$lane / 2}]
  set pair_x [expr {$core_x + $gap + $column * ($pair_width + $gap)}]
  if {$lane % 2 == 0} {
    set y [expr {floor(($core_top - $macro_height) / $track_pitch) * $track_pitch}]
  } else {
    set y [expr {ceil($core_y / $track_pitch) * $track_pitch}]
  }
  if {$parity == 0} {
    place_macro -macro_name [$inst getName] -location [list $pair_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$pair_x + $macro_width + $channel_width}] $y] -orientation R0
  }
}

# keep-outs
# A 1 um halo keeps cells off each macro edge.
set halo [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

write_db build/$level/2_2_macro_place.odb
