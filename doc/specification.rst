Bundaberg-DFU specification
===========================

Bundaberg-DFU is the depth-map fusion and consistency filter of a drone mapping processor, built on
ASAP7 with a 1.0 GHz core clock. It takes reference pixels (depth, normal and photometric confidence),
turns each into a point in the world frame and checks that point against four neighbor views. For every
reference pixel it sends one fused point, and for every neighbor pixel that a view matched it keeps a
4-bit visibility count, which is sent out when the reference tile ends. It takes one reference pixel
every two cycles with four views checked.

The block is hardened in three levels. The view lane is one hardened block placed four times.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - level
     - module
     - instances
     - contents
   * - top
     - ``dfu_top``
     - one
     - reference input and admission, point unit, fill distribution, lane broadcast and result
       routing, APB3 slave and register file, reset synchronizers, NoC link stages
   * - view lane
     - ``dfu_lane``
     - ``u_lane0`` to ``u_lane3``
     - transform engine, divider, bank addressing, gather, edge guard and interpolation, step-5
       input multipliers, vote, eight 256x34 SRAMs
   * - fusion partition
     - ``dfu_fusion``
     - ``u_fusion``
     - averaging, world conversion, output queue, visibility counting and drain, eight 64x64
       register files

The ports, stream layouts and registers are given in the Bundaberg-DFU interface specification. This
document gives the function, the arithmetic, the memories, the sequencing, the clocks and resets, and
the floorplan. The reference model follows it bit for bit.

Function
--------

A reference pixel at (u, v) with depth d, normal n and confidence c arrives on the reference stream.
The point unit forms its world point X, which is the fixed-point form of
R_ref^T K_ref^-1 (u d, v d, d) + c_ref, and broadcasts X with the pixel to the four lanes in the same
cycle. Each lane holds a 32x32 tile of its neighbor view, with a depth and a normal per pixel. The
lane projects X into the neighbor view, reads the 2x2 neighborhood around the projected position,
interpolates a depth (or takes the nearest sample across a depth edge), projects that neighbor point
back into the reference image and votes on the reprojection error, the relative depth, the angle
between the normals and the reference confidence. Normals in both streams are in the world frame, so
no lane rotates a normal.

The fusion partition takes the four lane results of a pixel in one cycle. It averages the reference
position and depth with those of the agreeing views, converts the mean to the world frame and queues
one 128-bit record, marked accepted when at least ``MIN_VIEWS`` views agree. When the record leaves
the queue, fusion increments the count of the neighbor pixel that each agreeing view matched (the
nearest sample of its neighborhood), saturating at 15.

Work is organised in tiles. A reference tile is the run of reference pixels from a beat flagged as a
tile start to the beat that carries ``ref_tlast``. Every tile has an 8-bit tag, and every lane needs
the neighbor tile of the same tag, which arrives on the fill stream. The low bit of the tag, the
parity, selects one of two tile buffers in each lane and one of two count buffers per lane in fusion.
One tile is thus filled, or drained, while the other is in use. After the last record of a tile has
left the queue, the tile's counts (1,024 per lane) are sent on the visibility stream and cleared.

Number formats
--------------

All arithmetic is on integers. Products and sums are exact at full width. A right shift of a signed
value is arithmetic, so it rounds toward minus infinity. ``sat(x, b)`` clamps x to the range of a
signed b-bit number. No rounding other than these takes place, except where a rule below adds a
constant.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - quantity
     - format
   * - reference pixel position u, v
     - unsigned 12-bit integers
   * - depth (reference d, neighbor samples)
     - unsigned 16 bits, 1/256 m
   * - reference normal
     - three signed 12-bit components, Q1.11, world frame
   * - confidence
     - unsigned 8 bits
   * - tile tag
     - unsigned 8 bits, parity in bit 0
   * - neighbor tile word
     - 34 bits: depth in [15:0], normal in [33:16] as three signed 6-bit components, Q1.5, with x in
       [21:16], y in [27:22] and z in [33:28], world frame
   * - matrix coefficient and offset
     - signed 24 bits, each matrix row with its own right shift of 0 to 31
   * - world point X, Y, Z
     - signed 24 bits each, in the units that ``M_REF``, ``C_REF`` and ``M_SHIFT`` set
   * - projected positions u_n, v_n, u_r, v_r
     - signed 20 bits, Q13.6 pixels
   * - back-projected depth z_r
     - unsigned 16 bits, in the units of d, which the third row of ``B`` is scaled to give
   * - visibility count
     - unsigned 4 bits, saturating at 15

Pipeline
--------

The pipeline has no stall. A pixel is admitted at the top only when it can run to the output queue
without waiting (see Flow control and tile sequence), and it then passes every stage at a fixed
latency. Lanes are identical and the top gives every lane path the same number of register stages, so
the four results of a pixel reach fusion in the same cycle.

Two functions are used more than once. The transform of a 3-vector ``a`` by a 3x4 matrix ``T``
(column 3 is the offset) with the row shifts ``s`` is::

    transform(T, s, a)[i] = sat(((T[i][0]*a[0] + T[i][1]*a[1] + T[i][2]*a[2]) >> s[i]) + T[i][3], 32)

The world conversion of a position (p, q) in Q6 pixels and a depth z forms the ray first and then
scales it by the depth::

    ray[i] = M_REF[i][0]*p + M_REF[i][1]*q + (M_REF[i][2] << 6)
    world(p, q, z)[i] = sat(((ray[i]*z) >> (M_SHIFT[i] + 6)) + C_REF[i], 24)

Only the final shift rounds, so the result equals the fixed-point form of M_REF (p z, q z, z) / 64 for
every input. An earlier form that rounded p z and q z first was replaced because its nine wide
products made each world conversion about 34,000 cells.

Point unit
~~~~~~~~~~

The point unit computes X = world(64u, 64v, d). Since 64u has no fraction, this is
((M_REF[i][0] u + M_REF[i][1] v + M_REF[i][2]) d) >> M_SHIFT[i] exactly. The point unit therefore has
its own copy of the conversion for whole-pixel positions, with 13 x 24 position products and a 37-bit
integer ray, while fusion converts Q6 positions. Since pixels come at least two cycles apart, each
forms the ray in two passes (u, then v) on three multipliers and scales it by the depth in two passes
of one byte each.

Lane
~~~~

