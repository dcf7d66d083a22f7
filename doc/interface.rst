Bundaberg-DFU interface specification
=====================================

This document specifies what is seen at the ports of ``dfu_top``: the ports, the stream handshakes and
layouts, the NoC link, the APB registers, and the outcome wherever two requests meet on one address or
resource. The arithmetic and the tile sequence behind the ports are in the Bundaberg-DFU
specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 10 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``, ``clk_noc``, ``clk_apb``
     - in
     - 1
     -
     - clocks, as the specification's section Clocks, resets and modes gives
   * - ``rst_core_n``, ``rst_apb_n``
     - in
     - 1
     -
     - resets, active low, asynchronous at the pin
   * - ``ref_tdata``
     - in
     - 64
     - core
     - reference pixel, see Reference stream
   * - ``ref_tuser``
     - in
     - 33
     - core
     - position, tile start and tag, see Reference stream
   * - ``ref_tvalid``, ``ref_tlast``
     - in
     - 1
     - core
     - ``ref_tlast`` marks the last pixel of a reference tile
   * - ``ref_tready``
     - out
     - 1
     - core
     -
   * - ``fill_tdata``
     - in
     - 272
     - core
     - eight 34-bit tile words, laid out as the specification's section Tile fill gives
   * - ``fill_tdest``
     - in
     - 2
     - core
     - lane 0 to 3
   * - ``fill_tuser``
     - in
     - 33
     - core
     - first beat, origin and tag, see Fill stream
   * - ``fill_tvalid``, ``fill_tlast``
     - in
     - 1
     - core
     - ``fill_tlast`` on beat 127 of a lane's tile
   * - ``fill_tready``
     - out
     - 1
     - core
     -
   * - ``fused_tdata``
     - out
     - 128
     - core
     - fused record, see Fused point stream
   * - ``fused_tvalid``, ``fused_tlast``
     - out
     - 1
     - core
     - ``fused_tlast`` on the last record of a tile
   * - ``fused_tready``
     - in
     - 1
     - core
     -
   * - ``vis_tdata``
     - out
     - 64
     - core
     - 16 visibility counts, see Visibility stream
   * - ``vis_tuser``
     - out
     - 16
     - core
     - word, lane and tag
   * - ``vis_tvalid``, ``vis_tlast``
     - out
     - 1
     - core
     - ``vis_tlast`` on lane 3 word 63 of a tile
   * - ``vis_tready``
     - in
     - 1
     - core
     -
   * - ``noc_s_data``
     - in
     - 256
     - noc
     - link data from the south
   * - ``noc_s_valid``
     - in
     - 1
     - noc
     -
   * - ``noc_s_credit``
     - out
     - 1
     - noc
     - credit returned south
   * - ``noc_n_data``
     - out
     - 256
     - noc
     - link data to the north
   * - ``noc_n_valid``
     - out
     - 1
     - noc
     -
   * - ``noc_n_credit``
     - in
     - 1
     - noc
     - credit from the north
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     -
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     -
   * - ``apb_prdata``
     - out
     - 32
     - apb
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``
     - in
     - 27
     - by chain
     - chain inputs, assigned to clocks as the specification's section Scan gives
   * - ``scan_out``
     - out
     - 27
     - by chain
     - chain outputs

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. Port budgets count from
the mean clock arrival at the port registers, and apply as input and as output delay.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports
     - clock
     - budget
     - edge
   * - ``ref_*``
     - ``clk_core``
     - 400 ps
     - west
   * - ``fill_*``
     - ``clk_core``
     - 450 ps
     - west
   * - ``fused_*``
     - ``clk_core``
     - 450 ps
     - west
   * - ``vis_*``
     - ``clk_core``
     - 500 ps
     - west
   * - ``noc_*``
     - ``clk_noc``
     - 500 ps
     - ``noc_s_*`` south, ``noc_n_*`` north
   * - ``apb_*``
     - ``clk_apb``
     - 4 ns
     - east
   * - ``scan_*``, ``test_mode``
     - shift clock of the chain
     - none in functional mode
     - south

Streams
-------

