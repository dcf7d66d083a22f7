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

dfu-4 (fill, GDS and closure)
-----------------------------

The route stage was completed from dfu-3's routed database: ORFS's fill-cell step and copies ran on
``5_2_route.odb`` as written, and the final stage (fill, report, GDS) followed. A sign-off run on that
database, before closure, with a scratch configuration that pointed at it (not committed; the run was
stopped after 17 minutes to keep memory for the closure's routing) gave::

    FAIL  structure    14 unread inputs not listed; 8 [[allow]] names that match no finding
    FAIL  crossings    80 crossings with no [[crossing]] entry (the APB link, fused_tdata[127:120])
    FAIL  constrained  8 endpoints are unconstrained: u_fused_slice.spare_data[120..127]/D
    FAIL  electrical   slew: 42 pins over at SS, worst 0.665 ns (at most 0.32)
    FAIL  slack        setup -41.1 ps (cfg_addr[4] to u_lane0), hold -23.6 ps (66 endpoints)
    FAIL  clocks       port skew 92 ps (32 of 1,032 port registers), clock slew 153 ps at TT (2 pins)
    FAIL  ir           VDD 6.64% at u_lane3, VSS 3.55% at u_fusion (at most 1.5)
    PASS  size, design, equiv, placement, grid, parasitics, bench, power, corners, coverage,
          macros, exceptions, sdc

The first three were configuration. The APB link's crossings are now listed by scheme (the request and
acknowledge toggles as synchronizers, the two run levels as resets, the held request and response
fields as qualified data), the 14 inputs that the interface leaves unread are allowed with their
reasons, and the sign-off SDCs hold the fused record's tied bits 127 to 120 by case analysis, since
the fusion partition's view gives those pins no arc. A partial run of structure, crossings,
constrained, exceptions and sdc with this configuration passes all five.

The timing misses have three causes. The top's tree left a branch of 25 port registers (the
reference input's slice, alone at the left edge) 175 um from its level-5 buffer and 100 ps behind the
mean, which is both the port skew and most of the hold misses at the reference and fill inputs. The
partitions' clock pins are reached well ahead of the top's registers, so the configuration and scan
paths into lane 0 missed setup by up to 41 ps. And the flow's repair after global route did not see
the slew of a few long nets. A closure stage of the top's own (``flow/dfu/closure.tcl``) now reads
the partitions' routed views, which ``vars.tcl`` does not name (with the placed views the lane's
clock pin carried every register of the lane, and the flow's timer showed -10 ns), and then:

- moves late port-register branches up the tree, one level a round, with a repeater where the new
  wire exceeds 60 um, until no port register is more than 20 ps behind its clock's mean;
- puts buffers in front of a partition's clock pin while setup into it misses and hold into it keeps
  25 ps (three at lane 0, three at lane 3);
- repeats a register's clock pin that is more than 60 um from its buffer when its slew exceeds 70 ps;
- repairs slew, setup and hold (8 ps margin) on the extracted parasitics, and routes again the nets
  of every changed cell and their neighbors.

Its first run placed the new cells with every earlier cell held in place, resized ones included, so
19 cells overlapped after routing and the stage stopped on its final placement check; resized cells
may now move, and the placement is checked before routing.

With that, the closure stage ran through (about 35 minutes of detailed routing on eight threads for
22,061 nets, 0 violations) and ORFS wrote the final report, netlist, parasitics and GDS. The stage's
own figures before routing::

    closure: round 0, 1619 port registers, 139 more than 20 ps behind their clock's mean
    closure: round 2, 1619 port registers, 0 more than 20 ps behind their clock's mean
    closure: repeater ahead of u_noc_link.noc_stage1_data[3]$_DFF_P_/CLK
    wns max -9.73
    closure: 706 cells added, 1482 nets changed, 22061 routed again

The whole sign-off run on the closed database (dfu-4, ``signoff run signoff/dfu.toml --record``) then
gave SIGNOFF FAIL: 7 checks passed outright, 16 more failed only because a pending row written before
the run no longer found a miss under it (those rows are removed), and 8 are open:

