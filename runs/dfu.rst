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

dfu-3 (clock tree and global route on the closed partitions' views)
-------------------------------------------------------------------

A first trial built the top's tree with the stock buffer spacing against the routed views. After the
tree the flow's estimate read 5 ps of hold, but at global route the clock reached lane 2 and fusion
350 ps later than at lanes 1 and 3 and hold read -297 ps on thousands of endpoints: CTS had left
segments of about 400 um between buffers on the macro branch (lanes, fusion and the clock gates),
and the clock nets were free to take M2 and M3. The tree now has buffers at most 60 um apart
(``CTS_BUF_DISTANCE``) and its nets are held to M4 to M7 (``flow/dfu/pre_cts.tcl``); in the trial
the hold miss at global route fell to -91 ps, which repair then closed. The same run showed that the
top's tree stage had not depended on the partitions' routed views at all, since the Makefile named
them before defining their list; it does now.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, after repair
   * - clk_core setup
     - -32.8 ps (2 endpoints, lane scan and configuration inputs)
     - -17.7 ps (3 endpoints into ``u_lane0/cfg_addr``)
   * - hold
     - +5.0 ps after 3,507 buffers
     - being repaired when this was written
   * - overflow
     -
     - 0 on every layer, 8.6% of tracks used
   * - partition clock pins, top registers (trial, global route estimate)
     - lanes 404 to 500 ps, fusion 477 ps, registers median 886 ps
     - lanes 427 to 578 ps, fusion 555 ps, registers median 935 ps

Detailed routing of the top then reached 0 violations in 1 h 03 min (peak 25 GB), and antenna
checking found 0 net and 0 pin violations::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Design area 129368 um^2 64% utilization.
    mv: cannot stat '.../logs/asap7/dfu/base/5_2_route.tmp.log': No such file or directory
    make[1]: *** [Makefile:553: do-5_2_route] Error 1

ORFS wrote ``5_2_route.odb`` and then stopped on moving its own log, so the stage's fill step, the
GDS, the closure stage and the top's sign-off run were not made. The cause of the missing log was not
found; the earlier attempt of this stage had been stopped by hand while ORFS raced two of its steps
under ``make -j``, which may have left its log folder in that state.
