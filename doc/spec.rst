.. ===========================================================================
.. spec.rst
.. Specification of the hepatica_bev block
.. ===========================================================================

##########################
Hepatica-BEV Specification
##########################

1 Design
========

Hepatica-BEV remaps the images of four cameras onto one ground grid around
the truck and accumulates lane-marking evidence on a coarser grid. The ground
grid has 768 lateral by 1024 longitudinal cells of 4 cm, in raster order with
the lateral index x fastest. Each cell is box-sampled 2 x 2 from up to two
cameras. Each sample is interpolated bilinearly, corrected by a gain per
camera and channel, and blended across camera overlaps. The evidence grid has
256 x 64 cells of 8 bits (8 cm lateral by 64 cm longitudinal). It is rolled by
the predicted ego shift, decayed and accumulated once a frame.

The block is hardened as one flat block, ``hepatica_bev``, in IHP SG13G2. It
holds about 110,000 standard cells (estimate, section 18) and eleven SRAM
macros. The compute clock ``core_clk`` runs at 127.5 MHz (7.84 ns). The
AHB-Lite slave runs on the fabric clock ``hclk`` at 100 MHz, which is
asynchronous to ``core_clk``.

The size parameter ``LANES`` may be 2, 3 or 4, and the hardened block has 4.
A lane processes one sample a cycle for both camera slots, so the block
delivers LANES/4 cells a cycle. At 4 lanes a frame of 786,432 cells takes
786,432 cycles (6.17 ms) of the 16.67 ms frame period at 60 frames/s. The rest
of the period is blanking, in which the evidence flush and the gain iterations
run. Widths and figures in this document are at 4 lanes unless stated.

All stages round half up and saturate to 10 bits unless stated otherwise.
The Python reference model is bit-exact to the block at its ports, and the
arithmetic below is the definition that both follow. Ports and registers are
specified in the Hepatica-BEV Interface.

The RTL is frozen at commit b01dc1b, the last change to ``rtl/``. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The outline is fixed with the freeze: a die of
2467.20 x 1905.12 um (4,700,312 um2, 4.700 mm2) with a core of
2447.04 x 1882.44 um, 1.30:1 west to east, sized from the frozen RTL's
synthesis at a starting utilization of 66%.

Release 1.0 is that design. Release 1.1 adds an error interrupt, made as an
ECO on the routed block of release 1.0 (section 20). The RTL and the scripts
of release 1.0 stay as they are, and both releases are built and signed off
from the same checkout.

2 Units
=======

The block contains the units listed below, one module per file. Macros, clock
gates and synchronizers are instantiated only through the wrappers.

=================  ==========================  ========  ==========================================================
Unit               Module                      Clock     Function
=================  ==========================  ========  ==========================================================
AHB slave          ``bev_ahb_slave``           hclk      AHB-Lite decode, fabric-side registers, crossing, interrupt
Control            ``bev_control``             core_clk  core-side registers, frame sequencing, status
Remap table        ``bev_remap_table``         core_clk  three 512x64 macros, table load, node reads
Address generator  ``bev_addr_gen``            core_clk  node interpolation, request beats, weights FIFO write
Weights FIFO       ``bev_weights_fifo``        core_clk  three two-port 256x32 macros, head register
Sampling lane      ``bev_lane`` (x LANES)      core_clk  bilinear, gain and blend for one sample and both slots
Reduction          ``bev_reduce``              core_clk  sum of four samples, fill colour, BEV output register
Lane filter        ``bev_lane_filter``         core_clk  lateral lane-marking filter on luma
Evidence           ``bev_evidence``            core_clk  band partial sums, band update, roll, evidence output
Gain estimator     ``bev_gain_est``            core_clk  overlap sums, ratio iteration, blend enable
Ego predictor      ``bev_ego_pred``            core_clk  steady-state Kalman predictor of the ego shift
Memory wrappers    ``sram_1p_512x64``,         core_clk  macro pins, capture flops, tie-offs, scan hold
                   ``sram_1p_256x32``,
                   ``sram_2p_256x32``
Clock gate         ``clock_gate``              any       kit's ``sg13g2_slgcp_1``
Synchronizers      ``sync_2ff``,               any       two-flop synchronizer, reset synchronizer
                   ``reset_sync``
=================  ==========================  ========  ==========================================================

3 Data path
===========

3.1 Samples and beats
---------------------

Sample k (0 to 3) of cell (x, y) is the point (2x + i, 2y + j) of a
1536 x 2048 sample grid, with i = k mod 2 and j = k / 2. Samples are issued
cell by cell in raster order, and samples 0 to 3 in order within a cell. Beat b
carries samples LANES·b to LANES·b + LANES - 1, and lane l carries sample
LANES·b + l. A frame has 4 x 768 x rows samples, a multiple of LANES, so no
beat is partial.

The phase of a beat is the sample index of lane 0, (LANES·b) mod 4. Lane l
belongs to cell 0 of the beat if phase + l < 4, and to cell 1 otherwise. Cell 0
completes in the beat if phase + LANES >= 4. No beat completes more than one
cell. At 4 lanes the phase is always 0 and each beat holds one whole cell.

3.2 Remap table
---------------

The remap table holds 33 x 33 nodes. Node (m, n), with m lateral and n
longitudinal (0 to 32 each), sits at sample point (48m, 64n) and has the index
k = 33n + m. The table is a flat array of 1536 words of 64 bits. Word w is row
w mod 512 of macro w / 512.

The words are used as follows.

============  =====================================================================
Words         Content
============  =====================================================================
0 to 1088     coordinate word of node w, two coordinate pairs
1089 to 1361  attributes, four a word, node k in word 1089 + k/4, bits [16(k mod 4) +: 16]
1362 to 1535  unused, readable and writable
============  =====================================================================

A coordinate word holds two pairs of unsigned Q11.5 source coordinates.

========  ======  ===============================
Bits      Field   Meaning
========  ======  ===============================
[15:0]    u0      pair 0, horizontal coordinate
[31:16]   v0      pair 0, vertical coordinate
[47:32]   u1      pair 1, horizontal coordinate
[63:48]   v1      pair 1, vertical coordinate
========  ======  ===============================

The 16-bit attribute of a node has the fields below. Bits [9:4] describe the
patch whose top-left corner the node is.

=========  ======================================================================
Bits       Field
=========  ======================================================================
[1:0]      camera of pair 0
[3:2]      camera of pair 1
[5:4]      camA, camera of slot A (the primary camera) for the patch
[7:6]      camB, camera of slot B for the patch
[8]        enB, slot B enable for the patch
[9]        any, the patch has a camera
[15:10]    blend weight at the node, 0 to 63 (used as given, result clamped to 32)
=========  ======================================================================

A node that borders two camera regions carries one coordinate pair in each
camera. A node may border patches of at most two cameras.

3.3 Address interpolation
-------------------------

For sample point (sx, sy) the patch and the offsets within it are::

    m = sx / 48        a = sx - 48m        (m 0..31, a 0..47)
    n = sy >> 6        b = sy & 63         (n 0..31, b 0..63)

The corners are C00 = node (m, n), C10 = (m+1, n), C01 = (m, n+1) and
C11 = (m+1, n+1). All four samples of a cell fall in one patch, because 48 and
64 are even, so the patch descriptor, the fill flag and the table error are
per cell. The descriptor (camA, camB, enB, any) is taken from C00.

Each coordinate (u or v) is interpolated from its corner values c00, c10, c01
and c11 (16 bits each) as follows::

    T      = c00*(48 - a) + c10*a                  22 bits
    B      = c01*(48 - a) + c11*a                  22 bits
    V      = T*(64 - b) + B*b                      28 bits
    q      = (V + 1536) >> 10                      18 bits
    result = (q * 174763) >> 19                    16 bits

The last step is floor(q / 3), exact for q < 2^18, so the result is
floor((V + 1536) / 3072), which is V / 3072 rounded half up. The request takes
x = u_result >> 5 and fu = u_result & 31, and y = v_result >> 5 and
fv = v_result & 31.

3.4 Pair selection, fill and table error
----------------------------------------

For a slot whose camera is c, each corner supplies pair 0 if the camera of
pair 0 is c, else pair 1 if the camera of pair 1 is c. A corner with neither
has no match, which is a table error for that slot. Slot B has a camera only
where enB is 1.

A cell is a fill cell if ``any`` is 0, if slot A has a table error, or if enB
is 1 and slot B has a table error. A table error in a cell with ``any`` = 1
sets the sticky flag ``ERRORS.TABLE``. A fill cell is output in the fill
colour (register ``FILL``).

3.5 Blend weight
----------------

The blend weight w of a cell is interpolated once, at the point (2x, 2y) of
its sample 0, with the formula of section 3.3 applied to the 6-bit weights of
the four corners. The result is clamped to 32. A cell with enB = 0 has w = 32.

3.6 Requests
------------

Each beat carries one quad request per lane and slot. The slot A request is
{camA, yA, xA}. If enB is 1, the slot B request is {camB, yB, xB}. Otherwise
slot B repeats the lane's slot A request and fractions, and its data is
ignored. A fill cell issues its requests with all fields zero (camera 0,
x 0, y 0, fractions 0), and its returned data is ignored. Each cell issues its
samples, so the BEV stream has one cell per grid position, in order.

4 Weights FIFO and returns
==========================

The side information of each beat is written into the weights FIFO at the
request's handshake edge. The FIFO is three two-port 256x32 macros used as one
96-bit word (macro 0 holds bits [31:0], macro 1 bits [63:32], macro 2 bits
[95:64]) with 256 rows.

The entry is laid out as follows. Unused bits are zero.

==========================  ============================================================
Bits                        Content
==========================  ============================================================
[20l + 10s +: 10]           lane l, slot s (0 = A, 1 = B): {fv[4:0], fu[4:0]}
[20·LANES +: 14]            cell 0 information
[20·LANES + 14 +: 14]       cell 1 information, used only at LANES = 3
[95:94]                     phase of the beat
==========================  ============================================================

The 14-bit cell information is {sof, eol, fill, enB, camB[1:0], camA[1:0],
w[5:0]}, with w in bits [5:0]. The flag sof marks cell (0, 0) of the frame and
eol marks x = 767. The entry uses 96 bits at 4 lanes, 90 at 3 and 56 at 2.