.. list-table::
   :header-rows: 1

   * - check
     - before closure
     - dfu-4
   * - setup, func, SS
     - -41.1 ps, 29 endpoints
     - -49.6 ps, 9 endpoints (``ref_tuser[2]`` into ``admit_u[2]``)
   * - hold, worst corner
     - -23.6 ps, 66 endpoints
     - -29.1 ps at FF, 72 endpoints (38 scan inputs)
   * - port skew, clk_core, SS
     - 92 ps, 32 registers
     - 107 ps, 31 registers (the reference input's slice)
   * - clock-pin slew at TT
     - 153 ps, 2 pins
     - 65.8 ps, 2 pins
   * - data slew at SS
     - 42 pins, worst 0.665 ns
     - 21 pins, worst 0.483 ns
   * - static IR drop
     - VDD 6.64%, VSS 3.55%
     - unchanged
   * - rtl
     - not reached
     - 11 registers and 622 partition inputs differ; 664 RTL registers unpaired
   * - lvs
     - not reached
     - 2 shorts into lanes 0 and 1
   * - drc (427 of 2,132 windows)
     - not reached
     - V8 spacing 5,042, M6 width 740, M7 width 30, V7 enclosure 138, all in the supply grid
   * - levels
     - not reached
     - the lane's run is OPEN
   * - structure, crossings, constrained, equiv, gatesim, routing, placement, grid, power, corners, parasitics, macros, exceptions, sdc, record, antenna
     - partly reached
     - pass, apart from the stale pending rows
   * - lock, size, design, bench, coverage, mutants, goals
     - partly reached
     - pass

The closure halved the slew misses and brought the clock-pin slew near its limit, but its clock moves
did not survive routing: each moved branch was timed on wires that had lost their parasitics until
they were routed again, so the reference input's slice came out 107 ps behind the mean instead of
within 20 ps, and two admission registers whose branches moved earlier now miss setup from the
reference input. The next closure round has to time moved clock wires by an estimate (or move them
by whole buffers of known delay) before it repairs hold and setup.

The IR drop did not change, since the closure did not touch the grid. The run's current map
(``ir/VDD.current.csv``) shows the cause: the check draws each partition pin's share of the
partition's power at the pin's centre, which for the lanes' vertical M5 pins is the lane's centre
line. The top's nearest VDD M8 strap crosses the pins 3.2 um above it (its VSS strap starts at the
centre line), so each pin carries about 3.2 mA over 3.2 um of 0.12 um M5 before the first via, and
the M5 to M6 vias of that one row carry up to 1.2 mA each, against a median of 1.6 uA over the
lane. Fusion's horizontal M6 pins meet the same with its nearest M9 straps 4 to 8 um from
its centre. A grid stage of the top's own that puts a supply band over each partition's centre, and
widens the M8 and M9 straps above it (which carry no signals), is the planned fix; it has not been
built.

The rtl check pairs the top's registers by name. The 664 RTL registers without a partner are the four
lane ports' copies of the pixel and configuration registers, which synthesis merged into one (noted
since dfu-2), so the partitions' inputs that they feed are not matched; equiv against the
synthesized netlist passes. The two LVS shorts are on nets of cells placed in the 1.4 um strip under a
lane's lower edge (``hold20879``, ``wire16782``). The DRC markers are all in the top's supply grid as
built at the floorplan: its M8 to M9 via arrays break V8 spacing, and the M6 and M7 pads of its M5 to
M8 via stacks break those layers' maximum width and V7 enclosure. They need wider cut pitches in
``flow/dfu/pdn.tcl``, which means a new top from its floorplan on.

The project's own checks on the closed levels: scan flush passes on all three (27 chains at the top,
741 s), the reset simulation and the SLVT share pass (top 3.64% of cells), the NoC stage count passes
on the final netlist (516 paths, once a chain's ``scan_out`` port no longer counts as an end of the
link), and the floorplan check passes at the top but fails utilization on both partitions' final
databases (56.3% and 55.7% against 54% and 52% within two points). Flat timing did not get to timing:
with the sign-off extractions of the three levels read, 5,430 drivers were left without parasitics.
The IR split fails on the top's share: VDD 7.39% and VSS 4.23% along the worst path against 2.5%,
with both partitions within their 1.0%.

dfu-5 (the same database, pending list corrected)
-------------------------------------------------

A second whole run on dfu-4's closed database, with the 16 stale pending rows removed, gives::

    SIGNOFF OPEN dfu (not signed off): 21 passed; open: rtl, ir, drc, lvs, slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every open item reads as in dfu-4.

dfu-6 (trial of the planned clock, tree stage and global route)
---------------------------------------------------------------

A trial in a build folder of its own, through synthesis, placement, the tree and global route, with
the flow of commit c9e8239 on the earlier partitions' views (lane-7 and fusion-5, abstracts written
again to block the whole outline). It judges the keep attribute, the lane-port placement and the
planned ``clk_core`` structure before the rebuilt partitions' views exist. It is not the top that
``make`` builds from those views, which has not been run.

Synthesis keeps the four copies of each lane-port register (29,237 cells against 30,000 allowed), and
global placement holds each copy (215 registers) to the half of the spine beside its lane. Left in the
database, those regions stopped the detailed placer: it keeps a region's rows for its members alone,
and 1,915 other cells in the spine found no place (DPL-0036). The regions are removed once global
placement is done, and the copies stay beside their lanes.

The trunk and 21 branches came out as planned. After the tree builder and the delay buffers, at SS on
the placed wire estimate, against the latest branch at 735.3 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - branches
     - latency (ps)
     - delay buffers
   * - lanes 0 to 3 (pin plus 359 ps)
     - 732.7 to 746.9
     - 0 to 2
   * - fusion (pin plus 394 ps)
     - 728.9
     - 4
   * - 11 gated port slices
     - 729.6 to 744.2
     - 6 to 18
   * - groups north, middle, south, west, east
     - 728.9 to 742.6
     - 9 to 17
   * - 13 configuration and shift gates in the groups
     - 730.1 to 748.5
     - 1 or 2

In this trial the second pass, meant for the gates inside the groups, also gave each gated port slice
one more buffer after its branch had been set (up to 751.7 ps), so the flow now leaves the slices with
branches of their own out of it. The tree has 710 cells (110.7 um2), against 1,598 (239.8 um2) in
dfu-3, and hold repair after it 4,030 buffers against 3,436. Setup after the tree's repair is +1.3 ps
on the flow's constraints.

