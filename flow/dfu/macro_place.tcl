source flow/open.tcl
read_db build/$level/2_1_floorplan.odb

# partitions by master
set block [ord::get_db_block]
set lanes {}
set fusion ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dfu_lane"} {
    lappend lanes $inst
  } elseif {$master eq "dfu_fusion"} {
    set fusion $inst
  }
}
if {[llength $lanes] != 4 || $fusion eq ""} {
  error "expected four lanes and one fusion partition, found [llength $lanes] and [llength $fusion]"
}
set lane_width [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getHeight]]
set fusion_width [ord::dbu_to_microns [[$fusion getMaster] getWidth]]
set fusion_height [ord::dbu_to_microns [[$fusion getMaster] getHeight]]

# columns and rows
# Partitions stand on the site grid, with their lower edges on the 2.16 um grid of the rows and M4
# tracks, so that their pins meet the top's tracks and the channels stay under 12 um. The west lanes
# are R0 and the east lanes MY, so every lane's pin edge faces the spine. The fusion partition's east
# edge lines up with the west lanes' pin edges, and its west edge, with the output pins, faces the die
# edge.
set grid 2.16
set site_width 0.054
set channel $::env(CHANNEL_WIDTH)
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set west_x [expr {round(($core_x + $channel) / $site_width) * $site_width}]
set east_x [expr {round(($core_right - $channel - $lane_width) / $site_width) * $site_width}]
set fusion_x [expr {round(($west_x + $lane_width - $fusion_width) / $site_width) * $site_width}]
set south_y [expr {round(($core_y + $channel) / $grid) * $grid}]
set middle_y [expr {round(($south_y + $lane_height + $channel) / $grid) * $grid}]
set north_y [expr {round(($middle_y + $fusion_height + $channel) / $grid) * $grid}]

set placements [list \
  u_lane0 $west_x $north_y R0 \
  u_lane1 $west_x $south_y R0 \
  u_lane2 $east_x $north_y MY \
  u_lane3 $east_x $south_y MY \
  u_fusion $fusion_x $middle_y R0]
foreach {name x y orientation} $placements {
  if {[$block findInst $name] eq "NULL"} {
    error "no partition $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
puts [format "channels: %.2f um above lane 1, %.2f um below lane 0, spine %.2f um" \
  [expr {$middle_y - $south_y - $lane_height}] [expr {$north_y - $middle_y - $fusion_height}] \
  [expr {$east_x - $west_x - $lane_width}]]

# keep-outs
# The halo keeps cells off each partition's edge, where its pins and boundary buffers stand. In dfu-4 two
# top cells placed in the 1.4 um under a lane's lower edge were wired into the lane's own routing there,
# so the halo takes six rows (1.62 um).
set halo [ord::microns_to_dbu 1.62]
foreach inst [concat $lanes [list $fusion]] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

write_db build/$level/2_2_macro_place.odb
