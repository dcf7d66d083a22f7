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

**Status: not signed off.** The fusion partition is signed off (SIGNOFF PASS, run fusion-5). The lane
and the fusion partition are built from RTL to GDS with scan, clock trees, routing, fill and a
scripted closure stage. The lane's whole sign-off run on its closed database (lane-7) passes 26
checks, hold included, and leaves only the RTL-to-netlist register proof (`rtl`) open. The top is
now built to GDS as well, through a closure stage of its own (`flow/dfu/closure.tcl`), and its whole
sign-off run (dfu-4) passes 21 checks, among them equivalence, gate-level simulation, crossings,
routing and mutants, and misses setup by 49.6 ps, hold by 29.1 ps, port skew (107 ps against 50),
data and clock-pin slew, static IR drop (VDD 6.64% against 1.5%), the RTL register proof, LVS (2
shorts into lanes), DRC in the supply grid's via stacks, and the levels check (the lane is open);
`runs/dfu.rst` gives each cause. Its verdict was FAIL, since 16 of the passing checks still had
pending rows from before the run; with those rows removed, a second run on the same database
(dfu-5) gives SIGNOFF OPEN with the same figures: 21 pass, 8 open. `signoff/pending` lists each open check with its
figure, the project's own checks included (flat timing stops on unannotated nets, the IR split fails
on the top's drop, the floorplan check fails the partitions' routed utilization). RTL freeze is declared at commit 868d9af: later RTL
changes need a reason from a report, a review or a failing test.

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
| lane utilization | 54% | 54.0% placed, 56.0% routed; core 155.95 x 156.06 um | lane-3 |
| fusion utilization | 52% | 52.1% placed, 55.7% routed; core 137.48 x 137.70 um | fusion-3, fusion-4 |
| lane setup, func, SS, extracted | 0 ps | +44.8 ps | lane-7 sign-off |
| lane hold, extracted, every corner | 0 ps | +5.2 ps (lane-4: -2.8 ps on 52 endpoints) | lane-7 sign-off |
| lane port skew and clock skew | 50 ps at port registers | 38.4 ps; clock skew 97 ps, insertion 359 ps | lane-7 sign-off |
| lane static IR drop | 1.0% | 0.46% | lane-7 sign-off |
| lane DRC and LVS | clean | 0 judged markers; LVS pass | lane-7 sign-off |
| lane sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 pass, rtl open | lane-7 (`runs/signoff.csv`) |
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

The SRAM and register-file views are typical only, so every timing figure that involves them is an
estimate with a 10% derate, and so is power. `runs/` holds the run table, a record of each run and
the layout pictures.

## Closed and open

Closed: the specification, interface and design review documents (`doc/`), a bit-exact reference
model (`model/`), the RTL at full size (`rtl/`), the self-checking testbench with its vector generator
(`tb/`, `tests/cases/`), constraints by level and mode (`constraints/`), synthesis, scan insertion and
stitching, placement, clock trees, routing, fill, closure and GDS of both partitions (`flow/`), the
top's placement, clock tree, routing, closure and GDS (not signed off), the project's own checks (`scripts/`, `tests/`): scan flush, four-state reset simulation,
flat timing, SLVT share, IR split, NoC stage count and the floorplan check, each shown to fail on a
bad input in CI.

Open, each with its figure in `signoff/pending`: the lane's `rtl` check, which cannot pair 2,829
renamed RTL registers; the top's timing, skew, slew, IR drop, register proof and LVS misses (dfu-4);
flat timing, which has not produced figures on the full design, and the IR split, which fails on
the top's share; the partitions'
routed utilization in the floorplan check; and the late change (revision `eco`), which is not
started.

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
project's own checks (`make checks`). Other targets: `make synth`, `make place`, `make views`
(partition abstracts and timing views), `make images`. `build/` holds every
result and is rebuilt from the committed files; a stage is redone when the content of its inputs
changes. `python3 tests/cases/generate.py` rewrites the bench vectors from the model.
