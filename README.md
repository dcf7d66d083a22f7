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
closed top (run dfu-14): lanes in the four corners, fusion between the two west
lanes, and the top's own logic in the spine between the columns.

**Status: the RTL of this commit is not signed off. It mends the APB reset (the slave stops at the fall of `rst_apb_n`, so no access is answered or issued to the core during an APB reset), which changes the top's logic and constraints and the RTL that every level's bench runs. The lane, fusion and the eco lane have SIGNOFF PASS on it, with their release figures unchanged; the top of both revisions is being laid out again from synthesis (dfu-16) and is neither closed nor signed off, so the top's figures below are those of release 1.0, whose RTL fails the new APB reset tests. Release 1.0 (tag `v1.0`): every level of both revisions had SIGNOFF PASS from its recorded run and passed the release bars (the lane, fusion, the eco lane, the top and the eco top). The build-time target is missed (a clean `make signoff` comes to about 12.5 to 14 hours against 6, by estimate, after three measured attempts; listed in `signoff/pending`), and no single clean `make signoff` has run to its end.** Both
partitions were rebuilt from synthesis on the current flow and pass their whole sign-off runs: the
lane with 28 checks (lane-11; setup +66.0 ps, hold +6.3 ps, port skew 41.7 ps, IR drop 0.49%), fusion
with 28 (fusion-7; setup +24.6 ps, hold +5.4 ps, IR drop 0.51%), and both pass the release bars too
(`signoff run --release`, SIGNOFF PASS with 29 checks each). The late change (revision `eco`) is laid
into the signed-off lane by the scripted ECO stage, and the eco lane signs off (lane-eco-2, SIGNOFF
PASS, 29 checks: 7 cells added, 0 moved, frozen, equiv and rtl pass) and passes the release bars
(SIGNOFF PASS, 30 checks).