The four streams are AXI4-Stream on ``clk_core``. A beat is transferred at a rising edge at which
``tvalid`` and ``tready`` are both 1. A sender keeps ``tvalid``, data and sideband stable from the cycle
it raises ``tvalid`` until the beat is taken, and ``tvalid`` never waits for ``tready``. The block keeps
these rules on its outputs except across a core reset, which withdraws ``tvalid``. The top decides
admission from the tile start and tag of the beat that is waiting, so the input rules are needed. A
``ref_tready`` handshake does not mark an admission, because the reference port holds up to two beats
ahead of admission. The timing of ``tready`` is not fixed beyond the rules below, and a sender must
accept any pattern.

Reference stream
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - bits
     - field
   * - ``ref_tdata[15:0]``
     - depth d, unsigned, 1/256 m
   * - ``ref_tdata[27:16]``
     - normal x, signed Q1.11, world frame
   * - ``ref_tdata[39:28]``
     - normal y
   * - ``ref_tdata[51:40]``
     - normal z
   * - ``ref_tdata[59:52]``
     - confidence, unsigned
   * - ``ref_tdata[63:60]``
     - ignored
   * - ``ref_tuser[11:0]``
     - pixel u, unsigned
   * - ``ref_tuser[23:12]``
     - pixel v, unsigned
   * - ``ref_tuser[24]``
     - tile start, set on the first beat of a reference tile
   * - ``ref_tuser[32:25]``
     - tile tag, the same on every beat of a tile

``ref_tlast`` marks the last beat of a tile. The rules that the sender must keep are in the
specification's section Stream order, and the rate at which beats are taken in its section
Admission.

Fill stream
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - bits
     - field
   * - ``fill_tuser[0]``
     - first beat of a lane's tile
   * - ``fill_tuser[12:1]``
     - tile origin x, unsigned, valid on a first beat
   * - ``fill_tuser[24:13]``
     - tile origin y, unsigned, valid on a first beat
   * - ``fill_tuser[32:25]``
     - tile tag, on every beat
   * - ``fill_tdest``
     - lane that takes the beat

The beat layout is in the specification's section Tile fill, and the rules that the sender must keep,
the fill ordering rule among them, in its section Stream order.

Fused point stream
~~~~~~~~~~~~~~~~~~

``fused_tlast`` is set on the record of a tile's last pixel. The fields are computed as the
specification's section Fusion gives.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - [23:0]
     - X, signed
   * - [47:24]
     - Y, signed
   * - [71:48]
     - Z, signed
   * - [83:72]
     - reference pixel u
   * - [95:84]
     - reference pixel v
   * - [99:96]
     - view mask, bit k set when lane k agreed
   * - [102:100]
     - number of agreeing views, 0 to 4
   * - [103]
     - accepted, set when the number of agreeing views is at least ``MIN_VIEWS``
   * - [111:104]
     - tile tag
   * - [119:112]
     - reference confidence
   * - [127:120]
     - 0

Visibility stream
~~~~~~~~~~~~~~~~~

Every reference tile that was admitted is drained in 256 beats, in the order that the specification's
section Visibility counting and drain gives. The drain may lag the fused point stream, and the order
of beats between the two streams is free.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - bits
     - field
   * - ``vis_tdata[4i+3:4i]``
     - count of neighbor pixel index 16 w + i of lane l, for i from 0 to 15, saturated at 15
   * - ``vis_tuser[5:0]``
     - word w, 0 to 63
   * - ``vis_tuser[7:6]``
     - lane l
   * - ``vis_tuser[15:8]``
     - tile tag
   * - ``vis_tlast``
     - set on lane 3 word 63

The neighbor pixel index is 32 y + x in the lane's 32x32 tile, so word w holds row w div 2, columns
16 (w mod 2) to 16 (w mod 2) + 15.

NoC link
--------

``noc_n_data`` and ``noc_n_valid`` equal ``noc_s_data`` and ``noc_s_valid`` two ``clk_noc`` cycles
earlier, and ``noc_s_credit`` equals ``noc_n_credit`` two cycles earlier. The link has no flow control
and no reset, and neither core nor APB reset affects it. After power-up, its outputs are unknown until
its inputs have been quiet (valid and credit at 0) for two ``clk_noc`` edges, so the neighbors must hold
them at 0 that long. In shift mode the link's flops are on scan chains, and two quiet edges flush them
again after a shift.

APB
---

The slave follows APB3 on ``clk_apb``. Every access that reaches the core crosses to ``clk_core`` and
back, with ``apb_pready`` low in the meantime. The number of wait states follows the synchronizers and
is not fixed. Accesses are 32 bits at word-aligned addresses. ``apb_prdata`` is 0 on writes and on any
access that ends with ``apb_pslverr`` at 1.

