..
   ============================================================================
   sp-route-1.rst    First layout of the spare-cell base
   ============================================================================

==================================================
Run sp-route-1: first layout of the base
==================================================

1. Run
======

The base was built from synthesis to the routed block at commit ab3d99a
(``make sp-final``, 6 threads, 95 s from the placed database of run
sp-place-1), with the clusters of that run, leaves of 7 sinks, a fanout
limit of 7 on every net and the decoupling cells after global routing::

   Decoupling: 42365 cells, 488651 um2, 51.0% of the free row area,
   1395016 fF aimed at

Global routing left no edge over the layers' real tracks after its repair
(release 1.0's rebuilt block in the same session: 1061 edges, 3754
tracks)::

   [INFO GRT-9010] 850 gcell edges exceed the adjusted capacity by 2265
   tracks; all have free tracks.

The router ended with 0 violations, and the routed ECO stage repaired six
endpoints for 15% more wire capacitance, from -0.040 ns to +0.125 ns in its
own session.

2. Checks
=========

Every check of the project passed on the routed block.

=============================  ==========================================
Check                          Result
=============================  ==========================================
Route checks                   0 unrouted, 0 DRC markers, supplies joined,
                               setup +0.313 ns slow, hold +0.092 ns fast,
                               0 unconstrained endpoints
Floorplan and scan targets     pass, 68.95% placed without spares
Spare check, placed and        148 whole clusters, largest distance
routed                         122.7 um, every leaf, reset and scan
                               enable net at 7 sinks or fewer
Spare check test               5 of 5 cases
Stage spread                   0.891 ns (limit 1.96 ns)
Span fanout                    25 sinks (limit 32)
Scan shift                     14,766 flops on 17 chains, 296 spare flops
                               counted apart and on none
Four-state reset               pass
Equivalence to the RTL         proved after the fix below
Outline and pins               equal to views/1.1's (1,404 pins)
=============================  ==========================================

3. Equivalence
==============

The merge of register copies before the project's proof stopped on ten
copies of the weights FIFO head::

   ERROR: \u_weights.head[32]$_DFF_P__copy3 differs from
   \u_weights.head[32]$_DFF_P_: D from net33127 inverted against _006941_
   inverted
   10 register copies cannot be merged; the netlist is not written

Timing repair had rebuilt the a22oi in front of these copies as an a21oi
fed by an and2 (``remap33879``), the same function of the same three nets,
so the structural comparison found no twin gate. The merge now also
compares such cones by their function over their common leaves (commit
8298d16); it merges all 327 copies, and the proof passed in 27 s, with the
11 macros compared at their pins.

4. Sign-off timing
==================

The sign-off command's structure, electrical, slack, constrained, clocks
and sdc checks ran on the routed block (out folder sp-probe-1) and passed,
with the spares in and no entry of their own::

   PASS  structure    7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=7.84 setup_slack_ns=0.33237 hold_slack_ns=0.091635

The figures compare with release 1.0's (run release-1) in the following
table.

=====================================  ==================  ==================
Figure                                 Release 1.0         Base, sp-route-1
=====================================  ==================  ==================
Setup, func, slow                      +0.703 ns           +0.332 ns
Setup, shift, slow                     +0.323 ns           +3.057 ns
Hold, fast                             +0.056 ns           +0.092 ns
Clock skew at the registers, slow      0.368 ns            0.213 ns
Setup with 15% more wire C, slow       +0.008 ns           +0.090 ns
Raw core reset, pin to bypass          3.615 ns, 21 cells  1.097 ns, 5 cells
Stage spread                           0.885 ns            0.891 ns
=====================================  ==================  ==================

The functional loss stands in the weights FIFO read into the copies of the
head register. The data leave the dual-port SRAM 5.554 ns after its clock,
then a buf_2 that drives 138 fF (0.404 ns), the a22oi (0.287 ns) and an
inverter that drives the five copies of ``u_weights.head[72]`` (83 fF,
0.496 ns, with a slew of 0.53 ns that costs 0.48 ns of setup time at the
flop), and the capture clock arrives 0.10 ns before the SRAM's. Release
1.0's worst functional path, the evidence row update into the queue, has
more slack here. The raw core reset, the worst path of release 1.0 in scan
shift, reaches the synchronizer's bypass in 1.097 ns (``make
sp-reset-path``), since the synchronizer and its bypass now stand halfway
between the ``core_rst_n`` pin and the centre of the 3,614 registers that
they reset; the same script reads 3.615 ns on release 1.0's routed block,
where the recovery slack is +0.289 ns against the base's +3.028 ns.

The flow's own fill exposure (``make sp-fill-exposure``) is +0.090 ns at the
slow corner with 15% more wire capacitance and +0.159 ns with 10%, both on a
gain estimator sum, and the hold slack at the fast corner stays +0.096 ns.
