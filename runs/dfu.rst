Top placement
=============

dfu-1 (commit b00049d)
----------------------

The top was synthesized with ``dfu_lane`` and ``dfu_fusion`` as black boxes and placed with the
partitions as blocks, from their LEF abstracts and one timing view per corner, each written in a
session of its own. The partition views came from the lane-1 and fusion-1 databases, which are older
than the current partition RTL, so the top must be placed again on new views.

The die is 419.04 x 552.96 um (core 414.72 x 548.64 um). The lane outline is 169.56 um square and the
fusion outline 164.54 x 164.70 um, both from lane-1 and fusion-1. Channels are 11.88 um above lane 1
and 10.26 um below lane 0, within the specification's 12 um, and the spine is 54 um.

Synthesis gave 36,516 cells of the top's own against the specification's 20,000 (the size check
allows 30,000). The world conversion of the point unit is 19,865 of them and the rest 16,651, of which
6,888 are flops (fill distribution, NoC link, lane broadcast, result routing and port slices). This is
listed as pending.

A first placement without fences met clk_core by 14 ps and missed clk_noc by 58 ps (TNS -3,461 ps,
139 endpoints), all on ``noc_s_data`` into first-stage registers placed far from the south pins. The
NoC link registers were then fenced at the south and north ends of the spine::

    clk_core   wns -126.7 ps   tns -1,230 ps   53 endpoints (admission registers admit_depth*, admit_u*)
    clk_noc    wns +231 ps
    clk_apb    met
    hold       worst -4 ps before hold repair

Paths into the partitions meet by 137 ps or more (lanes) and 284 ps or more (fusion). No
``repair_timing`` runs before the clock tree in this flow, so the clk_core miss is the next work, with
the global placer's congestion estimate of 11.7% overflowed tiles. ``signoff run --early`` on this
database gives SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc passing; 20
scan pins have no driver because scan is not stitched yet. The floorplan check has no top-level mode
yet (channel widths, partition orientation and pin sides at the top are not checked by a script).

dfu-2 (commit 868d9af RTL, flow of this record's commit)
--------------------------------------------------------

The top was synthesized again after its point unit gained a whole-pixel conversion and its fill
registers and output slices moved behind clock gates: 27,980 cells of its own, within the 30,000 that
the size check allows (17,128 in the point unit, 10,852 in the rest). Its 6,584 flops became scan
flops at the floorplan and form seven chains by clock domain: four of 1,497 or 1,498 on clk_core,
two of 258 on clk_noc (the link stages) and one of 78 on clk_apb.

The partitions are placed as blocks by the abstracts and timing views of their placed databases
(lane-3, fusion-3). The die is 401.76 x 511.92 um (core 397.44 x 507.60 um), with 10.8 um channels and
a 54 um spine. At placement, with placement parasitics, ideal clocks and before timing repair::

    clk_core   wns -15.6 ps   tns -41.8 ps   (admit_normal, the admission register of the normal field)
    clk_noc    met, +69.6 ps at scan_out[25]
    clk_apb    met

The clk_core miss fell from -126.7 ps (dfu-1) to 1.6% of the period, within the 5% that placement may
leave to the repair after the clock tree. From the clock tree on the top reads the partitions' routed
views.

The floorplan check at the top level (``LEVEL=dfu scripts/check_floorplan.tcl``) passes every item on
this database: partition orientation and the 3 x 3 arrangement, channels of 10.26 um (lane 1 to
fusion) and 11.34 um (fusion to lane 0), the spine 55.30 um wide, pin sides and layers as the
specification's pin table gives them, and the seven chains of the top's own flops.
