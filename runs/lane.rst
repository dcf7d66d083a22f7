Lane placement
==============

lane-1 (commit 37d1e24)
-----------------------

The first synthesis of ``dfu_lane`` gave 92,808 cells against the specification's planned 50,000
(the size check allows 75,000). Each 24 x 24 ``dfu_multiply``, then a sum of 8-bit partial products,
took about 4,400 cells, and the lane has thirteen of them. Placed at 53.9% in a 165.24 um core, the
slow corner missed by 71.5 ps::

    tns max -2876
    wns max -71.5
    Startpoint: u_divider.remainder[62]
    Endpoint:   u_divider.remainder[33]   (about 33 logic levels, arrival 1,026 ps, required 954 ps)

The ten worst paths were all in the divider's restoring recurrence at three quotient bits a stage.

Fix: the multiplier became a radix-4 Booth design with a carry-save tree registered as sum and carry
rows, and the carry-propagate add in its second cycle (2,675 cells for 24 x 24). The divider now
takes two quotient bits a stage (12 cycles in place of 11), and the engine adds its row products in
carry-save form before one carry-propagate add. All eleven bench runs and the lane regression at 9
and 6 multipliers gave the same results bit for bit.

lane-2 (commit b00049d)
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane-1
     - lane-2
   * - cells after synthesis
     - 92,808
     - 67,513
   * - core
     - 165.24 x 165.24 um
     - 151.36 x 151.47 um
   * - utilization (cells, taps, macros)
     - 53.9%
     - 53.4%
   * - setup WNS, SS
     - -71.5 ps
     - +149.8 ps
   * - hold, FF, before repair
     - -21.0 ps
     - -21.2 ps

The worst setup path is now in the engine, ``u_engine/g_unit[2].addend[189]`` to ``sum[54]``, with
149.8 ps to spare. The floorplan check (``scripts/check_floorplan.tcl``) passes every item on this
database and fails keep-outs, pin sides and macros on a copy with one SRAM turned to R0 and one pin
moved to the north edge (``tests/faults/break_lane_floorplan.tcl``). The placement check
(``flow/check_place.tcl``) passes; on its first run it found 28,643 supply pins of buffers added by
placement repair that were not on VDD or VSS, which ``global_connect`` after detailed placement now
fixes.

Open: the global placer's routing estimate shows 9.4% of tiles overflowed (total 470), since the
lane routes only to M5. The congestion map has not been read yet, and the lane should not go to
detailed routing until that is cleared. Scan, clock tree and routing have not been run.

