..
   ============================================================================
   l2-route-2.rst    Layout of the derivative with 80 um evidence channels
   ============================================================================

==================================================
Run l2-route-2: the derivative, 80 um channels
==================================================

1. Purpose
==========

Run l2-route-2 takes the fix of run l2-route-1: the derivative's evidence
channels are 80 um (``GRID_CHANNEL``), so that the queue's nets reach the
macro pins without crowding the channel mouths. It was built twice at six
threads, first in a scratch build folder with the setting on make's command
line, then by ``make l2-final l2-gds l2-views`` in the derivative's build
folder with the setting in ``l2/flow/config.mk``. The placed, ECO and final
DEF files of the two builds are equal byte for byte.

2. Floorplan and routes
=======================

The starting utilization is 65.84% of the core against the 66% of the
requirements, 68.33% after placement repair, with no cell in a macro halo.
Global routing left no edge over the layers' real tracks, before and after
the repair's incremental route::

   [INFO GRT-9010] 2128 gcell edges exceed the adjusted capacity by 6264 tracks; all have free tracks.
   [INFO GRT-9010] 2480 gcell edges exceed the adjusted capacity by 6694 tracks; all have free tracks.

The detailed router ended with 0 violations.

3. Figures
==========

The flow's own worst slacks by stage, against run l2-route-1 (setup at the
slow corner, hold at the fast one):

=========================  ================  ================  ======================
Stage                      l2-route-1        l2-route-2        Cell and macro area
                           setup / hold      setup / hold      (l2-route-2)
=========================  ================  ================  ======================
placement (3_3)            +1.213 / -0.626   +0.988 / -0.662   2,593,025 um2
clock tree (4)             +0.051 / +0.100   +0.107 / +0.100   2,665,385 um2
global route (5_1)         -0.624 / +0.101   +0.338 / +0.100   2,676,781 um2
routed, extracted          +0.736 / +0.105   +0.660 / +0.101   2,678,243 um2 (70.6%)
=========================  ================  ================  ======================

The project's checks of the routed block:

===================================  ==============  ==============
Check                                l2-route-1      l2-route-2
===================================  ==============  ==============
Route checks                         pass            pass
Stage spread S1 to S9 (limit 1.96)   1.214 ns        1.194 ns
Widest span register (limit 32)      25 sinks        25 sinks
Clock skew at registers, slow        0.645 ns        0.232 ns
Fill +10%, slow                      +0.272 ns       +0.224 ns
Fill +15%, slow                      +0.042 ns       +0.005 ns
Scan flops on chains                 not run         11,176 of 11,176,
                                                     692 to 693 and 98
Scan shift, four-state reset         not run         pass, pass
Equivalence of the routed netlist    not run         EQUIVALENT
===================================  ==============  ==============

The worst setup path, nominal and with fill, runs from the evidence queue's
count to the read stage of evidence macro 3, at the foot of the column::

   nominal   setup 0.660  u_bev.u_evidence.queue_count[0]$_DFFE_PP0P_/Q -> u_bev.u_evidence.g_grid[3].u_grid.read_stage1$_SDFF_PP0_/D
   fill +15% setup 0.005  (same path)

The routed ECO stage's repair for fill resized one cell and took this path
from -0.008 to +0.005 ns. The setup with 15% more wire capacitance meets the
aim of zero with little to spare, so fill of much more than 15% along the
evidence column could break setup there.

4. Sign-off
===========

A sign-off run on run l2-route-1's layout with every check but the bench's
(the bench patch was not yet in place) passed equivalence, the RTL check,
structure, crossings, placement, macros, grid, routing, antennas, DRC, LVS,
corners, parasitics, clocks and constraints. Its IR check stopped because
the workload did not run on the final netlist without the bench patch. The
whole sign-off of the derivative's released layout is recorded in run
l2-signoff-1.
