source flow/open.tcl
read_db build/$level/2_floorplan.odb
read_sdc constraints/${level}_flow.sdc
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# channel mouths
# The ends of each bank channel, and the stretch of it that crosses the middle gap, are kept clear of logic
# by soft blockages so that the channel's wires can leave it on M2 and M4.
set block [ord::get_db_block]
set mouth 3.0
foreach bank {0 1 2 3} {
  set buffer_a ""
  set buffer_b ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "u_bank_b0_k$bank" [$inst getName]]} {
      set buffer_a [$inst getBBox]
    }
    if {[regexp "u_bank_b1_k$bank" [$inst getName]]} {
      set buffer_b [$inst getBBox]
    }
  }
  set x_low [$buffer_a xMax]
  set x_high [$buffer_b xMin]
  set y_low [$buffer_a yMin]
  set y_high [$buffer_a yMax]
  foreach {bottom top} [list [expr {$y_low - [ord::microns_to_dbu $mouth]}] $y_low $y_high [expr {$y_high + [ord::microns_to_dbu $mouth]}]] {
    set blockage [odb::dbBlockage_create $block $x_low $bottom $x_high $top]
    $blockage setSoft
  }
}

# gather spreading
# The gather and address logic is densely tied to the SRAM pins, so its cells get a one-site pad on
# each side during global placement, which lowers their local density.
set gather_cells [get_cells -hierarchical u_gather/*]
set_placement_padding -instances $gather_cells -left 1 -right 1

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

write_db build/$level/3_1_global_place.odb
