Fusion placement
================

fusion-1 (commit 37d1e24)
-------------------------

The first synthesis of ``dfu_fusion`` gave 91,157 cells against the specification's planned 38,000
(the size check allows 57,000). Its world conversion, nine products of 24 x 30 bits after rounding
p z and q z, took about 34,000 cells, and the same unit in the top's point unit took as many. Placed
at 51.4% in a 160.22 x 160.38 um core, setup met by 36.6 ps at the slow corner, on a path inside the
world conversion.

Fix: the world conversion forms the ray M (p, q, 1) first and scales it by the depth, so that only
the final shift rounds (the specification and the model changed with it), and since pixels arrive at
least two cycles apart it takes two passes on three multipliers for the ray and two byte-wide passes
for the depth. The Booth multiplier of run lane-2 applies here too.

fusion-2 (commit b00049d)
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - fusion-1
     - fusion-2
   * - cells after synthesis
     - 91,157
     - 52,323
   * - core
     - 160.22 x 160.38 um
     - 132.41 x 132.57 um
   * - utilization (cells, taps, macros)
     - 51.4%
     - 51.3%
   * - setup WNS, SS
     - +36.6 ps
     - +140.7 ps
   * - hold, FF, before repair
     - -6.7 ps
     - -7.5 ps
   * - routing overflow estimate
     - not read
     - 106 tiles (0.18%)

The world conversion is 20,002 of the 52,323 cells. The floorplan check passes every item. Its
register files stand as four face-to-face pairs, two along each of the north and south edges
(``images/fusion_place.png``). Scan, clock tree and routing have not been run.