A lane performs the six steps below for every pixel. The transform engine holds the lane's shared
multipliers and does the 3x3 product plus offset of steps 1 and 5. With ``TRANSFORM_MULTIPLIERS`` at
9 it does one matrix a cycle, so a lane takes a pixel every two cycles. With 6 it does two rows a cycle
and a pixel every three cycles. Nine is the delivered value, and six must still build and pass the
testbench at its own rate. The divider computes one reciprocal a cycle and serves steps 1 and 5. The
step-5 input multipliers, the interpolation and the vote have multipliers of their own.

A view gives no vote when any step below says so. Its result then has agree at 0.

1. Forward projection. h = transform(P, P_SHIFT, X), then (u_n, v_n) = divide(h0, h1, h2), where
   both quotients come from one reciprocal of the denominator::

       divide(a0, a1, den):
           no vote if den <= 0
           n  = 32 - (bit length of den)           leading zeros of den as a 32-bit word, 1 to 31
           m  = ((den << n) mod 2^32) >> 16        16-bit mantissa, 2^15 <= m < 2^16
           r  = floor(2^31 / m)                    2^15 <= r <= 2^16
           qk = sat((ak * r) >> (41 - n), 20)      for k = 0, 1

   The quotients are in Q6. Because m and r are truncated, a quotient can fall a few LSB short of
   64 ak / den, and the value so computed is the one specified.

2. Bank address. With (origin_x, origin_y) the origin of the tile in the pixel's buffer::

       x  = (u_n >> 6) - origin_x        y  = (v_n >> 6) - origin_y
       fx = u_n mod 64                   fy = v_n mod 64

   No vote unless 0 <= x <= 30 and 0 <= y <= 30, which keeps the whole neighborhood inside the tile.
   Tile pixel (x, y) lies in bank 2 y[0] + x[0] at word 16 y[4:1] + x[4:1], so the four samples
   s00 = (x, y), s10 = (x+1, y), s01 = (x, y+1) and s11 = (x+1, y+1) fall in four different banks.
   This step is one cycle, from registers to the bank address registers.

3. Gather. Each bank of the pixel's buffer is read once, and the four words are put back in the order
   s00, s10, s01, s11. No vote if any of the four depths is 0. The nearest sample is s(kx, ky) with
   kx = 1 when fx >= 32 and ky = 1 when fy >= 32. Its neighbor pixel index is
   32 (y + ky) + x + kx, from 0 to 1023, and its normal is the one used in the vote.

4. Edge guard and interpolation. With the four depths s00, s10, s01, s11 and
   spread = max - min of them::

       if spread > SPREAD:
           d_n = depth of the nearest sample
       else:
           top    = s00*(64 - fx) + s10*fx
           bottom = s01*(64 - fx) + s11*fx
           d_n    = (top*(64 - fy) + bottom*fy + 2048) >> 12

   The interpolation rounds half up. This is the base revision, and the late change replaces this
   step (see Late change).

5. Back projection. Two multipliers first scale the neighbor position by its depth::

       p = sat((u_n * d_n) >> 12, 24)
       q = sat((v_n * d_n) >> 12, 24)

   The product of a Q6 position and a 1/256 m depth has 14 fraction bits, so p and q are in quarter
   pixel-metres. Then g = transform(B, B_SHIFT, (p, q, d_n)), (u_r, v_r) = divide(g0, g1, g2), with
   no vote when g2 <= 0, and z_r = min(g2, 65535).

