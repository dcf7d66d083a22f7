Build time
==========

The specification's closure plan asks for a clean ``make signoff`` under 6 hours on this machine (15
cores, 47 GB). A clean ``make signoff`` has not been run as one timed build: the stages below were
timed one by one in the runs that made the signed-off databases (lane-10 and lane-11, fusion-6 and
fusion-7, dfu-11 to dfu-14), in several sessions. The sum along the build's critical path is an
estimate from those times, not a measurement; a clean build started on commit 90ad1cb had reached the
partitions' closures, with every database the same as the signed-off runs', when it was left running
(section "Clean build, first part"). Three attempts on its causes were measured (section
"Attempts"); two are in the flow, and with them the estimate stands at about 12.5 to 14 hours, so the
target is open. Without them, and with the two top sign-off runs one after the other (two side by side
do not fit in the memory), it was about 15 to 16.5 hours; the earlier figure of 13 to 15 hours took
those two runs side by side.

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
   * - ``signoff run`` at 12 jobs, nothing else running
     - not run
     - not run
     - 1 h 00 min (247 min of checks; ``drc`` 60 min), at most 29 GB in use
     - dfu-14 trial run (Attempts)

The eco lane's layout stage and final report take a few minutes and its sign-off about 1 h (284
minutes of checks); the eco top's GDS about 1 minute and its sign-off run about 2 h 15 min at 5 jobs
(575 minutes of checks). The eco lane's work runs beside the top's; the eco top's sign-off is on the
critical path after the base top's, since two top runs side by side took more than 47 GB (the kernel
stopped one in its routing check, dfu-14 release runs).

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
  (about 3.5 h with their reports and the flat hold tables): about 6.5 to 7 h, of which the seven
  intermediate reports (rounds 1 to 7) took about 41 minutes. With the light reports of attempt 2,
  about 6 to 6.5 h.
- The top's and the eco top's sign-off runs, one after the other: about 4.2 h at 5 jobs, about 2 h at
  12 jobs (attempt 3; the eco top's run at 12 jobs not measured, taken as the base top's), then the own
  checks that need them (flat timing about 8 min, scan flushes about 20 min, IR split): about 2.5 h.

Sum: about 12.5 to 14 hours with attempts 2 and 3 in the flow (15 to 16.5 hours without them), more
than twice the target.

Attempts
--------

1. Partitions' detailed routing side by side. The lane and fusion were routed at the same time on six
   threads each, from the global-route databases of the signed-off runs (scratch run of 2026-12-26,
   19:33 to 20:04 UTC, stopped after the lane's first iteration). The lane's pin access took 4 min 9 s
   (1 min 55 s on twelve threads alone) and its iteration 0 took 19 min 27 s (7 min 58 s alone), with
   the same 20,261 violations; its peak was 22.2 GB against 23.1 GB alone, and fusion held 17 GB, so
   available memory fell from 46 GB to 7 GB. The router's memory hardly falls with its threads, and each
   level ran about 2.4 times slower, so the pair would take longer than the two runs one after the other
   on twelve threads (35 and 72 minutes), and leave no memory for the top's placement beside them.
   Not adopted: routing stays one level at a time under the lock.
2. Light reports between the closure's rounds. A round that a later round reads needs ORFS's database,
   netlist, constraints and extraction, not its drop analysis or GDS. ORFS's final report with its
   supply lists emptied and without the GDS, on the input of the top's seventh round (scratch run of
   2026-12-26), wrote the same ODB, netlist, DEF and constraints to the byte, and the same extraction
   apart from its date line, in 68 s against 327 s for the whole report and 22 s for the GDS. The
   Makefile uses it for round 1 of every level and for the top's rounds 2 to 7 (``closure_round``);
   since the files are the same, the signed-off results stand. Gain: about 33 minutes on the top's
   path (seven reports), a few minutes on each partition's.
3. The top's sign-off runs on more jobs, one at a time. ``signoff run signoff/dfu.toml -j 12`` on
   dfu-14, with nothing else running, took 1 h 00 min against 2 h 01 min at 5 jobs (release run), with
   SIGNOFF PASS on 30 checks, the figures and DRC markers of the release run, and ``record`` passing
   (excerpt ``excerpts/dfu-14_signoff_j12.txt``). ``drc`` went from 121 to 60 minutes, and at most about
   29 GB of the machine's memory was in use (18 GB available at the lowest; the largest process 21.3
   GB). The Makefile gives the two top runs 12 jobs (``TOP_SIGNOFF_JOBS``), and every sign-off run
   holds one lock (``build/.signoff.lock``), so that ``make -j`` never starts two top runs side by
   side; one rule a level now runs the command, where a clean ``make -j signoff`` could start fusion's
   run twice into one folder. Gain: about 2.2 hours over both top runs.

