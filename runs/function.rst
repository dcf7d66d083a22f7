Bench, coverage and mutants
===========================

bench-1 (commit b00049d)
------------------------

``signoff run signoff/dfu.toml --only lock,design,bench``::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed, 44 s
    figures: bench_cycles_per_pixel=2 bench_cycles=12542

Before this commit every run failed. The APB slave drove PREADY and PSLVERR high during its own
reset, returned read data on writes, aliased unaligned addresses and refused the first access after
an APB reset; all four were fixed in the RTL. The workload measured 2.19 cycles a pixel, because the
credit round trip (admission to returned dequeue credit, about 71 cycles) exceeded twice the 32-entry
queue; the queue now holds 40 records and the workload measures 2.0000. The bench had also required
the visibility drain to follow the last fused record at the port, which the specification leaves
free, and that check was removed.

coverage-1 and mutants-1 (commit b00049d)
-----------------------------------------

``signoff run signoff/dfu.toml --only mutants,coverage``::

    PASS  coverage     3 of 3 items passed, 72 s
    FAIL  mutants      1 of 2 items passed, 646 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Line and branch coverage are 100% by the tool's count; control mutants 95%. The survivors:

.. list-table::
   :header-rows: 1

   * - survivor
     - what no test reaches
   * - lane 1 tile origin x, buffer 1, bit 8 stuck at 1
     - the scene's tile origins never set that bit to 0 where it matters
   * - engine negative saturation compare, bit 44 stuck at 1
     - no transform row saturates negatively with that bit clear
   * - vote relative-depth lower bound, bit 0 inverted
     - no view lies exactly on the depth window's lower bound
   * - lane 0 fill word 2 bit 19 stuck at 0
     - neighbor normals are nearly uniform on the flat ground, so that normal bit never decides a vote
   * - a queue clock gate's test_mode stuck at 0
     - shows only when test_mode rises; test_mode is now held at 0 under [[inserted]], so such mutants
       are set aside
   * - divider valid delay reset value inverted (control)
     - within the control bar

The first four get better test data (scene slopes, spread tile origins, saturating rows, thresholds
on the bounds).

bench-2 and mutants-2
---------------------

A twelfth run, ``+test=corner``, sends a second data set of twelve tiles whose neighbor views are
affine images of the reference, with tile origins spread over the whole image so that every origin
bit of every lane and buffer takes both values, normals that vary in every bit, and views on and one
step past every bound of the vote. All twelve runs pass (``signoff run ... --only lock,design,bench``:
bench 17 of 17 items). The mutant draw::

    PASS  mutants ... 28 of 30 caught (93.3%), control 95%
        note: survivor 12 (all): rtl/dfu_transform_engine.sv:26: bit 44 of 'sum >>> sum_shift' stuck at 1
        note: survivor 19 (all): rtl/dfu_fill_distribution.sv:80: lane 0 fill_data[87] stuck at 0
        note: survivor 99 (control): rtl/dfu_delay.sv:17: divider valid delay reset value inverted

Survivor 12 needs a row-0 value of a lane's back projection between -2^44-2^31 and -2^44-1: in the
forward row such a value already puts the view outside the tile. Catching it needs a second
configuration loaded between tile groups, which the bench does not have yet. Survivor 19 was not
analysed further in this run.

mutants-3 (commit 868d9af)
--------------------------

After the point unit gained its own whole-pixel conversion and the fill registers and output slices
moved behind clock gates, ``signoff run signoff/dfu.toml --only mutants`` caught 29 of 30 (96.7%) and
19 of 20 in control (95%). The survivors are the engine's negative saturation compare (bit 44 of
``sum >>> sum_shift`` stuck at 1, as in mutants-2) and the divider's valid-delay reset value. A fault
in the new output slice (``head_free`` stuck at 0) was caught. This draw ran before a last type rename
in the point unit, which was checked with the design and bench checks only.

The lane's own sign-off run draws its mutants from the same RTL with its own seed: 26 of 30 (86.7%)
and 17 of 20 in control (85%), both at the bar. Its survivors include the bank address enable
(``write_buffer[buffer] || reading`` stuck at 1 under reset) and are listed in that run's log.

Four-state reset and scan flush
-------------------------------

``tests/reset/run_reset.py`` converts the RTL with slang and Yosys, simulates it in Icarus from an
unknown state and reports RESET PASS (1,406 samples after reset, STATUS reads 0xA0). With the APB
slave's PSLVERR reset removed it fails (PSLVERR unknown from 80 ns), and with both resets released
after 3 ns it fails on PREADY and PSLVERR. ``scripts/scan_flush.py`` on the placed lane netlist passes
on all four chains (2,583 or 2,584 flops, parity alternating), and fails on a copy with one flop's scan
enable tied low (chain 2, first error at cycle 2,582). Its first run on the placed lane found the 23
resized flops that the stitch had left off the chains.

