Runs
====

Each row is one flow or sign-off run that decided something. For placed runs, slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the clock uncertainty, on placement parasitics and ideal
clocks, before timing repair, and hold is at the fast corner before hold repair. For routed runs the
figures are the sign-off command's, on its own extraction, worst over modes and corners. Overflow is
the global placer's estimate (share of overflowed tiles) for placed runs and the global router's for
routed ones. DRC is the detailed router's count, or the sign-off deck's judged markers where a
sign-off run was made. Cells are those of synthesis, area the placed standard-cell area. The commit is
the one whose RTL the run used; the flow is that of the commit that added the row.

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
   * - lane-3
     - 868d9af
     - routed, sign-off
     - +19.6
     - 0
     - -0.6
     - 0
     - 0
     - 67,505
     - 10,520
   * - lane-4
     - 868d9af
     - closure, sign-off
     - +45.8
     - 0
     - -2.8
     - 0
     - 0
     - 67,505
     - 10,523
   * - lane-5
     - 868d9af
     - closure, partial sign-off
     - +44.8
     - 0
     - +5.2
     - 0
     - 0 (router)
     - 67,505
     - not read
   * - lane-6
     - 868d9af
     - whole sign-off on lane-5
     - +44.8
     - 0
     - +5.2
     - 0
     - 0
     - 67,505
     - 10,583
   * - fusion-3
     - 868d9af
     - routed
     - met at global route
     - 0
     - met at global route
     - 0
     - 0 (router)
     - 52,323
     - not read
   * - dfu-2
     - 868d9af
     - placed
     - -15.6
     - -41.8
     - not read
     - 1.04 (weighted)
     - n/a
     - 27,980
     - 128,434 (die, cells and blocks)
   * - dfu-4
     - 868d9af
     - closed, sign-off
     - -49.6
     - -170
     - -29.1
     - 0 (router)
     - 5,950 grid markers
     - 27,975
     - 6,042 (cells of its own)
   * - lane-10
     - 868d9af
     - closed, sign-off
     - +65.0
     - 0
     - -2.7
     - 0 (router)
     - 0 judged
     - 67,575
     - 10,290
   * - lane-11
     - 868d9af
     - residual fixes, sign-off (PASS)
     - +66.0
     - 0
     - +6.3
     - 0 (router)
     - 0 judged
     - 67,575
     - 10,290
   * - fusion-6
     - 868d9af
     - closed, sign-off
     - +18.5
     - 0
     - +5.8
     - 0 (router)
     - 0 judged
     - 52,198
     - 8,173
   * - fusion-7
     - 868d9af
     - closed again, residual fixes, sign-off (PASS)
     - +24.6
     - 0
     - +5.4
     - 0 (router)
     - 0 judged
     - 52,198
     - 8,163
   * - lane-eco-1
     - b6617d8
     - ECO on the closed lane, sign-off checks
     - +64.5
     - 0
     - -3.6
     - 0 (router)
     - 0 judged
     - 7 added
     - 10,290
   * - lane-eco-2
     - b6617d8
     - ECO on the signed-off lane, sign-off (PASS)
     - +63.1
     - 0
     - +6.2
     - 0 (router)
     - 0 judged
     - 7 added
     - 10,291
   * - dfu-8
     - 868d9af
     - routed, partial sign-off
     - -70.9
     - -1,356
     - -149.3
     - 0 (router)
     - not reached
     - 29,232
     - n/a
   * - dfu-11
     - 868d9af
     - closed, sign-off (eco top run on its layout)
     - -65.5
     - -215
     - -15.3
     - 0 (router)
     - 0 judged markers
     - 29,232
     - 6,641 (cells of its own)
   * - dfu-12
     - 868d9af
     - closed, sign-off (eco top run on its layout)
     - -26.6
     - -224
     - +0.1
     - 0 (router)
     - 0 judged markers
     - 29,232
     - 6,660 (cells of its own)
   * - dfu-13
     - 868d9af
     - closed, sign-off
     - +1.1
     - 0
     - +3.2
     - 0 (router)
     - 0 judged markers
     - 29,232
     - 6,677 (cells of its own)
   * - dfu-14
     - 868d9af
     - closed, sign-off
     - +9.0
     - 0
     - +7.2
     - 0 (router)
     - 0 judged markers
     - 29,232
     - 6,699 (cells of its own)
   * - dfu-15
     - e8dda13
     - seventh placement, routed, after all 7 residual fix rounds (not closed, not signed off;
       ORFS's extraction read at SS and FF in a scratch session, not the sign-off command's; after the
       fifth: -36.8 ps, TNS -91.6 ps, hold +6.5 ps)
     - -60.8
     - -132.9
     - +5.8
     - 0 (router)
     - 0 (router)
     - 29,239
     - not read
   * - dfu-16
     - 0857a26
     - routed, before the closure (pin plan, fill crossing buffers, thinned grid stacks, M6 and M7
       kept whole in the global route, clk_noc leaves; 290 of 308 fill inputs across lane 1;
       ORFS's extraction read at SS and FF in a scratch session; the placed stage read 0 and 0)
     - -13.6
     - -28.1
     - -18.1
     - 0
     - 0 (router)
     - 29,239
     - not read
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
   * - mutants-3
     - 868d9af
     - RTL mutants
     - 29 of 30 caught (96.7%), control 19 of 20 (95%)
     -
     -
     -
     -
     -
     -

Records: `lane <lane.rst>`_, `fusion <fusion.rst>`_, `top <dfu.rst>`_, `lane ECO <lane_eco.rst>`_,
`bench, mutants and own simulations <function.rst>`_, `build time <build_time.rst>`_. Layout pictures are in ``images/``.
``signoff.csv`` holds the figures of the last recorded sign-off run of each level, which the
command's ``record`` check compares.
