.. ===========================================================================
.. interface.rst
.. Ports, registers and their timing
.. ===========================================================================

######################
Hepatica-BEV Interface
######################

1 Overview
==========

The block ``hepatica_bev`` has four interfaces. The fetch engine port on the
west edge carries sample requests out and source quads back. The BEV cell
stream to the display compositor and the evidence word stream to the lane
fitter leave on the east edge. The AHB-Lite slave on the north edge loads the
remap table and the configuration and reports status. All but the AHB slave
run on ``core_clk``. The arithmetic behind the ports is defined in the
Hepatica-BEV Specification. Widths are given for the parameter ``LANES``, and
in brackets at 4 lanes.

This text covers releases 1.0 to 1.3. Release 1.1 adds the error interrupt
(register ``ERROR_IRQ`` and section 5.2). Every rule marked "release 1.1"
applies to that release and to the later ones, which carry its function, and
the others apply to all. Release 1.2 has the ports of release 1.1. Release
1.3, the block ``hepatica_bev_l2``, is release 1.1 at LANES = 2, and section 9
gives its ports and beats.

2 Ports
=======

2.1 Port list
-------------

All outputs are driven by flops. The control outputs have the reset values
shown. A data output is defined only while its valid is high, or in the last
cycle of an AHB read transfer for ``hrdata``.

===================  ===  ================  ========  =====  ==========================================
Port                 Dir  Width             Clock     Reset  Description
===================  ===  ================  ========  =====  ==========================================
``core_clk``         in   1                                  compute clock, 127.5 MHz
``core_rst_n``       in   1                                  compute reset, asynchronous, active low
``hclk``             in   1                                  fabric clock, 100 MHz
``hresetn``          in   1                 hclk             fabric reset, released synchronously
``fe_req_valid``     out  1                 core_clk  0      request beat valid
``fe_req_ready``     in   1                 core_clk         fetch engine accepts the beat
``fe_req_data``      out  48·LANES (192)    core_clk         2·LANES requests (section 2.2)
``fe_ret_valid``     in   1                 core_clk         return beat valid, in request order
``fe_ret_data``      in   240·LANES (960)   core_clk         2·LANES quads (section 2.3)
``bev_valid``        out  1                 core_clk  0      BEV cell valid
``bev_sof``          out  1                 core_clk  0      first cell of the frame
``bev_eol``          out  1                 core_clk  0      last cell of a row
``bev_data``         out  30                core_clk         cell {Y, Cb, Cr}
``ev_valid``         out  1                 core_clk  0      evidence word valid
``ev_row``           out  6                 core_clk         logical evidence row
``ev_col``           out  5                 core_clk         word column, 8 cells each
``ev_data``          out  64                core_clk         8 evidence cells (section 2.5)
``hsel``             in   1                 hclk             AHB slave select
``haddr``            in   16                hclk             AHB byte address
``htrans``           in   2                 hclk             AHB transfer type
``hwrite``           in   1                 hclk             AHB write
``hsize``            in   3                 hclk             AHB size, only 2 (word) is served
``hburst``           in   3                 hclk             ignored
``hprot``            in   4                 hclk             ignored
``hwdata``           in   32                hclk             AHB write data
``hready``           in   1                 hclk             AHB bus ready
``hreadyout``        out  1                 hclk      1      AHB slave ready
``hresp``            out  1                 hclk      0      AHB response, 1 = ERROR
``hrdata``           out  32                hclk             AHB read data
``irq``              out  1                 hclk      0      interrupt, level, active high (section 5)
``scan_en``          in   1                                  scan enable
``test_mode``        in   1                                  test mode, bypasses reset synchronizers
``scan_in``          in   17                                 scan chain inputs
``scan_out``         out  17                                 scan chain outputs, low in the RTL
===================  ===  ================  ========  =====  ==========================================

2.2 Request layout
------------------

Request k = 2·lane + slot (slot 0 = A, slot 1 = B) occupies
``fe_req_data[24k+23:24k]``. It names the integer top-left source pixel of the
quad.

=========  ===========  ==========================================
Bits       Field        Meaning
=========  ===========  ==========================================
[23:22]    camera       camera 0 to 3
[21:11]    y            source row, 0 to 2047
[10:0]     x            source column, 0 to 2047
=========  ===========  ==========================================

A slot without a camera repeats the slot A request of its lane. A fill cell
sends all fields as zero. Both are returned like any other request, and the
block ignores their data.