6. Vote. The view agrees when all four conditions hold::

       max(|u_r - 64u|, |v_r - 64v|)   <= REPROJ
       |z_r - d| * 4096                <= d * REL_DEPTH
       nx*mx + ny*my + nz*mz           >= COS          (n reference normal, m nearest sample's normal)
       c                               >= CONF

   ``COS`` is a signed 20-bit value. The dot product of a Q1.11 and a Q1.5 vector has 16 fraction
   bits, so for unit normals ``COS`` is the cosine of the largest accepted angle times 65536.

The lane result carries agree, u_r, v_r, z_r, the nearest sample's index and the pixel's tag and last
flag. The index, u_r, v_r and z_r have a meaning only when agree is 1.

Fusion
~~~~~~

With k the number of agreeing lanes (0 to 4) and the sums taken over the agreeing lanes::

    S_u = 64u + sum(u_r)       S_v = 64v + sum(v_r)       S_z = d + sum(z_r)
    R   = 65536, 32768, 21845, 16384, 13107 for k = 0, 1, 2, 3, 4     (floor of 65536 / (k + 1))
    mean_u = (S_u * R) >> 16   mean_v = (S_v * R) >> 16   mean_z = (S_z * R) >> 16
    (X, Y, Z) = world(mean_u, mean_v, mean_z)

Because R is truncated, the mean of three or five equal values can come out one LSB low (three times
64 gives 63). Fusion uses its own copy of ``M_REF``, ``C_REF`` and ``M_SHIFT``, which every write of
those registers updates together with the top's copy.

The record holds X, Y and Z, the reference u and v, the view mask (bit k set when lane k agreed), k,
the accepted flag (k >= ``MIN_VIEWS``), the tile tag and the confidence c. Its bit layout is in the
interface specification, section Fused point stream. Every admitted pixel gives exactly one record,
and records leave in the order of admission.

Visibility counting and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a record leaves the queue, each agreeing lane's count at the lane's index is incremented,
saturating at 15, in the count buffer of the record's parity. Count i of lane l lies in register file
``u_vis_l<l>_b<parity>`` at word i >> 4, bits [4 (i mod 16) + 3 : 4 (i mod 16)]. The
read-modify-write takes one cycle next to the register files. Because the queue can release a record
every cycle after back pressure, an increment can hit the word written in the cycle before. The unit
then uses the word it has just written instead of the stale read data, so every increment counts.

A tile's drain starts when its last record, the one with ``ref_tlast``, has left the queue and that
record's increments are written. The last flag travels with every pixel whether or not any view
agrees, so every tile ends. The drain sends lane 0 words 0 to 63, then lanes 1, 2 and 3, 256 beats in
all, and writes 0 to each word in the cycle after reading it. It waits on ``vis_tready``. When its last
beat has been taken, the count buffer of that parity is clean again. Drains run one at a time, in the
order of the tiles.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 10 30 40

   * - macro and wrapper
     - count
     - organisation
     - instances and use
   * - ``fakeram7_256x34`` (1RW) behind ``dfu_sram_256x34``
     - 8 a lane, 32 in all
     - 2 buffers x 4 banks, 256 words of 34 bits
     - ``u_bank_b<b>_k<k>`` in each lane, buffer b, bank k. A 32x32 neighbor tile, double-buffered.
   * - ``fakeregfile_64x64`` (1R1W, both clocks on ``clk_core``) behind ``dfu_regfile_64x64``
     - 8 in fusion
     - 4 lanes x 2 parities, 64 words of 16 counts
     - ``u_vis_l<l>_b<p>``. The visibility counts of a 32x32 tile.

Tile fill
~~~~~~~~~

A fill beat carries a 4x2 block of one lane's tile. Beat k of a tile (k from 0 to 127) covers block
row br = k div 8 and block column bc = k mod 8. Word j of the beat (bits [34j+33 : 34j], j from 0 to 7)
is tile pixel (4 bc + j mod 4, 2 br + j div 4), at image position (origin_x + 4 bc + j mod 4,
origin_y + 2 br + j div 4).

Each lane has a one-beat holding register, so that the shared fill stream can move on to another
lane. A beat is written in two cycles, and each bank takes two words of it. In the first cycle bank
2 ry + rx takes word 4 ry + rx at address 16 br + 2 bc, and in the second cycle word 4 ry + 2 + rx
at address 16 br + 2 bc + 1 (rx and ry are 0 or 1). A lane therefore takes at most one beat every two
cycles, and the stream runs at one beat a cycle only while successive beats go to different lanes.

A gather read and a fill write never meet in one buffer, because a lane fills only an empty or
filling buffer and reads only a full one.

Macro models
~~~~~~~~~~~~

The kit's Verilog of ``fakeram7_256x34`` ORs a written word into the old one, so a buffer that is
filled twice would read back the OR of both tiles, and from an unknown start it would never become
known. The kit's Verilog of ``fakeregfile_64x64`` has ports that do not match the macro. The project
therefore simulates both macros with models of its own, under the macro names. They read
synchronously and hold the read data while not reading, and a write replaces the word (bit by bit
under the write mask for the register file). On a write the 256x34 macro keeps its old read data. A
read and a write of one register file address in the same cycle return the old word. Synthesis and
layout treat the macros as black boxes. The macros have a typical Liberty view only, so they are timed
with a 10% derate, and every figure that rests on their timing is an estimate.

Flow control and tile sequence
------------------------------

Stream order
~~~~~~~~~~~~

The sender of each input stream must keep to these rules, and the block relies on them.

* Reference stream. A tile's first beat has tile start set, its last beat has ``ref_tlast`` set, and a
  tile may be a single pixel. Every beat of a tile carries the tile's tag. Each tile's tag is one more,
  modulo 256, than that of the tile before.

* Fill stream. For every reference tile, each of the four lanes gets one neighbor tile with the same
  tag, as 128 beats in the order k = 0 to 127. Beat 0 has the first-beat flag and the tile origin, and
  every beat carries the tag. ``fill_tlast`` is set on beat 127 and is not used by the block.

* Fill ordering rule. All four lanes' beats of tile t come before any beat of tile t + 1. Within a
  tile the lanes' beats may interleave freely. The fill stream normally runs one tile ahead of the
  reference stream.

Without the ordering rule a legal-looking order deadlocks the block. If lane 0 receives tiles 0, 1 and
2 before lane 1 receives tile 0, lane 0's first beat of tile 2 waits for a buffer that only the end of
reference tile 0 frees, and tile 0 waits for lane 1's data queued behind that beat. With the rule, the
fill of tile t + 1 waits only for the release of tile t - 1, which needs no later fill beat.

An assertion at the fill port checks the rule in every simulation. It fires when an accepted beat
carries a tag older than that of an earlier accepted beat, or when the tag advances from t while some
lane has not taken all 128 beats of tile t. Tag a is newer than tag b when (a - b) mod 256 lies in
1 to 127, and older when b is newer than a. After a core reset the check starts afresh and skips the
first advance, since tiles in transit at the reset may be incomplete.

Admission
~~~~~~~~~

A reference pixel is admitted only in the first cycle of a fixed admission slot, two cycles long with 9
engine multipliers and three with 6, counted by a free-running counter from the core reset. A pixel
that arrives later in a slot waits for the next one, so every pixel meets the engine in the same phase
and steps 1 and 5 of different pixels never claim the engine in the same cycle.

The head beat of the reference input is admitted in a slot's first cycle when all of these hold:

* a free credit is left (see Credits),
* the clear sweep has ended,
* no configuration write is performed in that cycle (the write goes first, and the pixel waits for the
  next slot),
* for a tile-start beat with tag T, every lane holds tile T complete in buffer T[0], and the count
  buffer of parity T[0] is clean.

A beat that is not a tile start and arrives outside a tile (after a ``ref_tlast``, or after a core
reset) is accepted and discarded. Such beats are dropped at one a cycle, independent of the slot.

Lane tile buffers
~~~~~~~~~~~~~~~~~

Each lane buffer is empty, filling or full, and holds the tag and origin of its tile. A first beat
with tag T waits in the holding register until buffer T[0] is empty, then starts filling it. Every
other beat goes to the buffer that is filling, and is dropped when no buffer of its lane is filling.
The 128th beat makes the buffer full.

The top releases a lane buffer (makes it empty) once no pixel of that parity is in flight ahead of the
lanes' gather, when either

* it holds the tag of the tile whose last pixel has been admitted, or
* the reference input's head beat is a tile start with tag T, and the buffer, full or filling, holds a
  tag older than T.

A released buffer that was filling drops the rest of its tile's beats.

Count buffers
~~~~~~~~~~~~~

The top keeps a clean flag for each parity. The flag is cleared when the first pixel of a tile of that
parity is admitted, and set when fusion reports that the drain of that parity has ended. The clear sweep
sets both flags. So at most one tile of each parity is between admission and the
end of its drain, and increments and the drain never meet in one register file.

Credits
~~~~~~~

The output queue holds 40 records. The top starts with 40 credits, spends one on every admitted
pixel and gets one back for every record that leaves the queue, so the queue never overflows and the
lanes and fusion never stall. The queue sustains one pixel every two cycles as long as the round trip
from admission to the returned credit is at most 80 cycles. The round trip is about 72 cycles (9 in
the top before the lanes, 42 in a lane, then result routing, fusion and the returned credit), so 32
records, the first size chosen, held the workload to 2.19 cycles a pixel and 40 leave a margin of
four pixels.

A record that leaves the queue waits in the fused port's two-record output register until it is
taken. With the two beats of the reference port register, up to 44 pixels can be taken at the
reference port and not yet taken at the fused port.

Throughput
~~~~~~~~~~

With 9 multipliers and no back pressure, a tile of N pixels takes 2N cycles. The fill of the next
tile can start only when the previous tile of its parity is released, at about the start of the
current tile, so 2N cycles must cover the next tile's fill (512 cycles for four lanes' 128 beats when
the lanes interleave, 1,024 when they are sent lane by lane) plus the latency from admission to the
gather and through the fill distribution. The 28x28 tiles of the workload (784 pixels, 1,568 cycles)
meet this with a wide margin. A 32x32 reference tile is not used, because with a fractional offset
between the views some edge pixels would project outside the 32x32 neighbor tile and never vote.

