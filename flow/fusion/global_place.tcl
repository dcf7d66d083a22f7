source flow/open.tcl
read_db build/$level/2_floorplan.odb
read_sdc constraints/${level}_flow.sdc
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# channel mouths
# The end of each lane's channel that opens into the centre band is kept clear of logic by a soft
# blockage, so that the channel's wires can leave it on M2 and M4.
set block [ord::get_db_block]
set mouth [ord::microns_to_dbu 3.0]
set core [$block getCoreArea]
foreach lane {0 1 2 3} {
  foreach inst [$block getInsts] {
    if {[regexp "u_vis_l${lane}_b0" [$inst getName]]} {
      set parity_0 [$inst getBBox]
    }
    if {[regexp "u_vis_l${lane}_b1" [$inst getName]]} {
      set parity_1 [$inst getBBox]
    }
  }
  if {$lane % 2 == 0} {
    set bottom [expr {[$parity_0 yMin] - $mouth}]
    set top [$parity_0 yMin]
  } else {
    set bottom [$parity_0 yMax]
    set top [expr {[$parity_0 yMax] + $mouth}]
  }
  set blockage [odb::dbBlockage_create $block [$parity_0 xMax] $bottom [$parity_1 xMin] $top]
  $blockage setSoft
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

write_db build/$level/3_1_global_place.odb