Global route reached 0 overflow after 13 extra iterations (10.9% of the resources used), as in dfu-3.
Its repair took 24 of the stage's 33 minutes: setup from -100.5 ps to -0.02 ps, while hold stopped at
-20.9 ps on 1,033 endpoints, the worst at ``u_fused_slice.spare_data[33]``, fed from fusion's output
pins. These figures are on fusion-5's views and its 394 ps; the rebuilt fusion's insertion delay goes
into the budget before the top is built again.

Slew on the flow's and sign-off's extractions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 13 worst pins of dfu-4's slew report were timed again in OpenROAD on the closed database, once with
the flow's extraction and once with sign-off's SS extraction: every slew came out the same (483.0 ps at
``_11620_/A2`` in both, as sign-off reported), so the ratio is 1.00 and the flow did not read these nets
faster. Before the closure they were already over the limit (362 to 665 ps on the routed database).
Each is driven by a BUFx2 that placement's repair left in a channel, with its net running over a lane
(``wire20838`` at 64.6, 11.6 um, its loads at 179.6, 87.1 um). No repeater can stand over a partition,
and the repair did not size the driver up. The top's hook after the tree now makes every smaller buffer
that drives a signal net longer than 100 um a BUFx12f: on dfu-6's tree-stage database that is 1,257
drivers.

dfu-7 (the top placed on the rebuilt partitions' abstracts)
-----------------------------------------------------------

The top was synthesized and placed by ``make`` with the flow of commit 0b7d333 on the rebuilt lane's
and fusion's abstracts and placed views: the new grid stage, the six-row halo, each lane's port
copy (215 registers, 214 for lane 3) beside its lane during global placement, and 7,175 scan flops.
Setup at placement, on ideal clocks at SS, is 0 ps worst and 0 ps total. The tree stage needs the
partitions' routed views, which were not ready in this session: the lane's closure (lane-9) and
fusion's routing were still running, so ``LANE_INSERTION`` and ``FUSION_INSERTION`` still hold the
lane-7 and fusion-5 figures.

Partition views in the top's own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing dfu-6's global-route database in OpenROAD through ``flow/open.tcl`` with
``PARTITION_VIEWS=routed`` gave fusion's clock pin a load of 2,007 fF at SS and the lanes' 4,528 fF:
the placed views, whose clock pin carries every register. ORFS writes every make variable into
vars.tcl, including ``PARTITION_VIEWS ?= placed`` from ``flow/dfu.mk``, and ``flow/open.tcl`` sources
vars.tcl before it reads the setting, so the placed views won. ORFS's own stages were not affected
(they take the setting from make's command line), but the top's closure (``flow/closure.tcl``) was:
dfu-4's closure repaired slew, hold and clock moves against partition clock pins of 2 to 4.5 pF. The
make variable is now ``TOP_PARTITION_VIEWS``, and each synthesis run starts vars.tcl anew, since ORFS's
vars target appends to it.

With the right views, dfu-6's hold miss into the fused slice (-19.5 ps at FF after 7 hold buffers,
-120 ps before) has a clear cause: the slice's gated branch ran straight across fusion from the spine
to the slice at the west edge, and its buffers over fusion were legalized to its edges, which left one
wire of about 150 um (126 ps at FF, 136 ps at SS). A wire's delay does not shrink at FF as the
partitions' buffered trees do, so a branch balanced at SS came about 60 ps late at FF. A branch now
leaves the spine along the nearest channel or die margin whose run is clear of the partitions.

dfu-8 (the top rebuilt on the signed-off partitions' views)
-----------------------------------------------------------

The top was synthesized again (the make variable's new name), placed, and built from its clock tree on
lane-11's and fusion-7's routed views, with ``LANE_INSERTION`` 336 ps and ``FUSION_INSERTION`` 419 ps
from their sign-off runs. Placement: 129,120 um2 of die, cells and blocks (64%).

Tree stage: the four gated slices at the west edge (gates 0, 1, 3, 4) reach their gates along the
channel at 180.6 um, between lane 1 and fusion; the west group's root (at 103.8, 320.8 um, inside
fusion's outline) had no clear path and runs straight. After the delay buffers, every branch's mean
is within -9 to +11 ps of the 712 ps target at SS (the placed wire estimate):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - branch
     - mean latency at SS
     - delay buffers
   * - lanes 0 to 3 (pin arrival plus 336 ps)
     - 710.9 to 722.8 ps
     - 0 to 2
   * - fusion (pin arrival plus 419 ps)
     - 717.2 ps
     - 2
   * - gated slices gate0 to gate10
     - 707.6 to 720.4 ps
     - 4 to 16
   * - groups north, middle, south, west, east
     - 703.1 to 717.1 ps
     - 8 to 16

1,189 drivers of nets longer than 100 um became BUFx12f.

Global route took 46 minutes, 36 of them in repair: setup from -22.6 ps to -8.8 ps (one endpoint,
``u_lane2/scan_in[0]``), and hold at FF from -164.7 ps to -104.2 ps, with the repair taking back its
buffers where they would break setup (3 kept, 1,248 endpoints under the 5 ps margin). The worst hold
paths run between the fill port's two gated slices (``u_port_slice.spare_data`` to
``u_fill_distribution.head_beat``, -92.4 ps at FF on the global-route estimate): each branch's mean
is on target, but the slice's 307 registers spread over 188 x 278 um under one clock gate, and its tree
has a leaf net of about 75 um behind a repair buffer (``wire16578``), 157 ps at FF and 175 ps at SS.
The launch registers' leaves are about 100 ps earlier than the capture registers', and the same paths
have only +14 ps of setup, so no hold buffer fits. What to try next: keep each gated port slice's
registers together (a region beside its port pins, as the lane ports have), or give each gated net's
tree the same cluster diameter as the leaves, and keep repair_design's wire buffers off clock nets.

Detailed routing took about 40 minutes on twelve threads (28 GB) and left 0 violations and 0 antenna
violations. The closure then added 2,293 cells (1,994 hold buffers) and took hold at FF from -149.3 ps
to -52.2 ps on its estimate, setup to 0, and marked 21,235 nets to route again; its detailed route
stopped in pin access on a scan input whose flop kept its place while its net took a hold buffer::

    [ERROR DRT-1231] Pin u_point_unit/u_side_delay_4.stage\[1\]\[62\]$_DFF_P_/SI does not have access point

The closure now starts the router again after routing again the nets around such a pin's cell (up to
four times), and was run again on the same routed database.

Sign-off checks on the routed database before closure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the closure ran, ``signoff run`` was made on the routed database (``build/dfu/6_final.*``)
with a scratch copy of ``signoff/dfu.toml`` whose ``[files]`` name it, not committed, and
``--only placement,structure,grid,lvs,rtl,ir,drc,slack,clocks,electrical,levels,routing``. This is not
the top's sign-off run and records nothing; it shows what the new grid and keep-outs give:

- ``grid`` and ``ir`` pass: static drop VDD 0.94% and VSS 0.90% against 1.5% (dfu-4: 6.64% and
  3.55%), over 74 and 73 M9 pin shapes, with each partition loaded with its own run's power.
- ``slack`` fails: hold -149.3 ps at SS and -133.2 ps at FF on 278 endpoints, worst
  ``u_port_slice.spare_data[99]`` to ``u_fill_distribution.head_beat[99]`` (the gated slices above),
  and setup -70.9 ps at SS on 73 endpoints from ``fill_tdata`` into the port slice.
- ``electrical`` fails: 349 pins over 0.32 ns at SS, worst 0.589 ns at ``place12779/A``, and leaf
  inputs of the fill port slice's gated tree at 0.457 ns.
- ``lvs`` passes on the routed top: the abstracts that block the whole outline and the six-row halo
  leave no top wire inside a lane (dfu-4 had two shorts).
- ``clocks`` fails: port skew 255.4 ps at SS (``u_fill_distribution.head_beat[280]`` at 959.5 ps
  against a mean of 704.1 ps; 483 of 1,032 port registers over 50 ps) and clock pin slew 168.3 ps at
  TT on 46 pins (``fill_data[309]``), both in the fill port's gated trees.

The partial run was stopped before ``drc``, ``rtl``, ``levels`` and ``routing`` had reported, since the
closure's second run, beside it, was killed by the kernel for memory (29.5 GB resident for the closure,
about 15 GB for the partial run): two such jobs do not fit in 47 GB, as the routing lock assumes for
routing stages only. The top therefore has no closed database in this session.

