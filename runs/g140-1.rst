..
   ============================================================================
   g140-1.rst    First layout of the 140 MHz grade
   ============================================================================

===============================================
Run g140-1: first layout of the 140 MHz grade
===============================================

1. Purpose
==========

Run g140-1 is the first implementation of release 1.2, the 140 MHz grade:
release 1.1's source synthesized, placed and routed again with core_clk at
7.14 ns (``make g140-final``, grade files as at commit 55ee76b, six layout
threads). It was to show where 7.14 ns bites before any change to the
layout. Its only change against release 1.0's settings, besides the period
and the bounds of the constraints, was the one that the shorter reset bound
calls for without a reading (section 3).

2. Floorplan and placement
==========================

The outline, pins and macro places are release 1.0's. Synthesis at 7.14 ns
gave 96,805 cells (release 1.0: 96,294 at 7.84 ns) and 2,287 um2 more cell
area; its estimate met 7.14 ns with 0.23 ns to spare. The floorplan::

   Cell area 1651536 um2, macro area 1389005 um2, core 2447.04 x 1882.44 um
   Starting utilization 66.01% of the fixed core (target 66%)

The starting utilization is 66.01% against the 66% of the requirements, a
figure and no bar: the outline of release 1.0 binds. After placement repair
the floorplan check read 68.64% (allowed up to 70%), and all 17 chains were
stitched (core_clk 896 to 897 flops, hclk 98).

The placed paths at 7.14 ns (functional mode, slow corner, ideal clocks,
placement parasitics, worst endpoint of each group), against release 1.0's
placed block at 7.84 ns, were::

   Group                      1.2 at 7.14   1.0 at 7.84   worst path of the grade
   gain estimator               0.547         1.070       u_gain.tap_pair[0][4] -> u_gain.first_sum_q[0][1][10]
   weights head (R0)            0.586         1.229       u_weights.g_macro[2] B_DOUT[3] -> u_weights.head[67]
   evidence cell index, old     1.289         1.682       u_evidence.cell_index[2] -> u_evidence.c1_old[6]
   span R1 to R9                1.322         1.905       u_weights.head[54] -> lane[2].u_lane.row_cut[..][17]
   evidence queue               1.387         1.863       u_evidence.row_phys[5] -> u_evidence.queue_word[1][60]

The gain estimator and the weights FIFO's read into the head register bind.
The head path is the 256x32 dual-port SRAM's read, 5.56 ns of clock to
output at the slow corner, which leaves about 0.6 ns for the wire to the head
register and its setup; the macro's access time sets it, and the cloning of
the head register keeps each copy beside its loads. The evidence queue, the
wire-heavy path of release 1.0, keeps 1.39 ns at placement, so no region
against the evidence macros was justified by this reading.

3. Settings of the run
======================

The grade's settings file (``grade140/flow/config.mk``) differed from release
1.0's in two lines:

* ``FLOW_THREADS = 6``, so that the grade's flow runs beside release 1.0's
  eight threads in the landing check, each repeating exactly.
* ``RESET_TREE_AIM = 3.9`` (4.6 in release 1.0). The raw reset of scan shift
  needs about 2.7 ns from its pin to the bypass of the synchronizers, and
  its bound is one core period less about 0.3 ns of recovery time and the
  0.24 ns of setup uncertainty: 7.14 - 0.3 - 0.24 - 2.7 = 3.9 ns for the
  trees behind the synchronizer flops while repair runs.

4. Global route, routing and the flow's timing
==============================================

=========================  ==========  ===========  ======================
Stage                      Setup (ns)  Hold (ns)    Area (um2)
=========================  ==========  ===========  ======================
placement (3_3)            +0.586      -0.568       3,161,736
after cloning (3_4)        -0.333                   3,185,506
clock tree (4)             +0.091      +0.100       3,265,663
global route (5_1)         +0.117      +0.100       3,282,056
final, extracted           +0.192      +0.105       3,283,027
=========================  ==========  ===========  ======================

Global routing left no overflow against the layers' real tracks: "1204 gcell
edges exceed the adjusted capacity by 3425 tracks; all have free tracks"
(release 1.0: 1061 edges, 3754 tracks). Detailed routing ended with 0
violations, and the route checks passed (no unrouted net, no supply fault,
no unconstrained endpoint).

5. Sign-off timing
==================

``signoff run signoff/hepatica_bev_140.toml --only
slack,electrical,clocks,sdc,constrained`` on the routed block passed all
five checks. Worst slacks, ns:

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   slow    +0.170  +0.275
func   typ     +0.984  +0.179
func   fast    +1.394  +0.102
shift  slow    +0.706  +0.275
shift  typ     +3.107  +0.179
shift  fast    +4.424  +0.102
=====  ======  ======  ======

The worst functional setup path is the weights SRAM's read into a copy of
``u_weights.head[73]``; the gain estimator follows at +0.31 ns. The raw core
reset in scan shift, which release 1.0 left at +0.323 ns against 7.84 ns,
keeps +0.706 ns against 7.14 ns with the tighter tree aim. The lock, design
and bench checks passed on the grade's configuration: 140.06 M cells/s and
a latency of 9 cycles.

6. Fill exposure: the miss that decided run g140-2
==================================================

``make g140-fill-exposure`` timed the routed block with 10% and 15% more
wire capacitance on top of each corner's RC::

   Fill exposure, func mode, slow corner (1.08 V, 125 C)
   Case           Wire C   Setup/ns     TNS/ns    Hold/ns     TNS/ns  Verdict
   nominal         1.120      0.154      0.000      0.274      0.000  met
   fill +10%       1.232      0.050      0.000      0.279      0.000  met
   fill +15%       1.288     -0.020     -0.031      0.282      0.000  MISS
     fill +15%    setup   -0.020  u_gain.tap_pair[0][4]$_DFF_PP0_/Q -> u_gain.first_sum_q[0][0][10]$_DFF_P_/D

The path is logic, not wire: about 30 cells, most of drive 1, with loads of
3 to 11 fF, and a capture clock 0.22 ns earlier than the launch clock. The
routed ECO stage had repaired for fill and reported +0.010 ns in its own
session, yet the saved database of the same stage, read again and timed
the same way, gave -0.009 ns to -0.020 ns on this endpoint. The stage's
in-session figure is therefore about 0.05 ns optimistic here.

Fix: the grade's copy of the ECO stage (``grade140/flow/eco.tcl``) repairs
for fill to a margin of its own, ``FILL_SETUP_MARGIN``. A trial in a scratch
build folder with 0.05 ns read +0.042 ns in the stage and -0.009 ns in the
fill exposure of the final block, so the margin is 0.10 ns: the stage's
target plus the difference measured. Run g140-2 takes it.
