..
   ============================================================================
   l2-route-1.rst    First layout of the derivative, 60 um evidence channels
   ============================================================================

===================================================
Run l2-route-1: first layout of the derivative
===================================================

1. Purpose
==========

Run l2-route-1 took the derivative from its synthesis (run l2-synth-1)
through detailed routing in its outline, with release 1.0's settings apart
from the derivative's own (two lanes, the remap shelf, six threads). The
evidence channels were release 1.0's 60 um. It was built by ``make l2-final``
at commit 1c0bb3d.

2. Figures
==========

The flow's own worst slacks by stage are listed below (setup at the slow
corner, hold at the fast one; after the tree they include the repairs).

=========================  ==========  ==========  ======================
Stage                      Setup (ns)  Hold (ns)   Cell and macro area
=========================  ==========  ==========  ======================
placement (3_3)            +1.213      -0.626      2,593,001 um2 (68.3%)
after cloning (3_4)        +0.847                  2,605,854 um2
clock tree (4)             +0.051      +0.100      2,654,339 um2
global route (5_1)         -0.624      +0.101      2,666,457 um2
routed, extracted          +0.736      +0.105      2,669,427 um2 (70.3%)
=========================  ==========  ==========  ======================

Global routing left three gcell edges with more wires than free tracks,
and the repair's incremental route ten::

   [WARNING GRT-9016] 1275 gcell edges exceed the adjusted capacity by 4056
   tracks, and 3 have more wires than free tracks; the tightest area is near
   (1454.4, 907.2) um.
   [WARNING GRT-1288] Incremental routing left 154 tracks of overflow above
   the least that the routes held; 10 gcell edges have more wires than free
   tracks

The global-route setup miss of -0.624 ns was a scan enable path whose
repair buffers drove 0.26 to 0.29 pF at slews of 0.83 to 0.92 ns; the routed
repair mended it.

The detailed router ended with 0 violations, and the routed block met
timing: the route checks passed (setup +0.736 ns slow, hold +0.105 ns
fast), stage spread 1.214 ns (limit 1.96), widest span register 25 sinks,
and the fill exposure +0.042 ns at 15% more wire capacitance. Sign-off's
slack and electrical checks passed (setup +0.799 ns, hold +0.084 ns).

3. Diagnosis
============

Every gcell edge over its tracks lay at x 1440 to 1512 um, y 871 to 936 um,
the west mouth of the channel under evidence macro 1, where the macro's
pins face south and the queue's write data and the read data enter the
channel from the logic to the west. The congestion report gives 34 wires
on edges of 22 tracks there. Release 1.0 has the same column with the same
channels but a wider logic area west of it, and its global route left no
edge over its tracks.

4. Fix
======

The derivative's evidence channels were widened to 80 um
(``GRID_CHANNEL``), which adds a third more horizontal tracks at each mouth
and moves the foot of the column 60 um down, above the east pins. Run
l2-route-2 took that change.
