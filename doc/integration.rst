.. ===========================================================================
.. integration.rst
.. Notes for integrating hepatica_bev in the chip
.. ===========================================================================

##############################
Hepatica-BEV Integration Notes
##############################

1 Block
=======

``hepatica_bev`` is one flat hard block in IHP SG13G2. It remaps four camera
images onto a ground grid of 768 x 1024 cells and accumulates lane-marking
evidence on a grid of 256 x 64 cells. It reads source pixels through the chip's
frame-store fetch engine, sends BEV cells to the display compositor and
evidence words to the lane fitter, and is programmed over AHB-Lite. The ports
and registers are specified in the Hepatica-BEV Interface and the function in
the Hepatica-BEV Specification. These notes cover what the chip must provide
and what it receives.

2 Clocks and resets
===================

The chip provides the clocks and resets below.

==============  ====================  ====  ==================================================
Port            Kind                  Edge  Requirement
==============  ====================  ====  ==================================================
``core_clk``    clock, 127.5 MHz      S     7.84 ns period, asynchronous to hclk
``hclk``        clock, 100 MHz        N     10.0 ns period, the AHB fabric clock
``core_rst_n``  reset, active low     S     asserted and released asynchronously
``hresetn``     reset, active low     N     asserted at any time, released synchronously to hclk
==============  ====================  ====  ==================================================

No phase relation between the two clocks is assumed. Each reset must be held
for at least 16 hclk cycles (160 ns) with both clocks running, which clears
the synchronizers, the handshake between the clocks and the compute pipeline.
The derivation is in the Hepatica-BEV Specification, section 12. Either reset
may be asserted alone. A core reset alone clears the evidence grid and the
gains but keeps the remap table, so the table need not be reloaded after it.

The port timing below was assumed in the block's constraints and must hold in
the chip. Each port is driven by the equivalent of ``sg13g2_buf_4`` and loaded
with 20 fF.

=================================  ==================  ======================
Interface                          Input delay         Output delay
=================================  ==================  ======================
Fetch engine                       3.1 ns              3.1 ns
Display compositor, lane fitter                        3.5 ns
AHB                                5.0 ns of 10 ns     5.0 ns of 10 ns
All ports in scan shift            25% of 40 ns        25% of 40 ns
=================================  ==================  ======================

3 Fetch engine
==============

The request port is a valid and ready handshake on core_clk, with 2·LANES
quad requests a beat (8 at 4 lanes). The fetch engine must keep to the
following contract:

* Each request beat is returned, including the requests of fill cells and the
  repeated slot B requests, whose data the block ignores.
* Returns come in request order, one beat per request beat, with
  ``fe_ret_valid`` high for one cycle. The block has no ready on the return
  path and always accepts.
* The latency L, counted in core_clk edges from the handshake edge to the edge
  that samples the return, is between 1 and 256. It may vary from beat to beat.
* The quad covers (x, y) to (x + 1, y + 1). When x or y is 2047 the fetch
  engine decides what the second column or row holds.

At 4 lanes, with ``fe_req_ready`` high and returns on time, the block requests
one beat a cycle during a frame, which is 192 request bits and 960 return bits
a cycle (122 Gbit/s of returns).

Outside the contract the block behaves as follows. A return with no beat
outstanding is dropped and sets ``ERRORS.NONE_OUTSTANDING``. A return later
than 256 cycles sets ``ERRORS.LATE``, and the outputs from that beat on are
undefined until the next core reset. Returns out of order cannot be detected
and give wrong cells. Returns during a core reset and in the 256 core_clk
cycles after it are dropped without an error.

4 Display compositor
====================

The compositor receives one BEV cell per grid position, in raster order, with
``bev_valid``, ``bev_sof`` at cell (0, 0) and ``bev_eol`` at the end of each
row. There is no backpressure and no buffering in the block. Each cell leaves
exactly 9 core_clk cycles after the edge that registers the return beat
holding its last sample, so the compositor can align to the return schedule of
the fetch engine. At 4 lanes each return beat gives one cell, and the cells of
a frame arrive one per cycle when the fetch engine keeps pace. Gaps in the
stream follow gaps in the returns. A frame has 768 x 16 x ``FRAME_BANDS``
cells.

5 Lane fitter
=============