The closure's third run, alone on the machine, reached the same pin-access stop and took the new
path::

    closure: 2293 cells added, 4520 nets changed, 21235 routed again
    closure: no access at u_point_unit/u_side_delay_4.stage\[1\]\[62\]$_DFF_P_ (try 1), 83 nets around it routed again

and its second detailed route was running at the end of the session; its result, the residual fixes
and the top's sign-off run are for the next round.

That third run was ended with the session, before its detailed route finished, so dfu-8 has no closed
database.

dfu-9 to dfu-11 (the tree stage again, on dfu-8's placement)
------------------------------------------------------------

The sign-off figures of dfu-8 came from the clock's structure, not its budgets. Read from the partial
run's clock arrivals at SS (``sink`` lines of its timing report), the fill port's head register
(``u_fill_distribution.head_beat``, 307 registers under one gate) was clocked from 703 to 959 ps, with
a mean of 827 ps against 704 ps for all port registers; those registers lay in the 13 um margins west
and south of lane 1, over 188 x 278 um, behind one tree. The fused and visibility output registers, at
the die's west edge beside fusion, came 57 to 69 ps after the mean, since they shared the west group's
branch with registers around fusion's north edge, and that group's root, at its sinks' centre, lay
inside fusion's outline. The tree stage was therefore rebuilt from dfu-8's placed database (commit
9cb0b0a gives its final form):

- every register and clock gate outside the gated slices belongs to a cluster (the spine in bands of
  60 um, margins and channels in squares of 60 um, clusters under eight sinks joined to the nearest),
  each with its own branch and a root on the sink nearest its centre: 15 clusters;
- below each gated slice's gate, each cluster of its registers has a branch from the gate: the fill
  port's head register has 8, its spare register 5, the four lane slices 2 to 7;
- a branch takes the shortest clear path of one or two corners, or turns along a channel or margin.

dfu-9 counted the delay buffers of the rest from the first buffer's step. The first buffer takes a
BUFx12f's load off its driver, so its step is about 10 ps against 18.5 ps for the next ones (measured
by hand on the result), and the gated slices' clusters were overshot by up to 105 ps (``gate7_c0`` at
896 ps against 791). It was stopped in global route.

