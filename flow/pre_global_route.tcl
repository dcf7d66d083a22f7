# routing resources
# Every level keeps a quarter of each layer's tracks for the router's detours; the clock tree runs on
# M4 and above.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