An access ends with ``apb_pslverr`` at 1, and has no effect, when

* the APB side sees the core in reset (through its synchronizer), including an access that was waiting
  for the core when the core reset arrived,
* the address is not in the map below, or ``apb_paddr[1:0]`` is not 0,
* it writes ``STATUS``,
* it writes any other register while ``STATUS.busy`` is 1.

Reads are allowed while busy. While ``rst_apb_n`` is low, or its synchronizer still holds the APB side
in reset, ``apb_pready`` and ``apb_pslverr`` are 0, so an access that starts then waits and is
performed once the APB side has left reset.

Register map
~~~~~~~~~~~~

All registers are 32 bits. Bits outside a field read 0 and are ignored on a write. A signed field is
two's complement within its bits and is not sign-extended on a read. Every configuration register
resets to 0 on a core reset, and ``rst_apb_n`` does not change any register.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 56

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``STATUS``
     - RO
     - block state, see below
   * - 0x004
     - ``MIN_VIEWS``
     - RW
     - [2:0] views needed for an accepted record
   * - 0x010 + 0x10 i + 4 j, i and j 0 to 2
     - ``M_REF[i][j]``
     - RW
     - [23:0] signed, world conversion matrix
   * - 0x01C + 0x10 i, i 0 to 2
     - ``C_REF[i]``
     - RW
     - [23:0] signed, world conversion offset
   * - 0x040
     - ``M_SHIFT``
     - RW
     - [4:0] row 0, [12:8] row 1, [20:16] row 2, unsigned
   * - 0x100 (n + 1) + offset, n 0 to 3
     - lane n
     -
     - see the lane block below

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``STATUS`` bits
     - meaning
   * - [0]
     - busy, set while any admitted pixel's record has not left the queue. Up to two records that have
       left the queue can still wait at the fused port.
   * - [1]
     - the clear sweep is running
   * - [7:2]
     - free queue credits, 0 to 40
   * - [13:8]
     - admitted pixels whose records have not left the queue, 40 less the credits

After a core reset ``STATUS`` reads 0xA2 while the clear sweep runs and 0xA0 when it has ended.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 56

   * - lane offset
     - name
     - access
     - fields
   * - 0x00 + 4 (4 i + j), i 0 to 2, j 0 to 3
     - ``P[i][j]``
     - RW
     - [23:0] signed, forward projection, column 3 the offset
   * - 0x30 + 4 (4 i + j), i 0 to 2, j 0 to 3
     - ``B[i][j]``
     - RW
     - [23:0] signed, back projection, column 3 the offset
   * - 0x60
     - ``P_SHIFT``
     - RW
     - [4:0] row 0, [12:8] row 1, [20:16] row 2, unsigned
   * - 0x64
     - ``B_SHIFT``
     - RW
     - as ``P_SHIFT``
   * - 0x68
     - ``SPREAD``
     - RW
     - [15:0] unsigned depth spread threshold, 1/256 m, with no effect in the ``eco`` revision
   * - 0x6C
     - ``REPROJ``
     - RW
     - [11:0] unsigned reprojection threshold, Q6 pixels
   * - 0x70
     - ``REL_DEPTH``
     - RW
     - [11:0] unsigned relative depth threshold, in 1/4096 of d
   * - 0x74
     - ``COS``
     - RW
     - [19:0] signed normal dot-product threshold
   * - 0x78
     - ``CONF``
     - RW
     - [7:0] unsigned confidence threshold

