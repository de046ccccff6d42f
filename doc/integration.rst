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
and what it receives. Sections 1 to 10 give the figures of release 1.4, the
four-lane block at 127.5 MHz, and sections 11 to 13 what differs for each
release.

At 4 lanes the block delivers 127.556 M cells/s when the fetch engine keeps
pace, measured by the testbench over the 24,576 cells of bench run
``workload`` in the sign-off run of run mend-release-1. The latency from the
return beat that holds a cell's last sample to the cell's output is 9 core_clk
cycles, 70.6 ns, at every cell of every bench run.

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
The derivation is in the Hepatica-BEV Specification, section 12. At power-up
both resets must be asserted together, and after that either may be asserted
alone. A core reset alone clears the evidence grid and the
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

The clock trees are built inside the block from ``core_clk`` and ``hclk``.
Their insertion delay from the clock pin, measured on release 1.4's routed
block (run mend-1, ``make sp-figures``) with parasitics scaled to each
corner's RC, is given in the following table. The chip's tree can balance its other sinks to the mean figures.

========  ================  =====  ======================  ======================
Clock     Sinks             Count  Slow, min/mean/max, ns  Fast, min/mean/max, ns
========  ================  =====  ======================  ======================
core_clk  registers         14668  1.901 / 2.003 / 2.251   0.813 / 0.856 / 1.027
core_clk  SRAM clock pins      14  1.843 / 1.956 / 2.006   0.786 / 0.834 / 0.858
hclk      registers           117  0.485 / 0.488 / 0.492   0.204 / 0.207 / 0.209
========  ================  =====  ======================  ======================

The skew over the core_clk registers is 0.350 ns at the slow corner and
0.214 ns at the fast one, and over the hclk registers 0.007 and 0.005 ns. The
port budgets above are taken from the clock's arrival at the registers, at
its mean, so the chip's clock at the block's pins must arrive the mean
insertion delay ahead of the chip's own registers for the budgets to hold.

The slack left at each interface in the same run is given below for the
functional mode, at the slow corner (setup) and the fast corner (hold). Each
figure is the worst of the group's ports.

===================  =======  =====  =======  =========  ========  ================
Interface            Dir      Ports  Budget   Setup, ns  Hold, ns  Worst port
===================  =======  =====  =======  =========  ========  ================
Fetch request ready  in           1  3.1 ns   1.088      0.270     ``fe_req_ready``
Fetch request        out        193  3.1 ns   3.012      0.120     ``fe_req_valid``
Fetch return         in         961  3.1 ns   0.892      0.116     ``fe_ret_valid``
BEV stream           out         33  3.5 ns   1.551      0.269     ``bev_data``
Evidence             out         76  3.5 ns   3.045      0.093     ``ev_data``
AHB                  in          63  5.0 ns   2.401      0.151     ``haddr[8]``
AHB                  out         34  5.0 ns   3.859      0.174     ``hrdata``
``irq``              out          1  5.0 ns   4.089      0.166     ``irq``
``hresetn``          in           1  5.0 ns   0.866      0.306     ``hresetn``
Scan, core_clk       in          16  1.96 ns  3.212      0.088     ``scan_in``
Scan, core_clk       out         16  1.96 ns  2.807      0.137     ``scan_out``
Scan, hclk           in, out      2  2.5 ns   4.800      0.604     ``scan_in[16]``
===================  =======  =====  =======  =========  ========  ================

In scan shift every port has a budget of 10 ns of the 40 ns period, and the
setup slack is at least 26.2 ns at every interface. Hold in shift is that of
the functional mode, since the clock edges are the same. ``core_rst_n`` has no
budget and is bounded by a maximum delay of one core_clk period to every
reset pin and to the fabric side's level synchronizer. That bound leaves 5.123 ns in the functional mode and 2.941 ns in
scan shift at the slow corner, where the reset reaches every flop directly
through the bypass. ``scan_en`` and ``test_mode`` are held constant in each
mode. The figures are written by ``make sp-figures``.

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
outstanding is dropped and sets ``ERRORS.NONE_OUTSTANDING``. More than 256
beats outstanding set ``ERRORS.LATE``, and the outputs from a late beat on are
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
and columns in order 0 to 31 within a row. Row r leaves after the last BEV
cell of band r and before the last BEV cell of band r + 1, and the last row of
the frame and the rows beyond a short frame leave in the flush after the last
BEV cell. All 2048 words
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

