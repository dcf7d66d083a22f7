source [file join [file dirname [info script]] .. pre_cts.tcl]

# clock routing layers
# The top's clock wires run hundreds of microns between partitions that block M1 to M5 or M6 beneath
# them. Held to M4 and above, as the tree's wire estimate assumes, they keep the arrival at global
# route within reach of the built tree, where on M2 and M3 the hold misses grew threefold.
set_routing_layers -clock M4-M7
