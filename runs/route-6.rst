..
   ============================================================================
   route-6.rst    Via resistance and the limits ECO
   ============================================================================

===============================================
Run route-6: via resistance and the limits ECO
===============================================

1. Cause
========

In the sign-off run of run route-5, hold at the fast corner was met by 14 ps
only, where the flow's own route checks read 96 ps. The path runs from a
capture flop of the evidence grid's read data to the evidence queue, whose
clock comes through the grid's clock gate. Sign-off read that gated branch
0.48 ns later than the launching flop's clock.

The platform's RC script gives its via values in kilo-ohms, and the layout
tool stores them as the cut layers' resistance, which extraction reads in
ohms. Every via of the flow's extraction therefore had 0.002 ohm, where the
technology LEF and sign-off have 20 ohm (Via1 to Via4). Clock branches and
long data nets, which climb through many vias, read faster in the flow than
in sign-off.

2. Fix
======

``flow/setup.tcl`` now puts the technology LEF's cut resistances back after
the RC script, so every stage estimates and extracts vias as sign-off does.
On that layout, sign-off's slack and electrical checks read setup +0.677 ns
and hold +0.056 ns, but two pins over the load limit at the maximum RC: a
hold delay cell that the routed repair added (``hold33880``, 324.9 fF) and a
slew buffer (305.9 fF). The routed repair's load margin acts only in its
limit pass, which runs before its hold rounds.

A new stage, ``5_3_eco``, therefore times the routed database at each
corner's RC (the nominal SPEF with its capacitance scaled by 1.12 and 0.88),
runs the limit repair on what breaks there, routes the changed nets again and
fails if any violation is left. It found the same two pins as sign-off,
resized four cells, added one buffer, and the router ended with no
violation. The stage takes 16 seconds.

3. Results
==========

The figures before and after the change are compared in the following table.
Both columns are from whole sign-off runs.

=====================================  =============  =============
Figure                                 route-5        route-6
=====================================  =============  =============
Setup WNS, slow, route checks          0.637 ns       0.644 ns
Hold WNS, fast, route checks           0.096 ns       0.094 ns
Setup WNS, slow, sign-off              0.640 ns       0.745 ns
Hold WNS, fast, sign-off               0.014 ns       0.056 ns
Loads over the limit, sign-off         0              0
Worst load against its limit           60.59 of 64    54.74 of 64 fF
Port skew, core_clk, slow              not noted      0.091 ns
Stage spread, routed                   0.974 ns       0.975 ns
Widest span register                   28 sinks       28 sinks
Cells without fill                     114,677        113,863
Wire length                            5.94 m         5.92 m
Power, workload, typical               95.76 mW       95.70 mW
Static IR drop, VDD and VSS            0.12%, 0.09%   0.13%, 0.09%
=====================================  =============  =============

The flow's own timing now reads setup about 0.1 ns below sign-off, where it
read 0.87 ns above it in run route-3. The worst hold path in sign-off is now
a scan input (``scan_in[14]``), and the evidence queue path of run route-5
is no longer the worst.

``make signoff`` rebuilt the block from a clean build folder (2.5 minutes of
flow) and ran the whole sign-off in 81 minutes on 8 cores. Every check but
DRC had ended after 40 minutes, and the DRC decks took the rest. Its verdict
was::

   SIGNOFF PASS hepatica_bev: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check compared the limits with the locked copy and passed. The run
wrote its figures to ``runs/signoff.csv`` (``--record``), so the record
check had nothing to compare in this run. The project's own checks in the
same target passed: the route checks, stage balance, fanout, the self-tests
of the route and fanout checks, the scan shift through all 17 chains and
the four-state reset simulation of the routed netlist, the hand-off views,
and the equivalence proof of the placed netlist.

4. Open points
==============

Density rules were not checked, since the configuration does not ask for
them. The scan copies made by cloning (327) are not on the chains.
