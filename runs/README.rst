Runs
====

Each row is one flow or sign-off run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the clock uncertainty, on placement parasitics and ideal clocks, before any
timing repair; hold is at the fast corner before hold repair. Overflow is the global placer's routing
estimate (GPL-0041, share of overflowed tiles). Cells are those of synthesis (files.synth), area is the
placed standard-cell area. The commit is the one whose RTL the run used. No run has reached the clock tree, routing or DRC, so those columns are
empty.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 9 9 8 10 6 10 16

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - lane-1
     - 37d1e24
     - placed
     - -71.5
     - -2,876
     - -21.0
     - 0 tiles
     - n/a
     - 92,808
     - 14,706
   * - lane-2
     - b00049d
     - placed
     - +149.8
     - 0
     - -21.2
     - 9.4%
     - n/a
     - 67,513
     - 12,246
   * - fusion-1
     - 37d1e24
     - placed
     - +36.6
     - 0
     - -6.7
     - not read
     - n/a
     - 91,157
     - about 11,300
   * - fusion-2
     - b00049d
     - placed
     - +140.7
     - 0
     - -7.5
     - 0.18%
     - n/a
     - 52,323
     - 9,001
   * - dfu-1
     - b00049d
     - placed
     - -126.7
     - -1,230
     - -4.0
     - 11.7%
     - n/a
     - 36,516
     - 148,026 (die)
   * - bench-1
     - b00049d
     - RTL bench
     - 11 of 11 runs pass, cycles_per_pixel 2.0
     -
     -
     -
     -
     -
     -
   * - mutants-1
     - b00049d
     - RTL mutants
     - 25 of 30 caught (83.3%), control 19 of 20 (95%)
     -
     -
     -
     -
     -
     -
   * - bench-2
     - c7db5a3
     - RTL bench
     - 12 of 12 runs pass
     -
     -
     -
     -
     -
     -
   * - mutants-2
     - c7db5a3
     - RTL mutants
     - 28 of 30 caught (93.3%), control 19 of 20 (95%)
     -
     -
     -
     -
     -
     -

Records: `lane placement <lane.rst>`_, `fusion placement <fusion.rst>`_, `top placement <dfu.rst>`_,
`bench and mutants <function.rst>`_. Layout pictures of the placed levels are in ``images/``.
