Build time
==========

The specification's closure plan asks for a clean ``make signoff`` under 6 hours on this machine (15
cores, 47 GB). A clean ``make signoff`` has not been run as one timed build: the stages below were
timed one by one in the runs that made the signed-off databases (lane-10 and lane-11, fusion-6 and
fusion-7, dfu-11 to dfu-14), in several sessions. The sum along the build's critical path is an
estimate from those times, not a measurement, and it stands at about 13 to 15 hours, so the target is open.

Sources: ORFS's logs (``Elapsed time`` and ``Peak memory`` lines of ``4_1_cts``, ``5_1_grt``,
``5_2_route``, ``6_report``), the write times of each stage's database for the project's own OpenROAD
stages (floorplan to detailed placement), the run records (``lane.rst``, ``fusion.rst``, ``dfu.rst``)
for the closure stages, and each sign-off run's ``report.json`` (seconds per check).

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - stage
     - lane
     - fusion
     - top
     - source
   * - synthesis
     - 2.6 min
     - 1.5 min
     - 1.1 min
     - ORFS logs
   * - floorplan, macros, pins, taps, grid
     - 0.5 min
     - 0.5 min
     - 6.5 min
     - database write times
   * - global and detailed placement, scan stitch
     - 8.9 min
     - 4.8 min
     - 16.1 min
     - database write times
   * - clock tree with its repair
     - 1.2 min
     - 1.2 min
     - 8.0 min
     - ORFS logs
   * - global route with repair
     - 8.5 min
     - 5.7 min
     - 25.9 min
     - ORFS logs
   * - detailed route, twelve threads
     - 34.5 min, 25 GB peak
     - 72.1 min, 23 GB peak
     - 46.1 min, 30 GB peak
     - ORFS logs
   * - final report, netlist, extraction, GDS
     - 3.5 min
     - 2.5 min
     - 7.2 min
     - database write times
   * - closure (repair on the routed database)
     - 39 min (58 min at low priority beside a top sign-off run, in the rebuild of this session)
     - 98 min at low priority beside a top sign-off run (rebuild of this session); alone not recorded
     - 45 min
     - lane-10, dfu-11 records; the partitions' rebuilds (lane and fusion records)
   * - residual fix rounds and their final reports
     - about 20 min (one round)
     - about 5 min (one round, nothing to repair)
     - 33 min for the first round, then six rounds of 10 to 47 min, each with an 8 min final report
     - lane-11, fusion-7, dfu-11 to dfu-14 records
   * - timing views of the partitions (three corners)
     - 1.8 min
     - 3.5 min
     - not applicable
     - database write times
   * - ``signoff run --record``, 5 cores
     - about 1 h (275 min of checks)
     - about 50 min (229 min of checks)
     - about 130 min (555 min of checks; ``drc`` 130 min)
     - report.json of lane-11, fusion-7, dfu-14

The eco lane's layout stage and final report take a few minutes and its sign-off about 1 h (284
minutes of checks); the eco top's GDS about 1 minute and its sign-off run about 2 h 15 min (575
minutes of checks). Both run beside the
top's work, off the critical path except the eco top's sign-off, which can run beside the base top's.

Critical path
-------------

Every detailed routing, closure and fix round holds one lock (``build/.detailed_route.lock``), since
one detailed routing on twelve threads takes 23 to 30 GB and two do not fit in 47 GB beside anything
else. The top's floorplan and placement read the partitions' placed views and run beside the
partitions' routing; the top's clock tree reads their routed views, so it waits for both partitions'
closures.

- Partitions to their routed views, routing serialised: about 25 min to the lane's global route, then
  detailed routing of the lane (35 min) and fusion (72 min), the lane's closure (39 min) and fusion's
  (40 to 98 min), and the two residual fix rounds (about 25 min): about 4 to 5 h.
- The top from its clock tree to its closed database: clock tree, global and detailed route and final
  report (87 min), closure (45 min), the first fix round and its report (41 min), six more rounds
  (about 3.5 h with their reports and the flat hold tables): about 6.5 to 7 h.
- The top's and the eco top's sign-off runs side by side (about 2.2 h), then the own checks that need
  them (flat timing about 8 min, scan flushes about 20 min, IR split): about 2.5 h.

Sum: about 13 to 15 hours, more than twice the target.

What would cut it, not tried
----------------------------

- Fewer top fix rounds. Each round pays a detailed routing start on the whole top (about 15 minutes
  before its first net) and an ORFS final report (8 minutes). The seven rounds were added one by one as
  causes were found (clock trim, input chain bypasses, flat hold); a clean build can run their fixes in
  two or three rounds, which is a new closure and a new sign-off of the top.
- The round's extraction alone in place of ORFS's whole final report between rounds.
- Two detailed routings side by side at six threads each, if their peak memory falls with the thread
  count; not measured.
- Sign-off's ``drc`` check is 130 of the top run's 555 check minutes; more cores for the top's run
  (``-j``) where the partitions' runs are already done.
