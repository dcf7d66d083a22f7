Bundaberg-DFU hand-off
======================

Bundaberg-DFU is handed to chip integration as three hardened levels. The view lane ``dfu_lane`` is
placed four times (``u_lane0`` to ``u_lane3``), the fusion partition ``dfu_fusion`` once
(``u_fusion``), and the top ``dfu_top`` holds them and its own datapath in the spine between them.
The ``eco`` revision of the lane and the top is handed off beside the base revision.

Dimensions without a run are those that the floorplan scripts set, and measured figures name their
run. Runs lane-6, fusion-4 and dfu-4 were made on the databases from before the partitions were
rebuilt, and the rebuilt levels have no recorded figures yet.

Hand-off views
--------------

``make views`` builds one folder for each level under ``build/handoff``: ``lane``, ``fusion`` and
``dfu``, and ``lane_eco`` and ``dfu_eco`` once the eco databases have been built. Each folder is
rebuilt when the database, run or file that it is taken from changes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``MODULE.gds``, ``MODULE.v``, ``MODULE.def``
     - layout, final netlist and DEF of the closed database
   * - ``MODULE.lef``
     - abstract. A partition's abstract blocks every layer that the partition uses over its whole
       outline and has its signal pins at the outline. The top's abstract blocks M1 to M9 over the
       die, and its supply pins are its M9 straps. The eco lane has the base lane's abstract, since
       its outline and pins are frozen.
   * - ``MODULE_SS.lib``, ``MODULE_TT.lib``, ``MODULE_FF.lib``
     - timing view at each corner, written by ``write_timing_model`` from the routed database with
       propagated clocks, one corner a session. A partition hands off the views that the top was
       built and signed off against, and the top's views are written with them.
   * - ``MODULE_SS.spef``, ``MODULE_TT.spef``, ``MODULE_FF.spef``
     - the sign-off command's extraction at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_flow.sdc``
     - constraints of the functional and scan shift modes. The functional mode's file reads the
       flow's file from its own folder.
   * - ``report.json``, ``signoff.log``
     - the level's sign-off report and log, whatever the verdict

The top's abstract and timing views, and the eco lane's timing views, are written by
``flow/handoff.tcl``. From the lane's routed database it writes SS and TT views identical to those
of ``flow/abstract.tcl``.

Floorplan
---------

The top is a 3 x 3 arrangement around a vertical spine. The west column holds lane 0 (north),
fusion and lane 1 (south), and the east column holds lane 2, the APB region and lane 3. The west
lanes are R0 and the east lanes MY, so every lane's pin edge faces the spine. Each partition stands
on the 2.16 um grid, the common multiple of the row height and the M4 pitch, so its pins meet the
top's tracks.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - figure
     - setting
     - measured (dfu-2 floorplan check, dfu-4 database)
   * - die
     -
     - 401.76 x 511.92 um
   * - lane outline
     - fixed at RTL freeze
     - 160.27 x 160.38 um
   * - fusion outline
     - fixed at RTL freeze
     - 141.80 x 142.02 um
   * - channel between lane 1 and fusion
     - 10.8 um, at most 12 um
     - 10.26 um
   * - channel between fusion and lane 0
     - 10.8 um, at most 12 um
     - 11.34 um
   * - spine
     - 54 um
     - 55.30 um
   * - band inside the die edge
     - 10.8 um and the 2.16 um core margin
     - 12.96 um (west, south, east), 14.58 um (north)
   * - strip west of fusion, inside the column
     -
     - 18.47 um
   * - APB region
     -
     - 160.27 x 163.62 um

The channels are meant for buffers and routing only. A placement halo of 1.62 um (six rows) around
every partition keeps cells off its edges, because two top cells placed under a lane's lower edge in
dfu-4 were shorted into the lane's own wiring there, so 7.0 and 8.1 um of rows remain in the two
channels. The halo does not block routing, so the partitions' pin edges stay open. In dfu-4 the
channel between lane 1 and fusion held 184 cells (178 buffers and inverters, 6 flops) and the
channel between fusion and lane 0 held 102 (68 buffers and inverters, 34 flops), and neither held
other logic. The top's M1 and M2 rails and M5 straps run in the channels, and its M8 straps above
them.