In release 1.1 the host may also enable the error interrupt by writing 1 to
``ERROR_IRQ``. On ``irq`` it then reads ``IRQ_STATUS`` and ``ERROR_IRQ`` to
tell frame done from an error. For an error it writes 1 to the set bits of
``ERRORS`` and reads ``ERROR_IRQ`` again. If PENDING still reads 1, the cause
persists (a fetch engine that no longer returns, or a bad table patch), and
the host writes 0 to ``ERROR_IRQ`` and enables it again only after a core
reset for LATE or a table rewrite in IDLE for TABLE (Hepatica-BEV Interface,
section 5.2). A driver for release 1.0 runs unchanged on release 1.1, because
``ERROR_IRQ`` resets to 0.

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
high. The scan ports are on the south edge. Every scan flop of the routed
netlist is on a chain, the 327 register copies that the layout adds for
fanout included, and the 296 spare flops are on none. The chains are listed
below (release 1.4, run mend-1).

===========  =========  ============  =================================
Chains       Clock      Flops each    Ends
===========  =========  ============  =================================
0 to 15      core_clk   916 or 917    ``scan_in[0..15]``,
                                      ``scan_out[0..15]``
16           hclk       117           ``scan_in[16]``, ``scan_out[16]``
===========  =========  ============  =================================

A full load takes 917 shift cycles. No chain is inverted, and no chain ends
on the first stage of a synchronizer.

8 Supplies
==========

The block has one supply domain, VDD and VSS, with no power switch. Its
supply pins are the horizontal VDD and VSS straps on TopMetal2, which cover
the whole block. Each strap is 3.0 um wide, and the straps of one net repeat
at a pitch of 60 um. The chip's straps must land on them. The macros'
``VDDARRAY!`` is connected to VDD inside the block. The static IR drop inside
the block, measured from its TopMetal2 straps, is held to 3% of the supply on
each rail. The chip's own drop down to those straps adds to it and must be
budgeted at the chip level.

9 Hand-off views
================

The views below are produced by ``make sp-views`` from release 1.4's routed
database, in ``build/hepatica_bev_spares/views``. The abstract, the two timing
models and the constraints of both modes are also committed in ``views/1.4``, and the sign-off
run holds each committed view equal to the one it has just built. Each
Liberty model is written in a session that loads only its own corner, with
the parasitics scaled to that corner's RC and without the driving cell that
the block's constraints put on its inputs. The GDS, the netlist and the SPEF
are rebuilt, not committed.

===============================  ============================================================
View                             Content
===============================  ============================================================
``hepatica_bev.gds``             layout merged with the kit's cells and macros
``hepatica_bev.lef``             abstract with outline and pins, every layer obstructed over
                                 the outline, supply pins on the TopMetal2 straps
``hepatica_bev_slow.lib``        Liberty timing model at 1.08 V, 125 C, maximum RC,
                                 functional mode
``hepatica_bev_fast.lib``        Liberty timing model at 1.32 V, -40 C, minimum RC,
                                 functional mode
``hepatica_bev_func.sdc``        functional-mode constraints as the layout reads them
``hepatica_bev_shift.sdc``       scan shift constraints as the layout reads them
``hepatica_bev.v``               routed Verilog netlist with the scan chains and macros,
                                 without fill cells
``hepatica_bev.spef``            extracted parasitics at nominal RC, and at the corners'
                                 RC in ``hepatica_bev_slow.spef`` and
                                 ``hepatica_bev_fast.spef``
``hepatica_bev_stage_balance``   worst register-to-register delay of each pipeline stage
``.rpt``                         after routing
``hepatica_bev_fanout.rpt``      sinks of the span registers, widest first
===============================  ============================================================

The models leave out path exceptions that name a ``-through`` or ``-to``
point, so they may be slightly tighter than the block. The constraints name a
register clock pin of this layout as the reference of the port budgets, so
they belong to this database only.

The stage-balance report of release 1.4 (run mend-1) is summarized below, at the slow
corner with routed parasitics. The spread is held to 1.96 ns, 25% of the
period.

=====  ========  =====  =========
Stage  Ends at   Flops  Delay, ns
=====  ========  =====  =========
S1     R1         1104  4.139
S2     R2          480  4.326
S3     R3          552  3.917
S4     R4          528  3.848
S5     R5          864  4.401
S6     R6          240  4.725
S7     R7          276  3.640
S8     R8          120  3.963
S9     R9           30  4.731
=====  ========  =====  =========