dfu-10 counted from the second buffer's step. Every item was then within -13 to +10 ps of the 791 ps
target when counted, but the hook's own report after the repair and legalization that follow put them
at 747 to 882 ps. Read on the result: a legalized chain's buffers stand a few microns apart, and each
then drives about 1.9 fF in place of 0.6 fF, so a BUFx2 takes about 24 ps in place of 19 at SS (late
derate included); the branches with 15 to 21 delay buffers came 40 to 90 ps late. The stage now
legalizes the buffers and measures every item again, taking buffers off next to its load pin or adding
them, in two rounds: after repair all 83 items lay within 783 to 815 ps (median 797). Its repair after
the tree still inserted 3,513 hold buffers for 1,311 endpoints. It was stopped in global route.

dfu-11 put the clusters' branches behind a second tap with one shared chain, to give the paths
between clusters a common clock path. The chain took 10 buffers (8 after correction), the clusters 2
to 10 more of their own, and after repair the 84 items lie within 758 to 787 ps of the 769 ps target
(median 774). The repair after the tree inserted 3,130 hold buffers for 1,143 endpoints, so the shared
chain removed only about a tenth of them: most of the hold repair is not between clusters. Setup after
that repair: -18.1 ps on ``scan_out[8]`` and ``u_lane0/scan_in[0]`` (the scan ports' 300 ps functional
budget), 2 endpoints.

dfu-11 went on to the end of the flow:

- Global route, 26 minutes: 0 overflow, 1,016,942 um of wire. Setup repaired from -35.5 ps to +1.0 ps
  (0 endpoints), hold at -61.0 ps before repair (734 endpoints, worst into the fill port's head
  register) and -10.5 ps after it (101 hold buffers kept, ``u_fused_slice.spare_data[69]``, against
  the 5 ps margin). dfu-8 had -8.8 ps of setup left here after 46 minutes.
- Detailed route, 46 minutes on twelve threads (30.7 GB peak): 0 violations, 0 antenna violations.
- Closure, 45 minutes: the routed database read setup -64.7 ps and, before hold repair, hold -70.9 ps over both corners (400
  endpoints, ``u_fill_distribution.head_beat[185]``) on its extraction. Slew repair resized 102 cells
  and added 292 buffers on 320 nets; setup repair left one endpoint, ``u_lane2/scan_in[0]`` at
  -43.5 ps, a shift path that sign-off's functional mode holds off by case analysis; hold repair added
  695 buffers and reached +8.0 ps. 987 cells added in all (dfu-8: 2,293), 1,104 cells new, resized or
  moved, 14,824 nets routed again, and the router needed no restart.
- Residual fixes (first round), 33 minutes on the closure's own extraction: setup -206.0 ps at the
  start, on ``fill_tdata[61]`` to ``u_fill_distribution.head_beat[61]``, where three of the
  closure's hold buffers (BUFx2) drive the 35 fF wire from the port slice's mux to the head register
  (217 ps on one of them). The closure had timed those new nets without parasitics (EST-0027, a
  wire-load fallback), so it saw only -43.5 ps. The fix stage put 166 nets over 95% of the slew limit
  behind a buffer, resized 234 cells for setup (the scan input above left at -46.1 ps) and added 20
  hold buffers (+4.2 ps).

Sign-off of this database (closure/6_final.* of the first fix round)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base top's recorded run (``signoff run signoff/dfu.toml --record``) was killed by the kernel for
memory 16 minutes in, beside the eco top's run and the top's scan flush (13.6 GB resident for it),
after ``slack``, ``electrical`` and ``corners`` had reported; so it recorded nothing. The eco top's
run, on the same layout with the eco lane's GDS and views, went on, and its items are the layout's:

- pass: lock, size, placement, structure, design, grid, crossings, equiv, parasitics, bench,
  corners, macros, coverage, constrained, exceptions, sdc, rtl (7 of 7, the register proof that
  dfu-4 missed on 664 merged lane-port registers), power, ir, lvs, routing, gatesim;
- ``slack`` fails on the fill port alone: setup -65.5 ps at SS (10 endpoints, ``fill_tdata[61]`` to
  ``head_beat[61]``), hold -15.3 ps at SS (26 endpoints), -5.3 ps at TT and -6.6 ps at FF (7), all
  from ``fill_tdata`` into the head register;
- ``electrical`` fails on 7 pins at SS, the worst ``u_port_slice.spare_data[167]/D`` at 0.389 ns
  against 0.32 ns, on the same wires;
- ``clocks`` fails: port skew 114.0 ps at SS (``head_beat[34]`` at 860.1 ps against a mean of 746.0 ps;
  391 of 1,032 port registers over 50 ps), and clock pin slew 122.1 ps at TT on 16 pins of the head
  register (one BUFx8 leaf). Read from the run's clock arrivals at SS, the head register's mean is
  814 ps, the visibility slice's 801 to 807 ps, the fused point slice's 775 ps, and every other group
  of the top's registers 730 to 765 ps: the gated slices' branches, counted on the placed estimate,
  run 30 to 70 ps late once routed, while the clusters behind the shared chain came out as counted.

dfu-12 (the second round of residual fixes, with the clock trim)
-----------------------------------------------------------------

