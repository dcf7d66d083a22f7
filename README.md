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

The closed lane (run lane-11): four face-to-face SRAM pairs, one per bank, on the west side, away from
the pin edge (east). The closed fusion partition (run fusion-7): eight register files in two rows at
the north and south edges, with its M5 straps over them, and pins on the east and west edges. The
closed top (run dfu-4, the earlier flow): lanes in the four corners, fusion between the two west
lanes, and the top's own logic in the spine between the columns.

**Status: the lane and fusion are signed off; the top is not.** Both partitions were rebuilt from
synthesis on the current flow and pass their whole sign-off runs: the lane with 28 checks (lane-11;
setup +66.0 ps, hold +6.3 ps, port skew 41.7 ps, IR drop 0.49%), fusion with 28 (fusion-7; setup
+24.6 ps, hold +5.4 ps, IR drop 0.51%). The last misses of both came from what a repair before
routing cannot see: the closure had read its extraction for one corner only, and the resizer's wire
model reads some long nets at a third of their extracted slew. The closure now reads the extraction
for each corner, and a stage of residual fixes repairs slew and hold on the closed database's own
extraction. The top was rebuilt from synthesis on the signed-off partitions' views with its planned
`clk_core` trunk and 21 budgeted branches, the new supply grid, wider keep-outs and per-lane port
registers (dfu-8), and routed with 0 violations. A partial sign-off run on that routed database (a
scratch configuration, not the recorded run) passes the grid and the static drop (VDD 0.94%, VSS
0.90% against 1.5%; dfu-4 had 6.64%), and misses hold by up to 149 ps into the fill port's gated
slices, whose registers spread over 188 x 278 um under one clock gate. Its closure (1,994 hold
buffers, hold -52 ps left on its estimate) stopped in pin access once, its second run was killed for
memory beside the partial run, and a third was running when this was written, so the top has no
closed database or sign-off run on the current flow. The top's closure had been repairing against
the placed partitions' views (a stale setting in ORFS's vars.tcl), which is fixed. The late change (revision `eco`) is laid
into the signed-off lane by the scripted ECO stage and its lane signs off (lane-eco-2, SIGNOFF PASS,
29 checks: 7 cells added, 0 moved, frozen, equiv and rtl pass); the top's eco revision is not built.
`runs/` gives each run, and `signoff/pending` each open check with its
figure. RTL freeze is declared at commit 868d9af: later RTL changes need a reason from a report, a
review or a failing test (the lane-port keep attribute has the top's register proof as its).

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 2.0 cycles a pixel | 2.0000 (bench `workload`) | lane-11 sign-off, recorded in commit 63ec1d8 |
| bench runs | all pass | 15 of 15 items, on RTL and on the lane's final netlist | lane-11 sign-off |
| line and branch coverage | 90% | 100% and 100% | lane-11 sign-off |
| mutants caught | 26 of 30, 14 of 20 control | lane 28/30 and 17/20 (lane-11), fusion 29/30 and 20/20 (fusion-7), top 29/30 and 19/20 (mutants-4) | lane-11, fusion-7, mutants-4 |
| lane cells | 50,000 planned (75,000 allowed) | 67,575 | lane-11 sign-off |
| fusion cells | 38,000 planned (57,000 allowed) | 52,198 | fusion-7 sign-off |
| top cells of its own | 20,000 planned (30,000 allowed) | 27,980 | dfu-2 |
| lane utilization | 54%, within two points at placement and when closed | 53.6% placed, 55.05% closed; core 155.95 x 156.06 um | lane-11 |
| fusion utilization | 52%, within two points at placement and when closed | 51.25% placed, 53.6% closed; core 137.48 x 137.70 um | fusion-7 |
| lane setup, extracted, worst mode and corner | 0 ps | +66.0 ps | lane-11 sign-off |
| lane hold, extracted, every corner | 0 ps | +6.3 ps (lane-10: -2.7 ps on one scan input) | lane-11 sign-off |
| lane port skew and clock skew | 50 ps at port registers | 41.7 ps; clock skew 58.9 ps, insertion 335.4 ps | lane-11 sign-off |
| lane clock pin slew | 60 ps at TT | pass (lane-8: 76.4 ps with leaf clusters of 30; now 20 within 50 um) | lane-11 sign-off |
| lane slew | 0.32 ns | pass (lane-10: 0.352 ns on one net, fixed by the residual-fix stage) | lane-11 sign-off |
| lane register proof (`rtl`) | pass | pass (lane-7: 2,829 RTL registers unpaired) | lane-11 sign-off |
| lane static IR drop | 1.0% | 0.49% | lane-11 sign-off |
| lane DRC and LVS | clean | 0 judged markers; LVS pass | lane-11 sign-off |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane-11 (`runs/signoff.csv`) |
| lane detailed routing | 0 violations | 0 (closure and residual fix) | lane-11 |
| fusion detailed routing | 0 violations | 0 (closure and residual fix) | fusion-7 |
| top clk_core setup at placement | within 5% before repair | -15.6 ps (1.6%) | dfu-2 |
| top die | follows the partitions | 401.76 x 511.92 um | dfu-2 |
| channels between partitions | at most 12 um | 10.26 and 11.34 um (floorplan check, all items pass) | dfu-2 |
| SLVT share | at most 25% of cells | lane 4.7% placed | lane-3, `scripts/slvt_share.tcl` |
| NoC link stages | exactly two each way | 2 on all 516 paths (synthesized top) | dfu-2, `scripts/noc_stages.tcl` |
| fusion setup and hold, extracted | 0 ps | +24.6 ps and +5.4 ps | fusion-7 sign-off |
| fusion port skew, clock skew | 50 ps at port registers | 26.5 ps; clock skew 56.3 ps, insertion 419.4 ps | fusion-7 sign-off |
| fusion static IR drop | 1.0% | 0.51% | fusion-7 sign-off |
| fusion DRC, LVS, equiv, rtl, gatesim | pass | pass | fusion-7 sign-off |
| fusion sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | fusion-7 (`runs/signoff.csv`) |
| top clk_core after the tree and at global route | 0 ps | -32.8 ps and -17.7 ps (3 endpoints into lane configuration ports) before detailed routing | dfu-3 |
| top detailed routing | 0 violations | 0 violations, 0 antenna violations; the stage stopped after routing | dfu-3 |
| top setup and hold, extracted | 0 ps | setup -49.6 ps (9 endpoints), hold -29.1 ps at FF (72 endpoints) | dfu-4 sign-off |
| top port skew, clock-pin slew | 50 ps, 60 ps at TT | 106.6 ps (31 of 1,032 port registers), 65.8 ps (2 pins) | dfu-4 sign-off |
| top static IR drop | 1.5% per rail | VDD 0.94%, VSS 0.90% on the routed database before closure (partial run, scratch configuration); the recorded figure is still dfu-4's VDD 6.64%, VSS 3.55% | dfu-8 partial run; dfu-4 sign-off |
| top detailed routing after closure | 0 violations | 0 (22,061 nets routed again) | dfu-4 |
| top DRC, LVS | clean | DRC: V8 spacing (5,042), M6/M7 width (770), V7 enclosure (138), all in the supply grid; LVS: 2 shorts into lanes 0 and 1 | dfu-4 sign-off |
| top SLVT share | at most 25% of cells | 3.64% | dfu-4, `scripts/slvt_share.tcl` |
| top scan flush | every chain shifts | 27 chains pass | dfu-4, `scripts/scan_flush.py` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 21 pass, 8 open (rtl, ir, drc, lvs, slack, clocks, electrical, levels) | dfu-5 (dfu-4's database, `runs/signoff.csv`) |
| top planned clock, tree stage | branches within the port window | 21 branches within -6 to +12 ps of 735 ps at SS (placed wire estimate, earlier partitions' views) | dfu-6 trial |
| top clock branches, dfu-8 tree stage | branch means at one latency | 21 branches within -9 to +11 ps of 712 ps at SS (placed wire estimate); registers under the fill port's gated slices spread about 100 ps at FF | dfu-8 |
| top setup and hold before closure | 0 ps | setup -70.9 ps at SS (73 endpoints), hold -149.3 ps at SS and -133.2 ps at FF (278 endpoints), into the fill port's gated slices | dfu-8 partial run on the routed database |
| top grid, estimate | 1.5% per rail, 0 grid DRC markers | VDD 1.01%, VSS 0.97% (sign-off's drop analysis on dfu-4's cells); 0 markers of the four rules on the grid alone | commit f0efd06 (grid stage run alone) |
| flat timing | 0 ps, every loaded net annotated | FAIL on the earlier databases: setup -53.7 ps, hold -48.7 ps at SS, 413 flat-only misses | lane-7, fusion-5, dfu-4 extractions |
| eco revision bench | passes on eco RTL, fails on base RTL and the reverse | lane 14/14 and 15/15, top 17/17; 11 of 12 runs fail across | RTL and bench of commit b6617d8 |
| eco lane sign-off | SIGNOFF PASS, at most 300 cells added and moved | SIGNOFF PASS, 29 checks; 7 added, 0 moved, 1 removed; setup +63.1 ps, hold +6.2 ps; scan flush passes | lane-eco-2 (`runs/signoff.csv`) |
| CI (`make -j 3 ci`) | about 20 minutes | passed in 32 min 46 s with an empty HOME, run here on commit 8c80e48 beside the top's routing | local run of `.ci/run` |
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

Closed, by sign-off: the lane (lane-11, SIGNOFF PASS, 28 checks), fusion (fusion-7, SIGNOFF PASS,
28 checks), both rebuilt from synthesis on the current flow, and the eco lane (lane-eco-2, SIGNOFF
PASS, 29 checks, 7 cells against 300), with the lane's register proof and clock
pin slew and both partitions' slew and hold. One change came after them: the closure stage
(`flow/closure.tcl`) now starts the router again on a pin without access point, a path that neither
partition's closure took, so `make` will run their closures again from the routed databases; that
rerun was not made in this session, and the signed-off databases are those of commit 44d78b0's flow.

Open, each with its figure in `signoff/pending`: the top, whose rebuild (dfu-8) with its planned
clock, grid, keep-outs and per-lane port registers had reached detailed routing, so all its dfu-4
misses (timing, skew, slew, IR drop, register proof, LVS, DRC, levels) stand until its sign-off run;
flat timing, the IR split, the scan flush and the floorplan check on the rebuilt levels, which need the
top; the top's eco revision (the same top with the eco lane's views and GDS) and the eco hand-off
folders; the measured clean-build time; and release 1.0.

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
sign-off report), and `make eco-rtl` the eco revision's RTL. `make lane-eco` lays the eco revision
into the base lane's closed database (`flow/eco/`), `make scan-flush-eco` flushes its chains, and
`make build/signoff/lane_eco/report.json` runs its whole sign-off. `make dfu-eco` streams the eco
top (the base top's closed layout with the eco lane's GDS in every lane), and `make signoff` runs
both revisions at every level (lane, fusion, dfu, eco lane, eco top) with their scan flushes and the
own checks. `make release` then runs `signoff run --release` on each of the five, each in a run of its
own, since the command compares a release run's figures with the record. Each level's closure runs in two steps: the repair on the routed database
(`flow/closure.tcl`, results in `build/LEVEL/closure/round1`) and the residual fixes on that result's
own extraction (`flow/closure_fix.tcl`). Other targets: `make synth`, `make place`, `make images`.
`build/` holds every result and is rebuilt from the committed files; a stage is redone when the
content of its inputs changes. `python3 tests/cases/generate.py` rewrites the bench vectors from the model.