mutants-4 (commit 868d9af RTL, bench of this record's commit)
---------------------------------------------------------------

The draws of the lane and fusion sign-off runs left survivors that better tests could reach. The bench
gained, inside its twelve runs: a check in every run that an offered output beat stays offered and
unchanged until taken; a record offered under ``fused_tready`` low and a full queue released one a
cycle (``backpressure``); two drain requests in successive cycles (``gaps``); a twelfth scene tile
whose pixels repeat so that counts end at 8 to 15 (``fill_timing``); reset values read back after a
core reset and a tile run on them (``apb``); and in ``corner`` a lane's projection row of whole
numbers at shift 0 and a world Z beyond 2^17. ``signoff run ... --only mutants`` on each level:

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - left
   * - lane
     - 26 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 12, 22; control 97, 99, 101
   * - fusion
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - 23
   * - dfu
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 14; control 98

The bench passes all twelve runs (``--only lock,design,bench``, 17 of 17 items) and still measures
2.0 cycles a pixel. The survivors left were traced by reading the RTL and are not observable at the
block's ports, except dfu 14:

* lane 12: the mutated bit appears only when the back-projection quotient saturates, and the operand
  ranges (|u| at most 2^19, depth at most 65,535) keep it within +-8,388,480.
* lane 22: the lane's ``fill_ready`` ignoring reset never matters, since the fill distribution clears
  its lane register a cycle before the lane's reset and offers no beat until a cycle after it ends.
* lane 97 and dfu 98: stray valids from a delay line's wrong reset value leave within about 10 cycles,
  while no pixel arrives before the 64-cycle clear sweep ends.
* lane 99 and 101: a bank enable stuck on adds only reads while idle, whose data nothing takes.
* fusion 23: the top answers matrix reads from the point unit's copy, so fusion's matrix read path
  is not observable.
* dfu 14 (bit 44 of the engine's negative saturation compare) still survives: it changes a result
  only for a back-projection row whose shifted sum lies within 2^31 below -2^44, which needs a
  separate, non-physical lane configuration loaded inside a run. It has no test yet.

bench-3 (commit e8dda13)
------------------------

The APB slave now stops at the fall of ``rst_apb_n`` (its registers reset from the pin, both handshake
outputs gated by it, no request toggle while it is low). ``reset_apb`` gained two cases, and every run
checks ``PREADY`` and ``PSLVERR`` at 0 while the pin is low. Single runs of the new cases (Verilator,
one seed each) on the RTL before and after the change:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of release 1.0
     - mended RTL
   * - ``reset_apb`` (seed 6)
     - BENCH FAIL, 89 errors: a read of 0x328 started at E1 ended with the abandoned read's data
     - BENCH PASS, 40,278 checks, 436 of them on the two outputs during resets
   * - ``reset_apb_abandon`` (seed 12)
     - BENCH FAIL, 30 errors: a write ended 29.9 ns after the fall, before the rise at 85.5 ns
     - BENCH PASS, 23,945 checks
   * - ``reset_apb_write`` (seed 13)
     - BENCH FAIL, 64 errors: lane 2 ``CONF`` reads 0x67 after a write refused as busy, and fused
       records and visibility counts differ from the expected ones
     - BENCH PASS, 16,677 checks

The two cases are also separate ``+test`` names for quick runs, but the sign-off bench takes at most
twelve runs, so they run inside ``reset_apb``. The delayed simulation of the slave and the link's core
end (``tests/reset/run_link_skew.py``, Icarus, 42,060 cases of clock phase, wire delays up to 1000 ps
and fall points) fails on 28,424 cases with the old slave, among them a write performed during the
reset with the ``link_run`` wire 100 ps slower than ``request`` at a phase of 80 ps, and passes every
case with the mended slave; the closest request toggle before ``link_run`` falls is 30 ns.

CI on commit e8dda13 (``.ci/run``, empty HOME and build folder)::

    PASS  bench        17 of 17 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 745 s
            note: survivor 15 (all): rtl/dfu_transform_engine.sv:26: bit 44 of 'sum >>> sum_shift' stuck at 1
            note: survivor 98 (control): rtl/dfu_delay.sv:17: 'stage[index] <= '0' inverted

The mutant draw gives 29 of 30 and 19 of 20, as mutants-4; survivor 15 is mutants-4's dfu 14 under a
new number. The eco top's bench passes 17 of 17 items and the eco lane's 15 of 15.