The spread is 1.091 ns and the longest stage 4.731 ns. The fanout report of
the same run counts 6,524 registers in the span from R0 to R9, 327 of them
copies, against a limit of 32 sinks each, and the widest drive 24.

10 Metal fill
=============

The block carries no metal or active fill. Every metal layer is below the
kit's minimum density, so the chip's fill step must fill over the block and
bring each metal layer up to its minimum, with Metal2 to Metal5 needing about
twice their present metal. The decoupling cells keep Activ just above its
minimum. The densities of release 1.4's routed block (run density-6) and the
minimum of each layer are given below.

==========  =========  =========
Layer       Density    Minimum
==========  =========  =========
Activ       35.51%     35%
GatPoly     19.72%     15%
Metal1      34.39%     35%
Metal2      17.64%     35%
Metal3      22.16%     35%
Metal4      19.45%     35%
Metal5      13.43%     35%
TopMetal1   9.76%      25%
TopMetal2   9.84%      25%
==========  =========  =========

The fill adds wire capacitance that the block's timing and views do not
include. Floating fill at these densities commonly adds 10% to 15% to the
capacitance of signal wires. This is an estimate, not a figure of the kit's
fill. Release 1.4's routed block was timed with the wire capacitance raised by
10% and by 15% on top of each corner's RC (run mend-1, ``make
sp-fill-exposure``), with the results below.

======  ========  ==================  =================
Corner  Case      Setup, ns           Hold, ns
======  ========  ==================  =================
slow    no fill   0.401               0.291
slow    +10%      0.282               0.287
slow    +15%      0.224               0.285
fast    no fill   2.076               0.088
fast    +10%      2.057               0.089
fast    +15%      2.048               0.090
======  ========  ==================  =================

The slack covers the estimate at both corners, because the routed ECO stage
repairs the paths that fail at the slow corner with 15% more wire
capacitance. The worst setup path with fill runs inside the gain estimator,
from ``first_pair_q`` to the overlap sums, where the margin shrinks by
0.18 ns at +15%. The chip's fill step should keep its shapes at the kit's
minimum density over the block, and the block should be timed again with the
chip's extracted fill.

11 Release 1.2: the 140 MHz grade
=================================

Release 1.2 is the function of release 1.1 with core_clk at 7.14 ns
(140.06 MHz). Its ports, pin positions and outline are those of release 1.4
(``make g140-check-lef`` holds its abstract's outline and 1,404 pins equal to
``views/hepatica_bev.lef``), so a chip takes it in place of release 1.4
without changing its floorplan. What the chip changes to take the grade:

* **Clock.** core_clk runs at up to 140 MHz (7.14 ns), with the same
  uncertainty and OCV as before; hclk stays at 100 MHz and scan shift at
  25 MHz. The port budgets stay in ns (section 2), so the chip keeps 3.1 ns
  for the fetch engine and 3.5 ns for the compositor and the lane fitter as
  before, and the block keeps less of each period inside. The core scan ports
  take 25% of 7.14 ns, 1.785 ns, in functional mode. The bound on the clock
  crossings and the raw core reset is one core period, 7.14 ns.
* **Views.** The grade's views are committed in ``views/1.2`` with the names
  of release 1.0 and rebuilt by ``make g140-views`` in
  ``build/hepatica_bev_140/views``: abstract LEF, Liberty at the slow and fast
  corners, and the SDC of both modes. The abstract's outline and pins equal
  release 1.4's; its antenna figures differ, since the block is routed apart.
  The models and constraints belong to the grade's database only, and the
  views of one release must not be mixed with those of another. The routed
  netlist has its own scan chains: 16 core_clk chains of 916 or 917 flops and
  the hclk chain of 117, on the same scan ports.
* **Throughput and latency.** 140.06 M cells/s at 4 lanes when the fetch
  engine keeps pace, and 9 cycles, 64.3 ns, from the return beat with a
  cell's last sample to its output. A frame of 768 x 1024 cells is active for
  5.62 ms, so the fetch engine must sustain the higher request rate for that
  time.
* **Power and IR.** The grade takes 105.49 mW at the workload and the typical
  corner, and its static drop is 0.12% of the supply on VDD and 0.09% on VSS,
  fed over the supply pin shapes on TopMetal2 (run mend-release-1). The grid and the supply pins are those of
  release 1.4, so the chip's straps land on the same TopMetal2 straps.