Clear sweep after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register files have no reset. After every core reset fusion writes 0 to all 64 words of all
eight files, one word a cycle in all files at once, for 64 cycles. ``ref_tready`` stays low until the
sweep has ended, so no pixel is admitted before every count is 0.

Resynchronisation after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset empties the lanes' buffers, the pipeline and the queue, but the senders go on where they
were. Both input streams restart on a tile boundary, since the top drops reference beats until a
tile start and each lane drops fill beats until a first beat. The two streams need not restart on the
same tile, and the tags bring them together again. When the head beat is a tile start with tag T and some
lane holds, in a full or filling buffer, a tag newer than T but holds T in neither buffer, tile T's
data is lost in that lane. The whole reference tile T is then accepted and discarded up to its
``ref_tlast``, and it gives no record and no drain. Lane buffers with tags older than the head tile
are released as above.

For example, the core is reset while the reference is in tile 4 and the fill, sent lane by lane, is
halfway through lane 2's tile 5. Lane 2 drops the rest of its tile 5, lane 3 takes tile 5, and lanes
0 to 2 next take tile 6. The reference restarts at tile 5. Lane 0 holds 6 and not 5, so reference tile
5 is dropped, lane 3's tile 5 is released, and processing resumes with tile 6 in all four lanes.

Configuration
~~~~~~~~~~~~~

Configuration registers are written over APB and take effect only while the block is idle, that is
with no pixel admitted whose record has not yet left the queue. A write while busy is refused with an
error and has no effect, so every pixel is processed with the configuration that stood at its
admission. Reads are always allowed. The registers, their reset values and the error cases are in the
interface specification.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - clock
     - period
     - uncertainty (setup, hold)
     - domain
   * - ``clk_core``
     - 1.000 ns
     - 30 ps, 10 ps
     - all partitions and the top's datapath
   * - ``clk_noc``
     - 0.909 ns
     - 30 ps, 10 ps
     - the NoC link stages only
   * - ``clk_apb``
     - 10 ns
     - 300 ps, 10 ps
     - the APB3 slave and its end of the crossing

The three clocks are mutually asynchronous. ``clk_apb`` may run slower than 100 MHz, with a period of
10 to 45 ns. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets.
Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``dfu_clock_gate``, with the SE pin on ``test_mode``.

APB reaches the core over a request and acknowledge toggle pair, each toggle through a two-flop
synchronizer (``dfu_sync_2ff``), with address and data held stable in the APB domain until the
acknowledge returns. Both ends of the pair are held in reset while either reset is asserted, each side
taking a synchronized copy of the other side's reset. So a reset of one side alone can neither make
the APB side complete a write that the core never performed nor make the core perform an access that
nobody issued.

Resets
~~~~~~

Both resets are active low and asynchronous at their pins. No ASAP7 scan flop has an asynchronous
reset, so each reset is sampled by a two-flop synchronizer (``dfu_reset_sync``) in its own domain and
all logic resets synchronously. The synchronized core reset is registered once more in the top next to
each partition and once inside each partition at its input. While the core is in reset its stream
ports take nothing (``tready`` low, no ``tvalid``) and APB answers with ``PSLVERR``.

The APB slave also takes ``rst_apb_n`` directly. Its registers are reset while the pin is low or the
synchronizer still holds the APB side in reset, and ``apb_pready`` and ``apb_pslverr`` are gated by the
pin, so both are 0 from the fall. The release is synchronous, through the synchronizer. No request
toggle leaves once the slave's registers see the pin low, which the constraints bound to one core
period after the fall at the port. The synchronized reset falls one ``clk_apb`` edge after the
synchronizer's first stage takes the pin low, and ``link_run`` one edge after that. The slave's
registers and the synchronizer see the pin within one core period of each other, so the last request
before an APB reset leaves on or before the edge at which that first stage takes the pin low, at least
two ``clk_apb`` cycles before ``link_run`` falls. The core end therefore sees it first, although its
two synchronizers are bounded only to one core period each. The request's address
and data load on every edge at which a request could leave, whatever the pin, so when the pin falls
close to an edge the toggle and its fields load together or the toggle does not load. On that one edge
an access that was in progress may still be issued, as a write that may or may not take effect.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect when asserted alone
   * - ``rst_core_n``
     - Empties the top's reference input and admission state, the point unit, the fill distribution,
       the lanes (every buffer becomes empty, so stored neighbor tiles are lost), the fusion pipeline,
       the output queue and the drain, and sets every configuration register to 0. The APB end of the
       crossing answers every access with ``PSLVERR`` until it sees the core out of reset. After the
       release, fusion runs the clear sweep and the streams resynchronise as described above. The NoC
       link is not affected.
   * - ``rst_apb_n``
     - Returns the APB slave to idle from the pin's fall and holds both ends of the crossing in reset. An
       access in progress is abandoned, and an access that starts during the reset is neither answered
       nor issued to the core until the APB side has left reset. The core's datapath, configuration
       registers, streams and the NoC link are not affected.
   * - none (NoC)
     - The NoC link has no reset, because a credit link cannot drop a flit or a credit. Its stages
       follow their inputs, and two ``clk_noc`` edges with quiet inputs flush them.

Each reset must be held low for its minimum length, so that every synchronizer that samples it sees it
and every pipeline behind it is cleared. A reset shorter than that is outside this specification.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum low time
     - what it must cover
   * - ``rst_core_n``
     - 8 ``clk_apb`` cycles, and at least 80 ns
     - The APB side's two-flop synchronizer of the core reset needs the pin low across at least three
       ``clk_apb`` edges. The 80 ns are also 80 ``clk_core`` cycles, far more than the core needs to
       pass the reset through its synchronizer and the two registers before each partition and to clear
       every valid bit.
   * - ``rst_apb_n``
     - 8 ``clk_apb`` cycles, and at least 80 ns
     - The APB slave's own synchronizer and the core end's synchronized copy, which needs only a few
       ``clk_core`` cycles.