The return latency L is the number of core_clk edges from the handshake edge of
a beat to the edge that registers its return in R0. The interface's contract
is 1 <= L <= 256, with returns in request order. Row n mod 256 is written by
beat n and reused by beat n + 256, whose handshake edge is at the earliest the
last edge at which beat n may return. The 256 rows therefore sustain one beat a
cycle at L = 256 with no credit stall, and the block issues requests without
regard to the returns.

The FIFO head is read in each cycle at the address rd_ptr + fe_ret_valid, where
rd_ptr is the row of the oldest beat not yet returned. The multiplexer sits
ahead of the macro's address pins, and the read data is captured into the head
register at the same edge as the quad (R0). At L = 1 the row written at edge H
would have to be read at edge H, which the macro cannot do, so the head
register is loaded from a registered copy of the entry written at H.

An outstanding count is incremented at each handshake and decremented at each
accepted return. A return that arrives with a count of 0 is dropped and sets
``ERRORS.NONE_OUTSTANDING``. A count above 256 means that a row was
overwritten before its return, and sets ``ERRORS.LATE``.

While the core is in reset, and for 256 core_clk cycles after its release,
``fe_req_valid`` stays low and returns are dropped without an error and without
a change of the count. A return that was in flight across a core reset can
therefore never pair with a new request.

5 Return-to-output span
=======================

5.1 Stages
----------

The quad beat and the head register are registered at the port in R0. The
BEV cell leaves from the output register R9 exactly 9 cycles later, with no
stall in between. The multiply, round and blend chain is cut into nine stages.
Each multiply operation is one compression tree with its rounding constant
folded in, split between two stages at the compression level that balances
them. The form p00·(32 - fu) + p01·fu + 16 needs no subtraction.

The stages are assigned as follows.

=====  =======  ========================================================================
Stage  Ends in  Logic
=====  =======  ========================================================================
S1     R1       horizontal bilinear of both rows, partial products, first compression levels
S2     R2       remaining compression, final add, shift by 5
S3     R3       vertical bilinear, first compression levels
S4     R4       remaining compression, final add, shift by 5 (gain estimator tap)
S5     R5       gain, 10 x 12 product, first compression levels
S6     R6       remaining compression, final add with 512, shift by 10, saturation
S7     R7       blend, first compression levels
S8     R8       remaining compression, final add, shift by 5
S9     R9       sum of the cell's four samples, add 2, shift by 2, fill select, output
=====  =======  ========================================================================

The latency from the edge that registers the return beat holding a cell's last
sample to the edge that launches the cell from R9 is exactly 9 cycles. At 2 and
3 lanes the samples of a cell's earlier beats are held as a partial sum ahead
of S9, and the span starts at the beat that holds the last sample.

The stage delay is the worst register-to-register data path delay of a stage
at the slow corner. After routing, the stage delays of S1 to S9 must differ by
at most 1.96 ns, which is 25% of the period. The design target is a spread of
1.5 ns with each stage under 5.5 ns. The cut points are set from the first
synthesis and checked after placement and after routing.

No register from R0 to R9 may drive more than 32 sinks after routing.

5.2 Arithmetic
--------------

Each lane computes the following for slot s of its sample and for each
channel (Y, Cb and Cr). The pixels p00, p01, p10 and p11 are the quad of the
slot, fu and fv its fractions, and cam its camera. All shifts are logical, and
each intermediate fits in 10 bits except where saturation is shown::

    S1, S2   h0 = (p00*(32 - fu) + p01*fu + 16) >> 5
             h1 = (p10*(32 - fu) + p11*fu + 16) >> 5
    S3, S4   r  = (h0*(32 - fv) + h1*fv + 16) >> 5
    S5, S6   g  = min(1023, (r * gain[cam][ch] + 512) >> 10)
    S7, S8   o  = (gA*w + gB*(32 - w) + 16) >> 5

The gain is unsigned Q2.10 (12 bits). The blend weight w is the cell's weight
when blending is enabled for the frame, and 32 otherwise, which makes o equal
to gA. A cell with enB = 0 already has w = 32.

The reduction (S9) computes each channel of the cell as::

    c = (o0 + o1 + o2 + o3 + 2) >> 2

over the results of the cell's four samples. At 2 and 3 lanes the sum is
carried across beats. A fill cell is replaced by the value of ``FILL``. R9
holds ``bev_valid``, ``bev_sof``, ``bev_eol`` and ``bev_data``, and
``bev_valid`` is asserted for one cycle per completed cell.

6 Lane-marking evidence
=======================

6.1 Lane filter
---------------

The lane filter works on the luma L(x) of each BEV row as it leaves R9. It
delays the evidence branch only. Its response and the sum per evidence column
are::

    S(x)    = L(x-1) + L(x) + L(x+1) + L(x+2)
    resp(x) = min(1023, max(0, (2*S(x) - S(x-4) - S(x+4) + 4) >> 3))
    resp(x) = 0 if any cell from x-5 to x+6 of the row is a fill cell
    pair(c) = resp(128 + 2c) + resp(129 + 2c)          c = 0 .. 255

The shift is arithmetic (floor). Only x from 128 to 639 is used, which needs
cells 123 to 645 and so stays inside the row. BEV columns 128 to 639 map to
evidence column (x - 128) / 2, and BEV rows to evidence row y / 16, so one band
of 16 BEV rows is one evidence row. The fill-window rule keeps the edge of a
fill area from being taken as a lane marking.

6.2 Band partial sums
---------------------

The 256x32 partial-sum macro holds one word per evidence column. Word c
accumulates pair(c) over the 16 rows of the band (at most 32,736). Each pair
reads its word in an even cycle slot and writes it in the following odd slot.

In the first row of a band (y mod 16 = 0) the read returns the finished sum
of the previous band, which goes to the band update of evidence row y/16 - 1,
and the write stores pair(c) without adding. In band 0 of a frame that read is
discarded, because the previous frame's last band was applied in its flush.

6.3 Observation and band update
-------------------------------

The observation of an evidence cell and the update of its value e are::

    obs   = min(255, (sum + 64) >> 7)
    e_new = min(255, ((e_old * decay + 128) >> 8) + obs)

The decay is the ``DECAY`` register in unsigned Q0.8. The value e_old reads as
0 when the physical row is not valid or the logical column enters in this frame
(section 6.4). The new values are written with byte masks, and the row's
``row_valid`` bit is set. Each updated logical row r leaves on the evidence
port as 32 words, ``ev_col`` 0 to 31 in order, each with the 8 logical cells
8·ev_col to 8·ev_col + 7.

6.4 Roll
--------

Two base offsets, ``base_row`` (0 to 63) and ``base_col`` (0 to 255), map a
logical cell (r, c) to the physical cell ((r + base_row) mod 64,
(c + base_col) mod 256). Both are 0 after a core reset. The ego predictor's
step at frame start gives the signed integer moves mr and mc, and when it
ends the offsets become base_row + mr (mod 64) and base_col + mc (mod 256). A positive mr moves the
content towards logical row 0.

The logical rows that enter are 64 - mr to 63 for mr > 0 and 0 to -mr - 1 for
mr < 0, and all rows enter if mr >= 64 or mr <= -64. The ``row_valid`` bits
of their physical rows are cleared. The logical columns that enter follow the same rule
with 256 and mc, and they read as 0 in the updates of that frame.

The 64-bit ``row_valid`` register is cleared by the core reset, so the grid
starts empty after any core reset.

Physical row pr is held in evidence macro pr / 16. Physical cell p of that row
is byte p mod 8 of word (pr mod 16)·32 + p / 8.

6.5 Flush
---------

After the frame's last BEV cell, the flush reads the last band's finished sums
from the partial-sum macro and updates row FRAME_BANDS - 1. It then updates
rows FRAME_BANDS to 63 with zero observation. Each frame therefore outputs
2048 evidence words, rows 0 to 63 in order and columns 0 to 31 in order within
a row.

7 Ego predictor
===============

At each frame start the ego predictor takes one step of a two-state
steady-state Kalman filter per axis. The step shares one 16-step multiplier
and ends before the frame's first band update, so every evidence word of the
frame uses the new offsets. The inputs are ``ODO_SPEED``
(signed Q8.8, evidence rows per frame), ``ODO_YAW`` (signed Q4.12) and the
gains K1 and K2 of ``PRED_GAIN`` (unsigned Q0.12, reset 0x800 and 0x200). The
measurements are::

    z_row = ODO_SPEED
    z_col = sat16((ODO_SPEED * ODO_YAW + 2048) >>> 12)

Each axis keeps the states s and r and an accumulator acc, all signed 24 bits
and 0 after a core reset. One step of an axis with measurement z is::

    pred = sat24(s + r)
    e    = sat24(z - pred)
    s    = sat24(pred + ((K1*e + 2048) >>> 12))
    r    = sat24(r + ((K2*e + 2048) >>> 12))
    p    = sat16(s + r)
    acc  = acc + p
    move = acc >>> 8
    acc  = acc - (move << 8)

Here ``>>>`` is an arithmetic shift (floor), and sat16 and sat24 saturate to
signed 16 and 24 bits. The move of the row axis is mr and that of the column
axis is mc, saturated to signed 8 and 9 bits. The accumulator keeps the
fraction (0 to 255) for the next frame.

8 Gain estimator
================

The working gains g[c][ch] (camera c 0 to 3, channel ch 0 = Y, 1 = Cb,
2 = Cr) are unsigned Q2.10 and reset to 1024. The lanes use the current gains,
which are the working gains copied at frame start, so the gains never change
while samples are in flight.

The sums are kept per camera pair and per camera. A sample contributes if its
cell has enB = 1, is not a fill cell and has camA different from camB. With
lo = min(camA, camB) and hi = max(camA, camB), its pair index p is given
below.

=======  ===  ===  ===  ===  ===  ===
(lo,hi)  0,1  0,2  0,3  1,2  1,3  2,3
p        0    1    2    3    4    5
=======  ===  ===  ===  ===  ===  ===

S[p][lo][ch] accumulates the R4 value of the slot that holds camera lo, and
S[p][hi][ch] the R4 value of the other slot. The 36 sums have 32 bits, which
hold a full frame, and are cleared at frame start.

