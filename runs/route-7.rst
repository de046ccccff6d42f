..
   ============================================================================
   route-7.rst    Routed-netlist proof and the full-frame run
   ============================================================================

===================================================
Run route-7: routed-netlist proof and full frames
===================================================

1. Purpose
==========

Run route-7 is a whole ``make signoff`` from a clean build folder at commit
575c220. The layout inputs are those of run route-6, so the run shows that
the block rebuilds to the same result, and it signs off the testbench changes
of run mutants-2, after which the power check had not been run again. Two
checks of the project's own are new in it.

The project's equivalence job found no relation between a register and the
copies that cloning makes, so it proved only the placed netlist. The
``equiv`` target now folds each copy back onto its original before the
proof, after checking that the two are the same cell up to drive strength and
that every input of the two comes from the same source with the same
polarity. The routed netlist is then proved::

   Merged 327 copies of 106 registers (320 copies without a reset)

and the proof ended equivalent after 37 s with 4 threads (its lines are in
``tools/README.rst``, section 4).

The sign-off bench reaches only patch row 0 and node rows 0 and 1 of the
remap table. ``make frame-sim`` generates case frame (three frames of 1024
rows on T_MAIN) and runs it through the testbench; it is part of
``make test``::

   frame frame 0 done: 786432 cells, 2048 evidence words, latency 9 to 9
   frame frame 1 done: 786432 cells, 2048 evidence words, latency 9 to 9
   frame frame 2 done: 786432 cells, 2048 evidence words, latency 9 to 9
   BENCH PASS

With one expected cell and one evidence word changed, the run fails on
exactly those two, and a scratch RTL copy that ignores the node row in the
address generator passes the runs workload and evidence but fails the
full-frame run from cell (48, 32) on.

2. Results
==========

The figures of the two whole runs are compared in the following table.

=====================================  =============  =============
Figure                                 route-6        route-7
=====================================  =============  =============
Setup WNS, slow, sign-off              0.745 ns       0.745 ns
Hold WNS, fast, sign-off               0.056 ns       0.056 ns
Setup and hold, route checks           0.644, 0.094   0.644, 0.094
Stage spread, routed                   0.975 ns       0.975 ns
Widest span register                   28 sinks       28 sinks
Design area, flow                      3,269,542 um2  3,269,542 um2
Power, workload, typical               95.70 mW       95.70 mW
Static IR drop, worst rail             0.13%          0.13%
Coverage, lines and branches           98.6%, 97.8%   98.6%, 97.8%
Mutants, all and control               90%, 100%      90%, 100%
Equivalence, project's job             placed only    routed, proved
=====================================  =============  =============

The verdict of the run, after 66 minutes (DRC 62 of them)::

   SIGNOFF PASS hepatica_bev: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that ``--record`` wrote into ``runs/signoff.csv`` equal those of
run route-6. The project's own checks in the same target passed: route
checks, stage balance, fanout and their self-tests, the scan shift and
four-state reset simulations, the hand-off views, and the equivalence proof
of the routed netlist.

3. Open points
==============

The proof covers the routed netlist from its first clock edge on, not the
power-up state of the copies. Sign-off's rtl check rests 110 of its 49,002
compare points on 20,000 random cycles. The full-frame run is not counted by
sign-off's coverage and mutation checks. Density rules were not checked.
