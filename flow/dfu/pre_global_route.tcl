source [file join [file dirname [info script]] .. pre_global_route.tcl]

# M6 and M7 at the top: no reserve
# Over a lane the top has only M6 across (M7 up and down), since the lane blocks M1 to M5, and the fill
# inputs cross lane 1 there to the spine. With a quarter of M6 held back, the global router gave a gcell
# row over the lane a horizontal capacity of 3 on the 0.57 um grid; the fill inputs, about 1.5 a row,
# reached 4 where they turn toward their receivers near the lane's east edge, and the negotiation then
# sent 184 of the 308 round lane 1 through the margins on M2 to M5 (setup -152.1 ps at SS on the global
# route's parasitics before repair, dfu-16 probe). With M6 and M7 kept whole, 287 crossed and setup met
# on the same estimate (+22.6 ps). Over the whole die the global route used 3.5% of M6's tracks and
# 2.8% of M7's in that probe, so the detailed router keeps ample room on both; the other layers keep
# the quarter that every level holds back.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
