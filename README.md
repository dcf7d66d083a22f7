# Bundaberg-DFU

Bundaberg-DFU is the depth-map fusion and consistency filter of a drone mapping processor, built on
ASAP7 for a 1.0 GHz core clock. Reference pixels (depth, normal, confidence) arrive on a 64-bit
AXI4-Stream, the top turns each into a 3D point, four identical view lanes reproject it into their
neighbor views and vote, and the fusion partition averages the agreeing views into one fused point a
pixel, with a 4-bit visibility count for every matched neighbor pixel. The block is hardened in three
levels: the view lane `dfu_lane` (placed four times, eight 256x34 SRAMs each), the fusion partition
`dfu_fusion` (eight 64x64 register files) and the top `dfu_top`.

![routed lane](runs/images/lane_final.png)

![closed fusion partition](runs/images/fusion_final.png)

![closed top](runs/images/dfu_final.png)

The routed lane (run lane-4): four face-to-face SRAM pairs, one per bank, on the west side, away from
the pin edge (east). The closed fusion partition (run fusion-4): eight register files in two rows at
the north and south edges, with its M5 straps over them, and pins on the east and west edges. The
closed top (run dfu-4): lanes in the four corners, fusion between the two west lanes, and the top's
own logic in the spine between the columns.

**Status: not signed off.** The closure round is under way, and no level has a SIGNOFF PASS on the
current flow. Fusion passed on the earlier flow (fusion-5), and its rebuild with the current flow has
not reached routing yet. The lane was rebuilt from synthesis (lane-8): its register proof now passes,
since synthesis keeps a delay line's stages as one flop a word, and its whole run misses only clock
pin slew at TT (76.4 ps on 13 pins against 60, from larger leaf clusters) and slew at FF (6 pins,
7 ps over). The flow now uses smaller clusters and a wider slew margin, and the lane is being built
again from its clock tree (lane-9), whose closure stopped in its incremental global route
(GRT-0228 after about 80 minutes), so it has no closed database or sign-off run. Fusion's rebuild was
being routed when this was written. The top was synthesized and
placed again on the rebuilt partitions' abstracts (dfu-7); its signed-off database is still dfu-4's
(SIGNOFF OPEN, 21 pass, 8 open). Its flow has been changed at each cause: a planned `clk_core` trunk with 21
budgeted branches (tried through global route in dfu-6), each lane's own copy of its port registers,
a new supply grid (an estimate gives VDD 1.01% and VSS 0.97% against 1.5%, with 0 markers of the
rules dfu-4 broke on the grid alone), abstracts that block the whole outline and a wider halo, and
strong drivers on nets that cross a partition. The top has not been built again with them, since it
needs the rebuilt partitions' views. The late change (revision `eco`) is done at RTL and bench level;
its layout ECO stage is being written. `runs/` gives each run, and `signoff/pending` each open check
with its figure. RTL freeze is declared at commit 868d9af: later RTL changes need a reason from a
report, a review or a failing test (the lane-port keep attribute has the top's register proof as its).

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 2.0 cycles a pixel | 2.0000 (bench `workload`) | lane-7 sign-off, commit 44373fa |
| bench runs | all pass | 12 of 12, on RTL and on the lane's final netlist | lane-7 sign-off |
| line and branch coverage | 90% | 100% and 100% | lane-7 sign-off |
| mutants caught | 26 of 30, 14 of 20 control | lane 28/30 and 17/20, fusion 29/30 and 20/20, top 29/30 and 19/20 | mutants-4, commit 44373fa |
| lane cells | 50,000 planned (75,000 allowed) | 67,505 | lane-3 sign-off |
| fusion cells | 38,000 planned (57,000 allowed) | 52,323 | fusion-3 |
| top cells of its own | 20,000 planned (30,000 allowed) | 27,980 | dfu-2 |
| lane utilization | 54%, within two points at placement and when closed | 53.6% placed, 55.1% closed (lane-7: 56.3%); core 155.95 x 156.06 um | lane-8 |
| fusion utilization | 52%, within two points at placement and when closed | 55.7% closed in fusion-5; rebuilt: 51.3% placed, 53.4% after the tree (not yet routed) | fusion-5, rebuild of commit a6c8f52 |
| lane setup, extracted, worst mode and corner | 0 ps | +77.1 ps | lane-8 sign-off |
| lane hold, extracted, every corner | 0 ps | +0.7 ps | lane-8 sign-off |
| lane port skew and clock skew | 50 ps at port registers | 37.1 ps; clock skew 81.5 ps, insertion 341.9 ps | lane-8 sign-off |
| lane clock pin slew | 60 ps at TT | 76.4 ps, 13 pins over (leaf clusters of 30; the flow now uses 20) | lane-8 sign-off |
| lane slew | 0.32 ns | 0.327 ns at FF on 6 pins of one net (closure margin now 10%) | lane-8 sign-off |
| lane register proof (`rtl`) | pass | pass (lane-7: 2,829 RTL registers unpaired) | lane-8 sign-off |
| lane static IR drop | 1.0% | 0.44% | lane-8 sign-off |
| lane DRC and LVS | clean | 0 judged markers; LVS pass | lane-8 sign-off |
| lane sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 pass; clocks and electrical miss, rtl failed only on its stale pending row (now removed) | lane-8 (`runs/signoff.csv`) |
| lane detailed routing | 0 violations | 0 | lane-3 |
| fusion detailed routing | 0 violations | 0 | fusion-3 |
| top clk_core setup at placement | within 5% before repair | -15.6 ps (1.6%) | dfu-2 |
| top die | follows the partitions | 401.76 x 511.92 um | dfu-2 |
| channels between partitions | at most 12 um | 10.26 and 11.34 um (floorplan check, all items pass) | dfu-2 |
| SLVT share | at most 25% of cells | lane 4.7% placed | lane-3, `scripts/slvt_share.tcl` |
| NoC link stages | exactly two each way | 2 on all 516 paths (synthesized top) | dfu-2, `scripts/noc_stages.tcl` |
| fusion setup and hold, extracted | 0 ps | +54.7 ps and +6.6 ps (fusion-3: hold -5.9 ps) | fusion-4 sign-off |
| fusion port skew, clock skew | 50 ps at port registers | 28.3 ps; clock skew 76 ps, insertion 394 ps | fusion-4 sign-off |
| fusion static IR drop | 1.0% | 0.75% (fusion-3: 1.50%) | fusion-4 sign-off |
| fusion DRC, LVS, equiv, rtl, gatesim | pass | pass | fusion-4 sign-off |
| fusion sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | fusion-5 (`runs/signoff.csv`) |
| top clk_core after the tree and at global route | 0 ps | -32.8 ps and -17.7 ps (3 endpoints into lane configuration ports) before detailed routing | dfu-3 |
| top detailed routing | 0 violations | 0 violations, 0 antenna violations; the stage stopped after routing | dfu-3 |
| top setup and hold, extracted | 0 ps | setup -49.6 ps (9 endpoints), hold -29.1 ps at FF (72 endpoints) | dfu-4 sign-off |
| top port skew, clock-pin slew | 50 ps, 60 ps at TT | 106.6 ps (31 of 1,032 port registers), 65.8 ps (2 pins) | dfu-4 sign-off |
| top static IR drop | 1.5% per rail | VDD 6.64% (at lane 3), VSS 3.55% (at fusion) | dfu-4 sign-off |
| top detailed routing after closure | 0 violations | 0 (22,061 nets routed again) | dfu-4 |
| top DRC, LVS | clean | DRC: V8 spacing (5,042), M6/M7 width (770), V7 enclosure (138), all in the supply grid; LVS: 2 shorts into lanes 0 and 1 | dfu-4 sign-off |
| top SLVT share | at most 25% of cells | 3.64% | dfu-4, `scripts/slvt_share.tcl` |
| top scan flush | every chain shifts | 27 chains pass | dfu-4, `scripts/scan_flush.py` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 21 pass, 8 open (rtl, ir, drc, lvs, slack, clocks, electrical, levels) | dfu-5 (dfu-4's database, `runs/signoff.csv`) |
| top planned clock, tree stage | branches within the port window | 21 branches within -6 to +12 ps of 735 ps at SS (placed wire estimate, earlier partitions' views) | dfu-6 trial |
| top grid, estimate | 1.5% per rail, 0 grid DRC markers | VDD 1.01%, VSS 0.97% (sign-off's drop analysis on dfu-4's cells); 0 markers of the four rules on the grid alone | commit f0efd06 (grid stage run alone) |
| flat timing | 0 ps, every loaded net annotated | FAIL on the earlier databases: setup -53.7 ps, hold -48.7 ps at SS, 413 flat-only misses | lane-7, fusion-5, dfu-4 extractions |
| eco revision bench | passes on eco RTL, fails on base RTL and the reverse | lane 14/14 and 15/15, top 17/17; 11 of 12 runs fail across | RTL and bench of commit b6617d8 |
| CI (`make -j 3 ci`) | about 20 minutes | passed in about 34 minutes, run here on commit 712b6cd beside the builds | local run |
| build time, clean `make signoff` | under 6 hours | not measured; lane alone about 2 hours to its closed database | lane-8 |

The SRAM and register-file views are typical only, so every timing figure that involves them is an
estimate with a 10% derate, and so is power. `runs/` holds the run table, a record of each run and
the layout pictures.

## Closed and open

Closed: the specification, interface, design review and hand-off documents (`doc/`), a bit-exact
reference model with both revisions (`model/`), the RTL at full size (`rtl/`) and the eco revision as a
patch (`eco/`), the self-checking testbench with its vector generators (`tb/`, `tests/cases/`),
constraints by level and mode (`constraints/`), synthesis, scan, placement, clock trees, routing, fill,
closure and GDS of every level (`flow/`), and the project's own checks (`scripts/`, `tests/`): scan
flush, four-state reset simulation, flat timing, SLVT share, IR split, NoC stage count, floorplan check
and the utilization growth count, each shown to fail on a bad input in CI. The lane's register proof
passes (lane-8).

Open, each with its figure in `signoff/pending`: the lane's clock pin slew and slew (lane-8), and
lane-9's closure, which stopped in its incremental global route; fusion's rebuild with the current
flow; the top's rebuild with its planned clock, grid, keep-outs and per-lane port registers, and so
all its dfu-4 misses (timing, skew, slew, IR drop, register proof, LVS, DRC, levels); flat timing and
the IR split on the rebuilt levels; the utilization of fusion when closed; the eco revision's layout
ECO, sign-off and hand-off folders; the measured clean-build time; and release 1.0.

## Use

The project needs the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenSTA and Python 3.

The test command, which `.ci/run` calls:

    make -j 3 ci

It runs `signoff run signoff/dfu.toml --only lock,design,bench,coverage,mutants`, takes the lane
through placement and holds it to the placement, floorplan and scan-chain checks, runs the scan flush,
the reset simulation and the SLVT, NoC-stage, IR-split and flat-timing scripts (each of which is also
shown to fail on a broken copy), and runs `signoff run --early` on every level. `make` builds every
level to its final GDS; `make signoff` runs `signoff run --record` on each level and then the
project's own checks (`make checks`). `make views` builds each level's hand-off folder under
`build/handoff` (GDS, netlist, DEF, abstract, Liberty and extraction at SS, TT and FF, constraints and
sign-off report), and `make eco-rtl` the eco revision's RTL. Other targets: `make synth`, `make place`,
`make images`. `build/` holds every
result and is rebuilt from the committed files; a stage is redone when the content of its inputs
changes. `python3 tests/cases/generate.py` rewrites the bench vectors from the model.
