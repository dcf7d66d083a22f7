Bundaberg-DFU design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. Each entry below is a fault that they showed with a concrete case, checked
against the plan and the kit's files. DR-13 to DR-16 come from a second review of the plan, and DR-17
to DR-22 from a reading of the closure plan against the first full pass (lane-7, fusion-5, dfu-4). The plan,
and so the specification, carries every fix. The last column names the testbench run, or the layout
check or sign-off run at the level concerned, that shows the fix. Every testbench run named here
passes (run bench-1 in the run records). The floorplan check named for DR-9 and DR-11 passes on the
placed lane (run lane-2); for DR-10 it has run on the first placed fusion partition only. The sign-off
runs named for DR-12 pass at the lane (lane-7) and fusion (fusion-5). The top's sign-off run (dfu-4)
loads each partition with its own run's power as DR-16 requires, and its drop (VDD 6.64%) misses the
top's 1.5% share.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - entry
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The engine does step 1 of a pixel and, an odd number of cycles later (say 31), its step 5.
       With pixels admitted at 0, 2, ... 28 and then at 31, step 1 of the last pixel and step 5 of the
       first need the engine in the same cycle, 18 products on 9 multipliers.
     - high
     - Pixels are admitted only in the first cycle of a fixed slot (two cycles, three with six
       multipliers) counted by a free-running counter.
     - ``+test=gaps``
   * - DR-2
     - Step 5's input (u_n d_n, v_n d_n, d_n, 1) needs two more products that no unit owned. On the
       engine a pixel needs 20 products, three cycles with 9 multipliers, and the rate reads 3.0
       against 2.0.
     - high
     - Two multipliers of the lane's own form the step-5 input, and the divider delivers both
       quotients from one reciprocal.
     - ``+test=workload`` at 2.0 or less, and at 3.0 when built with six multipliers
   * - DR-3
     - The kit's model of the 256x34 SRAM ORs a write into the old word. From an unknown start the
       first fill stays unknown, and the second tile written into a buffer reads back as the OR of
       both tiles.
     - high
     - The project simulates both macros with overwrite models of its own.
     - ``+test=fill_timing`` (complementary tiles through one buffer), gate-level runs from all ones
   * - DR-4
     - The register files have no reset, and clear-on-drain is their only clear. A clean flag reset to
       0 deadlocks tile 0. Reset to 1, the first tiles count on old contents, and a core reset
       mid-tile leaves partial counts.
     - high
     - After every core reset fusion writes 0 to all words of all eight files, and ``ref_tready``
       stays low until that ends.
     - ``+test=reset_core`` (reset mid-tile, then a full drain), gate-level runs from all ones
   * - DR-5
     - The APB toggle pair reset from one side fails. A core reset between the APB side's toggle and
       the core's sample lets the APB side complete a write that never happened. An APB reset alone
       after a transfer makes request and acknowledge differ, and the core performs an access that
       nobody issued.
     - high
     - Both ends are held in reset while either reset is asserted, each side using a synchronized
       copy of the other's reset, and APB answers with an error while the core is in reset.
     - ``+test=reset_crossing``, ``+test=reset_apb``, ``+test=apb``
   * - DR-6
     - A reset of the NoC link clears up to two flits and two credits that the sender never gets back,
       and a release one cycle after the sender's loses its first flit.
     - high
     - The link stages have no reset. Two ``clk_noc`` edges with quiet inputs flush them.
     - ``+test=noc``, the four-state reset simulation
   * - DR-7
     - A core reset while lane 2 has taken 40 of 128 fill beats makes the lane take beat 40 as beat 0
       with its origin, and every later tile is 40 beats out of phase.
     - medium
     - A first-beat flag in ``fill_tuser``. After a core reset a lane drops fill beats until a first
       beat, and the top drops reference beats until a tile start.
     - ``+test=reset_core``
   * - DR-8
     - A 32x32 reference tile does not fit in a 32x32 neighbor tile. With an offset of 10.5 pixels
       either the last column needs neighbor column 32 or the first needs column -1, and 63 of 1,024
       pixels never vote.
     - medium
     - The workload uses 28x28 reference tiles, and the throughput target is stated for tiles whose
       processing time covers the next tile's fill.
     - ``+test=workload`` (edge pixels vote)
   * - DR-9
     - Four 8.93 x 42 um SRAM pairs with pins on the 42 um edge need 168 um along one edge of a
       106 um lane.
     - high
     - Four face-to-face pairs, one per bank, in a 2 x 2 block about 60 x 84 um with escape gaps.
     - floorplan check of the placed lane (macro orientation, pin sides), the placed lane's picture
   * - DR-10
     - A column of four 8.36 x 28 um register files is 112 um in a 90 um fusion core.
     - high
     - Four face-to-face pairs, one per lane, two along the north edge and two along the south, each
       lane's read-modify-write unit in its pair's channel.
     - floorplan check of the placed fusion partition, its picture
   * - DR-11
     - 6,000 um2 in a 105 x 105 um lane core is 54.4%, and taps and a core margin raise it to about
       56%, over the 54% target.
     - medium
     - Each core is sized from its measured cells, taps and macros over the target, and the margin
       is added outside.
     - utilization check at placement of each partition
   * - DR-12
     - With ``test_mode`` at 1 on every clock gate's SE pin, the flow's timer passes no edge through
       the gate, so it sees the registers behind it as unclocked in shift mode and never repairs their
       hold, while sign-off times them at FF.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and only the sign-off
       constraints of each mode set them.
     - sign-off shift-mode hold at FF at every level
   * - DR-13
     - After a core reset the two streams restart on different tiles. The fill, sent lane by lane, is
       halfway through lane 2's tile 5 when the reference is in tile 4. Lanes 0 and 1 lose tile 5,
       lane 2 drops the rest of it, lane 3 takes tile 5, and lanes 0 to 2 take tile 6. The reference
       restarts at tile 5, all four buffers are complete, and tile 5 is checked against tile 6 in
       three lanes from then on.
     - high
     - Tile tags in ``ref_tuser`` and ``fill_tuser``. A reference tile is dropped whole when some lane
       holds a newer tag but not its own, and lane buffers with older tags are released.
     - ``+test=reset_core`` (this sequence)
   * - DR-14
     - With no ordering rule across lanes, the tile cache sends lane 0's tiles 0, 1 and 2 before lane
       1's tile 0. Lane 0's first beat of tile 2 waits for a buffer that only the end of reference
       tile 0 frees, tile 0 waits for lane 1's data behind that beat, and the block deadlocks.
     - high
     - All four lanes' beats of tile t precede any beat of tile t + 1, with free interleaving within
       a tile, checked by an assertion at the fill port.
     - ``+test=fill_order``, the fill-port assertion
   * - DR-15
     - A tile ends only when the next one starts, so after the last tile of a run its counts are
       never drained and software waiting for them waits for ever. Taking an idle period as the end
       would drain early on a pause.
     - high
     - ``ref_tlast`` marks the last pixel of a tile. It travels with the pixel whether or not a view
       agrees, and starts that tile's drain once its record has left the queue.
     - ``+test=workload`` (last tile drained with no tile after it), ``+test=backpressure``
   * - DR-16
     - The top's IR run would load its M8 and M9 mesh with only its own 10,000 cells, leaving out
       119,000 cells and 56 mW of SRAMs. If the top's cells gave 0.5%, the whole current would give
       about 3.3%, while every level passed its own share.
     - high
     - The top's IR run loads each lane and fusion instance at its supply pins with that partition's
       total power from its own power run, cells and macros together.
     - the top's sign-off IR run (dfu-4): the partitions are loaded, and the drop misses its share
   * - DR-17
     - Synthesis already splits nets and names flops before mapping, yet 2,829 of the lane's RTL
       registers reach the netlist with no partner, so a rebuild for kept names would fail ``rtl``
       again. At the top the renaming runs after the passes that merge the four lanes' copies of each
       lane-port register.
     - high
     - The proof's unpaired points showed the cause: delay lines written as unpacked arrays were read
       as memories and widened eight stages to a word, so the flops took the first stage's name.
       Synthesis now maps such arrays to one flop a word before the coarse pass. The lane-port
       registers carry a keep attribute.
     - ``rtl`` on the synthesized, scan-swapped lane (6 of 6 items pass, commit a6c8f52); the
       lane's whole run (lane-11, ``rtl`` 6 of 6, SIGNOFF PASS); the top's recorded run (dfu-13,
       ``rtl`` 7 of 7, SIGNOFF PASS)
   * - DR-18
     - If the top's branches reach the partition pins and the spine's roots at equal delay, the
       spine's registers are clocked about 200 ps before the partition registers they feed, and the
       short spine-to-partition paths miss hold at FF.
     - high
     - Every register of every level is budgeted to one latency, each partition's pin earlier by its
       own insertion delay, and each branch and gated slice is set by whole delay buffers (Top clock
       in the specification).
     - the top's tree stage (dfu-11: 84 items within 758.3 to 786.9 ps of 769.4 ps at SS on the
       placed top); the top's recorded run (dfu-14: ``slack`` and ``clocks`` pass, port skew at most
       44.1 ps, hold at least +7.2 ps); flat timing on dfu-14 passes (hold +4.2 ps at FF, +5.3 ps at
       SS; dfu-13 missed hold only flat by 18.5 ps at FF at the crossings out of fusion)
   * - DR-19
     - The check draws each partition pin's share of current at the pin's centre, so 3.2 mA runs
       3.2 um along a 0.12 um M5 pin before its first via, and the top reads 6.64% against 1.5%.
     - high
     - The top's grid stage puts bands over the partitions' supply pins with via arrays at legal
       pitch, and loads each instance with its own run's power.
     - the top's ``ir`` (dfu-14: VDD 0.94%, VSS 0.90%), ``drc`` (dfu-14: 0 judged markers)
       and the IR split (dfu-14: VDD 1.450%, VSS 1.392%)
   * - DR-20
     - Keeping top wires out of a routing halo blocks M1 to M4 at a lane's edge, so no M4 pin would
       have an access point.
     - high
     - Each abstract blocks the whole outline on the partition's layers, as the layout may use it to
       the edge, and the placement halo (six rows) covers the strip under a lane's lower edge where
       two top cells were wired into the lane in dfu-4. Routing stays free beside the pin edges.
     - the top's ``lvs`` and ``routing`` (pass in dfu-11, dfu-12, dfu-13 and dfu-14)
   * - DR-21
     - Copying the eco edge guard's changed registers' whole fan-in cones duplicates the unchanged
       interpolation sum and spread subtraction, a few hundred cells against 300 a lane, and removing
       the dead nearest-sample flops breaks the frozen tree and the scan chains.
     - high
     - The patch cuts the new cones at nets the base netlist already has, proved equal. Dead flops
       stay, or are listed with their reason under the frozen check's exceptions with their chains
       bridged.
     - the eco lane's ``frozen``, ``equiv``, ``rtl`` and cell-count goal, and the scan flush: all pass
       in lane-eco-2 (SIGNOFF PASS; 5 gates and one flop, 17 cuts proved, 7 cells added, 0 moved)
   * - DR-22
     - Rerouting only the changed nets stopped the router in lane-5 on a scan input beside a new hold
       buffer (DRT-1231), and a plain detailed route costs about the same however small the change.
     - medium
     - The closure keeps routing again the nets of every cell within 1 um of one that is new,
       resized or moved (the cells on a changed net alone swept in 29,314 nets and three clock roots
       in lane-9, whose incremental global route stopped with GRT-0228), and the build time is won by
       pinned thread counts chosen with the memory (routing stages on twelve threads, one at a time),
       partitions built side by side, and fusion's strap pairs laid at the floorplan.
     - lane-10 and lane-11 (13,634 and 133 nets routed again, no DRT-1231, 0 violations); fusion-7;
       a clean ``make signoff`` not run as one timed build: from the stage times of the signed-off
       runs it comes to about 12.5 to 14 hours against 6 (runs record "Build time"), open. Of the
       three measured attempts, partitions routed side by side at six threads each ran 2.4 times
       slower a level on almost the memory of twelve threads (rejected); light reports between rounds
       and the top's sign-off runs at 12 jobs, one at a time, are in the flow