At power-up both resets must be asserted for their minimum lengths, and the NoC link's valid and
credit inputs held at 0 for two ``clk_noc`` edges. The resets may be asserted together or apart, in
any order.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - settings
   * - ``func``
     - ``scan_en`` and ``test_mode`` at 0, clocks as in the table above.
   * - ``shift``
     - Every clock port carries a 100 MHz test clock, ``scan_en`` and ``test_mode`` are 1, and every
       clock gate is open through its SE pin. The flow's own constraints leave ``scan_en`` and
       ``test_mode`` free, so that shift paths behind clock gates get hold repair, and only the
       sign-off constraints of each mode set them by case analysis.

NoC link
--------

A neighbor's 256-bit credit link crosses the block from the south edge to the north edge. Data and
valid pass through exactly two ``clk_noc`` register stages northward, and the credit through two
stages southward. The first data stage stands at the south edge and the second at the north edge, and
the credit stages the other way round. The link has no flow control of its own and touches no other
logic.

Scan
----

Every flop is on a scan chain, and no chain mixes clock domains. ASAP7's scan flop ``SDFH`` has only a
QN output, so a chain inverts at each stage. The RTL ties ``scan_out`` to 0, and the chains are stitched
after synthesis. The chains of a hardened partition enter and leave through its own ``scan_in[3:0]``
and ``scan_out[3:0]``.

Each plain flop is replaced by the scan flop at the floorplan, before the core is sized, with its SE
on ``scan_en``. After global placement the flops of each clock domain are grouped by the clock gate
that drives them, ordered along 10 um bands across the core, and cut into equal chains. Because the
tree builder leaves gated branches up to 150 ps apart, a shift path from one branch to another needs
hold buffers, and the grouping keeps such paths to about one a branch.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - top chain
     - clock
     - flops
   * - 0 to 15
     - ``clk_core``
     - lane k on chains 4k to 4k+3
   * - 16 to 19
     - ``clk_core``
     - fusion chains 0 to 3
   * - 20 to 23
     - ``clk_core``
     - the top's core-domain flops
   * - 24, 25
     - ``clk_noc``
     - the NoC link stages
   * - 26
     - ``clk_apb``
     - the APB slave and its synchronizers

Floorplan and clocking
----------------------

Partition sizes
~~~~~~~~~~~~~~~

Each core is sized from its cell, tap and macro area over its target utilization, and the outline adds
the core margin outside. Utilization counts standard cells, taps and macros over the core. Until
synthesis gives the cell areas, the cells are counted at about 0.12 um2 each, so the sizes below are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 30 22

   * - partition
     - cells
     - macros
     - core at target utilization
     - size
   * - lane
     - 25,000
     - 8 x 8.93 x 42 um = 3,000 um2
     - (3,000 + 3,000 + 70 taps) / 0.54 = 11,240 um2
     - core 106 x 106 um
   * - fusion
     - 19,000
     - 8 x 8.36 x 28 um = 1,873 um2
     - (2,280 + 1,873 + 50 taps) / 0.52 = 8,080 um2
     - core 90 x 90 um
   * - top
     - 10,000
     - none of its own
     - no utilization target
     - see Top arrangement

The core margin is 1.08 um (four rows) on every side, so the lane outline is about 108 x 108 um and
the fusion outline about 92 x 92 um. Both outlines are near square and are fixed at RTL freeze. The
whole block holds about 129,000 placed cells and 40 macros.

Synthesis measured far more cells than these estimates, because each of the lane's thirteen
multipliers of 24 bits and more, and each world conversion, costs thousands of cells on ASAP7. The
cores are therefore sized from the measured areas at the same utilization targets. The planned cell
counts of the three levels are 50,000 (lane), 38,000 (fusion) and 20,000 (top), and synthesis may
give up to 1.5 times as many.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - estimate
     - measured (run)
   * - lane cells, after synthesis
     - 25,000
     - 67,513 (lane-2)
   * - lane utilization, placed with scan flops
     - 54%
     - 54.0% (lane-3)
   * - lane core and outline
     - 106 x 106 um
     - core 155.95 x 156.06 um, outline 160.27 x 160.38 um (lane-3)
   * - fusion cells, after synthesis
     - 19,000
     - 52,323 (fusion-2)
   * - fusion utilization, placed with scan flops
     - 52%
     - 52.1% (fusion-3)
   * - fusion core and outline
     - 90 x 90 um
     - core 137.48 x 137.70 um, outline 141.80 x 142.02 um (fusion-3)
   * - top cells of its own, after synthesis
     - 10,000
     - 27,980 (dfu-2)
   * - die
     - 262 x 338 um
     - 401.76 x 511.92 um, core 397.44 x 507.60 um (dfu-2)
   * - lane power, own workload run
     - 12 mW of macros plus cells
     - 70.0 mW, an estimate since the SRAM view gives no power (lane-3)