In blanking the estimator runs ``GAIN_CTRL.ITER`` iterations (0 runs none).
Each iteration uses the gains from its own start (Jacobi) and computes, for
each channel ch and camera c::

    num = sum of g[o][ch] * S[p][o][ch]  over the pairs p of c and o
                                         with S[p][c][ch] > 0 and S[p][o][ch] > 0
    den = sum of S[p][c][ch]             over the same pairs
    t   = g[c][ch]                             if den = 0
        = min(4095, (num + (den >> 1)) / den)  otherwise (integer division)
    g'[c][ch] = (g[c][ch] + t + 1) >> 1

An iteration converged if ``abs(g' - g) <= GAIN_CTRL.TOL`` for all 12 gains. If
the last iteration of a blanking converged, the sticky flag blend_en is set.
It is cleared by the core reset and by any ``GAIN_SEED`` write. A frame blends
if blend_en was set at its start. With ITER = 0 nothing changes in blanking.

9 Frame sequencing
==================

The control unit steps through the states below. The state code is readable
in ``STATUS``.

====  ==========  ==============================================  ======================================
Code  State       Activity                                        Ends
====  ==========  ==============================================  ======================================
0     RESET_HOLD  requests held off, returns dropped              256 cycles after core reset release
1     IDLE        table and configuration writable                START written
2     ACTIVE      requests, returns, BEV output, band updates     last BEV cell of the frame
3     FLUSH       last band and rows beyond a short frame         frame's last evidence word has left
4     BLANK       gain iterations                                 iterations done
====  ==========  ==============================================  ======================================

A START in IDLE gives a one-cycle frame start. At that edge the current gains
and blend_en are latched, the ego predictor starts its step, the gain sums
are cleared and the address generator starts. ACTIVE ends with the
frame's last BEV cell (``bev_valid`` with ``bev_eol`` in row
16·FRAME_BANDS - 1). When BLANK ends, the state returns to IDLE,
``FRAME_COUNT`` is incremented and the frame-done event is sent to the fabric
side.

10 Memories
===========

The eleven macros are the kit's. Their read access at the slow corner
(1.08 V, 125 C, from the kit's Liberty, lightest to heaviest load of its
tables) sets the read timing.

===================  =====  ===================================  ===============  ===============
Use                  Count  Macro                                Size (um)        Read access (ns)
===================  =====  ===================================  ===============  ===============
Evidence grid        4      ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.48 x 191.34  6.42 to 6.73
Remap table          3      ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.48 x 191.34  6.42 to 6.73
Band partial sums    1      ``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78  5.13 to 5.44
In-flight weights    3      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97  5.25 to 5.57
===================  =====  ===================================  ===============  ===============

A 512x64 read leaves under 0.8 ns of a 7.84 ns cycle, so these macros are read
at most every second cycle, and the read data is captured two cycles after the
read edge, in flops at the macro pins. The path from the macro clock through
its data output to the capture flops has a multicycle exception of 2 for setup
(1 for hold). The wrapper ``sram_1p_512x64`` carries an assertion that no
access follows a read in the next cycle, which the testbench runs check.

The 256x32 macros are read in one cycle. The read data is valid after the edge
that reads and is captured at the next edge in flops at the pins. The
two-port macro writes on port A and reads on port B, both on core_clk.

In the wrappers the BIST inputs are tied low, ``A_DLY`` and ``B_DLY`` are
tied high, and ``VDDARRAY!`` connects to VDD. The wrapper holds the memory
enables low while ``scan_en`` is high, so scan shift never writes a macro. The
flops that drive the address and data pins carry no reset, so a reset during
an access can only affect the addressed word.

11 Clocks
=========

The block has two clocks, asynchronous to each other.

============  ==========  ========  ===========================================
Clock         Period      Pin edge  Domain
============  ==========  ========  ===========================================
``core_clk``  7.84 ns     south     everything but the AHB slave
``hclk``      10.0 ns     north     AHB slave and fabric-side registers
============  ==========  ========  ===========================================

Both are timed at the slow corner (1.08 V, 125 C) with 5% OCV for setup and at
the fast corner for hold, with an uncertainty of 0.24 ns for setup and 0.05 ns
for hold.

Each crossing is a four-phase request and acknowledge with data held stable
(qualified), or a two-flop synchronizer for a single bit. The held data carry
no reset, so a reset of either domain cannot change a command or a read
result while the other side may take it. The crossings are listed below.

=================================  ===============  ====================================
Signals                            Direction        Kind
=================================  ===============  ====================================
x_req                              hclk to core     ``sync_2ff``, four-phase request
x_addr, x_write, x_wdata           hclk to core     held stable while x_req is high
x_ack                              core to hclk     ``sync_2ff``, four-phase acknowledge
x_rdata, x_err                     core to hclk     held stable while x_ack is high
frame_done_toggle                  core to hclk     ``sync_2ff``, edge gives the interrupt
error_pending (release 1.1)        core to hclk     ``sync_2ff``, level of ``ERRORS``
core_rst_n                         to hclk          ``reset_sync`` and ``sync_2ff`` level
hresetn                            to core          ``sync_2ff`` level, idles core side of crossing
=================================  ===============  ====================================

In the constraints each crossing path gets a maximum delay of one core period
(7.84 ns) without clock latency, and hold is not checked on it. The clocks are
never declared as a clock group. The bound keeps held data ahead of its
qualifier, because the second flop of a synchronizer lags the first by one
period of the receiving clock, which is at least 7.84 ns.

12 Resets
=========

``core_rst_n`` is asserted asynchronously and released through a ``reset_sync``
on core_clk, so the core leaves reset at the second core_clk edge after
``core_rst_n`` rises. ``hresetn`` is released synchronously to hclk by the
fabric, as AHB requires. It resets the AHB slave directly and is timed as an
hclk input (recovery and removal), so the slave accepts a transfer in the first
cycle after release. Each reset also reaches the other domain as a level
through a ``sync_2ff`` without a reset of its own, synchronized on both edges,
so the level is right after any order of the two resets. There it is data only.
It returns that side of the crossing to idle, and on the core side it also
stops the execution of the command in hand, so a command takes effect in full
or not at all. An asynchronous assertion there would reach the flops that read
it at different times and could split their state. The slave must still refuse
a transfer at the first hclk edge after ``core_rst_n`` falls, so it also takes
``core_rst_n`` through a ``reset_sync``, which asserts at once. One register
reads that copy for each decision, one refusing a new core-side access with
ERROR and one completing an acknowledged access with OKAY, and the slave's
state follows those registers. The frame-done toggle carries no core reset,
because clearing it would send a false frame-done edge to a running fabric
side. It is cleared while the core sees the fabric in reset. At power-up both
resets must be asserted together. In test mode (``test_mode`` = 1) the reset
synchronizers are bypassed.

The effect of each reset alone is given below. The outcome at the ports is
given in the Hepatica-BEV Interface, section 7.

==============  ======================================================================
Reset           Effect
==============  ======================================================================
core_rst_n      All core registers return to their reset values. ``row_valid`` is
                cleared and the base offsets are 0, so the evidence grid is empty.
                The gains return to 1024, blend_en and ``FRAME_COUNT`` to 0, and the
                state to RESET_HOLD for 256 cycles. The remap table keeps its contents,
                except a word whose write the reset cut, which is undefined. The fabric
                side sees the core in reset, ends a pending access with ERROR and
                keeps ``IRQ_STATUS`` and ``IRQ_ENABLE``.
hresetn         The fabric side is reset (``IRQ_STATUS`` and ``IRQ_ENABLE`` to 0, no
                transfer pending). The core side of the crossing returns to idle and
                the frame-done toggle is cleared. A frame in progress continues.
==============  ======================================================================

Each reset must be held for at least 16 hclk cycles (160 ns), with both
clocks running. The length covers the longest chain of work that must finish
while a reset is held, counted as if no step of a chain overlapped.

============  ==========================================================  ==============  =========
Reset         Chain while the reset is held                               Cycles          Time (ns)
============  ==========================================================  ==============  =========
core_rst_n    Core pipeline R0 to R9 and request registers loaded with    10 core         78.4
              valids low
core_rst_n    Fabric side sees the level (fourth edge at worst), ends a   8 hclk          80.0
              pending access with ERROR, acknowledge synchronizer
              loses its stale level
hresetn       Core side sees the level (fourth edge at worst), returns    7 core          54.9
              the handshake to idle and clears the frame-done toggle,
              request synchronizer loses its stale level
Minimum       16 hclk                                                                     160.0
============  ==========================================================  ==============  =========

The data registers of the span from R0 to R9 need not carry a reset, because
they are loaded in every cycle and are only used where a valid bit, which is
reset, marks them. The margin over the longest chain covers the unknown phase
between the two clocks.

13 Modes and scan
=================

The block has two modes, set by the test ports as follows.

=======  =========  ===========  ========================  =======================
Mode     scan_en    test_mode    Clocks                    Use
=======  =========  ===========  ========================  =======================
func     0          0            core_clk 7.84, hclk 10.0  normal operation
shift    1          1            both 40 ns (25 MHz)       scan shift
=======  =========  ===========  ========================  =======================

All flops are scan flops. There are 17 chains, 16 on core_clk balanced
within 10% of each other and 1 on hclk, so no chain crosses clocks. Clock
gates are the kit's ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test
enable on ``scan_en``. Scan flops are swapped in after the floorplan and
stitched by location after global placement. Once the register copies made
for fanout are placed, the chains are stitched again by location over every
scan flop, so the copies are on the chains too. In the RTL the scan ports are
present and ``scan_out`` is tied low. No separate capture mode is constrained.

14 Floorplan
============

The core is a rectangle with a width to height ratio of 1.3 (west to east),
sized for a utilization of 66% (cell and macro area over core area). At the
estimates of section 18 the core is about 2580 x 1990 um. All signal pins of
the macros are on one long edge. Orientations are R0 (pins facing south) or
MX (pins facing north) only, so that their Metal4 supply pins stay vertical.
The macros have a placement halo of 20 um.

The regions follow the data flow as below.

=====================  =======================================================================
Region                 Content
=====================  =======================================================================
North row              the three remap macros from the west corner, R0, 40 um apart, with the
                       address generator below them
South row              the three weights FIFO macros from the west corner, MX, 40 um apart,
                       with the lanes above them