The top's residual fixes now run twice (``FIX_ROUNDS_dfu = 2``): the first round's result is
``closure/round2``, and the second round (``flow/closure_fix.tcl`` with ``CLOCK_TRIM``) first trims the
clock on that result's extraction by whole BUFx2 delay buffers of 24 ps at SS (``flow/dfu/clock_trim.tcl``):
each of the tree stage's 70 delay chains is judged by its registers' mean arrival against the mean of
the 4,216 registers behind the clusters' shared tap (783.5 ps with the late derate), outer chains
first, and leaf buffers of clock pins over 90 ps at SS become BUFx12f. On the first round's database
it removed 88 delay buffers and added 3, the gated slices' clusters losing 2 to 4 each, and upsized
the head register's leaf buffer (129.7 ps). The first round itself was not run again: it ran with
``flow/closure_fix.tcl`` before the input and output names became settings, whose defaults are its
old ones, and its result was moved to ``closure/round2``.

The second round's database was written under a net's name: the trim script, sourced at the fix
stage's own level, had named a net ``input`` and ``output``, the stage's names for its folders. The
stage's last step (copying the constraints) then failed, on both tries. The database itself was
complete (0 routing violations, placement checked), so it was taken as the round's result
(``closure/6_3_fix.odb``), the script's names were changed, and ORFS wrote the final views from it.
On its extraction the round began at setup -88.7 ps (both corners), put 22 nets over 95% of the slew
limit behind a buffer, resized 495 cells for setup (-25.1 ps left on ``head_beat[61]``, 3 endpoints,
apart from the scan input above), added 129 hold buffers (+4.0 ps), and routed 5,006 nets again.

Sign-off of dfu-12 (``signoff run signoff/dfu.toml --record``, beside the eco top's run), as its
items reported before the kernel killed it for memory after ``rtl`` (15 minutes in, 13.6 GB resident,
beside the eco top's run, CI and the eco lane's release run), so it recorded nothing:

- ``electrical`` passes (dfu-11: 7 pins up to 0.389 ns);
- ``slack``: hold passes at SS, TT and FF in both modes; setup -26.6 ps at SS on 29 endpoints, every one
  an input path from ``fill_tdata`` into the port slice (worst ``spare_data[94]``);
- ``clocks``: port skew passes at SS and is 56.4 ps at TT (1 register) and 70.0 ps at FF (3), and clock
  pin slew is 117.0 ps at TT on 15 pins, all on one leaf of the head register (``head_beat[34]`` and its
  neighbours), whose BUFx8 the trim made BUFx12f: the leaf's wire, not its driver, sets that slew.

What to try next: a placement region for the port slice's registers beside the fill port's pins (as
the lane ports have), so that the input wires stay short and the slice's tree compact, and a leaf
cluster diameter for the gated slices' trees; both need the top placed again.

The base top's recorded run of dfu-12 was therefore not completed in this session; its items above
(slack, electrical, clocks, rtl, equiv, grid, sdc, power and the others before ``rtl``) are what it
reported. The eco top's run on the same layout went on to ``routing``, ``lvs`` (pass), ``ir`` (pass: VDD
0.94%, VSS 0.90%), ``gatesim`` and ``mutants`` (pass), ``drc`` (pass, 0 judged markers, 116 minutes) and ``levels``
(pass), and ended SIGNOFF FAIL with 27 checks passed and two failed, ``slack`` (setup -26.6 ps, as above;
hold +0.1 ps) and ``clocks`` (as above). On its reports with lane-11's, lane-eco-2's and fusion-7's,
the IR split passes: VDD 1.450% (top 0.940% + fusion 0.510%), VSS 1.392% (top 0.898% + lane 0.494%)
against 2.5%.

dfu-13 (three more rounds of residual fixes on dfu-12's layout)
----------------------------------------------------------------

dfu-12's misses were read path by path on its own extraction (the flow's setup on it, -27.1 ps, was
within 0.6 ps of sign-off's -26.6 ps, and its clock pin slew at SS equalled sign-off's, 121.2 ps on
``head_beat[34]``):

- Every missing input path from ``fill_tdata`` and ``fill_tuser`` entered by a buffer beside its pin
  and then passed 3 to 12 hold buffers, also beside the pin, before the net split to the spare
  register and to the head register's mux; behind the mux the head register's path had 130 to 160 ps
  of hold slack, and carried the spare register's hold delay for nothing. The worst path
  (``spare_data[94]``, -27.1 ps) crossed 100 um of the spine behind four BUFx2 hold buffers with 245 ps
  of hold slack at SS and 141 ps at FF. The scan input into lane 2 (-8.1 ps) crossed 330 um behind
  three wire buffers with 227 and 260 ps of slew at two of their inputs.
- The clock pin slew (117 ps at TT) was one leaf of the head register's cluster c0 reaching two
  registers 59 and 106 um from its buffer; the port skew at FF (70.0 ps) was the same two registers.
  The rest of c0 stood 45.7 ps after the mean of all ``clk_core`` registers at FF in sign-off, so even
  without them the FF port window (50 ps) held by 0.5 ps only; c0 was 11.8 ps after it at SS, where the
  second round's trim had judged it.

