source flow/open.tcl
read_db build/$level/2_1_floorplan.odb

# SRAM block
# Each bank's buffer A (MY) and buffer B (R0) face each other across a channel that holds the bank's
# address and write data. The four pairs form a 2 x 2 block on the west side, away from the pin edge,
# with escape gaps above, between and below the pairs. Neighbouring pairs stand back to back, since the
# backs have no pins to serve.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
set site_width 0.054
set row_height 0.270
set macro_width 8.930
set macro_height 42.000
set channel_width [expr {225 * $site_width}]
set middle_gap [expr {24 * $row_height}]
set pair_width [expr {2 * $macro_width + $channel_width}]
set block_height [expr {2 * $macro_height + $middle_gap}]
set block_y [expr {$core_y + round(($core_height - $block_height) / 2 / $row_height) * $row_height}]

# bank k: column k % 2 from the west, row k / 2 from the north
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
  if {![regexp {u_bank_b(\d)_k(\d)} [$inst getName] -> buffer bank]} {
    error "unexpected SRAM [$inst getName]"
  }
  set column [expr {$bank % 2}]
  set row [expr {1 - $bank / 2}]
  set pair_x [expr {$core_x + $column * $pair_width}]
  set y [expr {$block_y + $row * ($macro_height + $middle_gap)}]
  if {$buffer == 0} {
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