East column            the four evidence macros against the east edge, R0, stacked with a
                       channel of at least 60 um under each, the partial-sum macro at the
                       foot. The column's top stays at least 150 um below the north row
West band              R0 return registers beside their pins, lanes 0 to 3 in horizontal bands
                       in the pin order of their quads, request registers at the top
Centre                 reduction, gain estimator, lane filter, evidence control
North-east corner      AHB slave, fabric-side registers and crossings, in the corner and in
                       the gap above the east column
=====================  =======================================================================

The gap of 150 um above the east column exists because the third remap macro
ends at about x = 2434 um, so 638 um of its pin edge faces the column's top.
The gap leaves room for its capture flops and nets and for the AHB logic.

Pins are placed by query from the port lists on the edges below.

=====  ========================================================  ====  ============  ==============
Edge   Ports                                                     Pins  Edge (um)     Per pin (um)
=====  ========================================================  ====  ============  ==============
West   fetch engine, requests upper, returns middle and lower    1155  1622          1.40
       in lane order
East   compositor and lane fitter, below the evidence column     109   about 460     4.2
North  AHB, ``hclk``, ``hresetn``, east of the remap row         100   126           1.26
South  ``core_clk``, ``core_rst_n``, scan ports, east of the     38    372           9.8
       weights row
=====  ========================================================  ====  ============  ==============

The usable edge lengths are taken between the macro halos at the estimated
core size. The west pins use Metal3 (0.42 um pitch), which gives 3.3 tracks a
pin. The north pins use Metal2 (0.48 um pitch), which gives 2.6 tracks a pin
and is the tightest edge.

15 Power grid
=============

The grid is built as follows.

============  ==========  ===========================================================
Layer         Direction   Use
============  ==========  ===========================================================
Metal1        horizontal  followpins of the standard-cell rows
Metal5        horizontal  straps over each macro, crossing its Metal4 supply pins
TopMetal1     vertical    straps over the whole core
TopMetal2     horizontal  straps over the whole core, the block's supply pins
============  ==========  ===========================================================

The chip's straps land on the block's TopMetal2 straps, and the IR analysis
feeds the grid at those landing points rather than at every strap. The static
IR drop must be at most 3% of the supply on each rail (36 mV at the nominal
1.2 V). This is the block's share. The chip's drop down to the TopMetal2
straps adds to it and belongs to the chip's own budget. The strap widths and
pitches are set in the power grid settings from the IR analysis.

16 Clock tree
=============

The core_clk tree is built from the south pin and the hclk tree from the north
pin. Leaf clusters have at most 8 sinks, the kit's fanout limit, and the tree
builder works to a skew bound. The macros sit on the register tree, not on a
separate macro tree. Clock gates are placed one per lane and stage group, and
one per unit elsewhere.

The frame gains, the blend enable and the stage valids are copied per lane in
the RTL, and synthesis keeps the copies. A register of the span from R0 to R9
that still drives more than 32 sinks after placement is cloned by a flow
script that reads placed timing, so the result is repeatable.

17 Routing
==========

Signals and clocks route on Metal1 to Metal5. Metal1 is used for pin access
and the followpins. TopMetal1 and TopMetal2 carry power only.

18 Sizes and margins
====================

The main figures are derived below.

========================  ================================================  ==================
Item                      Derivation                                        Figure
========================  ================================================  ==================
Needed throughput         768 x 1024 x 60                                   47.19 M cells/s
Delivered, 4 lanes        1 cell a cycle at 127.5 MHz                       127.5 M cells/s
Delivered, 3 and 2 lanes  0.75 and 0.5 cells a cycle                        95.6, 63.75 M cells/s
Frame, active             786,432 cycles of 7.84 ns                         6.17 ms
Frame, blanking           16.67 ms - 6.17 ms                                10.5 ms
Latency                   R0 to R9, 9 cycles of 7.84 ns                     70.6 ns
Stage balance             25% of 7.84 ns                                    1.96 ns
Stage margin              7.84 - 0.24 - 5.5, before OCV and skew            2.1 ns
Macro area                7 x 150,102 + 49,488 + 3 x 96,267 um2             1.389 mm2
Weights FIFO depth        L at most 256, one beat a cycle                   256 rows
Remap table reads         one read every second cycle in the 24 cycles of   12 a patch
                          a patch, against 8 needed for a row's first
                          patch and 4 for each later one
Evidence row update       at most 33 words read and written, while the      about 100 cycles
                          256 sums of a row arrive over 512 cycles          (estimate)
========================  ================================================  ==================

OCV on the 5.5 ns path and on the clock insertion delay, and the clock skew,
are expected to take about 0.9 ns of the 2.1 ns stage margin, which leaves
about 1.2 ns (estimate).

The cell count and the core size were estimates before the first synthesis.
The measured figures are those of run route-9.

=======================  =============================  ==================
Figure                   Estimate                       Measured
=======================  =============================  ==================
Standard cells, 4 lanes  110,000 (88,000 at 3 lanes,    96,283 synthesized,
                         66,000 at 2 lanes)             114,682 routed
Standard-cell area       2.0 mm2                        1.65 mm2 with scan
                                                        flops, 1.88 mm2
                                                        routed
Core area                (2.0 + 1.389) / 0.66 = 5.1     4.61 mm2
                         mm2
Core outline             2580 x 1990 um                 2447.04 x 1882.44
                                                        um
Utilization              66%                            65.95% at start
=======================  =============================  ==================

The core of 4.61 mm2 stays well inside the die area ceiling of 7 mm2.

The port budgets leave the following time inside the block. The figure is the
period less the external delay and the setup uncertainty, before OCV and
clock insertion delay.

=========================================  ========  ==========  ==============================================
Interface                                  External  Inside      Path inside the block
=========================================  ========  ==========  ==============================================
Fetch engine inputs                        3.1 ns    4.50 ns     pins to R0, ``fe_ret_valid`` to the FIFO read
                                                                 address, ``fe_req_ready`` to the request hold
                                                                 and the FIFO write enable
Fetch engine outputs                       3.1 ns    4.50 ns     request registers to pins
Compositor and lane fitter outputs         3.5 ns    4.10 ns     R9 and evidence output registers to pins
AHB inputs and outputs                     5.0 ns    4.76 ns     pins to slave registers and back
All ports in shift mode                    10 ns     29.8 ns     25% of the 40 ns period
=========================================  ========  ==========  ==============================================

The paths from ``fe_ret_valid`` to the FIFO address pins and from
``fe_req_ready`` to the FIFO write enable are the tightest input paths,
because they end at macro pins in the south row.

The repair on routed wires keeps the margins below. They are derived from
the difference between the flow's timing and sign-off's at the ten worst
endpoints of run route-9 (``make correlation``), functional mode, setup at
the slow corner and hold at the fast one. A negative difference means the
flow reads less slack than sign-off.

=====  ===============================  ==================  ==================
Check  Endpoints                        Flow less sign-off  Mean
=====  ===============================  ==================  ==================
Setup  evidence queue and cell index,   -0.056 to -0.159    -0.096 ns
       gain sums and multiplier         ns
Hold   scan inputs of evidence, lane    -0.058 to +0.003    -0.016 ns
       and gain registers, fetch        ns
       request outputs
=====  ===============================  ==================  ==================

The ten endpoints of each check are listed below, setup first.

============================================  ========  ============  ==============
Endpoint                                      Flow, ns  Sign-off, ns  Difference, ns
============================================  ========  ============  ==============
``u_evidence.queue_word[1][51]$_DFFE_PP_/D``  0.603     0.703         -0.099
``u_evidence.queue_word[0][51]$_DFFE_PP_/D``  0.654     0.751         -0.097
``u_evidence.c1_old[0]$_DFFE_PP_/D``          0.681     0.737         -0.056
``u_evidence.c1_old[3]$_DFFE_PP_/D``          0.682     0.742         -0.060
``u_evidence.queue_word[1][50]$_DFFE_PP_/D``  0.685     0.778         -0.093
``u_evidence.cell_index[7]$_DFFE_PP0P_/D``    0.688     0.756         -0.067
``u_gain.first_sum_q[1][0][10]$_DFF_P_/D``    0.706     0.864         -0.159
``u_gain.multiplier[0]$_DFFE_PP0P_/D``        0.707     0.793         -0.085
``u_gain.multiplier[3]$_DFFE_PP0P_/D``        0.721     0.806         -0.085
``u_gain.first_sum_q[1][2][10]$_DFF_P_/D``    0.727     0.883         -0.157
============================================  ========  ============  ==============

=================================================================  ========  ============  ==============
Endpoint                                                           Flow, ns  Sign-off, ns  Difference, ns
=================================================================  ========  ============  ==============
``u_evidence.g_grid[2].u_grid.rdata[60]$_DFFE_PP_/SCD``            0.059     0.056         +0.003
``u_evidence.queue_word[1][54]$_DFFE_PP_/SCD``                     0.094     0.091         +0.002
``lane[3].u_lane.overlap_r1$_DFF_P_/SCD``                          0.105     0.103         +0.001
``fe_req_data[112]``                                               0.106     0.164         -0.058
``lane[3].u_lane.row_cut[0][0][0][8]$_DFF_P_/SCD``                 0.107     0.106         +0.002
``fe_req_data[101]``                                               0.108     0.166         -0.058
``u_gain.g_pair[4].g_side[1].g_channel[2].sum[27]$_DFF_PP0_/SCD``  0.108     0.108         +0.000
``lane[3].u_lane.row_cut[0][1][0][7]$_DFF_P_/SCD``                 0.109     0.109         +0.000
``fe_req_data[165]``                                               0.109     0.167         -0.058
``lane[3].u_lane.row_cut[1][0][0][20]$_DFF_P_/SCD``                0.109     0.108         +0.001
=================================================================  ========  ============  ==============

The flow reads setup 0.06 to 0.16 ns below sign-off, so the routed repair
needs no setup margin for correlation. It keeps 1.0 ns for the chip's metal
fill, which costs the worst wire-heavy path into the evidence queue 0.60 ns
at 15% more wire capacitance, and the routed ECO stage then repairs what
still fails at the slow corner with that capacitance. Raising the margin
from 0.8 ns to 1.0 ns cost 131 cells and 2,388 um2 of cell area. The flow
reads hold within 0.003 ns of sign-off on register inputs and 0.058 ns
below it on output ports, and fill takes up to 0.013 ns of hold at the fast
corner, so the routed hold margin of 0.05 ns covers both. The hold repair
before routing keeps 0.1 ns, and 0.15 ns more into the SRAMs, for the
routing that follows.

