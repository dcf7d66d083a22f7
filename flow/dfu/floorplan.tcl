source flow/open.tcl
read_verilog build/$level/1_synth.v
link_design $::env(DESIGN_NAME)
source flow/scan_swap.tcl
read_sdc constraints/${level}_flow.sdc

# partition outlines from their abstracts
set lane [[ord::get_db] findMaster dfu_lane]
set fusion [[ord::get_db] findMaster dfu_fusion]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set fusion_width [ord::dbu_to_microns [$fusion getWidth]]
set fusion_height [ord::dbu_to_microns [$fusion getHeight]]

# 3 x 3 arrangement around the spine
# The west column holds lane 0, the fusion partition and lane 1 from north to south, and the east column
# lane 2, the APB and register region and lane 3. A band as wide as a channel runs along the die edges
# for the port registers and buffers. The core is a whole number of 2.16 um steps, the common multiple
# of the row height and the M4 pitch, on which the partitions stand.
set grid 2.16
set channel $::env(CHANNEL_WIDTH)
set spine $::env(SPINE_WIDTH)
set column_width [expr {max($lane_width, $fusion_width)}]
set column_height [expr {2 * $lane_height + $fusion_height + 2 * $channel}]
set core_width [expr {ceil((2 * $channel + 2 * $column_width + $spine) / $grid) * $grid}]
set core_height [expr {ceil((2 * $channel + $column_height) / $grid) * $grid}]
puts [format "partitions: lane %.3f x %.3f um, fusion %.3f x %.3f um" $lane_width $lane_height $fusion_width $fusion_height]
puts [format "core %.3f x %.3f um" $core_width $core_height]

# outline
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(MAKE_TRACKS)

write_db build/$level/2_1_floorplan.odb