The utilization target is held at placement, where the core was sized, because the outline was then
fixed and every later cell (the clock tree, hold buffers and the closure's repairs) must fit into the
room that the target leaves. The routed database must still lie within two points of the target, so
the growth after placement is held to what the placed figure leaves of that band. The floorplan check
measures both. The growth is counted by source with ``scripts/utilization_growth.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - points of the core
     - lane, lane-7
     - lane, lane-11
     - fusion, fusion-5
     - fusion, fusion-7
   * - placed
     - 54.04
     - 53.61
     - 52.14
     - 51.25
   * - clock tree
     - 1.43
     - 0.53 (clusters of 20 within 50 um)
     - 2.16
     - 1.25
   * - hold buffers
     - 0.72
     - 0.79
     - 1.26
     - 0.95
   * - routed and closed
     - 56.26
     - 55.05
     - 55.68
     - 53.60

The tree builder's own clustering by its buffers' derated load limit gave the lane 1,064 leaf buffers
and 656 dummy loads. Leaf clusters of 30 sinks within 80 um and no dummy loads give 308 leaves at the
same skew.

The partition outlines above are fixed at RTL freeze, and the top's die follows from them, the 10.8 um
channels and the 54 um spine. The die is about 50% larger than the estimate, because the partitions
came out about 2.2 times the estimated cell counts.

Lane floorplan
~~~~~~~~~~~~~~

The 256x34 SRAM is 8.93 x 42 um, has its 79 signal pins on its left 42 um edge on M4 and blocks M1 to
M4, so every macro is R0 or MY with its pin edge on a channel. Four pairs along one 106 um edge would
need 168 um. The eight SRAMs therefore form four face-to-face pairs, one per bank, with the bank's
buffer 0 copy MY on the left and its buffer 1 copy R0 on the right. The 10 um channel between a pair's
pin edges holds that bank's address mux, write-data and read-data registers and the hold buffers that
the macro pins need (about 90 um2 of cells, a fifth of the channel), so that the pair's 158 pin wires
route on M2 and M4. A pair is 27.9 um wide. The four pairs stand as a 2 x 2 block on the side away from
the spine. The two pairs of a row stand back to back 2 um apart, with 2 um between the outermost
macro and the core edge, which makes the block about 60 um wide and 84 um tall. The remaining 22 um of core height is split into gaps of 7 um
above, 8 um between and 7 um below the pairs, through which the channels escape on M2 and M4.

The bank address step sits at the block's spine-facing side, with its registers duplicated per pair,
and the transform engine is nearest the spine. The gather and address logic is densely connected to
macro pins on one side. "Issues of Wirelength Cost Models in Routing-Constrained FPGAs" (Eguro and
Hauck, section 2) shows that a wirelength-driven placer packs such a small, highly connected part
tightly and so sets the routing demand for the whole design, and that spreading it evens the demand
out. This logic is therefore placed at a lower density, with soft blockages at the channel mouths. The
late change's cells go beside the edge guard, which is also placed at a lower density.

The lane is hardened once and placed four times, after the regular-array method of "Experimental
evaluation of place-and-route of regular arrays on Xilinx chips" (Fabiani and Lavenier). Its section 2
places one cell and replicates that placement, mirrored where needed. Its section 5 finds that a
replicated placement alone saves little place-and-route time, and proposes replicating the cell's
routing as well, as a hard macro, which is what a hardened lane does. West lanes are R0
and east lanes MY, so every lane's pin edge faces the spine. A lane's pins are on that edge on M4,
ordered so that the mirrored copies line up with the same spine tracks.

Fusion floorplan
~~~~~~~~~~~~~~~~

The 64x64 register file is 8.36 x 28 um with its pins on its left edge, so a column of four would be
112 um in a 90 um core. The eight files form four face-to-face pairs, one per lane with its two
parities, each pair 26.7 um wide with a 10 um channel that holds that lane's read-modify-write unit.
Two pairs stand along the north edge and two along the south edge, 2 um inside the core, which leaves
a middle band about 30 um tall for averaging, world conversion and the output queue, with the queue
toward the west edge. Fusion's pins from the lanes are on its east edge and its output pins on its
west edge, both on M4.

Top arrangement
~~~~~~~~~~~~~~~

The top is a 3 x 3 arrangement around a vertical spine. The west column holds lane 0 (north), fusion
(middle) and lane 1 (south). The east column holds lane 2 (north), the APB and register region
(middle) and lane 3 (south). Fusion stands against the spine, and the 16 um left in its column, west
of it, carry its outputs toward the west pins. The spine holds the top's datapath: the reference
input and point unit at its centre, the fill distribution beside them, and the NoC link with its first
data stage at the south edge and its second at the north edge.

Channels between partitions are 10 um, within the specification's 12 um, and hold only buffers and
routing. The spine is top logic, not a channel. Its width is set by the wires that run along it. North
of the centre about 820 signals run north or south: the fill bus to lanes 0 and 2 (about 310), the
pixel broadcast to them (166), their results to fusion (193, with lane 0's pass-through of the
reference fields), their buffer status and release (50), configuration (80) and reset and scan (20).
At half the tracks of M3 and M5 (24 wires per um) that needs 34 um, so the spine is 36 um wide. The
NoC link's 258 wires take 16.5 um of M7 tracks within it.

Each partition has a placement halo of six rows (1.62 um), and its abstract blocks every layer that
it uses over its whole outline, since its routing reaches the margin outside its core. Top wires cross
a partition only on the layers above its own, and reach its pins from the pin edge.

A band of 5 um inside each die edge holds the port buffers and pin access. The columns are
108 + 10 + 92 + 10 + 108 = 328 um tall, so the die is about 5 + 108 + 36 + 108 + 5 = 262 um wide and
338 um tall, an estimate that follows the partition outlines.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - edge
     - pin layer
     - ports
   * - west
     - M6 for the input streams, M4 for the output streams
     - ``ref_*`` and ``fill_*`` beside lanes 0 and 1, whose wires reach the spine on M6 over those
       lanes, and ``fused_*`` and ``vis_*`` beside fusion, whose west pins face them across the band
       west of it
   * - east
     - M4
     - ``apb_*``, ``clk_apb`` and ``rst_apb_n`` beside the APB region
   * - south
     - M7 for the link, M5 for the rest
     - ``noc_s_*`` at the spine, and ``clk_core``, ``rst_core_n``, ``clk_noc``, ``scan_*`` and
       ``test_mode`` under the spine, where the clock trees start
   * - north
     - M7
     - ``noc_n_*`` at the spine

Layers and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - level
     - signal layers
     - supply
   * - lane
     - M1 to M5
     - M1 and M2 rails, M5 straps crossing the macros' M4 supply pins, supply pins on M5
   * - fusion
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, with M5 pairs 1.08 um apart over the register files, supply
       pins on M6
   * - top
     - M1 to M7
     - M8 and M9 mesh, 1.6 um straps in supply pairs every 5.4 um; M6 bands along each lane's centre
       line that take every supply pin there; groups of one-track M7 straps over fusion's supply pins;
       stacked vias down to the spine's rails

Static IR drop may reach 2.5% of the supply on each rail in all. The drops of the levels add, so the
budget is shared out as 1.5% for the top's mesh and 1.0% within each partition (10.5 mV and
7.0 mV at the typical 0.70 V supply). A partition's run feeds its grid at its own supply pins. The
top's run feeds the mesh at its sources and loads each lane and fusion instance at its supply pins with
that partition's total power (cells and macros) from the partition's own power run, so the mesh
carries the whole block's current. The macros count 1.5 mW per 256x34 and 1.0 mW per 64x64, 56 mW in
all.

The sign-off drop analysis draws each partition pin's share of the partition's power at the pin's
centre. A lane's supply pins are vertical M5 straps whose centres all lie on the lane's centre line,
and fusion's are horizontal M6 straps centred on its vertical centre line, so the top's grid takes the
current there: the M8 pairs are centred on each lane's centre line and between fusion's pin rows, the
M6 bands cross every lane pin on that line, and the M7 groups cross fusion's pins at its centre. The
M5 to M8 stacks keep to four rows of cuts, within M6's maximum width, and over a lane they stand at
one M8 pair in four (every 21.6 um), the pair on the centre line among them, so that their M6 pads
leave the M6 tracks over the lane to the top's signal wires; the M8 to M9 arrays use a cut pitch of
0.114 um for V8 spacing. Over a lane, the bands' cuts to M8 sit on every fourth M7 track,
so about 68% of the M7 tracks stay open there.