The top was rebuilt from its placed database with a new clock structure (dfu-11): a branch per
cluster of registers behind one shared delay chain, a branch per cluster below each gated slice's
gate, and delay buffers counted on the placed estimate and corrected once legalized. It routed with 0
violations; its closure and a first round of residual fixes left setup -65.5 ps and hold -15.3 ps at
the fill port, and a second round trimmed the clock on the extraction by whole delay buffers (dfu-12:
setup -26.6 ps on 29 input paths from `fill_tdata`, one clock leaf at 117 ps of pin slew at TT, port
skew 70.0 ps at FF). Read path by path, those misses had one cause each: hold buffers that the spare
register's hold needed sat ahead of the split to the head register, whose path then carried them, and
one clock leaf reached two registers 59 and 106 um away. Three more rounds on the routed database
(dfu-13) bypass such hold chains for the loads that keep 10 ps of hold, move far registers of slow
clock leaves to a sibling leaf buffer, trim the one chain that stood late at FF, and repair hold and
setup on the result's extraction; dfu-13 signed off, and missed hold only when timed flat (-18.5 ps at
FF on 66 paths from fusion's drain slots into the visibility slice, -5.5 ps at SS on 14 crossings),
since a partition's timing view gives one clock-to-output arc, from the latest path, for hold as for
setup. Two more rounds (dfu-14) close that: the sixth reads a flat run of the fifth's result and puts
whole BUFx2 buffers ahead of each top endpoint under 8 ps of flat hold (296 buffers at 230 endpoints),
and the seventh bypasses the hold buffers that sat ahead of the fill port's split to its head register
(11 loads). The top's recorded sign-off run of dfu-14 ends SIGNOFF PASS with 29 checks: setup +9.0 ps
at SS, hold +7.2 ps at FF, port skew at most 44.1 ps and clock pin slew at most 58.7 ps at TT, IR drop
VDD 0.94% and VSS 0.90%, DRC with 0 judged markers, LVS clean, and the register proof, equivalence,
gate-level simulation and mutants passing. The own checks pass on dfu-14: scan flush of 27 chains,
floorplan check, SLVT share 4.19%, NoC stages, IR split 1.450% and 1.392% against 2.5%, and flat
timing (setup +13.3 ps at SS and hold +4.2 ps at FF, flat, with every loaded net annotated). `runs/` gives each run, and `signoff/pending` each open check with its figure. RTL freeze is declared at commit 868d9af (the APB reset mend after release 1.0 has the failing bench runs of the section Closed and open as its reason):
later RTL changes need a reason from a report, a review or a failing test (the lane-port keep
attribute has the top's register proof as its).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layouts are lane-11, fusion-7, lane-eco-2 and dfu-14 (the
base and the eco top), each signed off by a recorded run (`runs/signoff.csv`) and by a release run
(`signoff run --release`, SIGNOFF PASS). `.ci/run` passed on commit 4ebf280 (23 min 27 s, empty HOME
and build folder, run here), whose tree differs from the release commit in this README only. Open at the release: the
build time (above), which `signoff/pending` lists from a commit after the release on, so a release
run on a later commit meets that row. The DRC deck judges a fifth of each die's 10 um windows, as the command draws them.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 2.0 cycles a pixel | 2.0000 (bench `workload`) | lane-11 sign-off, recorded in commit 63ec1d8 |
| bench runs | all pass | 15 of 15 items, on RTL and on the lane's final netlist | lane-11 sign-off |
| line and branch coverage | 90% | 100% and 100% | lane-11 sign-off |
| mutants caught | 26 of 30, 14 of 20 control | lane 28/30 and 17/20 (lane-11), fusion 29/30 and 20/20 (fusion-7), top 29/30 and 19/20 (mutants-4) | lane-11, fusion-7, mutants-4 |
| lane cells | 50,000 planned (75,000 allowed) | 67,575 | lane-11 sign-off |
| fusion cells | 38,000 planned (57,000 allowed) | 52,198 | fusion-7 sign-off |
| top cells of its own | 20,000 planned (30,000 allowed) | 29,232 synthesized; 6,699 um2 placed | dfu-14 sign-off |
| lane utilization | 54%, within two points at placement and when closed | 53.6% placed, 55.05% closed; core 155.95 x 156.06 um | lane-11 |
| fusion utilization | 52%, within two points at placement and when closed | 51.25% placed, 53.6% closed; core 137.48 x 137.70 um | fusion-7 |
| lane setup, extracted, worst mode and corner | 0 ps | +66.0 ps | lane-11 sign-off |
| lane hold, extracted, every corner | 0 ps | +6.3 ps (lane-10: -2.7 ps on one scan input) | lane-11 sign-off |
| lane port skew and clock skew | 50 ps at port registers | 41.7 ps; clock skew 58.9 ps, insertion 335.4 ps | lane-11 sign-off |
| lane clock pin slew | 60 ps at TT | pass (lane-8: 76.4 ps with leaf clusters of 30; now 20 within 50 um) | lane-11 sign-off |
| lane slew | 0.32 ns | pass (lane-10: 0.352 ns on one net, fixed by the residual-fix stage) | lane-11 sign-off |
| lane register proof (`rtl`) | pass | pass (lane-7: 2,829 RTL registers unpaired) | lane-11 sign-off |
| lane static IR drop | 1.0% | 0.49% | lane-11 sign-off |
| lane DRC and LVS | clean | 0 judged markers on the 58 of 289 windows of 10 um that the command draws (a fifth, by its design); LVS pass | lane-11 sign-off |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane-11 (`runs/signoff.csv`); release bars: SIGNOFF PASS, 29 checks (a `--release` run, not recorded) |
| lane detailed routing | 0 violations | 0 (closure and residual fix) | lane-11 |
| fusion detailed routing | 0 violations | 0 (closure and residual fix) | fusion-7 |
| top clk_core setup at placement | within 5% before repair | -15.6 ps (1.6%) | dfu-2 |
| top die | follows the partitions | 401.76 x 511.92 um | dfu-2 |
| channels between partitions | at most 12 um | 10.26 and 11.34 um; the floorplan check passes the top placed and closed, and both partitions | dfu-14, lane-11, fusion-7 |
| SLVT share | at most 25% of cells | lane 5.58%, fusion 5.44% closed | lane-11, fusion-7, `scripts/slvt_share.tcl` |
| NoC link stages | exactly two each way | 2 on all 516 paths of the closed top | dfu-14, `scripts/noc_stages.tcl` |
| fusion setup and hold, extracted | 0 ps | +24.6 ps and +5.4 ps | fusion-7 sign-off |
| fusion port skew, clock skew | 50 ps at port registers | 26.5 ps; clock skew 56.3 ps, insertion 419.4 ps | fusion-7 sign-off |
| fusion static IR drop | 1.0% | 0.51% | fusion-7 sign-off |
| fusion DRC, LVS, equiv, rtl, gatesim | pass | pass; DRC on the 45 of 225 windows that the command draws | fusion-7 sign-off |
| fusion sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | fusion-7 (`runs/signoff.csv`); release bars: SIGNOFF PASS, 29 checks (a `--release` run, not recorded) |
| top clk_core after the tree and at global route | 0 ps | -18.1 ps after the tree (2 scan ports), +1.0 ps at global route (0 endpoints) | dfu-11 |
| top detailed routing | 0 violations | 0 violations, 0 antenna violations | dfu-11 |
| top setup and hold, extracted | 0 ps | setup +9.0 ps at SS (`head_beat[84]` from `fill_tdata`), +123.8 ps at TT, +180.7 ps at FF; hold +10.5 ps at SS, +12.1 ps at TT and +7.2 ps at FF, both modes; dfu-14's sixth round alone: setup -1.5 ps at SS on 2 endpoints; dfu-13: setup +1.1 ps, hold +3.2 ps; dfu-12: setup -26.6 ps on 29 endpoints; dfu-11: setup -65.5 ps, hold -15.3 ps | dfu-14 sign-off (recorded run), dfu-13, dfu-12, dfu-11 |
| top setup and hold on the mended RTL | 0 ps | not met, not closed: dfu-16 routed with 0 violations, before its closure: setup -13.6 ps at SS on 4 endpoints of the point unit's multiply rows (TNS -28.1 ps), hold -18.1 ps, 27 slew pins, the fill port's inputs and `clk_noc` met (290 of 308 fill inputs across lane 1); its closure and residual rounds were running at this commit. ORFS's extraction read in a scratch session, not the sign-off command's. The earlier dfu-15 ended at -60.8 ps after all 7 rounds | dfu-16 (build of commit 0857a26), dfu-15 seventh placement (commit ea67c1a flow), `runs/dfu.rst` |
| top port skew, clock-pin slew | 50 ps, 60 ps at TT | port skew 41.8 ps at SS, 39.9 ps at TT, 44.1 ps at FF; clock pin slew at most 58.7 ps at TT (`fill_valid[0]`); dfu-12: 70.0 ps at FF and 117.0 ps of slew on one leaf | dfu-14 sign-off, dfu-12 |
| top static IR drop | 1.5% per rail | VDD 0.94%, VSS 0.90% (each partition loaded with its own run's power) | dfu-14 sign-off |
| top detailed routing after closure | 0 violations | 0 after the closure (14,824 nets routed again) and after each of the seven fix rounds (439 to 4,145 nets routed again in dfu-13's three, 2,410 in the sixth) | dfu-11, dfu-12, dfu-13, dfu-14 |
| top DRC, LVS | clean | DRC pass (0 judged markers on the 427 of 2,132 windows of 10 um that the command draws, a fifth by its design, so the other windows were not checked by the deck; 144,922 markers in the 16 rules that stock blocks break too, not judged), LVS pass | dfu-14 sign-off |
| top slew | 0.32 ns | pass (dfu-11: 7 pins up to 0.389 ns) | dfu-14 sign-off |
| top SLVT share | at most 25% of cells | 4.19% of cells, 3.31% of their area | dfu-14, `scripts/slvt_share.tcl` |
| top scan flush | every chain shifts | 27 chains, 58,198 scan flops, pass (1,125 s) | dfu-14, `scripts/scan_flush.py` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (drc 130 minutes at 5 cores); dfu-13: SIGNOFF PASS, 29 checks; dfu-12: slack and clocks failed | dfu-14 (`runs/signoff.csv`, row dfu), flow of commits 96f101a and 2e6cbb3; release bars: SIGNOFF PASS, 30 checks (a `--release` run, 2 h 01 min, excerpt `runs/excerpts/dfu-14_release.txt`) |
| top planned clock, tree stage | branches within the port window | 84 balanced items within 758.3 to 786.9 ps of 769.4 ps at SS after repair (placed wire estimate) | dfu-11 |
| top clock branches, dfu-8 tree stage | branch means at one latency | 21 branches within -9 to +11 ps of 712 ps at SS; the fill port's head register spread 703 to 959 ps once routed | dfu-8 |
| top setup and hold before closure | 0 ps | setup -70.9 ps at SS (73 endpoints), hold -149.3 ps at SS and -133.2 ps at FF (278 endpoints), into the fill port's gated slices | dfu-8 partial run on the routed database |
| top grid, estimate | 1.5% per rail, 0 grid DRC markers | VDD 1.01%, VSS 0.97% (sign-off's drop analysis on dfu-4's cells); 0 markers of the four rules on the grid alone | commit f0efd06 (grid stage run alone) |
| IR split | at most 2.5% along the worst path | VDD 1.450% (top 0.940% + fusion 0.510%), VSS 1.392% (top 0.898% + lane 0.494%) | dfu-14 recorded run with lane-11, fusion-7 (`scripts/ir_split.py`) |
| flat timing | 0 ps, every loaded net annotated | PASS in func and shift at SS and FF: setup +13.3 ps at SS and +173.6 ps at FF, hold +5.3 ps at SS and +4.2 ps at FF (func; shift +5.3 and +5.4 ps), 0 misses; dfu-13: hold -5.5 ps at SS and -18.5 ps at FF, 80 endpoints, all only flat; dfu-4: setup -53.7 ps, 413 flat-only misses | dfu-14 recorded sign-off run with lane-11, fusion-7 (`scripts/flat_timing.tcl`) |
| eco revision bench | passes on eco RTL, fails on base RTL and the reverse | lane 14/14 and 15/15, top 17/17; 11 of 12 runs fail across | RTL and bench of commit b6617d8 |
| APB reset | no access answered or issued to the core from the fall of `rst_apb_n` until the APB side leaves reset; `PREADY` and `PSLVERR` 0 while the pin is low | bench `reset_apb` passes (40,278 checks, 436 of them on the two outputs during resets) and the link simulation passes its 42,060 cases; on the RTL of release 1.0 `reset_apb` fails with 89 errors and the link simulation on 28,424 cases | bench and `tests/reset/run_link_skew.py` on the RTL of the APB reset mend |
| eco lane sign-off | SIGNOFF PASS, at most 300 cells added and moved | SIGNOFF PASS, 29 checks; 7 added, 0 moved, 1 removed; setup +63.1 ps, hold +6.2 ps; scan flush passes | lane-eco-2 (`runs/signoff.csv`); release bars: SIGNOFF PASS, 30 checks |
| eco top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on dfu-14's layout with the eco lane (setup +9.0 ps at SS, hold +7.2 ps at FF, levels reads the eco lane's run); its first run was killed by the kernel for memory beside the base top's run and a CI run; dfu-13: 25 checks passed before a stop during drc; dfu-12: SIGNOFF FAIL (slack, clocks) | dfu-14 (`runs/signoff.csv`, row dfu_eco); release bars: SIGNOFF PASS, 30 checks (a `--release` run, 2 h 05 min, excerpt `runs/excerpts/dfu-14_eco_release.txt`) |
| CI (`make -j 3 ci`) | about 20 minutes | the landing CI run of commit 25ed673 (`.ci/run`, on the CI's machine) passed in 19 min 00 s (1,140 s), and that of 4f674e0 in 24 min 21 s (1,461 s); here, passed in 36 min 44 s on commit e8dda13, with the eco revision's RTL, bench and early runs and the link simulation, empty HOME and build folder, beside a layout build (fusion's detailed routing on 12 threads and the top's placement); not measured alone here since; before the eco rules: 23 min 27 s alone on commit 4ebf280, 25 min 45 s on 90ad1cb beside a clean build | landing CI run; local runs of `.ci/run` |
| build time, clean `make signoff` | under 6 hours | not met: about 12.5 to 14 hours, estimated from the stage times of the signed-off runs with the two measured gains of commit ba8137c (light reports between rounds: 68 s against 349 s a round, same files; the top's sign-off at 12 jobs: 1 h 00 min against 2 h 01 min, same verdict and figures); routing side by side at six threads each was measured and rejected (2.4 times slower a level, 22 GB against 23 GB); the top's seven fix rounds (about 3.5 hours) and routing one level at a time remain; not measured as one clean build | `runs/build_time.rst` (lane-10, lane-11, fusion-6, fusion-7, dfu-11 to dfu-14, dfu-14 trial at 12 jobs) |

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
and the utilization growth count, each shown to fail on a bad input in CI.

Closed, by sign-off: the lane (lane-11, SIGNOFF PASS, 28 checks), fusion (fusion-7, SIGNOFF PASS,
28 checks), both rebuilt from synthesis on the current flow and both passing the release bars, and
the eco lane (lane-eco-2, SIGNOFF PASS, 29 checks, 7 cells against 300). On the top's closed layout
(dfu-14) every check passes, and so do the own checks that need it: scan flush (27 chains), floorplan
check, SLVT share (4.19%), NoC stages, IR split and flat timing. The closure scripts changed after lane-11 and fusion-7 (one copy of the
routing-again sweep, the router restart and the legalization of changed cells, in `flow/reroute.tcl`;
on lane-11's database the old and the new sweep mark the same 36,556 nets), so `make` runs the
partitions' closures again from their routed databases. That rerun was made for both, in a
scratch checkout of commit 65c8cb4 with copies of their routed databases (`make lane-closure
fusion-closure`, twelve threads): the closure, the residual fix and ORFS's final report gave lane-11's
and fusion-7's closed databases to the byte (ODB, DEF, netlist and constraints identical; extraction
and GDS differ only in their dates), so the committed flow rebuilds both signed-off partitions. Likewise the top's closure and its earlier
fix rounds ran with earlier copies of `flow/closure.tcl`, `flow/closure_fix.tcl` and
`flow/dfu/path_fix.tcl`, whose behaviour for those rounds is unchanged; their stage hashes were
written again for the current files by hand, with the Makefile's formula, so `make` keeps their
results. One change is not of that kind: the fix stage now routes nets whose loads moved to another
net even where no cell changed, which the third round, with new cells, did anyway.

Closed, by sign-off, as well: the top (dfu-14, SIGNOFF PASS, 29 checks; flat timing passes) and the
eco top (dfu-14 with the eco lane, SIGNOFF PASS, 29 checks).

Closed, by the release bars: `signoff run --release` gives SIGNOFF PASS on every level of both
revisions, lane-11, fusion-7 and lane-eco-2 with 29, 29 and 30 checks, the top and the eco top
(dfu-14) with 30 each, `record` comparing each run's figures with `runs/signoff.csv`.

Open: the layouts and sign-off of the current RTL. The APB reset mend (the slave's registers reset
from the fall of `rst_apb_n` and released through its synchronizer, `apb_pready` and `apb_pslverr`
gated by the pin, no request toggle while the pin is low, the request's fields loaded whatever the pin)
changes the top's netlist and its constraints (a bound of 5 ns, output budget included, from
`rst_apb_n` to the two outputs), so the top of both revisions is laid out again from synthesis, and
every level's sign-off runs again since each level's bench runs the whole RTL. The partitions' RTL is
unchanged, so their layouts are rebuilt to the same databases. On the RTL of release 1.0 the bench run
`reset_apb` fails (89 errors: an access abandoned by the reset answered in the next access's access
phase, a write started in the first cycles of the reset performed during it with the pixels admitted
then computed with the new value, and `PREADY` or `PSLVERR` at 1 while the pin is low), and the
delayed simulation of the slave and the link fails on 28,424 of its 42,060 cases; both pass on the
mended RTL, and so do the bench's other runs and the four-state reset simulation. The top runs on the mended RTL are not closed (`runs/dfu.rst`). In dfu-15 the fill port's
slice moved from the spread of the first placement, through the margin west of lane 1 (whose hold
buffers overflowed the global route), to the spine beside lane 1 in the seventh placement, which
routed with no overflow and 0 violations; its closure and seven residual fix rounds left setup at
-60.8 ps at SS on the fill port's input paths (-36.0 ps after the sixth round, so the rounds did not
converge) and -13.7 ps on `clk_noc` at the output `noc_n_data[8]`, with hold met. The fill inputs'
buffers zigzagged round lane 1 over 420 to 600 um, since the global route did not take them over the
lane on M6 as the floorplan plan has them. Probes of the global route traced that to the top's grid:
with every other signal net removed, 167 of 308 fill inputs went round lane 1, 2 with the grid's M6
shapes over the lane removed, and 12 with the stacks from the lane's M5 pins to three M8 pairs in four
removed. dfu-16, the top built again from synthesis, spreads the fill pins over 119 um of lane 1's
height, gives each fill input a BUFx12f west of lane 1 and a BUFx4f at its loads in the spine in place
of placement's buffers, and keeps the grid's stacks over the lanes at one M8 pair in four (every 21.6
um). Its placement met setup on the placed estimate, but a probe global route of it still took most of
the 308 inputs round lane 1, with setup -152.1 ps at SS on the global route's estimate before any
repair. The global route's congestion reports gave the cause: over a lane the top has only M6 across,
and with a quarter held back a 0.57 um gcell row had 3 tracks, which the fill inputs exceeded where
they turn toward their receivers, so the negotiation moved them to the margins. The top's global route
now keeps M6 and M7 whole (`flow/dfu/pre_global_route.tcl`; over the die it used 3.5% and 2.8% of
them): in the probe 287 of 308 crossed and setup met on the same estimate (+22.6 ps). A probe of the
tree stage found dfu-15's `clk_noc` miss in dfu-16's tree as well (36 registers 93 to 144 um from
their clock drivers, setup skew 214.6 ps); the hook after the tree now moves such registers to the
nearest leaf (66.9 ps in the same probe). With both, dfu-16 (build of commit 0857a26) went through
its tree, global route (no overflow, 290 fill inputs across lane 1, setup and hold met on the
estimate) and detailed route (0 violations); before its closure, ORFS's extraction read setup -13.6 ps
at SS on 4 endpoints of the point unit's multiply rows, hold -18.1 ps and 27 slew pins, with the fill
port's inputs and `clk_noc` met (picture `runs/images/dfu-16_routed.png`). Its closure and residual
rounds were running when this was written, so dfu-16 is not closed and has no sign-off. The thinner grid's drop has not been measured (dfu-14: VDD 0.94%, VSS 0.90%
against 1.5%). No top sign-off has run on the mended RTL. Fusion, rebuilt from synthesis to the
same figures as fusion-7, and the lane, rebuilt to lane-11's figures, have SIGNOFF PASS (28 checks
each) on the mended RTL, again in the build that made dfu-16 (`runs/fusion.rst`, `runs/lane.rst`), and so has the eco lane laid again into
the rebuilt lane (29 checks, lane-eco-2's figures, `runs/lane_eco.rst`).

Open as well: the build time. A clean `make signoff` was not run as one timed build; from the stage times
of the signed-off runs it comes to about 12.5 to 14 hours against the 6-hour target
(`runs/build_time.rst`). Three attempts were measured: partitions routed side by side at six threads
each (each level 2.4 times slower, with almost the memory of twelve threads: rejected), light reports
between closure rounds (same files, 68 s against 349 s a round: in the flow), and the top's sign-off
runs at 12 jobs, one at a time under a lock (1 h 00 min against 2 h 01 min, same verdict and
figures: in the flow). What remains is the top's seven fix rounds (about 3.5 hours) and detailed
routing one level at a time, since one takes 23 to 30 GB; a rebuild on fewer fix rounds is a new top
closure and two top sign-off runs, not tried. A clean `make -j 3 signoff` started on commit 90ad1cb
(scratch checkout, empty build folder) gave every database to the byte as the signed-off runs did, up
to both partitions' routed and final databases (2 h 26 min from the start) and the top's placement,
and was left running in fusion's closure (73 minutes in at 00:56 UTC), unfinished (`runs/build_time.rst`, "Clean build, first
part"). `signoff/pending` holds this one row (`build_time`), the project's own; no check of the
command is pending.

## Use

The project needs the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenSTA and Python 3.

The test command, which `.ci/run` calls:

    make -j 3 ci

It runs `signoff run signoff/dfu.toml --only lock,design,bench,coverage,mutants`, makes the eco
revision's RTL and runs `signoff run --only lock,design,bench` on the eco top and the eco lane (data sets
`scene_eco` and `corner_eco`), runs the delayed simulation of the APB reset across the link
(`tests/reset/run_link_skew.py`, also shown to fail on a slave that issues requests during the reset), takes the lane
through placement and holds it to the placement, floorplan and scan-chain checks, runs the scan flush,
the reset simulation and the SLVT, NoC-stage, IR-split and flat-timing scripts (each of which is also
shown to fail on a broken copy), and runs `signoff run --early` on every level of both revisions (the
eco lane on its synthesized netlist, the eco top on the top's). `make` builds every
level to its final GDS; `make signoff` runs `signoff run --record` on each level whose layout, or a
partition's report, is newer than its report (delete `build/signoff/LEVEL/report.json` to run one
again), one run at a time under a lock, the partitions at 4 jobs and the two tops at 12, and then the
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
own extraction (`flow/closure_fix.tcl`); the top's residual fixes run seven times, each on the round
before's extraction (the second with a clock trim, the third with the input chain bypasses, clock leaf
siblings and late chain trim of `flow/dfu/path_fix.tcl`, the fifth with a hold margin of 8 ps, the
sixth with the hold buffers that a flat run of the fifth's result asks for, `flow/dfu/flat_hold.tcl`,
and the seventh with the input chain bypasses alone, at a hold margin of 20 ps). Other targets: `make synth`, `make place`, `make images`.
`build/` holds every result and is rebuilt from the committed files; a stage is redone when the
content of its inputs changes. `python3 tests/cases/generate.py` rewrites the bench vectors from the model.
