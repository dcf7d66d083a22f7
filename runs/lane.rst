Lane placement
==============

lane-1 (commit 37d1e24)
-----------------------

The first synthesis of ``dfu_lane`` gave 92,808 cells against the specification's planned 50,000
(the size check allows 75,000). Each 24 x 24 ``dfu_multiply``, then a sum of 8-bit partial products,
took about 4,400 cells, and the lane has thirteen of them. Placed at 53.9% in a 165.24 um core, the
slow corner missed by 71.5 ps::

    tns max -2876
    wns max -71.5
    Startpoint: u_divider.remainder[62]
    Endpoint:   u_divider.remainder[33]   (about 33 logic levels, arrival 1,026 ps, required 954 ps)

The ten worst paths were all in the divider's restoring recurrence at three quotient bits a stage.

Fix: the multiplier became a radix-4 Booth design with a carry-save tree registered as sum and carry
rows, and the carry-propagate add in its second cycle (2,675 cells for 24 x 24). The divider now
takes two quotient bits a stage (12 cycles in place of 11), and the engine adds its row products in
carry-save form before one carry-propagate add. All eleven bench runs and the lane regression at 9
and 6 multipliers gave the same results bit for bit.

lane-2 (commit b00049d)
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane-1
     - lane-2
   * - cells after synthesis
     - 92,808
     - 67,513
   * - core
     - 165.24 x 165.24 um
     - 151.36 x 151.47 um
   * - utilization (cells, taps, macros)
     - 53.9%
     - 53.4%
   * - setup WNS, SS
     - -71.5 ps
     - +149.8 ps
   * - hold, FF, before repair
     - -21.0 ps
     - -21.2 ps

The worst setup path is now in the engine, ``u_engine/g_unit[2].addend[189]`` to ``sum[54]``, with
149.8 ps to spare. The floorplan check (``scripts/check_floorplan.tcl``) passes every item on this
database and fails keep-outs, pin sides and macros on a copy with one SRAM turned to R0 and one pin
moved to the north edge (``tests/faults/break_lane_floorplan.tcl``). The placement check
(``flow/check_place.tcl``) passes; on its first run it found 28,643 supply pins of buffers added by
placement repair that were not on VDD or VSS, which ``global_connect`` after detailed placement now
fixes.

Open: the global placer's routing estimate shows 9.4% of tiles overflowed (total 470), since the
lane routes only to M5. The congestion map has not been read yet, and the lane should not go to
detailed routing until that is cleared. Scan, clock tree and routing have not been run.
