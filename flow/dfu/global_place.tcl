source flow/open.tcl
read_db build/$level/2_5_pdn.odb
read_sdc constraints/${level}_flow.sdc
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

write_db build/$level/3_1_global_place.odb