The spine holds the top's datapath. The reference input and the point unit stand at its centre with
the fill distribution beside them. Each lane's copy of the lane-port registers (215 registers in
dfu-6) is held to the half of the spine next to that lane's pins and level with the lane. The NoC
link's stages stand at the south and north ends, and the ``clk_core`` trunk runs up the middle. The
fusion partition's east edge lines up with the west lanes' pin edges, so its inputs also face the
spine, while its outputs leave through the strip west of it to the west die edge.

Pin access
----------

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 12 10 32

   * - level
     - edge
     - layer
     - pitch
     - pins
     - span
   * - lane
     - east (west on the MY copies)
     - M4
     - 0.144 um
     - 689
     - 99.1 um, centred on the 160.38 um edge
   * - fusion
     - east
     - M4
     - 0.144 um
     - 400
     - 57.5 um, centred
   * - fusion
     - west
     - M4
     - 0.144 um
     - 214
     - 30.7 um, centred

Partition pins stand on every third M4 track, 0.4 x 0.024 um at the outline. From north to south a
lane's edge carries scan, results, buffer status, configuration, clock and reset, pixel broadcast
and fill. The mirrored copies keep the same heights, so every lane meets the same spine tracks.
Fusion's east edge carries, from north to south, the results of lanes 0 and 2, the reference
fields, clock, reset and configuration, the results of lanes 1 and 3, and scan. Its west edge
carries the fused point and visibility streams.

The top's pins stand on every second track of their layer, the fill port's on every sixth:

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 8 48

   * - ports
     - edge
     - layer
     - pins
     - position
   * - ``ref_*``
     - west
     - M6
     - 100
     - beside lane 0, 0.128 um pitch, and carried over lane 0 to the spine on M6
   * - ``fill_*``
     - west
     - M6
     - 310
     - beside lane 1, 0.384 um pitch over 119 um, and carried over lane 1 on M6 from a BUFx12f west of
       the lane to a BUFx4f at the loads in the spine
   * - ``fused_*``, ``vis_*``
     - west
     - M4
     - 214
     - beside fusion, 0.096 um pitch, facing fusion's west pins across the strip
   * - ``apb_*``, ``clk_apb``, ``rst_apb_n``
     - east
     - M4
     - 83
     - beside the APB region, 0.096 um pitch
   * - ``noc_s_*``
     - south
     - M7
     - 258
     - within the spine, 0.128 um pitch, 32.9 um
   * - ``clk_core``, ``rst_core_n``, ``clk_noc``, ``scan_*``, ``test_mode``
     - south
     - M5
     - 59
     - under the spine, 0.096 um pitch, where the clock trees start
   * - ``noc_n_*``
     - north
     - M7
     - 258
     - within the spine, 0.128 um pitch, 32.9 um

Macro pin access
~~~~~~~~~~~~~~~~

Each 256x34 SRAM (8.93 x 42 um) has its 79 signal pins on one 42 um edge on M4. The eight SRAMs of
a lane therefore form four face-to-face pairs, one per bank, with buffer 0 MY on the left and
buffer 1 R0 on the right. The 12.15 um channel between a pair's pin edges holds that bank's address
mux, write-data and read-data registers and the hold buffers at the macro pins, and the pair's 158
pin wires run on M2 and M4. The pairs form a 2 x 2 block, 60.02 x 90.48 um, against the core's west
edge, away from the pin edge, with a 6.48 um gap between the rows and about 33 um above and below.
The bank address step stands on the block's spine-facing side, with its registers duplicated per
pair, so every address reaches its pair from a register.