19 Verification
===============

The Python reference model in ``model/`` implements this specification and is
bit-exact to the block at its ports. Its unit tests include the cases of the
design review. Its case generator writes the test cases into ``tests/cases/``
(tables, register writes, and the expected BEV cells, evidence words and
register reads of each frame), and the generated files are committed with it.
The cases are ``main``, ``gains``, ``evidence`` and ``tblerr``, and ``lanes3``
and ``lanes2`` for the model and for extra testbench runs at 3 and 2 lanes,
which stand outside the sign-off bench.

The self-checking testbench is written from this specification. It drives the
fetch engine port with a model of its own that serves synthetic camera images
made by the test, with a latency of 1 to 256 and patterns of ``fe_req_ready``.
Its runs are listed below.

================  ==========  =========================================================================
Run               Case        Checks
================  ==========  =========================================================================
workload          main        sustained frame at L = 24, prints the throughput and latency figures
lat1              main        L = 1 with ready always high, no bubble from first to last BEV cell
lat256            main        L = 256 with ready always high, no bubble
random            main        random ready and random in-order latency from 1 to 256
gains             gains       five frames, blend_en turns on early and later frames blend
evidence          evidence    four frames with roll in both directions and a fractional carry
tblerr_ahb        tblerr      table errors, readback, reset values, ERROR responses
core_reset        main        core reset in mid-traffic with returns in flight, first access after
fabric_reset      main        ``hresetn`` in mid-frame, access in the first hclk cycle after release
both_resets       main        both resets at the minimum length from a random state
xfer_reset        main        each reset in each hclk cycle of a register read and write, and a core
                              reset in each hclk cycle of a table write
================  ==========  =========================================================================

The workload run prints two figures, which the specification's limits check.

=========================  ========================================================  ===========
Figure                     Definition                                                Limit
=========================  ========================================================  ===========
``FIGURE mcells_per_s``    N / ((c_last - c_first) x period) in millions of cells    at least
                           a second, over the N BEV cells of the window, c being     127.5
                           the cycle of each cell
``FIGURE latency_cycles``  core_clk edges from the edge that registers the return    at most 9
                           beat with a cell's last sample to the edge that launches
                           the cell
=========================  ========================================================  ===========

The throughput figure counts N cells over N - 1 periods, so a window of the
24,576 cells of case ``main`` without a bubble gives 127.56 rather than
127.55. At the ports, ``bev_valid`` of a cell is high in the tenth cycle after
the cycle in which ``fe_ret_valid`` of its last beat was high.

Scan shift is simulated through every chain of the stitched netlist, and a
short four-state simulation checks that no control output is unknown after
reset.

20 Release 1.1: error interrupt ECO
===================================

20.1 Change
-----------

Release 1.1 raises ``irq`` also while an error is pending, where software
enables it. The register ``ERROR_IRQ`` at 0x3038 holds the enable and the
pending level, and the Hepatica-BEV Interface, sections 4.2 and 5.2, defines
it with its timing. The change touches two units.

==================  ==========================================================
Unit                Change
==================  ==========================================================
``bev_control``     ``error_pending``, one register on core_clk with the core
                    reset, takes the OR of the three ``ERRORS`` bits
``bev_ahb_slave``   ``u_error_sync`` (``sync_2ff`` on hclk with ``hresetn``)
                    takes ``error_pending`` to the fabric side as PENDING;
                    ``error_enable`` holds ENABLE; 0x3038 is mapped and
                    served locally; ``irq`` gains the term PENDING & ENABLE
==================  ==========================================================

The crossing is one more two-flop synchronizer for a level, under the same
bound of one core period as the others (section 11). No port, clock, mode or
memory changes. The change is held as patches in ``eco/``, which make applies
to a copy of the sources of release 1.0.

20.2 Layout
-----------

The ECO starts from the routed database of release 1.0 and adds to it. Gates
are put in front of the seven D pins whose function changes: the three state
bits and ``hresp`` of the slave, which go to LOCAL with OKAY for a word access
to 0x3038 where release 1.0 answered ERROR, the read-data bits 0 and 1, and
``irq``. Every start cell keeps its place and its function. The new cells are
placed into free sites beside the registers that they connect, with every
start cell locked, and fill cells give way to them. The flops are scan flops.
``error_pending`` joins the core_clk chain that passes nearest, and the
synchronizer's two stages and ``error_enable`` join the hclk chain, with the
first stage directly ahead of the second. Their reset and scan-enable pins
join the nearest net of the same tree with a free load under the fanout limit
of 8. The hclk tree had one free load at its leaves, so the three hclk flops
share a new leaf buffer of the leaves' own kind, hung on a branch net of the
tree. The outputs of ``u_ahb.state[0]`` and ``u_ahb.state[2]``, which feed
new gates, get a buffer each for their fanout. Only the nets that the change
touches are routed again.

The figures of the trial ECO (run eco-1) are listed below with the goals that
the ECO's sign-off configuration sets on them.

==============  =====  =====  ================================================
Figure          Trial  Goal   Derivation
==============  =====  =====  ================================================
cells_added     34     34     27 gates, 4 flops, 1 clock buffer and 2 fanout
                              buffers; any other cell is an error
cells_removed   0      0      the ECO is additive
cells_moved     0      0      start cells are locked during legalization
nets_rerouted   111    122    96 nets that the change connects and 15
                              neighbours that the router moved; 10% is
                              allowed over the trial for such moves
==============  =====  =====  ================================================

The frozen check holds ports, pin shapes and order, the outline, the placement
and the clock tree to release 1.0. Its exceptions are the four new clock sinks
and the new leaf buffer.


21 Release 1.2: the 140 MHz grade
=================================

21.1 Grade
----------

Release 1.2 is the function of release 1.1 with core_clk at 7.14 ns
(140.06 MHz), for chips that run the compute clock at 140 MHz. It is a new
implementation of release 1.1's source from synthesis on, in the outline of
release 1.0 with the same ports and pin positions, so that a chip can take
either view set without changing its floorplan. The RTL, the model, the cases
and the testbench are those of release 1.1; the testbench runs unchanged with
the grade's period. No RTL change was needed. Releases 1.0 and 1.1 stay
buildable and signed off beside it, and the files that release 1.0's database
is built from stay as at its release commit: the grade's constraints, its
settings file and its copies of the layout scripts that it changes stand in
``grade140/``, and make lays them over a copy of the sources in the grade's
own build folder.

=========================  =======================  ===========================
Item                       Releases 1.0 and 1.1     Release 1.2
=========================  =======================  ===========================
core_clk, functional       7.84 ns                  7.14 ns, uncertainty 0.24 /
                                                    0.05 ns, 5% OCV
hclk, scan shift           10 ns, 40 ns             unchanged
Port budgets               fetch 3.1 ns,            unchanged in ns
                           compositor and lane
                           fitter 3.5 ns, AHB
                           5.0 ns of hclk
Core scan port budgets     1.96 ns (25%)            1.785 ns (25% of 7.14 ns)
Crossings and raw resets   7.84 ns                  7.14 ns
Throughput, latency        127.5 M cells/s,         140.0 M cells/s, 9 cycles
                           9 cycles
Stage balance              1.96 ns                  1.785 ns
Outline, ports, pins       2467.20 x 1905.12 um     the same
=========================  =======================  ===========================

21.2 Sizes and margins
----------------------

The main figures of section 18, derived again for 7.14 ns:

========================  ================================================  ==================
Item                      Derivation                                        Figure
========================  ================================================  ==================
Delivered, 4 lanes        1 cell a cycle at 140.06 MHz                      140.06 M cells/s
Bench figure              24,576 cells over 24,575 cycles of 7.14 ns        140.06 M cells/s
Frame, active             786,432 cycles of 7.14 ns                         5.62 ms
Frame, blanking           16.67 ms - 5.62 ms                                11.05 ms
Latency                   R0 to R9, 9 cycles of 7.14 ns                     64.3 ns
Stage balance             25% of 7.14 ns                                    1.785 ns
Stage margin              7.14 - 0.24 - 5.5, before OCV and skew            1.4 ns
Evidence row update       unchanged in cycles: at most 33 words while the   about 100 cycles
                          256 sums of a row arrive over 512 cycles          (estimate)
========================  ================================================  ==================

The port budgets stay in ns, so the block keeps less of each core_clk
period:

=========================================  ========  ===============  ===============
Interface                                  External  Inside, 7.84 ns  Inside, 7.14 ns
=========================================  ========  ===============  ===============
Fetch engine inputs and outputs            3.1 ns    4.50 ns          3.80 ns
Compositor and lane fitter outputs         3.5 ns    4.10 ns          3.40 ns
Core scan ports, functional mode           25%       5.64 ns          5.12 ns
AHB inputs and outputs                     5.0 ns    4.76 ns          4.76 ns
All ports in shift mode                    10 ns     29.8 ns          29.8 ns
=========================================  ========  ===============  ===============

The grade's settings differ from release 1.0's as follows; each is marked
"Grade:" in ``grade140/flow/config.mk``.

=====================  =========  ========  ===================================================
Setting                1.0, 1.1   Grade     Derivation
=====================  =========  ========  ===================================================
``RESET_TREE_AIM``     4.6 ns     3.9 ns    the raw reset of scan shift needs about 2.7 ns
                                            from its pin to the synchronizers' bypass, within
                                            one period less about 0.3 ns of recovery time and
                                            the 0.24 ns of uncertainty: 7.14 - 0.3 - 0.24 -
                                            2.7 = 3.9 ns for the trees behind the synchronizer
                                            flops while repair runs
``FILL_SETUP_MARGIN``  none (0)   0.10 ns   the routed ECO stage's repair for 15% more wire
                                            capacitance read the grade's first block 0.05 ns
                                            better in its own session than the saved
                                            database did (run g140-1); the stage aims at
                                            0.05 ns plus that difference
``FLOW_THREADS``       8          6         the grade's flow runs beside release 1.0's in the
                                            landing check, each at a fixed count
=====================  =========  ========  ===================================================