2.3 Quad layout
---------------

Quad k (the return for request k) occupies ``fe_ret_data[120k+119:120k]``.
Lane l therefore receives bits [240l +: 240], slot A in the lower half.

=========  =======  ===================
Bits       Pixel    Source position
=========  =======  ===================
[29:0]     p00      (x, y)
[59:30]    p01      (x + 1, y)
[89:60]    p10      (x, y + 1)
[119:90]   p11      (x + 1, y + 1)
=========  =======  ===================

Each pixel is {Y[29:20], Cb[19:10], Cr[9:0]}, 10 bits a channel. The
positions x + 1 and y + 1 may reach 2048.

2.4 BEV cell stream
-------------------

The BEV stream carries one cell per grid position of the frame, in raster
order with x fastest, 768 cells a row and 16·FRAME_BANDS rows. ``bev_data`` is
{Y[29:20], Cb[19:10], Cr[9:0]}. The markers are valid with ``bev_valid``.

=============  ================================================
Marker         Asserted for
=============  ================================================
``bev_sof``    cell (0, 0) of the frame
``bev_eol``    every cell with x = 767
=============  ================================================

The frame's last cell is the one with ``bev_eol`` in row 16·FRAME_BANDS - 1.
There is no backpressure. Each cell leaves exactly 9 core_clk edges after the
edge that registers the return beat holding its last sample, so ``bev_valid``
is high in the tenth cycle after the cycle in which that ``fe_ret_valid`` was
high. At 4 lanes each return beat gives one cell.

2.5 Evidence words
------------------

Each frame gives 2048 evidence words, logical rows 0 to 63 in order and word
columns 0 to 31 in order within a row. Bits [8i+7:8i] of ``ev_data`` hold
logical cell 8·``ev_col`` + i of logical row ``ev_row``, 8 bits unsigned. Words
of rows 0 to FRAME_BANDS - 2 leave during the frame, and the rest in the flush
after the frame's last BEV cell. Row r leaves after the last BEV cell of band
r and before the last BEV cell of band r + 1. At most one word leaves in a cycle, and there is no
backpressure.

Logical column c covers BEV columns 128 + 2c and 129 + 2c, and logical row r
covers BEV rows 16r to 16r + 15 of the current frame.

3 Fetch engine protocol
=======================

A request beat is transferred at a rising edge of ``core_clk`` where both
``fe_req_valid`` and ``fe_req_ready`` are high (the handshake edge).
``fe_req_valid`` and ``fe_req_data`` are held until the handshake, and
``fe_req_valid`` does not depend on ``fe_req_ready``.

The fetch engine returns one beat for each request beat, in request order,
with ``fe_ret_valid`` high for one cycle per beat. The return latency L is the
number of edges from the handshake edge to the edge that samples
``fe_ret_valid`` high, and must satisfy 1 <= L <= 256. L may vary from beat to
beat. Returns may come in consecutive cycles.

With ``fe_req_ready`` held high and any constant L, the block issues one beat a
cycle and outputs LANES/4 cells a cycle from the first to the last BEV cell of
a frame, with no bubble.

4 AHB slave
===========

4.1 Transfers and responses
---------------------------

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are sampled high
at an hclk edge (the address phase). Only word transfers (``hsize`` = 2) are
served. ``haddr[1:0]`` is ignored, and ``hburst`` and ``hprot`` are ignored.
The response in the data phase depends on the target.

==============================================  =============================================
Transfer                                        Response
==============================================  =============================================
IDLE or BUSY, or ``hsel`` low                   OKAY, no wait state
``IRQ_STATUS``, ``IRQ_ENABLE``, ``ERROR_IRQ``    OKAY after one wait state
Core-side register or table                     OKAY or ERROR after wait states (see below)
``hsize`` other than 2, or unmapped address     ERROR, no wait state before it
Core-side target while the core is in reset     ERROR, no wait state before it
==============================================  =============================================

An ERROR takes two cycles: ``hresp`` = 1 with ``hreadyout`` = 0, then
``hresp`` = 1 with ``hreadyout`` = 1. An access that ends in ERROR changes
nothing.

A core-side access crosses to ``core_clk`` by a four-phase handshake and keeps
``hreadyout`` low until the core's acknowledge returns. Write data is taken in
the first cycle of the data phase. The number of wait states depends on the
phase of the two clocks and on the access before it. While the core is out of
reset it is at most 24.

