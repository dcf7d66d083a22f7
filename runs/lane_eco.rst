Lane ECO
========

lane-eco-1 (eco RTL of commit b6617d8, on the rebuilt base lane's closed database)
-----------------------------------------------------------------------------------

The ECO stage ran on a copy of the base lane's closed database (``make lane-eco``). The eco RTL was
synthesized with the base lane's settings, and ``flow/eco/patch.py`` paired 10,283 of the base's 10,333
registers with the eco netlist's. It cut the changed cones at 17 base nets proved equal, so the patch
is five gates (a NOR, an inverter, an AND and two tie cells) and one flop, the usable flag, with 64
pins of base gates moved onto other nets. The interpolation sum and the spread subtraction stay as
placed. The 50 base registers left without a partner (``near_x``, ``near_y`` and the three
nearest-sample stages) stay in place and on their chains. The valid flop takes its eco name
(``output_valid``)::

    patch: 5 gates, 1 flops (u_gather/u_edge_guard.usable$_DFF_P_), 64 pins rewired, 17 cuts proved
    eco: u_gather/u_edge_guard.usable$_DFF_P_ on clock leaf clknet_leaf_74_clk_core_regs
    eco: u_gather/u_edge_guard.usable$_DFF_P_ on chain 2 ahead of u_back_input.u_multiply_v.sum_row\[20\]$_DFF_P_
    eco: 6 cells added, 0 moved
    eco: 50 nets changed, 1327 routed again

Scan flush
~~~~~~~~~~

The first form of the stage gave a netlist whose four chains all shifted correctly, yet the flush
failed on the chain list::

    0   2583   0   odd   5234   0  clk_core  pass
    FAIL chain 0: the netlist has 2583 flops, scan_chains.txt lists 2583, first difference at stage 0

The stage had edited ``build/lane/scan_chains.txt``, which the base's place stage writes. A new place
run had rewritten that file while the closed database the ECO read was still that of the earlier
run, so its chains began at ``hold_data[238]`` where the database's began at ``hold_data[253]``. The
ECO stage now traces each chain in the base database, from its scan output back through the buffers
of the shift path, inserts the new flop in that list, and writes ``build/eco/lane/scan_chains.txt``.
The list traced from the base database alone matches the base netlist (flush PASS on 4 chains and
10,333 flops). The new flop joins its chain beside a flop of its own clock leaf, so that both shift
paths keep the skew that the stitch planned.

Sign-off checks
~~~~~~~~~~~~~~~

Each check was run alone (``signoff run signoff/lane_eco.toml --only CHECK``), goals with frozen and
placement, whose figures it reads. The base lane's own figures are those of its sign-off run on the
database that the ECO started from.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - check
     - result
     - figures
   * - frozen
     - PASS
     - 7 of 7 items; one placement and three clock-tree changes excepted (the new flop, and the valid
       flop under its eco name)
   * - equiv
     - PASS
     - against the eco netlist, with ``scan_en`` and ``test_mode`` at 0
   * - rtl
     - PASS
     - against the eco RTL
   * - goals
     - PASS
     - eco_cells 7 (cells_added 7, cells_moved 0, cells_removed 1 by the rename), 1,117 nets rerouted
   * - placement
     - PASS
     - utilization 55.06%, cell area 10,290 um2
   * - routing
     - PASS
     - wire length 416,930 um, 0 markers from the detailed router
   * - slack
     - FAIL
     - setup +64.5 ps at SS; hold -3.6 ps at FF on one shift path, ``p_matrix[85]`` to
       ``reproj_threshold[0]/SI``, between two configuration gates' branches (the base: -2.7 ps on the
       same path)
   * - clocks
     - PASS
     - 10 of 10 items
   * - electrical
     - FAIL
     - slew at FF on 16 pins up to 0.3518 ns against 0.32, in ``u_engine`` (the base: the same 16 pins,
       0.3518 ns)
   * - lvs
     - PASS
     - 7 of 7 items
   * - drc
     - PASS
     - 3 of 3 items; the deck ran on 58 of the 289 windows, and 16,902 markers lie in the 12 rules
       that stock blocks break too

The scan flush on the result (``make scan-flush-eco``) passes::

    chain  flops inverters parity compared errors  clock  result
        0   2583         0    odd     5234      0  clk_core  pass
        1   2583         0    odd     5234      0  clk_core  pass
        2   2584         0   even     5233      0  clk_core  pass
        3   2584         0   even     5233      0  clk_core  pass
    SCAN FLUSH PASS

Both failures come with the base database. The slew misses lie in the transform engine, which the
patch does not reach. The hold miss is on a path between two configuration registers whose capture
branch the base's closure delayed by three buffers. The ECO reads it 0.9 ps worse than the base did,
and the cause of that difference was not traced. The stage does no timing repair, so both stay until
the base lane is closed without them and the stage runs again. The whole sign-off run (bench, gate
simulation, power, drop and the rest) was not made on this result.

lane-eco-2 (the same stage on the signed-off base lane, lane-11)
----------------------------------------------------------------

``make lane-eco`` ran the stage on lane-11's closed database, with the routing-again sweep now taken
from ``flow/reroute.tcl`` (each cell on a changed net counts as changed). The patch is the same (5
gates and the usable flop, 64 pins rewired, 17 cuts proved); the usable flop went on the clock leaf
``clknet_leaf_74_clk_core_regs`` and into chain 2; 1,327 nets were routed again, with no pin-access
stop and an empty violation report. ``make scan-flush-eco`` passes (4 chains). Its whole sign-off
run (``make build/signoff/lane_eco/report.json``, ``signoff run signoff/lane_eco.toml --record``)::

    SIGNOFF PASS lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lane-11 (base)
     - lane-eco-2
   * - cells added / moved / removed / resized (frozen against the base)
     - n/a
     - 7 / 0 / 1 / 0, eco_cells 7 against 300
   * - nets routed again (sign-off's count)
     - n/a
     - 1,089
   * - setup / hold, worst over modes and corners
     - +66.0 / +6.3 ps
     - +63.1 / +6.2 ps
   * - port skew / clock skew / insertion at SS
     - 41.7 / 58.9 / 335.4 ps
     - 41.5 / 58.4 / 336.0 ps
   * - static IR drop, utilization
     - 0.49%, 55.05%
     - 0.49%, 55.06%
   * - mutants caught (on the eco RTL)
     - 93.3%, 85.0% control
     - 93.3%, 85.0% control

``frozen`` passes with one placement change and three clock-tree changes taken by its exceptions (the
new usable flop on an existing leaf, and the valid flop under its eco name); ``equiv`` against the
eco synthesis and ``rtl`` against the eco RTL pass. The removed cell is the base's valid flop under
its old name. The 50 nearest-sample flops that the change leaves unread stay clocked and on their
chains.

lane-eco-2 rebuilt from an empty build folder, signed off on the APB reset mend
------------------------------------------------------------------------------

The clean build of commit e8dda13 laid the eco patch again into the rebuilt lane (the base lane's
closed database equals lane-11's, ``runs/lane.rst``). ``make signoff`` ran ``signoff run
signoff/lane_eco.toml -j 4 --record`` on it and on the mended RTL in 34 minutes, beside the top's
detailed routing on twelve threads: **SIGNOFF PASS, 29 checks**, and ``runs/signoff.csv`` came out
unchanged (7 cells added, setup +63.1 ps, hold +6.2 ps, 10,291 um2 of cells, 65.168 mW). An earlier
run of the same stage, at commit 4f674e0, was stopped by the end of a session in its ``drc`` check.