The other margins hold as derived in section 18. The routed setup margin of
1.0 ns for fill is kept. The hold margins are unchanged, since hold does
not depend on the period.

The outline of release 1.0 binds the grade. Synthesis at 7.14 ns gave
96,805 cells and 2,287 um2 more cell area than release 1.0's, so the grade
starts at 66.01% of the core against the 66% of the requirements, a figure
and not a bar. Routability in the outline is the ceiling: the grade's global
route left no edge over the layers' real tracks and the router no violation
(runs g140-1 and g140-2).

21.3 Paths at 7.14 ns
---------------------

At placement, with ideal clocks, the worst functional setup slack of each
group of endpoints was (run g140-1):

=============================  =============  =============
Group                          1.0, 7.84 ns   1.2, 7.14 ns
=============================  =============  =============
Gain estimator                 1.070 ns       0.547 ns
Weights FIFO head (R0)         1.229 ns       0.586 ns
Evidence cell index, old word  1.682 ns       1.289 ns
Span R1 to R9                  1.905 ns       1.322 ns
Evidence queue                 1.863 ns       1.387 ns
=============================  =============  =============

The head path is set by the dual-port SRAM's read (5.56 ns from clock to
output at the slow corner), and the gain estimator's sums are logic-deep.
The evidence queue, the wire-heavy path of release 1.0, keeps 1.39 ns, so it
needs no region against the evidence macros at this period. The routed
figures and the timing with the chip's metal fill are given in the README
and in the records of runs g140-2 and release-1.2.

22 Release 1.3: the two-lane derivative
=======================================

22.1 Derivative
---------------

Release 1.3 is the function of release 1.1 at LANES = 2, closed at
127.5 MHz, as the macro ``hepatica_bev_l2``. It delivers 63.75 M cells/s
against the 47.19 M cells/s that four cameras at 60 frames/s need, for chips
that want the area back. Its top ``hepatica_bev_l2`` holds ``hepatica_bev``
at two lanes as instance ``u_bev``, so every instance name of the layout
starts with ``u_bev.``. It is a new implementation from synthesis on, in an
outline of its own. Releases 1.0, 1.1 and 1.2 stay buildable and signed off
beside it, and the files that build them stay as at their release commits:
the derivative's top, patches, settings, constraints and copies of the
layout scripts that it changes stand in ``l2/``, and make lays them over a
copy of release 1.1's sources in the derivative's own build folder.

The derivative differs from release 1.1 as follows.

=========================  =======================  ===========================
Item                       Release 1.1              Release 1.3
=========================  =======================  ===========================
Top, macro name            ``hepatica_bev``         ``hepatica_bev_l2``
LANES                      4                        2
``fe_req_data``            192 bits, 8 requests     96 bits, 4 requests
``fe_ret_data``            960 bits, 8 quads        480 bits, 4 quads
Rate                       1 cell a cycle           1 cell in 2 beats
Throughput                 127.5 M cells/s          63.75 M cells/s
Weights FIFO               3 macros, 96-bit entry   2 macros, 64-bit entry
Macros                     11, 1.389 mm2            10, 1.293 mm2
Clocks, modes, port        as section 11 and        unchanged
budgets, crossings         section 20
Latency, stage balance,    9 cycles, 1.96 ns, 32    unchanged
span fanout
=========================  =======================  ===========================

22.2 Beats and the weights FIFO
-------------------------------

At two lanes beat b carries samples 2b and 2b + 1, so its phase (section 3)
is 0 or 2. A cell's samples 0 and 1 travel in a beat of phase 0 and samples
2 and 3 in the next beat, of phase 2, which completes the cell. A beat never
touches two cells. The reduction keeps the first beat's two samples as a
partial sum and adds the second beat's to them. The span of 9 cycles starts
at the registered return of the beat of phase 2, which holds the cell's last
sample, so the latency is the same as at four lanes, timed from that beat.