Three measures keep the gather's wiring routable on M1 to M5. A 1 um halo keeps cells off every
macro edge. A 3 um soft blockage at each end of every bank channel keeps the channel mouths free for
the wires that leave on M2 and M4. The gather's cells are padded by one site on each side during
global placement, which lowers their local density, since densely connected logic packed tightly
sets the routing demand for the whole lane ("Issues of Wirelength Cost Models in Routing-Constrained
FPGAs", section 2).

Fusion's register files (8.36 x 28 um, pins on one edge) form four face-to-face pairs in the same
way, one pair per lane with its two parities across a 10.8 um channel that holds the lane's
read-modify-write unit. Two pairs stand at the north edge and two at the south edge with equal gaps,
and a 3 um soft blockage keeps each channel's inner mouth free. The band between the rows holds the
averaging, world conversion and output queue, with the queue toward the west pin edge.

NoC link
--------

The neighbor's 256-bit credit link enters at the south edge and leaves at the north edge, on M7
pins within the spine. It has exactly two ``clk_noc`` register stages each way. Global placement
holds the data's first stage and the returned credit's last stage in a region 10.8 um deep at the
south end of the spine, and the data's last stage and the credit's first at the north end, so each
port path stays short and the 909 ps cycle spans the die between the stages. The stage count held
on all 516 paths in dfu-2 and on dfu-4's final netlist (``scripts/noc_stages.tcl``).

The specification (section Top arrangement) planned the link on M7. In the dfu-4 database the
router took each northward data bit about 509 um up the spine, 50% of the wire on M3, 47% on M5
and 2% on M7 (read from the final DEF along each bit's path between its two stages). The fill bus
and the lane result buses cross the link in the spine, registered on both sides of it.

Supply
------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - level
     - supply pins
     - connection from the level above
   * - lane
     - 29 VDD and 29 VSS straps on M5, 0.12 um wide, 5.4 um apart, over the full height
     - M6 bands over the lane's centre line, and M5 to M8 stacks at one M8 strap pair in four (every
       21.6 um)
   * - fusion
     - 26 VDD and 26 VSS straps on M6, 0.288 um wide, 5.4 um apart, over the full width
     - groups of one-track M7 straps, up to the M8 straps
   * - top
     - VDD and VSS straps on M9, 1.6 um wide
     - the chip's grid

The top's grid (``flow/dfu/pdn.tcl``) is laid out around the points where the sign-off drop check
draws each partition's current, which is the centre of each supply pin. A lane's vertical M5 pins
all have their centre on the lane's horizontal centre line, and fusion's horizontal M6 pins on its
vertical centre line. The grid has the following parts:

- M1 and M2 rails on the top's rows, and M5 straps every 5.4 um in the spine, the channels and the
  APB region.
- M8 straps 1.6 um wide in VSS and VDD pairs with a 1.0 um gap, repeated every 5.4 um. The pairs of
  each lane row are centred on that row's centre line, and those of the middle row between fusion's
  VSS and VDD pins, 1.0 um clear of fusion's outline.
- M9 straps 1.6 um wide in VDD and VSS pairs 1.1 um apart, repeated every 5.4 um from fusion's
  centre line. The M9 straps are the block's supply pins.
- Over each lane, a VSS band and a VDD band on M6, 0.544 um wide with a 0.072 um gap, straddle the
  centre line and cross every supply pin. They are taken up to M8 through single V6 and V7 cuts on
  every fourth M7 track, which leaves three M7 tracks in four open over the lanes.
- Over fusion, pairs of VDD and VSS M7 straps one track wide cross the M6 pins and the M8 straps,
  thirteen pairs on the centre line and five every 21.6 um along the pins.
- M5 to M8 stacks of at most four rows at a 0.078 um cut pitch, and M8 to M9 arrays at a 0.114 um
  cut pitch. Over each lane the stacks stand at the M8 pair nearest the centre line and at every
  fourth pair from it, since their M6 pads at every pair kept the global route's signal nets off M6
  over the lane.

The 2.5% drop allowed on each rail is shared as 1.5% for the top and 1.0% within each partition
(specification, section Layers and power). The lane reached 0.46% (lane-6) and fusion 0.75%
(fusion-4). With the earlier top grid, whose nearest VDD M8 strap crossed the lane pins 3.2 um from
their centre, the top reached 6.64% on VDD and 3.55% on VSS (dfu-4). The grid above has no sign-off
figure yet.

Clocks
------

Each partition has its own ``clk_core`` tree, built when it is hardened. The top's ``clk_core``
enters at the south edge under the spine. A trunk of BUFx12f buffers, at most 60 um apart, runs up
the spine's middle to a tap at the die's centre. Branches start at the tap to each lane's and
fusion's clock pin and to each of the eleven gated slices' clock gates, below which a branch reaches
each cluster of the gate's registers; a second tap beside the first, behind one delay chain that all
of them share, starts a branch to each of 15 clusters of the top's other registers (specification,
section Top clock). The top's clock wires are held to M4 to M7. ``clk_noc`` reaches only the link's
stages at the ends of the spine; after the tree builder, a ``clk_noc`` register more than 50 um from
the buffer that drives its clock pin moves to the nearest leaf buffer of that tree
(``flow/dfu/post_cts.tcl``). ``clk_apb`` stays in the APB region.