The lane fitter receives 2048 evidence words a frame, each with
``ev_valid``, the logical row ``ev_row`` (0 to 63), the word column ``ev_col``
(0 to 31) and 8 cells of 8 bits in ``ev_data``. Rows arrive in order 0 to 63,
and columns in order 0 to 31 within a row. Row r leaves while the BEV rows of
band r + 1 pass through the block, and the last row of the frame and the rows
beyond a short frame leave in the flush after the last BEV cell. All 2048 words
have left before ``irq`` is raised for the frame. At most one word leaves in a
cycle, and there is no backpressure.

The grid is in logical order, already rolled by the predicted ego shift, so
the fitter needs no offsets. ``ROLL`` reports the physical base offsets for
debugging.

6 Programming
=============

The host programs the block over AHB in the following order:

#. Release the resets and wait until ``STATUS[2:0]`` reads 1 (IDLE), which
   takes 256 core_clk cycles (about 2 us) after a core reset.
#. Load the remap table. Each of the 1362 words in use is written as two word
   writes, bits [31:0] at byte address 8w and bits [63:32] at 8w + 4. The table
   can be written only in IDLE. The load takes at most about 0.7 ms.
#. Write the configuration: ``FRAME_BANDS``, ``DECAY``, ``FILL``,
   ``PRED_GAIN`` and ``GAIN_CTRL``, where they differ from their reset values.
#. Write the gain seeds ``GAIN_SEED`` 0 to 11 where they differ from unit
   gain. A seed write turns blending off until the gains converge again.
#. Write 1 to ``IRQ_ENABLE``.
#. For each frame, write ``ODO_SPEED`` and ``ODO_YAW``, then write 1 to
   ``CONTROL``.
#. On ``irq``, write 1 to ``IRQ_STATUS`` and read ``STATUS``, ``ERRORS`` and
   ``FRAME_COUNT``. Clear any error by writing 1 to its bit.

The block does not pace the frames. A START is accepted only in IDLE, after
the previous frame's flush and blanking, and any other START gets an ERROR
response. At 4 lanes the active part of a frame takes 6.17 ms of the
16.67 ms frame period.

7 Scan
======

The block is fully scanned with 17 chains from ``scan_in[i]`` to
``scan_out[i]``, 16 on core_clk and one on hclk. The modes are as follows.

=======  ========  ===========  ==================================
Mode     scan_en   test_mode    Clocks
=======  ========  ===========  ==================================
func     0         0            core_clk 127.5 MHz, hclk 100 MHz
shift    1         1            both at 25 MHz
=======  ========  ===========  ==================================

With ``test_mode`` high the reset synchronizers are bypassed, so both resets
act directly from the ports. The memories are not written while ``scan_en`` is
high. The scan ports are on the south edge. The core_clk chains hold 896 or 897
flops each and the hclk chain 95 (run route-5). The 327 register copies that
the layout adds for fanout are not on the chains, so scan neither loads nor
observes them.

8 Supplies
==========

The block has one supply domain, VDD and VSS, with no power switch. Its
supply pins are the horizontal VDD and VSS straps on TopMetal2, which cover
the whole block, and the chip's straps must land on them. The macros'
``VDDARRAY!`` is connected to VDD inside the block. The static IR drop inside
the block, measured from its TopMetal2 straps, is held to 3% of the supply on
each rail. The chip's own drop down to those straps adds to it and must be
budgeted at the chip level.

9 Hand-off views
================

The views below are produced by ``make views`` from the routed database, in
``build/hepatica_bev/views``. They are not committed. Each Liberty model is
written in a session that loads only its own corner, with the parasitics
scaled to that corner's RC and without the driving cell that the block's
constraints put on its inputs.

=========================  ============================================================
View                       Content
=========================  ============================================================
``final.gds``              layout merged with the kit's cells and macros
``hepatica_bev.lef``       abstract with outline and pins, every layer obstructed over
                           the outline, supply pins on the TopMetal2 straps
``hepatica_bev_slow.lib``  Liberty timing model at 1.08 V, 125 C, maximum RC,
                           functional mode
``hepatica_bev_fast.lib``  Liberty timing model at 1.32 V, -40 C, minimum RC,
                           functional mode
``final.v``                routed Verilog netlist with the scan chains and macros,
                           without fill cells
``final.spef``             extracted parasitics at nominal RC, and at the corners'
                           RC in ``final_slow.spef`` and ``final_fast.spef``
``hepatica_bev.sdc``       functional-mode constraints as the layout reads them
=========================  ============================================================

The models leave out path exceptions that name a ``-through`` or ``-to``
point, so they may be slightly tighter than the block. The shift-mode
constraints are ``constraints/shift.sdc`` of the repository. The area,
timing, power and chain figures of run route-5 are in the README.