A beat's side information is 20·LANES bits of fractions, one cell's 14 bits
(two cells' at 3 lanes) and the 2 bits of the phase. The FIFO holds it in as
many 256x32 two-port macros as it needs: 96 bits in 3 macros at 3 and 4
lanes, 64 bits in 2 macros at 2 lanes. The phase occupies the entry's top
two bits, [32M-1:32M-2] for M macros, which is [95:94] at four lanes as in
section 4, and [63:62] at two. At four lanes the RTL is proved equal to
release 1.1's.

22.3 Sizes and margins
----------------------

The main figures of section 18, derived for two lanes:

========================  ================================================  ==================
Item                      Derivation                                        Figure
========================  ================================================  ==================
Delivered                 0.5 cells a cycle at 127.5 MHz                    63.75 M cells/s
Frame, active             786,432 cells x 2 cycles of 7.84 ns               12.34 ms
Frame, blanking           16.67 ms - 12.34 ms, for the gain iteration       4.33 ms
                          and the evidence flush
Latency                   R0 to R9, 9 cycles of 7.84 ns, from the beat      70.6 ns
                          of phase 2
Stage balance             25% of 7.84 ns                                    1.96 ns
Macro area                7 x 150,102 + 49,488 + 2 x 96,267 um2             1.293 mm2
Weights FIFO depth        L at most 256, one beat a cycle                   256 rows
Cells                     synthesis at 7.84 ns                              68,372
Cell area at the outline  scan flops counted at their scan twin's area      1,205,535 um2
========================  ================================================  ==================

The outline is the smallest core on the site and row grid (0.48 by
3.78 um) at 1.3:1 whose starting utilization, cell and macro area over
core area, is at most 66%:

========================  ================================================  ==================
Item                      Derivation                                        Figure
========================  ================================================  ==================
Core at 66%               (1,205,535 + 1,292,739) um2 / 0.66                3,785,262 um2
Core                      4,627 sites by 452 rows                           2220.96 x 1708.56 um
Starting utilization      2,498,274 / 3,794,643 um2                         65.84%
Die                       core with release 1.0's margins of 10.08 and      2241.12 x 1731.24 um,
                          11.34 um                                          3.880 mm2
========================  ================================================  ==================

The outline was fixed at the derivative's RTL freeze, commit 65156d8. The
settings, margins and thread count are release 1.0's, with the changes
below, each marked "Derivative:" in ``l2/flow/config.mk``.

=========================  =========  ============  ===============================================
Setting                    1.0        Derivative    Derivation
=========================  =========  ============  ===============================================
``REMAP_NORTH_MACROS``     3          2             three remap macros need 2,433 um across, the
                                                    core has 2,221
``REMAP_SHELF_CHANNEL``    none       150 um        the channel between the north row's pins and
                                                    the shelf's holds the table read registers
``GRID_CHANNEL``           60 um      80 um         at 60 um global routing left edges with more
                                                    wires than tracks at the west mouth of the
                                                    channel under evidence macro 1 (run
                                                    l2-route-1)
``RESET_TREE_AIM``         4.6 ns     3.2 ns        the raw reset of scan shift takes 4.05 ns from
                                                    the south pin to the bypass beside the
                                                    synchronizer above the evidence column:
                                                    7.84 - 0.24 - 0.24 of recovery - 4.05 = 3.31 ns
                                                    for the trees (run l2-route-3)
``FLOW_THREADS``           8          6             the derivative's flow runs beside release
                                                    1.0's in the landing check
=========================  =========  ============  ===============================================

22.4 Floorplan
--------------

Release 1.0's north row does not fit, so the floorplan follows the data flow
anew. The two remap macros of the north row and the third on a shelf under
the first face each other across a channel that holds the table read
registers and the address generator's front end. The evidence column and
the weights row keep release 1.0's places against the east edge and in the
south-west corner, and the partial-sum macro stays at the foot of the
column, so that the east pins stay below it. The regions are the following.

=====================  =======================================================================
Region                 Content
=====================  =======================================================================
North row              remap 0 and 1 from the west corner, R0, 40 um apart
Shelf                  remap 2 under remap 0 against the west edge, MX, 150 um below the
                       north row
East column            the four evidence macros against the east edge, R0, with 80 um
                       channels, the partial sums at the foot. The top is 150 um below the
                       north row
South row              weights 0 and 1 from the west corner, MX, 40 um apart, with the lanes
                       above them
West band              return and request registers beside their pins, between the weights
                       row and the shelf
Centre and north-east  reduction, gain estimator, lane filter, evidence control, the AHB
                       slave and the crossings, as release 1.0
=====================  =======================================================================

Pins are placed by query on release 1.0's edges and in its order:

=====  ========================================================  ====  ============  ==============
Edge   Ports                                                     Pins  Edge (um)     Per pin (um)
=====  ========================================================  ====  ============  ==============
West   fetch engine, between the weights row and the shelf       579   995           1.72
East   compositor and lane fitter, below the partial sums        109   130           1.19
North  AHB, ``hclk``, ``hresetn``, east of the remap row, and    100   617 and 332   9.5
       on around the corner above the evidence column
South  ``core_clk``, ``core_rst_n``, scan ports, east of the     38    760           20.0
       weights row
=====  ========================================================  ====  ============  ==============

The grid, the clock tree from the south pin, the 17 scan chains on the same
scan ports and the repair follow release 1.0's plan on the new outline.

23 Release 1.4: the spare-cell base
===================================

23.1 Base
---------

Release 1.4 is the function of release 1.1 implemented again from synthesis
at 127.5 MHz (core_clk 7.84 ns), with spare cells in the standard-cell rows,
so that later functional fixes can be made on its routed database in the
metal and via layers alone. It keeps release 1.0's outline of 2467.20 x
1905.12 um with the core from (10.08, 11.34) to (2457.12, 1893.78) um, the
1,404 pins at their positions and the 11 macros at their places, and its
views name the macro ``hepatica_bev``. A chip therefore takes it in place of
release 1.1 without a change to its floorplan. The RTL is release 1.0's with
the patches of ``eco/``, and no RTL patch is needed, so the model, the cases
and the testbench are those of release 1.1.

Releases 1.0 to 1.3 stay buildable and signed off beside the base, and the
files that build them stay as at their release commits. The base's settings,
its copies of the layout scripts that it changes and its own checks stand in
``spares/``, and make lays them over a copy of release 1.1's sources in the
base's own build folder. The sign-off configuration is
``hepatica_bev_spares``.

The base differs from release 1.1 as follows.

=========================  ===========================  ================================
Item                       Release 1.1                  Release 1.4
=========================  ===========================  ================================
Configuration, macro       ``hepatica_bev_eco1``,       ``hepatica_bev_spares``,
                           ``hepatica_bev``             ``hepatica_bev``
Layout                     ECO on release 1.0's         new from synthesis, with
                           routed database              release 1.0's settings
RTL, model, testbench      release 1.0's with the       unchanged
                           patches of ``eco/``
Clocks, modes, budgets     as sections 11 and 20        unchanged
Outline, pins, macros      2467.20 x 1905.12 um,        the same, held to release 1.1's
                           1,404 pins, 11 macros        abstract
Spare cells                none                         148 clusters of 21 cells,
                                                        45,113 um2
Sinks of a leaf or buffer  up to 8                      up to 7 on every clock leaf,
                                                        reset and scan-enable net
Decoupling cells           none                         43,189 cells, 492,655 um2
Core reset synchronizer    placed with the logic        placed by query between its pin
                                                        and its registers
Scan                       17 chains of 916 or 917      16 of 916 or 917 and the hclk
                           flops and 98                 chain of 117, with 296 spare
                                                        flops on no chain
=========================  ===========================  ================================

Synthesis of the base's own source with release 1.0's settings gives 96,412
cells, 2,868,640 um2 by synthesis's own count (run mend-1). With the scan
flops counted at their scan twin's area and the 1,389,005 um2 of macros they
fill 65.93% of the fixed core of 4,606,406 um2, against release 1.0's 65.95%. The plan
expected a figure slightly above release 1.0's, since the base carries the
registers and decode of change 1.1. Synthesis of the patched RTL found a
slightly smaller netlist, and the base starts 0.04 points below release 1.0.

23.2 Spare clusters
-------------------

A cluster holds the cells that the fixes expected after tape-out need: a
changed condition of a few gates, an inverted polarity, and a new register
bit with its read path. The flops are scan flops with reset of the design's
own type, so a new bit can join a clock leaf, a reset tree and a chain like
any other register. Each cluster holds the cells below.

============================  ===================  =====  ===================================
Kinds                         Cell                 Count  Use
============================  ===================  =====  ===================================
``sdff_0``, ``sdff_1``        ``sg13g2_sdfrbp_1``  2      new register bits
``mux2``                      ``sg13g2_mux2_1``    1      a read path or a select
``nand2_0``, ``nand2_1``      ``sg13g2_nand2_1``   2      changed conditions
``nor2_0``, ``nor2_1``        ``sg13g2_nor2_1``    2      changed conditions
``inv_0``, ``inv_1``          ``sg13g2_inv_1``     2      inverted polarities
``and2``                      ``sg13g2_and2_1``    1      changed conditions
``or2``                       ``sg13g2_or2_1``     1      changed conditions
``xor2``                      ``sg13g2_xor2_1``    1      a compare or a switched polarity
``aoi21``                     ``sg13g2_a21oi_1``   1      changed conditions
``oai21``                     ``sg13g2_o21ai_1``   1      changed conditions
``buf4``                      ``sg13g2_buf_4``     1      a long wire or a new fanout
``tielo_0`` to ``tielo_4``    ``sg13g2_tielo``     5      the inputs tied low
``tiehi``                     ``sg13g2_tiehi``     1      the inputs tied high
============================  ===================  =====  ===================================

The 21 cells take 80.64 um of row, 304.8 um2 by the kit's LEF, against the
plan's estimate of about 312 um2.

Every spare input is tied and no spare output is connected, so a spare
carries no clock load and does not switch. The 34 inputs tied low are D,
SCD, SCE and CLK of both flops and every gate input. The two flops' RESET_B
pins are tied high. One tie-low cell would drive 34 inputs against the kit's
fanout limit of 8, so the five tie-low cells take 7, 7, 7, 7 and 6 inputs
and the tie-high cell takes 2.

A cluster is a block of three rows, 11.34 um high and at most 27 um wide
(``SPARE_WIDTH``). Its cells go into the three rows by first fit, largest
first. The two flops (18.24 um each) open two rows, and the other cells fill
each of the three rows to 26.88 um. After legalization every cell stands
within 27 um of its cluster's centre along x and y.

The cells are named ``spare_cNNN_KIND``, where KIND is one of the kinds in
the table and NNN numbers the clusters from 000 to 147, south to north and
then west to east. The tie nets are ``spare_cNNN_tie_lo_K``, with K from 0 to
4, and ``spare_cNNN_tie_hi``. A fix finds the spares by this prefix. The
cells and tie nets are marked do-not-touch, so the flow's repairs leave
them.

The 148 clusters hold 3,108 cells in 45,113 um2. That is 2.52% of the
design's 1,787,182 um2 of cells at placement and 2.37% of its 1,900,074 um2
once routed, against about 2.4% in the plan. The placed cells and macros
fill 69.93% of the core with the spares and 68.95% without them.

23.3 Grid
---------

The clusters stand on a grid of ``SPARE_PITCH`` = 150 um over the core,
starting half a pitch in from its lower-left corner, 16 points across and 13
up. At each point the nearest place within a quarter pitch (37.5 um) along x
and y is taken where the three rows of a cluster are free. The rows under the
macros and their halos were cut at the floorplan, so the query reads the
rows and follows the floorplan without a list of macros. A point that lies
over a macro finds no place.

Where the grid points around a cell all hold clusters, the cell lies within
75 um of one of them along x and y, and that point's cluster within 37.5 um
of the point, so no cell is farther than 112.5 um from a cluster. Channels
and gaps between macros, where points fell on the macros, can be farther.
Every row is therefore walked in steps of 10 um, and a row point farther
than ``SPARE_COVER`` = 120 um along x or y from every cluster's centre gets
a new cluster at the nearest place that fits. The spare check's limit is
150 um, and the cover of 120 um leaves 30 um for legalization and for the
cluster's own extent (half its width is 13.44 um).

The clusters of a first trial with a cover of 90 um and those with the
base's cover of 120 um are counted below (run sp-place-1).

==============================  ======================  ======================
Item                            Cover 90 um             Cover 120 um
==============================  ======================  ======================
Grid points                     208                     208
Clusters on the grid            141                     141
Clusters added by the walk      46                      7
Clusters                        187                     148
Spare area                      57,001 um2, about 3%    45,113 um2, 2.37%
                                of the cell area        of the cell area
==============================  ======================  ======================

At 90 um the walk set most of its clusters in a row along the band under the
remap macros, at about 90 um spacing. At 120 um its clusters all stand in
the 60 um channel between evidence macros 1 and 2, at y of about 1070 um
from x = 1713 to 2439 um. The grid reaches the other channels of the east
column and the gap above it within a quarter pitch.

The clusters are inserted after the first global placement and the scan
stitching. They are fixed while the timing-driven placement spreads the
logic around them, and are then legalized with it.

The spare check (``make sp-check-spares``) holds the placed block, before the
clock tree, and the routed block to the rules below. The figures are those
of the routed block of run mend-1.

===========  ================================================  ===================================
Item         Rule                                              Routed block
===========  ================================================  ===================================
Clusters     every cluster whole, its 21 cells present, of     148 whole of 148
             the right masters and placed
Distance     every design cell within 150 um along x and y     largest 118.8 um
             of a whole cluster's centre
Tie-off      every spare input on a tie cell of its own        5,032 inputs low and 296 high by
             cluster and level, at most 8 inputs a tie cell,   888 tie cells, at most 7 inputs
             every spare output open                           each
Isolation    no net joins a spare pin and a design pin         none
Free loads   every clock leaf (routed block only), reset net   2,239 clock leaves, 2,875 reset
             and scan-enable net at 7 sinks or fewer           and 2,909 scan-enable nets, all
===========  ================================================  ===================================

The largest distance from a design cell to a whole cluster's centre, along
x and y, is given below for each unit.

=====================  ============  ====================================
Unit                   Largest, um   Farthest cell
=====================  ============  ====================================
``top``                118.8         a repair buffer
``u_evidence``         114.5         a tie cell of evidence macro 0
``u_lane_filter``      109.1
``u_remap``            97.4
``u_addr_gen``         88.9
``u_ahb``              84.8
``u_control``          81.2
``u_weights``          76.0
``lane[0..3]``         75.2 to 76.9
``u_gain``             75.3
``u_reduce``           74.7
``u_ego``              74.5
=====================  ============  ====================================

Release 1.0's routed block fails the check. It has no clusters, and 691 of
its 2,677 clock leaves, 1,060 of its 2,540 reset nets and 1,002 of its 2,547
scan-enable nets have 8 sinks. ``make sp-test-check-spares`` runs the check
on the routed DEF, which must pass, and on four damaged copies, each of
which must fail:

* cluster 001 removed, which strands 162 cells
* one cell of cluster 074 removed, which leaves that cluster incomplete
* a clock leaf given an 8th sink
* a spare flop's clock moved from its tie net onto a clock leaf

23.4 Free loads
---------------

A fix that uses a spare flop must join it to the clock leaf, clock gate,
reset and scan chain of the registers that it works with, and every net that
it joins must stay within the kit's fanout limit of 8. The base's flow setup
therefore sets a fanout limit of 7 on the design for every repair, and the
clock tree builds leaves of at most 7 sinks (``CTS_CLUSTER_SIZE``, 8 in
release 1.0). Every clock leaf, reset buffer and scan-enable buffer keeps one
free load.

The spare table ``views/1.4/hepatica_bev_spares.tsv`` is written by
``make sp-spare-table`` from the routed DEF and committed with the views. It
lists every spare with its master, the lower-left corner of its place and its
orientation. For each cluster it gives the nearest net of each kind with a
free load, with the net's sinks and its Manhattan distance from the cluster's
centre to the nearest pin of the net. A net's kind is found by tracing it
back through buffers, inverters and the data inputs of multiplexers, and the
output of a clock gate makes a gated leaf. The kinds are listed below with
the largest and the mean distance from a cluster to its nearest net of the
kind, over the 148 clusters.

=============================================  =====  ============  =========
Kind                                           Nets   Largest, um   Mean, um
=============================================  =====  ============  =========
core_clk leaf, free-running                    1,681  260.5         42.4
core_clk leaf, gated                           1,112  526.9         89.2
hclk leaf                                      14     3,334.2       1,645.1
core reset tree behind ``u_core_reset_sync``   721    982.6         190.7
``hresetn``                                    18     3,330.1       1,641.2
``core_rst_n``                                 2      2,500.7       1,132.5
scan enable                                    3,246  136.5         15.4
=============================================  =====  ============  =========

The hclk registers sit in the AHB corner, so a fix on hclk takes a cluster
near that corner. The synchronizers ``u_fabric_reset_sync`` and
``u_core_reset_fabric_sync`` drive no reset pin, because their outputs clear
logic synchronously, so they have no tree. The other 2,162 reset nets of the
spare check are tie nets on the reset pins of registers without a reset, and
the table leaves them out.

23.5 Decoupling
---------------

Decoupling cells are inserted after global routing, its repairs and the
antenna diodes, and before detailed routing. ``sg13g2_decap_8`` has Metal1
across most of its height, so a decap placed after routing would short or
break spacing against Metal1 wires that the router ran over empty sites. The
fill step after routing therefore keeps to the plain fill cells
``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1``.

The power grid is first analyzed on VDD at the slow corner, so that the
insertion favours the places where the grid drops most. Decaps
``sg13g2_decap_8`` and ``sg13g2_decap_4`` are then inserted up to a target
capacitance, that of ``sg13g2_decap_8`` cells on ``DECAP_SHARE`` = 0.5 of the
free row area, and the supplies are connected again. Half of the free area
is left for the repairs on routed wires, which place buffers.

The capacitance of each cell is an estimate from its devices, at about
13 fF/um2 for the kit's low-voltage gate oxide.

==================  =====================================  =========  ===========  =============
Cell                Gate                                   Gate area  Capacitance  Per cell area
==================  =====================================  =========  ===========  =============
``sg13g2_decap_8``  nmos 0.84 x 1 um and pmos 2.0 x 1 um   2.84 um2   37 fF        2.9 fF/um2
``sg13g2_decap_4``  half the gate of ``sg13g2_decap_8``    1.42 um2   18 fF        2.5 fF/um2
==================  =====================================  =========  ===========  =============

The insertion placed 43,189 decaps in 492,655 um2, 51.1% of the free row area
of about 964,000 um2 (run mend-1). The target was about 1.4 nF
(0.5 x 958,000 um2 / 12.70 um2 x 37 fF), an estimate like the capacitance of
each cell. The share comes out slightly above one half because the target is
a capacitance and ``sg13g2_decap_4`` gives less of it per area. The router
then left 0 violations. DRC and LVS of the base's GDS are part of its whole
sign-off run.

23.6 Reset synchronizers
------------------------

In release 1.3 the raw core reset reached the test-mode bypass of the reset
synchronizer through 25 buffers, which forced a tighter reset-tree aim and
doubled the clock skew. The base places its core reset synchronizer by query
so that the raw path of scan shift stays short.

For each synchronizer, ``flow/reset_place.tcl`` finds the second stage, the
gates between it and the first net that reaches reset pins (the bypass, one
mux2, ``_100483_``), the registers behind that net and the reset port behind
the synchronizer's own reset. For ``u_core_reset_sync`` these are 3,614
registers centred at (1342.3, 760.8) um and ``core_rst_n`` at
(2350.1, 0.4) um. Both stages and the bypass are fixed at
``RESET_SYNC_SHARE`` = 0.5 of the way from the pin to the registers' centre,
at (1846.2, 379.9) um, for the placement, and legalized with it. The other
two synchronizers drive no reset tree (section 23.4) and are left to the
placer.

``make sp-reset-path`` times the raw core reset of scan shift on the routed
block at the slow corner, with the wire capacitance scaled by 1.12. The same
script run on release 1.0's routed block gives the figures beside it.

=================================  ===================================  ===================================
Figure                             Release 1.0                          Base
=================================  ===================================  ===================================
Pin to bypass output               3.615 ns through 21 cells            1.242 ns through 6 cells
Worst recovery slack               +0.289 ns                            +2.941 ns
Its endpoint                       ``u_addr_gen.wf_wr_data[72]``        ``u_addr_gen.fe_req_data[184]``
Arrival at the endpoint            7.284 ns                             4.647 ns
=================================  ===================================  ===================================

The reset trees behind the synchronizer flops keep release 1.0's aim of
4.6 ns (``RESET_TREE_AIM``). The raw path leaves them about
7.84 - 0.3 of recovery - 0.24 of uncertainty - 1.242 = 6.1 ns. The 2.7 ns
that release 1.0's settings file and section 21.2 take for release 1.0's raw
path was an earlier estimate, and the measured figure is 3.615 ns.

23.7 Settings
-------------

The settings of the base are release 1.0's with the changes below, each
marked "Base:" in ``spares/flow/config.mk``.

=======================  =========  ====================  ================================================
Setting                  1.0        Base                  Derivation
=======================  =========  ====================  ================================================
``FLOW_THREADS``         8          6                     the base's flow runs beside another release's
                                                          in make signoff, each at a fixed count
``PLACE_DENSITY``        0.72       0.68                  at 0.72 the rows beside the evidence
                                                          channels filled and the repaired global
                                                          routes overflowed by 6,820 tracks (run
                                                          mend-1)
``SPARE_PREFIX``         none       ``spare_c``           the prefix of the spare names (section 23.2)
``SPARE_PITCH``          none       150 um                the spare check's limit, with no cell farther
                                                          than 75 + 37.5 = 112.5 um from a grid
                                                          cluster inside the grid
``SPARE_COVER``          none       120 um                150 um less 30 um for legalization and the
                                                          cluster's extent. A cover of 90 um gave 187
                                                          clusters (run sp-place-1)
``SPARE_WIDTH``          none       27 um                 the cluster's 80.64 um of cells in three rows
                                                          of 26.88 um by first fit
``RESET_SYNC_SHARE``     none       0.5                   halfway from the reset pin to the registers'
                                                          centre gives a raw path of 1.242 ns
                                                          (section 23.6)
``CTS_CLUSTER_SIZE``     8          7                     one free load on every leaf under the kit's
                                                          fanout limit of 8
``FILL_SETUP_MARGIN``    none (0)   0.10 ns               setup with 15% more wire capacitance is a
                                                          target at zero or better, so the routed ECO
                                                          stage's repair keeps 0.10 ns in hand, as the
                                                          grade's (section 21.2)
``DECAP_CELLS``          none       ``sg13g2_decap_8``,   the kit's decoupling cells
                                    ``sg13g2_decap_4``
``DECAP_CAP_FF``         none       37, 18 fF             gate area at about 13 fF/um2 (section 23.5)
``DECAP_SHARE``          none       0.5                   half the free row area stays for the repairs
                                                          on routed wires
=======================  =========  ====================  ================================================

The base's flow setup also sets the fanout limit of 7 for every repair
(section 23.4). ``RESET_TREE_AIM`` stays at 4.6 ns (section 23.6). The grade
needed no placement region for the evidence queue (section 21.3), so none is
carried over. The other settings, margins and checks are release 1.0's.

23.8 Figures against release 1.0
--------------------------------

The figures of the base's first layout (run sp-route-1, with the sign-off
timing of run sp-probe-1) are listed below against those of release 1.0
(run release-1).