lane-3 (commit 868d9af RTL, flow of this record's commit)
---------------------------------------------------------

The lane went from synthesis to GDS with scan, the clock tree, routing and fill. Every plain flop
became ``SDFHx1`` at the floorplan, which grew the core to 155.95 x 156.06 um at 54.0%, and the
10,333 flops were stitched into four chains of 2,583 or 2,584 after global placement.

The first clock-tree run put 10,874 hold buffers in (+5.9% area) and still missed hold by 94 ps::

    [INFO RSZ-0046] Found 11678 endpoints with hold violations.
        final |       0 |   10874 |            0 |    +5.9% | -94.189 | -3071.635 | u_engine/g_unit[1].coefficient[40]$_DFF_P_/SI

Two causes were found. A 20 ps hold margin on top of the constraints' 10 ps uncertainty made almost
every direct QN to SI shift path fail by a few picoseconds. And the tree builder left gated branches
apart: the leaf arrivals per clock gate spread from 267 to 406 ps at SS, one configuration branch
sitting 120 ps ahead of the ungated registers, so a shift path from that branch into its neighbour
missed by 60 to 120 ps. The margin became 5 ps, and the stitch now groups flops by their clock gate
before ordering them by location, so each branch has about one shift path into another. The second
run needed 1,287 hold buffers (+0.7%) after the tree and 437 after global routing.

Timing-driven global placement had also resized 23 scan flops (to ``SDFHx2``, some RVT), which the
stitch then left off the chains; the scan flush and the floorplan check both found them. The stitch
now takes every scan flop, and global placement runs with the flow's don't-use list.

Global routing overflowed nowhere (M2 39.7%, M3 42.1%, M4 18.4%, M5 7.9%), so the 9.4% of tiles that
lane-2's placement estimate showed did not survive into routing. Detailed routing reached 0
violations after its fourth optimization pass (19,186 after the first). The filler step stopped at
first (``DPL-0050 No fillers found for RVTN``) beside the RVT clock gates, and RVT fillers were added
to the list.

The sign-off run on this database failed only where the closure stage below was still to come, and in
``rtl``:

.. list-table::
   :header-rows: 1

   * - check
     - lane-3
   * - setup, func, SS
     - +19.6 ps
   * - hold, func and shift, FF
     - -0.58 ps, 3 of 21,051 endpoints (register to SRAM write data)
   * - slew, SS
     - 2 pins at 321.5 ps against 320 ps
   * - port skew, SS
     - 115 ps against 50 ps, 16 of 1,326 port registers (one gated configuration branch)
   * - clock latency and skew
     - 357.5 ps mean, 173.6 ps skew
   * - static IR drop
     - 0.46% (3.2 mV)
   * - DRC
     - 0 markers judged (16,604 in rules that stock blocks break too)
   * - power, workload
     - 70.0 mW (an estimate: the SRAM's power is only what its view states)
   * - rtl
     - 1,517 of 8,040 registers not matched, 2,829 RTL registers without a partner

``rtl`` compares the netlist with the RTL register by register. The multipliers' sum and carry rows
and the delay lines' stages keep no name that the check can pair through synthesis, so what they feed
is unproved. ``equiv`` (synthesized against final netlist) and the gate-level bench pass, so this is
listed as open rather than taken for a functional fault; a synthesis that keeps flop names is the fix.

lane-4 (closure stage, first form)
----------------------------------

``flow/closure.tcl`` works on the routed database with the flow's extracted parasitics: it removes the
fillers, puts buffers ahead of a clock gate whose registers are early, repairs slew and hold with
small margins while the routed cells stay locked, routes again the nets of every new, resized or
moved cell, fills, and hands the result to ORFS for the final report, netlist, parasitics and GDS. Its
first form buffered every branch more than 30 ps early (four buffers ahead of the configuration gate
that the tree builder had left 115 ps ahead, one ahead of the fill writer's hold gate at 15 ps) and
repaired hold to 3 ps: 41 cells added, 71 nets routed again.

Port skew, slew and the three register-to-SRAM hold misses passed in the sign-off run that followed
(clocks 10 of 10, electrical 13 of 13), but hold then missed at the fill ports::

    fail hold/func/FF: -0.002791 ns (at least 0), fill_data[269] to u_gather/u_fill_writer.hold_data[269]$_DFF_P_/D;
         52 of 21051 endpoints miss, by 0.05667 ns in all

The buffer ahead of the fill writer's hold gate made those port registers later, and the 3 ps margin
did not cover the difference between the flow's parasitics, which lack the rerouted nets, and
sign-off's own extraction. The stage now leaves branches within 40 ps of the mean as built and
repairs hold to 8 ps.

The sign-off run on this database (lane-4) gave SIGNOFF FAIL with 25 checks passing, ``slack``
failing on the hold misses above and ``rtl`` open. Setup improved to +45.8 ps, clock skew fell from
173.6 to 89.0 ps and port skew from 115 to 27.5 ps; IR drop (0.46%), DRC (0 judged markers), LVS,
gate-level bench, equivalence and mutants (26 of 30, 17 of 20) pass. Its figures are in
``signoff.csv``.

lane-5 (closure stage, second form)
-----------------------------------

With branches within 40 ps left as built and hold repaired to 8 ps, the closure stage added 865 cells
and routed 1,707 nets again. Detailed routing then stopped::

    [ERROR DRT-1231] Pin u_engine/g_unit\[2\].g_multiply\[2\].u_multiply.sum_row\[16\]$_DFF_P_/SI does not have access point

The surrounding routes left that scan input no access point. A retry inside the same session, which
routed again the nets around the pin named in the log, never ran: the error ends the process from
the router's worker threads, and the next run stopped the same way on two scan inputs::

    [ERROR DRT-1231] Pin u_reference_delay.stage\[1\]\[723\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_engine/g_unit\[2\].g_multiply\[2\].u_multiply.sum_row\[16\]$_DFF_P_/SI does not have access point

Both are scan inputs whose nets gained a hold buffer. The stage now routes again, besides the changed
nets, the nets of every cell within 1 um of a cell on a changed net (27,365 nets for 1,707 changed),
so that the router finds those pins' neighbourhoods free. That run routed through, and a partial
sign-off run on it (``--only slack,clocks,electrical,routing``) passed all four checks:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-4
     - lane-5
   * - setup, SS
     - +45.8 ps
     - +44.8 ps
   * - hold, worst corner
     - -2.8 ps, 52 endpoints
     - +5.2 ps
   * - port skew
     - 27.5 ps
     - 38.4 ps
   * - clock skew
     - 89.0 ps
     - 97.1 ps
   * - router violations
     - 0
     - 0

lane-6 (whole sign-off run on lane-5)
-------------------------------------

``make build/signoff/lane.status`` ran ``signoff run signoff/lane.toml --record`` on the lane-5
database and wrote its figures to ``signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  rtl          5 of 6 items passed
    SIGNOFF OPEN lane (not signed off): 26 passed; open: rtl

.. list-table::
   :header-rows: 1

   * - figure
     - lane-6
   * - setup, SS / hold, FF
     - +44.8 ps / +5.2 ps
   * - port skew / clock skew / insertion, SS
     - 38.4 ps / 97.1 ps / 359 ps
   * - static IR drop
     - 0.46% (3.2 mV)
   * - DRC judged markers / router violations
     - 0 / 0
   * - routed utilization
     - 56.3%
   * - power, workload (estimate, SRAMs by their view)
     - 70.1 mW
   * - mutants caught
     - 26 of 30, 17 of 20 control

DRC, LVS, equivalence, the gate-level bench, crossings and coverage (100% lines and branches) pass.
The one open check is ``rtl``: 2,829 RTL registers (the multipliers' sum and carry rows, the delay
lines' stages) have no partner among the netlist's flops, whose names synthesis changed, and the 1,517
registers that they feed are reported as differing. The survivors of this draw are a constant bit in
the back-projection input, two multiplier digit bits, a fill writer reset term, the delay line's reset
polarity and two bank-enable terms; the draw passes its bars, and these have no added test yet.

lane-7 (the same database, bench of commit 44373fa)
---------------------------------------------------

With the bench's added checks (mutants-4 in the function records) the whole sign-off run was made
again on the same database. It gave the same verdict and figures (26 checks pass, ``rtl`` open), and
the draw caught 28 of 30 and 17 of 20 control mutants.

lane-8 (rebuilt lane, whole sign-off run)
-----------------------------------------

The lane was built again from synthesis with the flow of commit c9e8239: register arrays mapped to one
flop a word before the coarse pass, the outline held at its RTL-freeze size (core 155.95 x 156.06 um),
leaf clusters of 30 sinks within 80 um without dummy loads, routing on eight threads, and the closure
script that every level now shares. From synthesis to the closed database it took about two hours
(global placement 7 minutes, global route 7, detailed routing 36 at a peak of 25 GB, closure 44, of
which most is routing again 31,051 nets around 1,184 new cells). The whole sign-off run gave::

    SIGNOFF FAIL lane (not signed off): 25 passed; failed: rtl, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lane-7
     - lane-8
   * - setup / hold, worst over modes and corners
     - +44.8 / +5.2 ps
     - +77.1 / +0.7 ps
   * - port skew / clock skew / insertion at SS
     - 38.4 / 97.1 / 359 ps
     - 37.1 / 81.5 / 341.9 ps
   * - clock pin slew at TT
     - within 60 ps
     - 76.4 ps, 13 of 10,333 pins over 60
   * - slew
     - pass
     - 6 pins at FF, worst 0.327 ns against 0.32
   * - static IR drop
     - 0.46%
     - 0.44%
   * - routed utilization
     - 56.3%
     - 55.1%
   * - power, workload (estimate)
     - 70.1 mW
     - 64.5 mW
   * - mutants caught
     - 28 of 30, 17 of 20
     - 93.3%, 85.0% control

The register proof passes: the only item that failed under ``rtl`` is the pending row, which is now
removed. Twenty-four RTL registers are still listed as only in the RTL (the low sum-row bits of five
small multipliers), and every item of the check passes with them unpaired.

The clock pin slew comes from the larger leaf clusters: 30 sinks over up to 62 um of leaf net on M2
and M3. On the global route's wires at SS, lane-8's tree reads 102 ps at worst (109 pins over 60), a
tree of 20-sink clusters within 50 um 70 ps (7 pins), and one of 30 within 50 um 98 ps, so the flow
now uses 20 and 50. The six slew misses at FF are on one net (``u_engine/place2915`` to six B2 pins),
which sign-off reads at 327.3 ps and OpenROAD, with the same extraction, at 309.8 ps: a ratio of
1.057 that the closure's repair now covers with a 10% slew margin. The next lane (lane-9) is built
from the tree stage on with both changes.

lane-9 (from the tree stage with clusters of 20 and a 10% slew margin; stopped in the closure)
-----------------------------------------------------------------------------------------------

The lane was built again from its clock tree with leaf clusters of 20 sinks within 50 um and the
closure's 10% slew margin, routing on twelve threads. Its tree has 716 cells (0.53 points of the core)
and the global route stage left 54.85% of the core used. The closure's repair added 966 cells (957 hold
buffers, 6 slew buffers, 3 delay buffers ahead of a configuration gate) and marked 29,314 nets to route
again, the changed nets and those of every cell within 1 um of them. Its incremental global route then
ran for about 80 minutes in FastRoute's maze routing, disabled the non-default rules of three clock
nets to reduce congestion, and stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (258, 73) usage=65535 limit=2500

lane-8's closure had routed 31,051 nets the same way in 44 minutes in all. The cause was not found
in this session, and lane-9 has no closed database or sign-off run. What to try next: route the
changed nets globally from the placed guides of the rest instead of an incremental pass over 29,000
nets, read the congestion around grid cell (258, 73) first, and keep the neighbour rule for the
detailed router only.

lane-10 (the closure's neighbour rule narrowed and its extraction read for each corner)
---------------------------------------------------------------------------------------

The closure ran again on lane-9's routed database with two changes. Its neighbour rule now takes the
cells within 1 um of a cell that is new, resized or moved, in place of every cell on a changed net, and
leaves nets with a non-default rule (the clock tree's upper levels) as routed unless their own pins
changed: lane-9's wider sweep had swept in three clock roots, whose rules the incremental global route
turned off before it stopped. And the extraction is read for each corner: read once, the fast corner
had no wire parasitics in the closure's session, which is where sign-off's 5.7% more slew at FF in
lane-8 came from. The repair then found 648 hold misses (lane-9: 925, TNS -24.6 ps against -75.5 ps)
and added 647 cells (637 hold buffers, 7 slew buffers, 3 clock delay buffers); 13,634 nets were routed
again, and the closure took 39 minutes on twelve threads.

Its whole sign-off run (``signoff run signoff/lane.toml --record``)::

    SIGNOFF FAIL lane (not signed off): 25 passed; failed: slack, clocks; open: electrical

- ``clocks`` failed only on its pending row: clock pin slew at TT now passes with leaf clusters of 20
  within 50 um, so the row is removed. Port skew 41.4 ps, clock skew 58.7 ps, insertion 335.6 ps.
- ``slack``: setup +65.0 ps; hold -2.7 ps at FF on one endpoint, the scan input of
  ``reproj_threshold[0]`` from ``p_matrix[85]``. Its capture clock runs through the three delay
  buffers the closure set ahead of the configuration gate ``u_config.g_register[27]``, whose new wires
  had no parasitics when the hold repair ran.
- ``electrical``: 16 pins over 0.32 ns at every corner, worst 0.352 ns at FF, all on one net
  (``u_engine/net2518``, a BUFx10 driving 46 loads). OpenROAD reads the same 351.8 ps on the closure's
  extraction, so the flow and sign-off now agree; the resizer had not repaired it because its own wire
  model gives the net 99 ps at placement estimate, where the route adds up to 9.2 kOhm.

Both misses come from what the closure's repair cannot see before routing, so a stage of residual
fixes now follows it (``flow/closure_fix.tcl``): on the first closed database's own extraction, a net
with a load pin over 95% of the slew limit gets a buffer for the far half of its loads, and setup and
hold (4 ps margin) are repaired, then the changed cells' nets and their neighbours are routed again.
On lane-10's database it found the one slew net and the one hold endpoint (a dry run, before routing).

lane-11 (the residual-fix stage on lane-10's database)
------------------------------------------------------

The residual-fix stage (``flow/closure_fix.tcl``) read lane-10's closed database with its extraction
for each corner. It put 23 of the 46 loads of ``u_engine/net2518`` behind a BUFx6f at their centre and
added one hold buffer (the scan input of ``reproj_threshold[0]``, -2.7 ps before, +5.7 ps after on
the repair's estimate); 2 cells changed, 4 nets, and 133 nets were routed again with an empty
violation report. The stage and ORFS's final report took about 20 minutes, most of it waiting for the
routing lock. Its whole sign-off run, with the pending rows for clock pin slew and slew removed::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lane-10
     - lane-11
   * - setup / hold, worst over modes and corners
     - +65.0 / -2.7 ps
     - +66.0 / +6.3 ps
   * - slew
     - 16 pins, worst 0.352 ns at FF
     - pass
   * - clock pin slew at TT
     - pass
     - pass
   * - port skew / clock skew / insertion at SS
     - 41.4 / 58.7 / 335.6 ps
     - 41.7 / 58.9 / 335.4 ps
   * - static IR drop
     - not read
     - 0.49%
   * - routed utilization (sign-off's figure)
     - 55.05%
     - 55.05%
   * - power, workload (estimate; 34.6 mW of it the SRAMs' views)
     - 65.2 mW
     - 65.2 mW
   * - mutants caught
     - not read
     - 93.3%, 85.0% control

The surviving mutants are two of the 30 in the whole lane (a stuck-at-0 on bit 0 of the back-input
coefficient's default, and a bank address reset stuck at 1 in the fill writer's ready) and three of
the 20 control mutants, as in lane-8. The utilization growth after placement (53.6%) is 1.45 points:
the tree of 20-sink clusters (0.53 points), the hold buffers of the closure (637) and of the fix (1),
and the slew and clock delay buffers.

lane-11 rebuilt by the current closure scripts
----------------------------------------------

The closure scripts changed after lane-11 (one copy of the routing-again sweep, the router restart
and the legalization of changed cells in ``flow/reroute.tcl``; the fix stage routing nets whose loads
moved). In a scratch checkout of commit 65c8cb4, with a copy of the lane's build folder up to its
routed database (every stage hash up to ORFS's final report computed equal to the kept ones), ``make
lane-closure`` ran the closure (``flow/closure.tcl``, 58 minutes at low priority beside a top
sign-off run), the residual fix (``flow/closure_fix.tcl``) and ORFS's final reports, all on twelve
threads. The results equal lane-11's: the closure's ``6_1_fill.odb``, the fix's ``6_2_fix.odb`` and the
closed ``6_final.odb``, ``.def``, ``.v`` and ``.sdc`` are identical to the byte; the extraction differs
only in its ``*DATE`` line and the GDS only in its library and structure dates (compared record by
record with those dates left out). So the committed flow rebuilds the signed-off lane.

lane-11 rebuilt from an empty build folder, signed off on the APB reset mend
---------------------------------------------------------------------------

The clean build of commit e8dda13 rebuilt the lane from synthesis: its closure added 647 cells and the
residual fix buffered 23 of the 46 loads of ``u_engine/net2518``, as in lane-11. ``make signoff`` ran
``signoff run signoff/lane.toml -j 4 --record`` on it and on the mended RTL in 37 minutes, beside the
top's global route and the eco lane's layout stage: **SIGNOFF PASS, 28 checks**, and ``runs/signoff.csv``
came out unchanged (setup +66.0 ps, hold +6.3 ps, 10,290 um2 of cells, 65.167 mW).