Still open, and why: what remains is the top's seven fix rounds (about 3.5 hours, each with a detailed
routing start on the whole top, about 15 minutes before its first net), and detailed routing one level
at a time (23 to 30 GB each). Running the top's fixes in two or three rounds (the clock trim, the input
chain bypasses and the flat hold buffers were each found on the round before's result) is a new top
closure and two new top sign-off runs, about 6 hours of machine time, and was not tried; a session is
8 hours. Next would be that rebuild, with the rounds' fixes decided together on one extraction, and a
clean ``make -j signoff`` timed across it.

Clean build, first part
-----------------------

A clean ``make -j 3 signoff`` started at 21:21:24 UTC on 2026-12-26 in a scratch checkout of commit
90ad1cb with an empty build folder (a first try on ba8137c stopped at once: the Makefile had no rule
for the closed top's DEF that the eco top reads, fixed in 90ad1cb). CI ran beside it from 21:23 to
21:49. Its stage ends, from the write times of each stage's database and ORFS's logs, as read at 00:56
UTC while fusion's closure ran:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - stage done
     - lane
     - fusion
     - top
   * - synthesis
     - 21:26:21
     - 21:23:38
     - 21:22:26
   * - floorplan with grid
     - 21:27:10
     - 21:25:38
     - 21:44:29 (after the lane's placed views)
   * - placement
     - 21:37:25
     - 21:31:34
     - 22:00:55
   * - clock tree
     - 21:39:27
     - 21:33:30
     - waits for the partitions' routed views
   * - global route
     - 21:52:45
     - 21:40:38
     -
   * - detailed route, twelve threads
     - 23:43:44 (37 min 45 s, 27.0 GB peak, after 73 minutes' wait for the lock)
     - 23:05:49 (85 min 0 s, 24.4 GB peak, beside CI and the top's placement)
     -
   * - final report and GDS
     - 23:47:21
     - 23:09:01
     -
   * - closure
     - waits for the lock
     - running from 23:43, in detailed routing at 00:56 (73 minutes; 98 in the rebuild of the session
       before, beside a top sign-off run)
     -

Every database so far is the same to the byte as the signed-off runs' (synthesized netlists of all
three levels; the partitions' floorplans, placements, trees, global and detailed routes and final
databases, netlists, DEFs and constraints; the top's floorplan and placement), so the build is on
course to rebuild lane-11, fusion-7 and, from their routed views, dfu-14. Available memory stayed at
20 GB or more. The partitions reached their routed databases 2 h 26 min after the start, against
about 2 h 10 min in the estimate, fusion's routing being slower beside the other work. The build was
left running at the end of the session and is not finished; the rest of its times are not measured.

Clean build, second attempt
---------------------------

The build folder of that attempt was not kept, so a clean build was started again on commit e8dda13
(the APB reset mend, whose top is a new layout) from an empty build folder: ``make -j 3
lane-closure fusion-closure dfu-place`` at 08:30 UTC on 2026-12-27, stopped once and started again at
08:59 (the top's placement and the partitions' routing began again; the lane's placement and tree
were kept). CI ran beside it from 08:57 to 09:34 and a gate-level run of the placed top from 09:44 to
09:55. Stage ends:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - stage done
     - lane
     - fusion
     - top
   * - synthesis
     - 08:31:12
     - 08:29:47
     - 08:35:59
   * - floorplan with grid
     - 08:32:06
     - 08:30:41
     - 08:56:00
   * - placement
     - 08:47:54
     - 08:41:30
     - 09:28:40
   * - clock tree
     - 08:50:24
     - 08:43:54
     - waits for the partitions' closed databases
   * - global route
     - 09:21:12 (beside CI)
     - 08:53:29
     -
   * - detailed route, twelve threads
     - 11:22:12 (43 min 6 s, 26.4 GB peak, after fusion's)
     - 10:38:49 (1 h 39 min 20 s, 24.2 GB peak, beside CI and the gate-level run)
     -
   * - final report and GDS
     - 11:26:20
     - 10:42:11
     -
   * - closure
     - after fusion's, under the lock
     - 13:03 (1 h 41 min, alone)
     -

Fusion's closure took 101 minutes with nothing else running, more than the 40 to 98 minutes of the
estimate, and its detailed routing 99 minutes beside CI against 72 alone, so the partitions' path is
about 5 hours, not 4 to 5.