fusion-3 (commit 868d9af RTL, flow of this record's commit)
-----------------------------------------------------------

Fusion went from synthesis to GDS with the same scan, clock-tree and routing stages as lane-3. With
scan flops the core grew to 137.48 x 137.70 um at 52.1%, and the 9,701 flops form four chains of 2,425
or 2,426.

The first clock-tree run stopped in hold repair with ``[ERROR RSZ-0060] Max buffer count reached``.
Two thirds of fusion's flops sit behind the output queue's 80 clock gates, and the tree builder left
their branches between 390 and 473 ps at SS while the ungated registers were at 433 to 456 ps, so
shift paths between branches missed by up to 121 ps, on top of a 20 ps hold margin that every direct
shift path missed. With the 5 ps margin and the chains grouped by clock gate (lane-3), the tree step
needed 2,761 hold buffers (+2.0%) and global routing 322 more.

Global routing overflowed nowhere (M2 39.2%, M3 44.4%, M4 19.1%, M5 14.7%, M6 5.4%). Detailed routing
took eight passes to reach 0 violations (22,600, 3,374, 2,836, 242, 24, 4, 4, 0), about 80 minutes
with four threads and a lane routing beside it.

The sign-off command ran on this routed database, before the closure stage, with a copy of
``signoff/fusion.toml`` whose ``[files]`` named ``build/fusion/6_final.*`` (the configuration itself
names the closure stage's result, which was not built for fusion in this session). Apart from the
pending rows that no longer fail, it failed on four things:

.. list-table::
   :header-rows: 1

   * - check
     - fusion-3, before closure
   * - setup, func, SS
     - +12.0 ps
   * - hold, FF
     - -5.9 ps, 17 of 20,616 endpoints (worst ``matrix[72]`` into the world conversion's multiplier)
   * - port skew, SS
     - 95.4 ps against 50 ps, 306 of 1,109 port registers, exactly the configuration gate's branch
   * - static IR drop
     - 1.50% on VDD and 1.40% on VSS against 1.0%, worst at register file ``u_vis_l0_b0``
   * - constant outputs
     - ``fused_tdata[127:120]``, which the record format fixes at 0; now listed under ``[[allow]]``
   * - clock latency and skew
     - 390.7 ps mean, 135.8 ps skew
   * - power, workload
     - 69.1 mW (an estimate: the register files' power is only what their view states)

DRC (0 judged markers), LVS, equivalence, ``rtl``, the gate-level bench, crossings, electrical and
mutants (27 of 30, 18 of 20) passed. The hold and port-skew misses are of the kind the closure stage
repairs. The IR drop is not: the register files are fed only where the core's M5 straps, 5.4 um
apart, cross their M4 rails. A denser grid over them is the likely fix; it has not been tried, and it
changes the floorplan stage, so fusion must be placed and routed again.

fusion-4 (closure and register-file straps)
-------------------------------------------

The closure stage ran on fusion's routed database. It put three buffers ahead of the configuration
gate, whose branch had been 95 ps ahead of the mean, and one ahead of a queue entry's gate, added 9
slew buffers and 454 hold buffers (467 cells in all), and routed 23,899 nets again, with 0 violations
left. Detailed routing took most of its three hours.

The grid stage (``flow/fusion/grid.tcl``) then added 80 M5 straps over the eight register files, in
pairs at a fifth of the core grid's pitch, with 1,480 vias to their M4 rails and 420 to the M6
straps, and routed again the 9 nets whose M5 wires lay in the way (0 violations, about an hour of
detailed routing).

``make build/signoff/fusion.status`` on the result::

    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row fusion:slack: remove the row
    FAIL  clocks       10 of 11 items passed
    FAIL  ir           2 of 3 items passed
    SIGNOFF FAIL fusion (not signed off): 24 passed; failed: ir, slack, clocks, record

Every check that the pending rows held passes now, and the only failures are those rows, which were
removed:

.. list-table::
   :header-rows: 1

   * - figure
     - fusion-3 (before closure)
     - fusion-4
   * - setup, SS
     - +12.0 ps
     - +54.7 ps
   * - hold, worst corner
     - -5.9 ps, 17 endpoints
     - +6.6 ps
   * - port skew
     - 95.4 ps
     - 28.3 ps
   * - clock skew / insertion, SS
     - 135.8 ps / 390.7 ps
     - 76.0 ps / 394.3 ps
   * - static IR drop
     - 1.50%
     - 0.75%
   * - routed utilization
     - not read
     - 55.7%
   * - power, workload (estimate)
     - 69.1 mW
     - 69.2 mW
   * - mutants caught
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20

fusion-5 (the same database, without the pending rows)
------------------------------------------------------

``make build/signoff/fusion.status`` again, with fusion's pending rows removed::

    SIGNOFF PASS fusion: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of fusion-4 and stand in ``signoff.csv``. The ``rtl`` check passed with one of
30,608 compare points (``u_drain.pending_tag[0]``) resting on 20,000 random cycles rather than a
proof, as its note says.

fusion-6 (rebuilt from synthesis on the current flow, first closure rule)
-------------------------------------------------------------------------

Fusion was rebuilt from synthesis with register arrays kept one flop a word, the outline fixed at
137.48 x 137.70 um, the register files' strap pairs laid at the floorplan, leaf clusters of 20 within
50 um and routing on twelve threads. It placed at 51.25% and read 53.47% after global routing. The
closure, with its first neighbour rule and the extraction read once, added 458 cells (418 hold
buffers) and routed 26,845 nets again. Its whole sign-off run::

    SIGNOFF FAIL fusion (not signed off): 27 passed; failed: electrical

Setup +18.5 ps, hold +5.8 ps, port skew 26.7 ps, clock skew 58.7 ps, insertion 418.7 ps at SS, power
66.4 mW. The only miss is slew at FF: 5 pins at up to 0.3206 ns against 0.32, all on one BUFx10 net
of 64 loads (``u_world_point/net3073``), which OpenROAD reads at the same 320.6 ps on the closed
database's extraction; the closure had read that extraction for the slow corner only, so its FF slew
had no wire parasitics.

The closure then ran again with its extraction read for each corner and the narrower neighbour rule
(as for lane-10): 304 cells added (263 hold buffers, 28 slew buffers, 12 clock delay buffers ahead of
five early clock gates), 10,025 nets routed again. Its result is the first closed database
(``closure/round1``), on which the residual-fix stage runs.

fusion-7 (the residual-fix stage on that database)
--------------------------------------------------

The residual-fix stage read the first closed database's extraction for each corner and found nothing
to repair: no load pin over 95% of the slew limit, no setup miss, and no hold miss within 4 ps, so no
net was routed again. ORFS's final report wrote the closed database. Its whole sign-off run
(``make build/signoff/fusion.status``)::

    SIGNOFF PASS fusion: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fusion-6
     - fusion-7
   * - setup / hold, worst over modes and corners
     - +18.5 / +5.8 ps
     - +24.6 / +5.4 ps
   * - slew
     - 5 pins at FF, worst 0.3206 ns
     - pass
   * - port skew / clock skew / insertion at SS
     - 26.7 / 58.7 / 418.7 ps
     - 26.5 / 56.3 / 419.4 ps
   * - static IR drop
     - not read
     - 0.51%
   * - routed utilization (sign-off's figure)
     - not read
     - 53.6%
   * - power, workload (estimate; 52.1 mW of it the register files' views)
     - 66.4 mW
     - 66.4 mW
   * - mutants caught
     - not read
     - 96.7%, 100% control

The ``rtl`` check passed with one of 30,587 compare points (``u_drain.pending_tag[0]``) resting on
20,000 random cycles rather than a proof, as its note says. The one surviving mutant inverts a bit of
the configuration matrix store's read-back. The utilization growth after placement (51.25%) is 2.35
points: the tree and its repair, the hold buffers of the two closure passes, and 28 slew buffers.

fusion-7 rebuilt by the current closure scripts
-----------------------------------------------

As for the lane (lane record, "lane-11 rebuilt by the current closure scripts"): in a scratch checkout
of commit 65c8cb4 with a copy of fusion's build folder up to its routed database, ``make
fusion-closure`` ran the closure (98 minutes at low priority, beside the top's release run; two earlier
tries were stopped to keep that run's memory), the residual fix and ORFS's final reports on twelve
threads. The closure's ``6_1_fill.odb``, the fix's ``6_2_fix.odb`` and the closed ``6_final.odb``,
``.def``, ``.v`` and ``.sdc`` are identical to fusion-7's to the byte; the extraction differs only in
its ``*DATE`` line and the GDS only in its dates. So the committed flow rebuilds the signed-off
fusion partition.

fusion-7 rebuilt from an empty build folder, signed off on the APB reset mend
-----------------------------------------------------------------------------

A clean build of commit e8dda13 (runs record "Build time", second attempt) rebuilt fusion from
synthesis: its closure added 304 cells, as fusion-7's did, and the residual fix found nothing to
repair. ``make signoff`` then ran ``signoff run signoff/fusion.toml -j 4 --record`` on the result and
on the mended RTL (its bench runs the whole block), in about 22 minutes beside the top's global route:
**SIGNOFF PASS, 28 checks**, with ``record`` writing its 16 figures to ``runs/signoff.csv``, which came
out unchanged (setup +24.6 ps, hold +5.4 ps, 8,162.6 um2 of cells, 66.419 mW). So fusion-7's layout
stands, and is signed off on the current RTL.
