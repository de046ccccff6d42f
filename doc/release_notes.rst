.. ===========================================================================
.. release_notes.rst
.. Release notes of hepatica_bev for chip integration
.. ===========================================================================

###########################
Hepatica-BEV Release Notes
###########################

1 Release 1.0
=============

Release 1.0 of ``hepatica_bev`` is commit 7a167e2 of this repository. Its
layout equals that of commit f621ac5, whose whole sign-off run (run route-9)
gave the figures below. The release run (run release-1) repeated the whole
sign-off on the release commit from a clean checkout with an empty build
folder, with the release bars, and ended SIGNOFF PASS (30 checks passed, the
record included), with every figure equal to that of run route-9. The block is one flat hard block in IHP SG13G2 at 127.5 MHz, with four
sampling lanes and eleven SRAM macros, on a die of 2467.20 x 1905.12 um.

The views for the chip are committed in ``views/`` and rebuilt by ``make
views``, and sign-off holds the committed ones equal to the rebuilt ones.

==========================  ===================================================
View                        Content
==========================  ===================================================
``hepatica_bev.lef``        abstract with outline, pins and obstructions
``hepatica_bev_slow.lib``   Liberty timing model, 1.08 V, 125 C, maximum RC
``hepatica_bev_fast.lib``   Liberty timing model, 1.32 V, -40 C, minimum RC
``hepatica_bev_func.sdc``   functional-mode constraints
``hepatica_bev_shift.sdc``  scan shift constraints
==========================  ===================================================

The GDS, the routed netlist and the SPEF at nominal and corner RC are built by
``make views`` in ``build/hepatica_bev/views`` and are not committed. The
Hepatica-BEV Integration Notes give the clocks, resets, port budgets and
slack, clock insertion delay, scan chains, supplies, stage balance, fanout
and metal fill.

2 Results
=========

The main figures of run route-9 are given below.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Sign-off verdict                      SIGNOFF PASS, 29 checks passed, none open
Throughput, latency                   127.556 M cells/s, 9 cycles at every cell
Cells                                 96,283 synthesized, 114,682 routed
Setup slack, slow corner              +0.703 ns functional, +0.323 ns worst
                                      (raw core reset in scan shift)
Hold slack, fast corner               +0.056 ns
Worst load                            61.33 of 64 fF
Stage spread, routed                  0.885 ns (limit 1.96 ns)
Scan                                  17 chains, 14,762 of 14,762 scan flops
Power, workload, typical corner       96.42 mW
Static IR drop                        VDD 0.10%, VSS 0.08%
Setup with 15% more wire capacitance  +0.008 ns at the slow corner
====================================  ==========================================

3 Closed
========

Every check of the sign-off command passed in run route-9: function (design,
bench, coverage 98.6% of lines and 97.8% of branches, mutants 27 of 30 and
20 of 20, gate-level simulation of the synthesized and routed netlists),
logic (size, equivalence to the synthesized netlist and to the RTL,
structure, clock-domain crossings), layout (placement, macros, grid,
routing, antennas, power, IR drop), the kit's DRC and LVS decks, timing in
both modes at three corners, the rebuilt views and the goals, die area
included. The project's own checks passed in the same run: route checks,
stage balance, fanout, the scan shift simulation through every flop with its
failing case, the four-state reset simulation, and the equivalence proof of
the routed netlist. ``signoff/pending`` is empty.

4 Open
======

The following points stay open.

* The block carries no metal or active fill and is below the kit's minimum
  density on every layer from Activ to TopMetal2 but GatPoly (run density-2).
  The chip's fill step must fill over it. The block meets setup with 15% more
  wire capacitance, which is an estimate of the fill's effect, not a figure
  of the kit's fill, and must be timed again with the chip's extracted fill.
* The IR drop was computed with the grid fed over every TopMetal2 strap, not
  at the chip's bump positions.
* The timing models leave out path exceptions that name a ``-through`` or
  ``-to`` point, so they may be slightly tighter than the block.
* The project's equivalence proof of the routed netlist covers it from the
  first clock edge, not the power-up state of the register copies, and
  sign-off's rtl check rests 111 of 49,002 compare points on random
  simulation.
* The scan tests cover shift only, and no capture patterns have been
  generated.
* Three mutants of the default draw survive, judged unobservable at the
  checked ports by reading and port traces, not by proof.
* The timing of evidence words is not checked, since the interface leaves it
  free, and the sign-off bench reaches node rows 0 to 8 of the remap table
  only. A full-frame run in ``make test`` reaches every row but is not
  counted by the coverage and mutation checks.