4.2 Register map
----------------

The map is listed below. Reserved bits read 0 and ignore writes. Writes to a
read-only register are ignored with OKAY.

===============  ===============  ==========  ===========  ==================================================
Address          Name             Reset       Access       Content
===============  ===============  ==========  ===========  ==================================================
0x0000-0x2FFF    TABLE            (kept)      RW, IDLE     table word w: bits [31:0] at 8w, [63:32] at 8w + 4
0x3000           CONTROL          0x0         W            [0] START, write 1 to start a frame, reads 0
0x3004           STATUS           0x0         R            [2:0] state, [3] blend_en
0x3008           IRQ_STATUS       0x0         RW1C         [0] frame done (fabric side)
0x300C           IRQ_ENABLE       0x0         RW           [0] frame-done enable (fabric side)
0x3010           FRAME_BANDS      0x40        RW, IDLE     [6:0] frame height in bands of 16 rows, 1 to 64
0x3014           DECAY            0xF0        RW, IDLE     [7:0] evidence decay, unsigned Q0.8
0x3018           FILL             0x04080200  RW, IDLE     [29:0] fill colour {Y, Cb, Cr}
0x301C           ODO_SPEED        0x0         RW, IDLE     [15:0] speed, signed Q8.8 evidence rows a frame
0x3020           ODO_YAW          0x0         RW, IDLE     [15:0] yaw term, signed Q4.12
0x3024           PRED_GAIN        0x02000800  RW, IDLE     [11:0] K1, [27:16] K2, unsigned Q0.12
0x3028           GAIN_CTRL        0x108       RW, IDLE     [3:0] ITER, [11:8] TOL
0x302C           FRAME_COUNT      0x0         R            [31:0] frames completed since core reset
0x3030           ERRORS           0x0         RW1C         [0] TABLE, [1] LATE, [2] NONE_OUTSTANDING
0x3034           ROLL             0x0         R            [5:0] base_row, [15:8] base_col
0x3038           ERROR_IRQ        0x0         RW           [0] ENABLE, [1] PENDING (fabric side, release 1.1)
0x3040 + 4i      GAIN_SEED i      0x400       RW, IDLE     [11:0] working gain i, unsigned Q2.10
0x3080 + 4i      GAIN_CUR i       0x400       R            [11:0] current gain i, unsigned Q2.10
===============  ===============  ==========  ===========  ==================================================

The gain index is i = 3c + ch for camera c (0 to 3) and channel ch (0 = Y,
1 = Cb, 2 = Cr), so i runs from 0 to 11. The addresses 0x303C, 0x3070 to
0x307C and 0x30B0 to 0xFFFF are unmapped. In release 1.0, 0x3038 is unmapped
too. The ``FILL`` reset value is Y = 64, Cb = 512, Cr = 512.

The access types are defined as follows.

==========  ====================================================================
Access      Rule
==========  ====================================================================
R           read only
W           write only, reads 0
RW          read and write in any state
RW, IDLE    read in any state, write only in IDLE, otherwise ERROR
RW1C        writing 1 to a bit clears it, in any state
==========  ====================================================================

The ``TABLE`` range is an exception to the rule for RW, IDLE: both reads and
writes are served only in IDLE. The table is not reset, and its contents after
power-up are undefined.

4.3 Register fields
-------------------

``STATUS[2:0]`` reads the state of the frame sequencing with the codes below.
``STATUS[3]`` is the sticky blend enable.

====  ==========  ==========================================================
Code  State       Meaning
====  ==========  ==========================================================
0     RESET_HOLD  256 core_clk cycles after core reset release
1     IDLE        table and configuration writable, START accepted
2     ACTIVE      frame in progress
3     FLUSH       evidence flush after the frame's last BEV cell
4     BLANK       gain iterations
====  ==========  ==========================================================

The bits of ``ERRORS`` are sticky and set as follows.

====  ================  ==================================================================
Bit   Name              Set when
====  ================  ==================================================================
0     TABLE             a cell whose patch has a camera lacks the slot camera at a corner
1     LATE              more than 256 beats are outstanding
2     NONE_OUTSTANDING  a return arrives with no beat outstanding
====  ================  ==================================================================

LATE is set where more than 256 beats are outstanding. A return later than
256 cycles with fewer outstanding is not flagged.

The remaining write rules are as follows:

* A write of 1 to ``CONTROL[0]`` in IDLE starts a frame. Outside IDLE it gets
  ERROR and has no effect. A write of 0 has no effect and gets OKAY.
* ``FRAME_BANDS`` stores 1 for a value of 0 in bits [6:0], and 64 for one
  above 64.
* A ``GAIN_SEED`` write sets that working gain and clears blend_en. It takes
  effect in the lanes at the next frame start. A read returns the working gain,
  which during BLANK may be that of any iteration.
* ``GAIN_CTRL.ITER`` = 0 disables the iterations.
* ``ODO_SPEED`` and ``ODO_YAW`` keep their values, and the predictor uses them
  at each START.
* ``ROLL`` shows a frame's offsets from the 91st core_clk edge after its
  frame-start edge, before its first band update.
* ``ERROR_IRQ.PENDING`` is read only, and a write to it is ignored. The
  reserved bits 31:1 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` and 31:2 of
  ``ERROR_IRQ`` read 0 and ignore writes (release 1.1).

5 Interrupt
===========

``irq`` is registered in the hclk domain. In release 1.0 it is
``IRQ_STATUS[0] & IRQ_ENABLE[0]``. In release 1.1 it is
``(IRQ_STATUS[0] & IRQ_ENABLE[0]) | (ERROR_IRQ.PENDING & ERROR_IRQ.ENABLE)``.
Either way it follows its terms one hclk cycle later. With
``ERROR_IRQ.ENABLE`` at 0, its reset value, release 1.1 behaves at the ports
exactly as release 1.0, so a driver for release 1.0 runs unchanged.

5.1 Frame done
--------------

When a frame's BLANK ends, the core returns to IDLE, increments
``FRAME_COUNT`` and sends the frame-done event to the fabric side. The event sets
``IRQ_STATUS[0]`` by the fifth hclk edge after the core_clk edge at which
BLANK ends, and ``irq`` rises by the sixth, counted as in section 5.2. A read that starts after
``IRQ_STATUS[0]`` is set finds ``STATUS`` in IDLE and the new
``FRAME_COUNT``. With ``ERROR_IRQ.ENABLE`` at 0, ``irq`` rises only from
``IRQ_STATUS[0]``, so the same holds for a read that starts after ``irq``
rises. With it at 1, ``irq`` can also rise for an error in the middle of a
frame, and the handler reads ``IRQ_STATUS`` and ``ERROR_IRQ`` to tell the two
causes apart.

5.2 Error interrupt (release 1.1)
---------------------------------

``ERROR_IRQ.PENDING`` is 1 while any bit of ``ERRORS`` is set, as seen on the
fabric side. The core registers the OR of the three bits and the fabric side
takes it through a two-flop synchronizer, so PENDING follows ``ERRORS`` with
the delays below. A read of ``ERROR_IRQ`` whose address phase is sampled at an
hclk edge returns PENDING as it stands just after that edge. Edges are counted
from the event, the first hclk edge after it being edge 1.

NONE_OUTSTANDING and LATE are set at the core_clk edge after the edge that
samples the stray return or the handshake that takes the count above 256.
TABLE is set after the frame start and before the handshake of the bad cell's
first request beat.

======================================================  ===============  ===========
Event                                                   PENDING by edge  ``irq`` by
======================================================  ===============  ===========
A bit of ``ERRORS`` is set at a core_clk edge           5, rises         6, rises
Completion of an ``ERRORS`` write that clears every     1, falls         2, falls
set bit (the edge at which ``hreadyout`` is sampled
high ends the write)
``core_rst_n`` falls                                    5, falls         6, falls
======================================================  ===============  ===========

``irq`` rises or falls in the last column only where ``ERROR_IRQ.ENABLE`` is
1 and no other term holds it. The bounds allow for the crossing's maximum
delay of one core_clk period and for one hclk cycle of synchronizer
resolution. In simulation without delays both edges come one cycle earlier or
more.

Software clears the error interrupt by writing 1 to the set bits of
``ERRORS``. A cause that persists sets its bit again at once, so PENDING does
not fall and ``irq`` stays high:

* LATE is set again at every core_clk edge while more than 256 beats are
  outstanding, whether or not beats are still issued. A fetch engine that has
  stopped returning keeps it set until the core reset.
* TABLE is set again at each cell of a patch that lacks the slot camera.

The handler therefore clears ``ERRORS``, reads ``ERROR_IRQ``, and where
PENDING is still 1 writes 0 to ``ERROR_IRQ.ENABLE`` and sets it again only
once the cause is gone: after a core reset for LATE, and after the table has
been rewritten in IDLE for TABLE. Clearing ENABLE takes ``irq`` low one hclk
cycle after the write's data phase. NONE_OUTSTANDING is set once for each
stray return and does not persist.

6 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - AHB table read or write while the state is not IDLE
     - ERROR. Nothing is written and the frame is not affected.
   * - Write to a configuration register (RW, IDLE) while the state is not
       IDLE
     - ERROR. The register keeps its value.
   * - START while the state is not IDLE, including a frame start during
       RESET_HOLD, ACTIVE, FLUSH or BLANK
     - ERROR. No effect on the frame in progress or on the next one.
   * - Write of 1 to an ``ERRORS`` bit in the cycle that sets it
     - The bit stays set.
   * - Write of 1 to ``IRQ_STATUS[0]`` in the hclk cycle that sets it
     - The bit stays set.
   * - ``ERRORS`` clear in the core_clk cycle in which an error sets the same
       bit (release 1.1)
     - The bit stays set, PENDING stays 1 and ``irq`` stays high while
       ``ERROR_IRQ.ENABLE`` is 1.
   * - Frame done and an error together, with both enables at 1 (release 1.1)
     - ``irq`` rises once. It falls only when both ``IRQ_STATUS[0]`` and
       PENDING are 0, or their enables are.
   * - Register read in the cycle in which the core updates the register
       (``STATUS``, ``FRAME_COUNT``, ``ERRORS``, ``ROLL``, ``GAIN_CUR``)
     - Either the old or the new value (the order is free).
   * - Weights FIFO row n mod 256, beat n + 256 written at the handshake edge
       that is the last edge at which beat n may return
     - Beat n uses its own entry, which was read one edge earlier. Beat n + 256
       is written. Both cells are correct.
   * - Return registered at the edge after its handshake (L = 1)
     - The head register takes the entry from a bypass of the write. The output
       is the same as for any other L.
   * - Band partial sum of evidence column c, read and written for each pair
     - Reads in even cycle slots, writes in the following odd slot, so each pair
       reads the sum that the previous row wrote. The first row of a band
       writes the pair without adding. In band 0 of a frame the first-row read
       is discarded.
   * - Evidence row update and its output
     - Each word leaves on the port as it is updated, with the updated values.
       The order between the port word and the macro write is free.
   * - Return while no beat is outstanding
     - Dropped. ``ERRORS.NONE_OUTSTANDING`` is set.
   * - Return later than 256 cycles after its handshake
     - ``ERRORS.LATE`` is set where more than 256 beats are outstanding. A
       return later than 256 cycles with fewer outstanding is not flagged.
       The BEV cells and evidence words of that beat and of every later beat
       are undefined until the next core reset.
   * - Return while the core is in reset or in the 256 cycles after release
     - Dropped, without an error and without a change of the outstanding
       count.

7 Resets at the ports
=====================

7.1 Core reset
--------------

While ``core_rst_n`` is low, and until the core leaves reset as seen from
each side, the ports behave as follows:

* Each AHB access to a core-side register or to the table gets ERROR with no
  wait state before it. ``IRQ_STATUS``, ``IRQ_ENABLE`` and
  ``ERROR_IRQ.ENABLE`` keep their values and are served with OKAY.
* The core reset clears ``ERRORS``, so PENDING falls within the bound of
  section 5.2 and stays 0 until an error after the reset (release 1.1).
* A core-side access in progress when ``core_rst_n`` falls ends with ERROR,
  unless the fabric side had already taken its acknowledge, in which case it
  ends with OKAY.
* ``fe_req_valid``, ``bev_valid`` and ``ev_valid`` are low, and returns are
  dropped.

The fabric side sees the core in reset from the first hclk edge after
``core_rst_n`` falls until the second hclk edge after it rises. An access whose
address phase is sampled at the first or second hclk edge after the rise gets
ERROR. One sampled at the third edge gets ERROR or crosses to the core,
depending on where the rise falls against the synchronizer's edges. From the
fourth edge on, accesses cross to the core.

The core leaves reset at the second core_clk edge after ``core_rst_n`` rises
and stays in RESET_HOLD for 256 core_clk cycles. In RESET_HOLD, register
reads and ``ERRORS`` writes get OKAY, table accesses, configuration writes and
START get ERROR, ``fe_req_valid`` stays low and returns are dropped. The core
reset ends any frame in progress. The outputs of the first frame after the
reset are those of a block that has just been reset, with an empty evidence
grid and unit gains.

A table word whose AHB write was cut by a core reset is undefined. The other
table words keep their contents.

7.2 Fabric reset
----------------

While ``hresetn`` is low the AHB slave accepts no transfer, ``hreadyout`` is
1, ``hresp`` is 0 and ``irq`` is 0. ``IRQ_STATUS``, ``IRQ_ENABLE`` and
``ERROR_IRQ.ENABLE`` are cleared, and so is the synchronizer behind PENDING.
The fabric reset does not clear ``ERRORS`` or the core's error level. The core
takes ``hresetn`` through a two-flop synchronizer and sees the fabric in reset
from the third or fourth core_clk edge after ``hresetn`` falls until the second
or third after it rises. In that time the core side of the crossing returns to
idle and executes no command. A core-side access that was crossing when
``hresetn`` fell either takes effect in full or not at all, because the
command stays held while the core may take it. The frame in progress
continues and its outputs are unchanged. A frame-done event while the core
sees the fabric in reset is lost, and ``STATUS`` still shows the state.

An access whose address phase is sampled at the first hclk edge after
``hresetn`` rises is served normally. In release 1.1 a read of ``ERROR_IRQ``
sampled at that edge returns PENDING = 0 whatever ``ERRORS`` holds. From the
second edge on, PENDING shows the error level again, which has been stable
through the reset.

7.3 Both resets
---------------

When both resets are asserted together, the rules of both sections apply. At
power-up both resets must be asserted together.
After release the fabric side serves ``IRQ_STATUS``, ``IRQ_ENABLE`` and
``ERROR_IRQ`` at once, with PENDING at 0, and the core-side targets as in
section 7.1. The minimum length of each reset, with both clocks running, is
given in the Hepatica-BEV Specification, section 12.

8 Scan ports
============

In the functional mode ``scan_en`` and ``test_mode`` must be 0. In shift mode
both are 1 and both clocks run at 25 MHz. The 17 chains run from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 are on core_clk and chain 16
is on hclk. The memories are not written during shift.

9 Release 1.3: two lanes
========================

The block ``hepatica_bev_l2`` has the ports, registers, resets and modes of
release 1.1 at LANES = 2. Only the fetch engine port is narrower.

===================  ===  ======  ========  =====  ==========================================
Port                 Dir  Width   Clock     Reset  Description
===================  ===  ======  ========  =====  ==========================================
``fe_req_data``      out  96      core_clk         4 requests (section 2.2)
``fe_ret_data``      in   480     core_clk         4 quads (section 2.3)
===================  ===  ======  ========  =====  ==========================================

Every other port, the 17 scan chains on ``scan_in`` and ``scan_out``
included, is that of section 2.1.

A beat carries two samples of one cell. Beat b carries samples 2b and
2b + 1 of the frame: lane 0 has the even sample and lane 1 the odd one, each
with its slots A and B as requests 2·lane + slot. A cell's samples 0 and 1
(the top row of its 2 x 2 box) travel in one beat and samples 2 and 3 in the
next, so a cell takes two request beats and two return beats, and a beat
never touches two cells. The fetch engine sees no difference in the
protocol of section 3: one return beat for each request beat, in order,
within 1 to 256 edges, with returns allowed in consecutive cycles and any
gap between the two returns of a cell.

The BEV and evidence streams keep their formats (sections 2.4 and 2.5). Each
cell leaves exactly 9 core_clk edges after the edge that registers the
return beat of its samples 2 and 3, its second beat. With ``fe_req_ready``
held high and any constant L, the block issues one beat a cycle and
``bev_valid`` is high in every second cycle from the first to the last BEV
cell of a frame, 0.5 cells a cycle. A frame of 768 x 1024 cells takes
1,572,864 cycles.

A core reset between a cell's two request beats, or between its two return
beats, is a core reset as in section 7.1: returns are dropped until the
hold-off ends, the frame in progress ends, and the first frame after the
reset starts with a cell's first beat. A return later than 256 edges breaks
the protocol and is flagged by ``ERRORS.LATE`` under the rule of section 4.3,
whether it is a cell's first beat or its second.