* **Metal fill.** The grade's routed block keeps +0.163 ns of setup at the
  slow corner with 10% more wire capacitance and +0.105 ns with 15% (run
  mend-1, ``make g140-fill-exposure``); the worst path with fill runs into the
  evidence queue. The block carries no fill, and every metal layer lies below
  its minimum density (run density-3, the grade's layout before the mend), so
  the chip's fill step must fill over the grade as over release 1.4.

12 Release 1.3: the two-lane derivative
=======================================

Release 1.3 is the macro ``hepatica_bev_l2``: the function of release 1.1 at
two lanes, at 127.5 MHz, in an outline of its own. It is a block of its own,
not a replacement view of ``hepatica_bev``, and its views never mix with
those of releases 1.2 and 1.4. What a chip changes to take it:

* **Ports.** ``fe_req_data`` is 96 bits (4 requests) and ``fe_ret_data`` 480
  bits (4 quads); every other port, the scan ports included, is that of
  release 1.1 (Hepatica-BEV Interface, section 9). A beat carries two samples
  of one cell, so the fetch engine sees twice as many beats a frame, each
  half as wide. The protocol, the latency bound of 256 edges and the clocks
  are unchanged.
* **Pins and outline.** The die is 2241.12 x 1731.24 um (3.880 mm2), against
  2467.20 x 1905.12 um. The pins are on release 1.0's edges and in its order:
  579 fetch pins on the west edge between 169 and 1162 um, the compositor and
  lane fitter pins on the east edge below 147 um, the AHB pins on the north
  edge east of 1623 um and on around the corner above 1394 um, and the clock,
  reset and scan pins on the south edge east of 1486 um. The chip's floorplan
  takes the abstract of ``views/1.3``.
* **Throughput and latency.** 63.75 M cells/s at 127.5 MHz, 0.5 cells a
  cycle: a frame of 768 x 1024 cells is active for 12.34 ms and leaves
  4.33 ms of the 16.67 ms frame for the blanking work. ``bev_valid`` is high
  in every second cycle of a frame. Each cell leaves 9 cycles (70.6 ns) after
  the return beat with its last sample, its second beat.
* **Power and IR.** The derivative takes 73.98 mW at the workload and the
  typical corner, and its static drop is 0.13% of the supply on VDD and 0.07%
  on VSS (run mend-release-1). The grid is release 1.0's plan
  on the new outline, with the supply pins on the TopMetal2 straps, so the
  chip's straps land on them.
* **Metal fill.** The routed block keeps +0.669 ns of setup at the slow
  corner with 15% more wire capacitance (run mend-1, ``make
  l2-fill-exposure``); the worst path with fill runs from the frame start to
  the row count of the control unit. Like the other releases the block carries
  no fill, and every metal layer lies below its minimum density (run
  density-4, the derivative's layout before the mend), so the chip's fill step
  must fill over it.
* **Scan.** The routed netlist has 16 core_clk chains of 692 or 693 flops and
  the hclk chain of 117, on the same 17 scan ports.

13 Release 1.4: the spare-cell base
===================================

13.1 Taking the base
--------------------

Release 1.4 is the function of release 1.1 laid out from synthesis at
127.5 MHz, with spare cells in the rows for later fixes in the metal and via
layers alone (Hepatica-BEV Specification, section 23). A chip takes it in
place of the withdrawn releases 1.0 and 1.1 and changes nothing in its
floorplan. The macro is ``hepatica_bev`` with release 1.0's outline of
2467.20 x 1905.12 um and its 1,404 pins at the same positions (``make
sp-check-lef`` holds the abstract's outline and pins equal to
``views/hepatica_bev.lef``), so it is placed as before. What the chip changes
to take the base:

* **Views.** The chip takes ``views/1.4``: the abstract LEF, the Liberty
  models at the slow and fast corners and the SDC of both modes. The GDS, the
  netlist and the SPEF are built by ``make sp-views`` in
  ``build/hepatica_bev_spares/views``, and sign-off holds each committed view
  equal to the rebuilt one. The models and constraints belong to the base's
  database only, and the views of one release must not be mixed with those of
  another. The routed netlist holds the spare cells and their tie nets. The
  decoupling and fill cells have no signal pins and are in the GDS only.
  ``views/1.4`` also holds the spare table ``hepatica_bev_spares.tsv``, from
  which a later fix works (section 13.2).
* **Clocks, function and throughput.** Those of release 1.1: core_clk at
  7.84 ns, hclk at 10 ns, scan shift at 25 MHz and the port budgets of
  section 2. With ``ERROR_IRQ`` at its reset value the block behaves at the
  ports as release 1.0.
* **Scan.** 16 core_clk chains of 916 or 917 flops and the hclk chain of 117,
  14,785 flops in all, on the same 17 scan ports. The 296 spare flops are on
  no chain, with their clock, data, scan-enable and scan inputs tied low and
  their reset tied high. A full load takes 917 shift cycles.
* **Decoupling.** The block carries 43,189 decoupling cells (492,655 um2) on
  VDD, about 1.4 nF by an estimate from their devices' gate area, inserted
  before detailed routing. The chip's supply analysis can count them.
* **Power and IR.** The base takes 96.90 mW at the workload and the typical
  corner, and its static drop is 0.22% of the supply on VDD and 0.08% on VSS,
  fed over the supply pin shapes on TopMetal2 (run mend-release-1). The grid and the supply pins are
  release 1.0's, so the chip's straps land on the same TopMetal2 straps.
* **Metal fill.** The block carries no metal or active fill, so the chip's
  fill step must fill over it. Every metal layer from Metal1 to TopMetal2
  lies below the kit's minimum density (Metal5 13.43% against 35%, TopMetal2
  9.84% against 25%, run density-6), while the decoupling cells keep Activ at
  35.51%, above its minimum.

The timing of the base by the flow's extraction is given below (route check
and ``make sp-fill-exposure`` of run mend-1). The sign-off command gives
+0.487 ns of setup and +0.088 ns of hold on the same layout (run
mend-release-1).