The third round (``flow/dfu/path_fix.tcl``, ``PATH_FIX``) decides everything on that extraction before
any change: 71 load pins joined to an earlier net of their hold-buffer run (each keeping 10 ps of hold
at each corner), 29 buffers left without load removed, 7 hold buffers on ``spare_data[94]``'s path made
BUFx12f (each with its whole delay inside its hold slack), 3 BUFx12f repeaters on the scan input's
wires, 4 clock leaves split (far registers to a sibling of the leaf buffer at their centre:
``head_beat[34]`` and ``[29]``, 11 and 3 spare registers, 10 ``clk_apb`` registers), and the only delay
buffer of c0's chain removed (42.3 ps late at FF on the flow's early derate), its input paths held to
24 ps more setup slack. A first try gave the far registers a branch of two buffers from the net above
the leaf's parent; on the extraction that branch clocked 10 ``clk_apb`` registers 32 ps before their
old leaf (hold -9.5 ps at FF) and moved six leaf buffers of cluster c4 that shared a net with one
register (hold -3.3 ps, setup -4.6 ps), so it was replaced by the sibling before any sign-off. On the
third round's own extraction, setup was -9.5 ps on 2 endpoints (``head_beat[34]`` and ``[29]``, now
clocked with their cluster) and hold -1.9 ps. The fourth round (the standard repair) resized 6 cells
and added 56 hold buffers, and left setup -0.34 ps (``head_beat[34]``) and -0.15 ps (``spare_data[272]``)
and hold +2.3 ps at SS on its extraction. Since sign-off read the spare register's hold 3 ps below the
flow on dfu-12 (0.1 against 3.1 ps), the fifth round repeats the standard repair with a hold margin of
8 ps (``FIX_HOLD_MARGIN``).

Removing c0's delay buffer left the head gate's ICGx1 driving the wire to c0's first branch buffer,
and the other clusters of the head gate came about 15 ps later against the mean at SS (5 ps at FF);
the spare gate's cluster c4 did as much from its sibling's wire on its root net. On the flow's
derated figures the latest cluster then stood 45.7 ps after the mean at SS (c6) and 39.8 ps at FF (c0).

The fifth round (hold margin 8 ps) resized 16 cells and added 152 hold buffers, and routed 4,145 nets
again with 0 violations. On its own extraction the flow then read setup +2.7 ps (``head_beat[72]``) and
hold +3.0 ps at SS (``spare_data[86]``) and +3.2 ps at FF (``vis_tlast``), and no register clock pin over
58 ps at SS except ``fill_valid[0]`` (75.3 ps at SS, 58.2 ps at TT in sign-off, on a net that also
drives six leaf buffers).