=================================  ==============================  ===================================
Figure                             Release 1.0                     Base
=================================  ==============================  ===================================
Setup, functional, slow            +0.703 ns                       +0.332 ns
Setup, worst of both modes         +0.323 ns (raw core reset in    +0.332 ns (functional), scan
                                   scan shift)                     shift +3.057 ns
Hold, fast                         +0.056 ns                       +0.092 ns
Clock skew at registers, slow      0.368 ns                        0.213 ns (sign-off), 0.217 ns
                                                                   (flow)
Setup with 15% more wire C, slow   +0.008 ns                       +0.090 ns (+0.159 ns at 10%)
Stage spread                       0.885 ns                        0.891 ns
Span fanout                        25                              25
Scan                               17 chains, 916 or 917 flops     the same, 14,766 flops, and 296
                                   and 98                          spare flops apart, on no chain
Router violations                  0                               0
=================================  ==============================  ===================================

The stage spread stays within 1.96 ns and the span fanout within 32 sinks.
Setup with 15% more wire capacitance, a target of the base at zero or
better, is met. Scan shift gained 2.7 ns because the raw core reset reaches
the bypass in 1.097 ns (section 23.6).

The functional setup slack fell by 0.371 ns. Release 1.0's worst path, the
evidence row update into the queue, is no longer the worst. The base's worst
path is the read of the weights FIFO into copy 5 of ``u_weights.head[72]``,
with the stages below.

=====================================  =========  ===================================
Stage                                  Delay, ns  Load
=====================================  =========  ===================================
Dual-port SRAM, clock to read data     5.554
buf_2                                  0.404      138 fF
a22oi                                  0.287
Inverter to the five copies            0.496      83 fF, 0.53 ns slew
Setup time of the copy                 0.48       raised by the slew
=====================================  =========  ===================================

The clock reaches the copies 1.84 ns after the port and the SRAM 1.94 ns
after it, so the capture edge also comes early, and 0.07 ns of clock
pessimism is removed. With the fanout limit of 7 and the clusters in the
rows the copies sit farther apart than in release 1.0, and one inverter
drives all five with a slow edge.

The equivalence proof of the base's routed netlist against release 1.1's RTL
passed with the spares in. Timing repair rebuilt an a22oi in front of ten
head copies as an a21oi fed by an and2, so the merge of register copies
before the proof now also compares their cones by function. The scan shift
simulation through every chain and the four-state reset simulation pass on
the routed netlist of run sp-route-1. The whole sign-off run of the same
layout, run sp-signoff-1, ended SIGNOFF PASS with 30 checks: 96.72 mW at the
workload and the typical corner (release 1.0: 96.42 mW), a static drop of
0.20% on VDD and 0.08% on VSS (release 1.0: 0.10% and 0.08%, the average
drop unchanged at 0.32 mV, the worst VDD node on the west edge among the
fetch port's input buffers), 121,178 placed cells, coverage of 98.6% of
lines and 97.8% of branches, 27 of 30 and 20 of 20 mutants, 24 of 24
gate-level runs, and the kit's DRC and LVS decks clean with the decoupling
cells in.