Every address not listed, including 0x008, 0x00C, 0x044 to 0x0FC, lane offsets 0x7C to 0xFC and
0x500 to 0xFFC, is outside the map.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - increments of one visibility word in successive cycles (records with the same lane index word
       leaving the queue back to back)
     - Every increment counts. A count incremented N times in a tile reads min(15, N), whichever
       nibbles of the word the increments hit. Two increments of one register file never fall in one
       cycle, because a record has one index per lane.
   * - a first fill beat for a buffer whose tile is still being read
     - The beat waits in the lane's holding register until the last pixel of that tile has read its
       samples and the top has released the buffer. No sample of the tile being read changes. While the
       beat waits, the lane takes no other beat. The fill port still takes up to three later beats for
       that lane, one into the lane's register in the fill distribution and two into the fill port
       register. Then ``fill_tready`` falls, and the fill stream stalls until the beat is written. No
       beat is lost or reordered.
   * - a gather read and a fill write in one buffer
     - Never happen, because a lane fills only an empty or filling buffer and reads only a full one.
   * - the drain of a tile and increments
     - Never meet in one register file. A tile's drain starts after its last increment is written, and
       the next tile of the same parity is admitted only after that drain has ended. Increments of the
       other parity go on during a drain, in other files.
   * - the clear sweep and the streams
     - ``ref_tready`` is 0 until the sweep has ended, so the sweep meets no increment and no drain.
       Fill beats may be taken during the sweep.
   * - two drains ready at once
     - Sent one after the other, in tile order.
   * - an APB write while busy
     - Refused with ``apb_pslverr`` at 1, with no effect.
   * - an APB write and a pixel admission in the same cycle
     - The write takes effect, and the pixel waits for the next slot. Every pixel sees the
       configuration that stood when it was admitted.
   * - an APB read while busy
     - Performed, returning the current value.
   * - any APB access while the core is in reset
     - ``apb_pslverr`` at 1, no effect, ``apb_prdata`` 0.
   * - an APB write to a register that the drain or the clear sweep is using
     - No register is used by either, so writes proceed when ``STATUS.busy`` is 0.

Resets at the ports
-------------------

The effect of each reset on each port, including in the middle of a transfer, is below. A core reset
is seen at the ports through the synchronizer and the port registers.
``ref_tready``, ``fill_tready``, ``fused_tvalid`` and ``vis_tvalid`` are 0 from the fourth
``clk_core`` edge after the pin falls, or from the fifth when the pin falls close to an edge.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - ports
     - ``rst_core_n`` alone
     - ``rst_apb_n`` alone
   * - ``ref_*``
     - ``ref_tready`` is 0 during the reset and until the clear sweep has ended. The first beat can be
       taken at the 71st ``clk_core`` edge after the pin rises, or at the 72nd when the pin rises close
       to an edge. A beat offered meanwhile is not taken. From then on, beats are taken and dropped
       until one with tile start.
     - no effect
   * - ``fill_*``
     - ``fill_tready`` is 0 during the reset. A beat offered is not taken until the core has left
       reset. Each lane then drops the beats addressed to it until its first beat with the first-beat
       flag.
     - no effect
   * - ``fused_*``
     - ``fused_tvalid`` falls, and a record that was offered and not taken is withdrawn with the rest
       of the queue. A tile whose records were partly sent is not completed, and its ``fused_tlast``
       never appears.
     - no effect
   * - ``vis_*``
     - ``vis_tvalid`` falls, and a drain in progress is abandoned without ``vis_tlast``. Undrained
       counts are cleared by the sweep.
     - no effect
   * - ``apb_*``
     - Every access ends with ``apb_pslverr`` at 1 and no effect while the APB side sees the core in
       reset, including one already waiting for the core. A write that the core performed just before
       the reset is undone by it, since every configuration register resets to 0. An access whose
       ``apb_psel`` is first sampled high at or before the third ``clk_apb`` edge after the pin rises
       may still end with the error, and a later one is performed. In every case ``apb_pslverr`` at 0
       means that the write took effect.
     - ``apb_pready`` and ``apb_pslverr`` are 0 and an access in progress is abandoned. The master
       drops that access (``apb_psel`` at 0) when the pin falls. A write that
       was in progress may or may not have taken effect, and every write completed before the reset
       has. No access is performed after the reset that was not started after it. An access that
       starts in the first cycle after the pin rises waits until the APB side leaves reset (two or
       three ``clk_apb`` edges) and is then performed.
   * - ``noc_*``
     - no effect, flits and credits pass unchanged
     - no effect, flits and credits pass unchanged

After a core reset these are lost, and the scoreboard must expect exactly this:

* reference beats taken after the reset up to the next tile start, and the pixels that were in flight
  or queued, with their records,
* fill beats taken after the reset for a lane up to that lane's next first beat, and every neighbor
  tile stored in the lanes' buffers, complete or not,
* every reference tile whose neighbor data was lost in some lane, which is taken and dropped whole up
  to its ``ref_tlast``, giving no record and no drain (the rule is in the specification's section
  Resynchronisation after a core reset),
* the remaining records of a tile that was partly sent, and the remaining beats of a drain that was
  partly sent,
* the counts of every tile not yet drained, which the clear sweep sets to 0,
* the configuration, which must be written again.

The first reference tile that is admitted after the reset gives its full set of records and its
complete drain.