Sign-off of dfu-13 (``signoff run signoff/dfu.toml --record``), first run: every item of ``slack`` and
``clocks`` on the design passed (setup +1.1 ps at SS on ``head_beat[72]``; hold +4.4 ps at SS on
``spare_data[86]``, +10.1 ps at TT and +3.2 ps at FF; clock pin slew at most 58.2 ps at TT on
``fill_valid[0]``; port skew 41.9 ps at SS, 39.8 ps at TT and 44.0 ps at FF over the mean of all 6,581
``clk_core`` registers), and each check failed on one item only: the rows ``dfu:slack`` and
``dfu:clocks`` of ``signoff/pending``, under which nothing failed any more (``fail pending/*: remove the
row``, read in a ``--only slack,clocks`` run beside it). The rows were removed and the run was stopped
during ``drc`` and started again; its ``layout``, ``parasitics`` and timing reports were kept for the
flat timing below. The eco top's run beside it was killed by the kernel for memory after
``parasitics`` (11.4 GB resident), beside the base run and the top's scan flush; it was started again
after the base run's restart.

Own checks on dfu-13's closed database: the scan flush passes (27 chains, 58,198 scan flops, 1,048 s),
the floorplan check passes placed and closed, the SLVT share is 4.22% of the cells (3.32% of their
area), and the NoC link has exactly two ``clk_noc`` stages on all 516 paths.

Flat timing (``scripts/flat_timing.tcl``, sign-off's netlists and extractions of dfu-13's first run,
lane-11 and fusion-7, every loaded driver annotated):

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode, corner
     - setup
     - hold
     - misses
   * - func, SS
     - +12.6 ps
     - -5.5 ps
     - 14 hold endpoints, all only flat: ``u_fusion/cfg_rdata[10]`` to ``fusion_config_rdata[10]``
       (-5.5 ps, +8.7 ps in the top's own run), lane 3's ``buf_tag`` into its lane port (-5.4 ps,
       +8.3 ps), ``fill_tdata[86]`` into the spare register (-4.7 ps, +4.4 ps)
   * - shift, SS
     - +6,057 ps
     - -5.5 ps
     - 13 hold endpoints, the same crossings
   * - func, FF
     - +173.3 ps
     - -18.5 ps
     - 66 hold endpoints, all only flat, from fusion's drain slots (``u_fusion/u_drain.slot_user`` and
       ``slot_data``) into the visibility slice's spare register, -18.5 ps flat against +109.7 ps in the
       top's own run
   * - shift, FF
     - +6,252 ps
     - +4.7 ps
     - none

Setup passes flat at both corners (dfu-4: -53.7 ps). The hold misses are crossings out of a
partition, which the top's own run reads from the partition's timing view: the view's arc from the
clock to an output is the output's latest path, so the top's hold check sees that arrival and not the
earliest one (fusion's drain slot to ``vis_tuser`` is 128 ps earlier flat than in the view). What to try
next: write the views with the earliest arrival for the hold arcs (or a separate hold view), or give
the top's capture registers of partition outputs a hold margin from the flat run, and repair them in
the top's closure.

Sign-off of dfu-13, second run (``signoff run signoff/dfu.toml --record``, after the stale rows were
removed): **SIGNOFF PASS, 29 checks** (not applicable: frozen, antenna, rebuilt, faults, record). Its
figures are in ``runs/signoff.csv`` (row ``dfu``): setup +1.1 ps (SS, ``head_beat[72]`` from
``fill_tdata``), hold +3.2 ps (FF, ``vis_tlast``), 34,600 timed endpoints, 6,677 um2 of the top's own
cells, 353.2 mW on the workload at TT; ``drc`` passes with 0 judged markers (151 minutes), ``lvs``,
``routing``, ``ir`` (VDD 0.94%, VSS 0.90%), ``rtl`` (7 of 7), ``equiv``, ``gatesim``, ``mutants`` and
``levels`` pass. The IR split on its report with lane-11's and fusion-7's passes: VDD 1.450% (top
0.940% + fusion 0.510%), VSS 1.392% (top 0.898% + lane 0.494%) against 2.5%.

The eco top's run on the same layout (``signoff run signoff/dfu_eco.toml --record``, started 22
minutes after it) passed 25 checks, slack (30 of 30), clocks (22 of 22), electrical, ir, lvs, routing
and rtl among them, and was stopped during ``drc`` (109 of 427 windows), which would have ended after
the session's time; it recorded nothing and is not signed off.

What to try next: the eco top's whole run; hold arcs in the partitions' timing views from the
earliest path, so that the top's own run sees the flat-only hold misses; the top's release runs.

dfu-14 (a sixth round for flat hold, a seventh for the fill port's setup)
------------------------------------------------------------------------

dfu-13's flat-only hold misses have two causes, both read on its flat reports. A partition's timing
view gives each output one clock-to-output arc, taken from the latest path to that pin, and the top
reads it for hold too: fusion's drain slot registers reach the visibility slice's registers 128 ps
earlier flat than the view says (``u_fusion/u_drain.slot_user[2][14]`` to ``spare_data[78]``, -18.5 ps
flat against +109.7 ps in the top's own run at FF), and the configuration read data and lane 3's
buffer tag do so by 13 to 14 ps at SS. And an input port's budget counts from the mean clock arrival
of every level's registers when timed flat (719.7 ps at SS) but of the top's alone in its own run
(730.9 ps), so ``fill_tdata[86]`` into the port slice's spare register held 4.4 ps in sign-off and
-4.7 ps flat.

The sixth round (``flow/dfu/flat_hold.tcl``, ``FLAT_HOLD``) works from a flat run of the fifth round's
result on the flow's extractions (``scripts/flat_timing.tcl`` with ``HOLD_TABLE``; ORFS writes its
extractions with a divider of '/' on net names that hold '/', so the runs read copies whose header
gives '|'). That run equals the sign-off extraction's flat figures of dfu-13 to 0.1 ps (setup +12.6 ps
at SS, hold -5.5 ps at SS and -18.5 ps at FF), and lists 29,171 endpoints under 15 ps of flat hold at
FF in func, 93 at SS. Of the top's endpoints, 230 were under 8 ps at either corner; each got whole
BUFx2 buffers ahead of its pin, counted on the least BUFx2 delay measured on the extraction (9.6 ps at
FF, 16.6 ps at SS, over 24 buffers that drive one register pin nearby), with setup after the change,
flat and own, held to 10 ps on the most measured delay (34.1 and 51.6 ps): 174 endpoints took one
buffer, 46 two and 10 three, 296 in all, none was cut short. The 375 endpoints inside the partitions
under 8 ps flat (none under 0) were left to their own closure. The round routed 2,410 nets again with
0 violations. Flat timing of its result on the flow's extractions passed in every mode and corner:
func SS setup +10.3 ps and hold +5.3 ps, func FF hold +4.1 ps, shift SS hold +5.3 ps and FF +5.4 ps.

Its sign-off run (``signoff run signoff/dfu.toml --record``) failed ``slack`` on setup at SS: -1.5 ps
on ``fill_tuser[12]`` into ``u_fill_distribution.head_beat[284]`` (2 endpoints, -1.8 ps in all). The
path carries four hold buffers (``hold23564``, ``hold23450``, ``hold20244``, ``hold19984``, about 100 ps
at SS) ahead of the split between the spare and the head register: the fifth round's hold repair for
the spare register put them there, as dfu-12's repair had before the third round's bypasses. The run
was then killed by the kernel for memory (13.4 GB resident) beside the eco top's run and the top's
scan flush, the second time that these three together overran the 47 GB; the eco top's run was
stopped. The scan flush of the sixth round's netlist passed (27 chains, 58,198 scan flops, 1,321 s).

The seventh round makes only the third round's input chain bypasses (``PATH_FIX_INPUTS_ONLY``), at a
hold margin of 20 ps in place of 10 (``PATH_FIX_HOLD_MARGIN``), so that a bypassed fill input keeps its
hold flat as well, 11 ps below the top's own at SS. On the sixth round's extraction it joined 11 head
register loads to an earlier net of their hold-buffer run (``head_beat[284]``: -0.8 ps in the flow,
55.8 ps of buffers bypassed) and removed one buffer left without load; ``head_beat[84]`` (+9.5 ps) and
one point unit register (+13.3 ps) had no run to bypass and were left.