====================================  ==========
Figure                                Base
====================================  ==========
Setup, slow corner                    +0.403 ns
Hold, fast corner                     +0.087 ns
Setup with 10% more wire C, slow      +0.282 ns
Setup with 15% more wire C, slow      +0.224 ns
====================================  ==========

The worst path with 15% more wire capacitance runs inside the gain
estimator. The chip balances its clock tree to the base's own insertion
delays of section 2.

13.2 Metal-only fixes
---------------------

A later release can fix the function on the base's routed database in the
metal and via layers alone. Every cell, its place and the fill stay as they
are, and the spares give the fix its gates and flops. Each cluster holds two
scan flops with reset, a 2-input multiplexer, two each of NAND2, NOR2 and
inverter, one each of AND2, OR2, XOR2, AOI21, OAI21 and a 4x buffer, and its
tie cells. A fix proceeds as follows.

#. Look up in the spare table ``views/1.4/hepatica_bev_spares.tsv`` the
   whole cluster nearest to the logic that changes, and use its cells by name
   (``spare_cNNN_KIND``, for example ``spare_c074_nand2_1``). A fix that
   needs more cells takes the next cluster.
#. Disconnect each input pin that the fix uses from its tie net
   (``spare_cNNN_tie_lo_K`` or ``spare_cNNN_tie_hi``) and connect it to the
   logic. The outputs of every spare are free, the flops' Q and Q_N
   included.
#. Leave the tie cells as they are. A tie cell that loses all its loads
   stays, since removing it would change the base layers.
#. Connect a spare flop to the clock, clock gate, reset and scan chain of
   the registers that it works with, each to the nearest net of that kind
   with a free load in the table. A flop of the AHB side takes an hclk leaf
   and the hclk chain, and a synchronizer stage in the core domain a
   free-running core_clk leaf. A register such as the error level of
   change 1.1 takes the core reset tree behind ``u_core_reset_sync``, not a
   reset of the crossings beside it.
#. Stitch a flop that joins a chain into it by place, between the two chain
   flops nearest to it, and keep the chain lengths balanced. A flop added to
   a core_clk chain of 916 keeps a full load at 917 shift cycles.
#. Keep every net at 8 loads or fewer. The table gives the sinks of each
   net, and a net of 7 sinks takes one more load only, so a second flop near
   the same leaf takes another net with a free load.
#. Route only the changed nets, in metal and vias.
#. Sign the fix off with its own configuration, whose ``[frozen]`` table
   keeps ``base_layers`` (a metal-only change) against the base's final DEF.