The top's global route holds back a quarter of M2 to M5, as every level does, and none of M6 and M7
(``flow/dfu/pre_global_route.tcl``), since over a lane M6 is its only layer across and the fill inputs
cross lane 1 on it.

Every register of every level is clocked at about the same latency, so each branch to a partition
reaches the partition's pin earlier by that partition's own insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (at SS unless named)
     - value
     - run
   * - lane insertion delay, clock skew
     - 335.4 ps, 58.9 ps
     - lane-11 sign-off
   * - fusion insertion delay, clock skew
     - 419.4 ps, 56.3 ps
     - fusion-7 sign-off
   * - top, latest branch (the target)
     - 769.4 ps
     - dfu-11 tree stage, on the placed wire estimate
   * - top, all 84 balanced items (branches, gated clusters, clock gates, shared chain) after repair
     - 758.3 to 786.9 ps
     - dfu-11, as above
   * - lane clock pins, by difference
     - 422.4 to 442.0 ps
     - dfu-11 less 336 ps, as above
   * - fusion clock pin, by difference
     - 351.0 ps
     - dfu-11 less 419 ps, as above
   * - top, all 6,581 ``clk_core`` registers, routed: mean arrival at SS, TT and FF
     - 730.9, 544.4 and 436.8 ps
     - dfu-13 sign-off (extracted, without derate)
   * - top, port skew (latest register after the mean) at SS, TT and FF
     - 41.9, 39.8 and 44.0 ps (limit 50)
     - dfu-13 sign-off
   * - top, earliest register before the mean at SS, TT and FF
     - 43.7, 36.3 and 32.7 ps
     - dfu-13 sign-off

The top's flow takes the partitions' insertion delays as settings (``LANE_INSERTION`` and
``FUSION_INSERTION`` in the Makefile, 336 and 419 ps, from the sign-off runs lane-10 and fusion-6;
lane-11 and fusion-7 measured 335.4 and 419.4 ps). Within a branch the registers' own latencies
spread further than the branches' means; the routed figures are in the top's sign-off run.

Known limits
------------

The following figures and views are estimates or are limited:

- The SRAM and register-file views are typical only. The SS and FF timing views of every level
  therefore carry the macros' typical timing, with the constraints' 10% derate on the macro cells
  (0.90 early, 1.10 late), and every timing figure that involves a macro is an estimate.
- The macro views give no power, so the power of each level is an estimate (lane 70.1 mW in lane-6,
  fusion 69.2 mW in fusion-4, on the workload run). The drop analysis assumes 1.5 mW per 256x34 SRAM
  and 1.0 mW per 64x64 register file, 56 mW in all.
- The kit's extraction rules hold one process corner, so the SS, TT and FF parasitics of a level
  are identical.
- The timing views are written with the flow's constraints, in which ``scan_en`` and
  ``test_mode`` are free, and without the port driving cell. One view serves both modes, and the
  mode's own constraints apply only in the level's sign-off run. The views include those
  constraints' 5% derate on cells and nets, so a user must not apply on-chip variation to them
  again.
- The constraints set the port budgets against the layout's mean clock arrival with a procedure of
  the sign-off installation (``/opt/signoff/sdc.tcl``), which must be present to read them.
- A partition's abstract blocks its layers over the whole outline, so the level above can route
  over a lane only on M6 and M7 and over fusion only on M7.
- The folders are built whatever the verdict. The lane (lane-11), fusion (fusion-7), the eco lane
  (lane-eco-2) and the top (dfu-13) have signed off; the eco top has not, and the README lists what
  is open at each level.
- The eco revision's lane is the base lane's closed database with the ECO laid in (``make lane-eco``),
  and its top is the base top's layout with the eco lane's GDS in every lane (``make dfu-eco``); its
  hand-off folders are built from those by ``make views``.
- A partition's timing view holds one arc from the clock to each output, and the level above uses it
  for hold as well as for setup. Where an output has paths of different lengths, the top's hold check
  therefore reads the output later than it is: flat, fusion's drain slots reach the visibility
  slice's spare register 128 ps earlier than the view says, and those 66 paths miss hold by up to
  18.5 ps at FF (flat timing on dfu-13, against +109.7 ps in the top's own run). The README lists
  this miss.
