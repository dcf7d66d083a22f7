# Bundaberg-DFU

Bundaberg-DFU is the depth-map fusion and consistency filter of a drone mapping processor, built on
ASAP7 for a 1.0 GHz core clock. Reference pixels (depth, normal, confidence) arrive on a 64-bit
AXI4-Stream, the top turns each into a 3D point, four identical view lanes reproject it into their
neighbor views and vote, and the fusion partition averages the agreeing views into one fused point a
pixel, with a 4-bit visibility count for every matched neighbor pixel. The block is hardened in three
levels: the view lane `dfu_lane` (placed four times, eight 256x34 SRAMs each), the fusion partition
`dfu_fusion` (eight 64x64 register files) and the top `dfu_top`.

![placed lane](runs/images/lane_place.png)

The placed lane (run lane-2): four face-to-face SRAM pairs, one per bank, on the side away from the
pin edge (east).

**Status: not signed off.** The RTL, its testbench and the flow through detailed placement exist at
every level at full size. Clock trees, scan stitching, routing, GDS and the late change are not built
yet, so every check that needs a routed database is open, and `signoff/pending` lists each miss.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 2.0 cycles a pixel | 2.0000 (bench `workload`) | bench-1, commit b00049d |
| bench runs | all pass | 12 of 12 pass | bench-2, commit c7db5a3 |
| line and branch coverage | 90% | 100% and 100% | coverage-1, commit b00049d |
| mutants caught | 85% of 30, 70% of 20 control | 93.3%, 95% | mutants-2, commit c7db5a3 |
| lane cells | 50,000 planned (75,000 allowed) | 67,513 | lane-2, commit b00049d |
| fusion cells | 38,000 planned (57,000 allowed) | 52,323 | fusion-2, commit b00049d |
| top cells of its own | 20,000 planned (30,000 allowed) | 36,516 (open) | dfu-1, commit b00049d |
| lane utilization | 54% | 53.4%, core 151.36 x 151.47 um | lane-2 |
| fusion utilization | 52% | 51.3%, core 132.41 x 132.57 um | fusion-2 |
| lane setup at placement, SS | 0 ps | +149.8 ps | lane-2 |
| fusion setup at placement, SS | 0 ps | +140.7 ps | fusion-2 |
| top clk_core setup at placement | 0 ps | -126.7 ps (open) | dfu-1 |
| top clk_noc setup at placement | 0 ps | +231 ps | dfu-1 |
| channels between partitions | at most 12 um | 10.26 and 11.88 um | dfu-1 |
| clock 1.0 GHz at SS, hold at SS and FF, with extracted parasitics | met | not measured: no routed database | |
| SLVT share | at most 25% of cells | 18% at first synthesis of lane and fusion (lane-1, fusion-1) | |
| static IR drop | 1.0% per partition, 1.5% top | not measured | |
| DRC and LVS | clean | not run | |

Figures at placement use placement parasitics and ideal clocks, before timing repair; the records in
`runs/` give the tool lines and the causes. The SRAM and register-file views are typical only, so
every timing figure that involves them is an estimate with a 10% derate.

## Closed and open

Closed: the specification, interface and design review documents (`doc/`), a bit-exact reference
model (`model/`), the RTL at full size (`rtl/`), the self-checking testbench with its vector generator
(`tb/`, `tests/cases/`), constraints by level and mode (`constraints/`), synthesis and placement at
every level (`flow/`), the early sign-off run at every level, and the floorplan and placement checks.

Open, each with its figure in `signoff/pending`: the top's cell count, top timing
at placement, and every check after placement (scan, clock trees, routing, GDS, timing with
extracted parasitics, power and IR drop, DRC and LVS), and the late change (revision `eco`), which is
not started. RTL freeze has not been declared.

## Use

The project needs the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenSTA and Python 3.

The test command, which `.ci/run` calls:

    make -j 3 ci

It runs `signoff run signoff/dfu.toml --only lock,design,bench,coverage,mutants`, takes the lane
through placement and holds it to the placement and floorplan checks (each of which is also shown to
fail on a broken copy), and runs `signoff run --early` on every level. Other targets: `make synth`,
`make place`, `make views` (partition abstracts and timing views), `make images`. `build/` holds every
result and is rebuilt from the committed files; a stage is redone when the content of its inputs
changes. `python3 tests/cases/generate.py` rewrites the bench vectors from the model.