LVT is the primary threshold, and SLVT is allowed on at most 25% of the cells of each level.

Clock trees
~~~~~~~~~~~

Each partition has its own ``clk_core`` tree, built when it is hardened. The top's tree serves the
spine and balances its registers to the partitions' clock pins, as set out under Top clock below. Signals between the spine and a
partition are registered in the spine next to the partition's pins, and each partition keeps only a
few gates between its pins and its own registers, so every crossing is a short path within one cycle.
The ``clk_noc`` tree reaches only the link's stages at the south and north ends of the spine. The
``clk_apb`` tree stays in the APB region.

The tree builder treats the clock gates and the SRAMs as one group of sinks and the ungated registers
as another, and balances gated branches only coarsely. In the lane their registers' arrivals spread
from 267 to 406 ps at SS, and in fusion from 324 to 473 ps. The closure stage therefore puts buffers
ahead of any clock gate whose registers are more than 40 ps ahead of the mean, since registers that
meet ports must be within 50 ps of it. Measured in the lane's sign-off run (lane-3), the mean
insertion delay is 357.5 ps at SS and the skew 173.6 ps.

Top clock
~~~~~~~~~

Every register of every level is clocked at about the same latency. The top's ``clk_core`` enters at
the south edge under the spine, and a trunk of BUFx12f buffers, at most 60 um apart, runs up the
spine's middle to a tap at the die's centre. A second tap, ``clk_core_registers``, stands beside the
first and hangs on it. Branches of the same buffers leave the taps, each with its first buffer at its
tap:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - branch
     - sinks
     - latency budget at SS
   * - lane 0 to 3, from the first tap
     - the lane's clock pin
     - target less 336 ps
   * - fusion, from the first tap
     - the partition's clock pin
     - target less 419 ps
   * - gated slices, from the first tap
     - one clock gate of 64 registers or more each (the fill distribution's four lane slices and its
       port slice's head and spare, the fused point slice's head and spare, the visibility slice's head
       and spare, and the point unit's ray registers); below each gate, one branch to each cluster of
       its registers
     - target, at the mean of each cluster's registers
   * - register clusters, from the second tap
     - every other register and clock gate, by cluster: the spine in bands of 60 um, and the margins
       and channels west and east of it in squares of 60 um, a cluster of fewer than eight sinks joined
       to the nearest other; the root stands on the sink nearest the cluster's centre
     - target, at the mean of the cluster's registers

The target is the latest branch's latency. The partitions' own insertion delays at SS (336 ps in the
lane and 419 ps in fusion, the sign-off figures of runs lane-11 and fusion-7) are settings of the top's
flow (``LANE_INSERTION``, ``FUSION_INSERTION``), so a partition's pin is reached that much ahead of the
top's registers. A branch runs along the shortest path of one or two corners, or along a channel or
die margin beside a partition, that crosses no partition: a wire's delay does not shrink at FF as the
buffers' do. The tree builder works only below the cluster roots and the clock gates.

After the tree, BUFx2 delay buffers are counted in on the placed wire estimate: first one chain ahead
of the second tap, which brings the latest register cluster to the target and which every path
between two clusters shares, then each branch at its tap, each gated slice's cluster at its gate, and
each clock gate inside a cluster ahead of its clock pin, each until it is within half a buffer's delay
of the target. Counted on one spot, a delay buffer takes about 19 ps; legalized, it drives a few
microns of wire as well and takes about 24. So the buffers are legalized and every item is measured
again and given or relieved of buffers, twice. The 24 gated nets of ``clk_core`` at the top are the
twelve ``u_point_config`` column gates, its shift gate, and the eleven gates named above.

Routed and extracted, the closed top is corrected in rounds on its own extraction. The second round
trims each delay chain by whole BUFx2 buffers (24 ps each at SS) to the mean of the registers behind
the second tap. The third changes the clock in two ways only. A clock leaf whose register clock pins
pass 58 ps of slew at SS keeps its registers within 25 um and hands the others to a sibling of the
leaf buffer (the same master, on the leaf's own input net) at those registers' centre, so they keep
the leaf's number of levels and its latency budget. A delay chain whose registers' mean arrival at FF
stands more than 38 ps after the mean of all ``clk_core`` registers (on the flow's early derate)
loses its last delay buffer, so that its port registers stay inside the 50 ps port window at FF as
well as at SS. The fourth round repairs the hold and setup paths that these moves shift, on the
third round's extraction, and the fifth does so again with a hold margin of 8 ps, since sign-off read
the fill port's hold 3 ps below the flow's extraction.

The sixth round holds the top to hold as the flat design times it. A partition's timing view gives
each output one clock-to-output arc, taken from the latest path to the pin, and the top reads it for
hold too; and an input port's budget counts from the mean clock arrival of every level's registers
when timed flat, of the top's alone in the top's own run. So a flat run of the fifth round's result
(its netlist and extraction with the partitions' closed netlists and extractions, func and shift at SS
and FF) lists every endpoint with less than 15 ps of flat hold slack. Each top endpoint under 8 ps at
either corner gets whole BUFx2 buffers in series ahead of its pin, the fewest that bring its flat hold
slack to 8 ps at both corners, on the least BUFx2 delay measured at each corner; setup after the
change, flat and in the top's own timing, keeps 10 ps at both corners on the most measured delay, or
the count is cut and the endpoint listed. Endpoints inside a partition are listed, not changed.
The seventh round repeats only the third round's input chain bypasses, with a hold margin of 20 ps
in place of 10: the fifth round's hold buffers for a spare register sat ahead of the split to the head
register again (dfu-14: -1.5 ps of setup at SS on ``head_beat[284]``), and a bypassed fill input must
keep its hold flat, where its port budget counts 11 ps earlier at SS.

Known risks
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - risk
     - handling
   * - fill fan-out and lane result buses cross the NoC link
     - registered in the spine on both sides of the link, crossing on M6 under the link's M7
   * - gather addresses into macros whose pins crowd one side
     - one registered address step next to the macro channels, its registers duplicated per pair,
       logic spread at a lower density
   * - visibility read-modify-write with forwarding in one cycle
     - placed in its register-file pair's channel, with the forwarding compare taken from registered
       addresses
   * - coordinate-to-bank-address step in one cycle
     - inputs from registers, and an adder and a mux per bank as the only logic before the address
       registers

Late change
-----------

The ``eco`` revision changes the edge guard, step 4 of the lane, and is delivered beside the ``base``
revision of the lane and of the top. With min and spread taken over the four depths of step 4::

    if spread > min >> 3:
        no vote
    else:
        d_n = (top*(64 - fy) + bottom*fy + 2048) >> 12        as in the base revision

So the spread threshold becomes one eighth of the smallest sample, rounded down, and a spread equal to
it still interpolates. A view whose neighborhood straddles an edge casts no vote instead of taking the
nearest sample. Step 3 has already refused a neighborhood with a depth of 0, so min is at least 1. Below
a min of 8 the threshold is 0 and only a flat neighborhood votes, and a min of 65535 leaves four equal
samples. The index and normal of the nearest sample are formed as before and are used only by agreeing
views. The lane's latency and every other step are those of the base revision.

``SPREAD`` keeps its address, reset value and read-back, and a write to it is taken as in the base
revision, but no result depends on it.

The logic lies between the SRAM read data and the vote, in ``dfu_edge_guard`` alone. It is applied to
the routed lane as a scripted ECO, proved equivalent to the changed RTL, with macros, pins, outline and
clock tree frozen, at most 300 cells added or moved per lane, and every new flop on an existing clock
leaf and scan chain. The base revision's RTL and scripts stay as they are. The change is the patch
``eco/dfu_edge_guard.patch``, which ``make eco-rtl`` applies to a copy of ``rtl/`` in ``build/eco/rtl``
whenever the patch or the RTL changes. ``designs/lane_eco.json`` and ``designs/eco.json`` describe the
eco lane and top from that copy, and ``signoff/lane_eco.toml`` and ``signoff/dfu_eco.toml`` hold them to
the base revision's limits.

The reference model takes the revision as a parameter, ``base`` by default. The eco revision's
testbench runs are those listed under Verification, on data whose expected outputs come from the
model's eco revision (``tests/cases/generate_eco.py``). The ``corner`` run reads ``corner_eco``, and
every other data run reads ``scene_eco``, which holds the scene's inputs unchanged. ``corner_eco`` holds
the corner data set with ``SPREAD`` at 0, 65535, 1 and 32767 in lanes 0 to 3, values at which a guard
that read it would change some votes. Four tiles of 81 pixels follow. Their neighborhoods are set in
every lane so that the guard's decision shows in the vote wherever the reprojection holds:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - tile
     - neighborhoods
   * - 12
     - spread at min >> 3, one below and one above it, each interpolating to within the relative depth
       bound of d
   * - 13
     - four samples at 65535, the largest at 65535 with the spread at, one below and one above the
       threshold (min 58,253 to 58,255), one to four samples at 0, then the cases of tile 12
   * - 14
     - every view straddles an edge, with its nearest sample at d and another sample past the threshold
   * - 15
     - the cases of tiles 12 and 14 mixed at random

The generator stops unless every lane meets each of these cases and each data set's outputs differ
between the revisions, so the runs of each revision fail on the other revision's RTL.

Verification
------------

The top testbench is self-checking against the reference model and tests the partitions where they
stand. Its runs are below, and in each of them an output beat that is offered and not taken must stay
offered and unchanged until it is taken or a core reset. The sign-off gate-level runs repeat them from random starts and from all
ones. A four-state simulation in Icarus (``tests/reset``) starts every flop unknown, holds both
resets for 80 ns with all clocks running and the inputs quiet, and checks that no stream valid or
ready, ``PREADY`` or ``PSLVERR`` is unknown after reset, that ``PRDATA`` is known whenever ``PREADY``
is 1, and that the link outputs are known from the second ``clk_noc`` edge on. Every run of the
testbench checks that ``PREADY`` and ``PSLVERR`` are 0 at each ``clk_apb`` edge while ``rst_apb_n`` is
low and 100 ps after each fall of the pin. A simulation of the APB slave and the core end of the link
with wire delays (``tests/reset/run_link_skew.py``) sweeps the phase between the clocks, the delay of
each crossing wire up to 1000 ps and the point where ``rst_apb_n`` falls, and checks that no write
strobe rises during an APB reset for an access that was not in progress at the fall. Icarus cannot read the
RTL's unpacked arrays of packed vectors, so slang elaborates the RTL and Yosys writes it as plain
Verilog for the simulation. A scan shift simulation (``scripts/scan_flush.py``) traces every chain of
a netlist from its ``scan_in`` to its ``scan_out``, shifts a pseudo-random sequence through all chains
at once and compares each output with the input delayed by the chain's length and inverted by its
parity.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``+test=workload``
     - At least eight 28x28 reference tiles with fill ahead and no back pressure. It prints
       ``FIGURE cycles_per_pixel``, the cycles from the first to the last accepted reference beat over
       the pixels less one, which must be at most 2.0 with 9 multipliers and 3.0 when built with 6.
       Edge pixels vote, the last tile is drained with no tile after it, and the run gives the
       activity for power.
   * - ``+test=gaps``
     - one-cycle and random gaps in the reference stream, so that pixels arrive in every phase of the
       slot, and two tiles' drain requests in successive cycles
   * - ``+test=backpressure``
     - back pressure on the fused and visibility streams, back-to-back increments of one word, a
       record offered while ``fused_tready`` is low, and a full queue that releases a record every
       cycle once back pressure ends
   * - ``+test=fill_timing``
     - late and early fill, fill into a buffer whose tile is still reading, two tiles of complementary
       patterns through one buffer, tile edges, counts ending at every value from 8 to 15
   * - ``+test=apb``
     - every register, the address map, writes while busy, errors, reset values after a core reset
       and a tile run on them
   * - ``+test=reset_core``
     - core reset alone mid-traffic and mid-tile on both input streams, the resynchronisation example
       above, a full drain after the reset, accesses in the first cycle after it
   * - ``+test=reset_apb``
     - APB reset alone mid-transfer and after a completed transfer, an access in the first cycle after
       it, 16 resets placed at random while a read waits for the core with the next access started in
       the first cycle of the reset, and a write started in the first cycles of a reset while pixels
       are admitted and busy, which must end with ``PSLVERR`` after the reset and change nothing
   * - ``+test=reset_min``
     - both resets at their minimum lengths, alone and together, from a random start
   * - ``+test=reset_crossing``
     - each reset in each cycle of an APB crossing
   * - ``+test=fill_order``
     - lanes interleaved within a tile in several patterns under the fill-port assertion
   * - ``+test=noc``
     - flits and credits through the link, with core and APB resets around them
   * - ``+test=corner``
     - a second data set of twelve tiles whose neighbor views are affine images of the reference, with
       tile origins spread over the whole image, varied normals, and views on and one step past every
       bound of the vote (reprojection, relative depth, normal angle), a projection row of whole
       numbers at shift 0, and a world Z beyond 2^17
