..
   ============================================================================
   route-4.rst    Setup margin of the routed repair
   ============================================================================

=======================================
Run route-4: setup margin after routing
=======================================

Sign-off run 3 (run route-3) failed setup at the slow corner on two
endpoints, while the flow's own timing of the same database read 0.624 ns of
slack on that path::

   fail setup/func/slow_1p08V_125C: -0.10147 ns (at least 0), u_evidence.write_pending$_DFFE_PP0P_/Q
        to u_evidence.g_grid[0].u_grid.u_macro/A_ADDR[2]; 2 of 30641 endpoints miss

The path crosses the evidence column on long wires, through a delay cell of
hold repair that drives 188 fF. Sign-off extracts setup at the maximum RC
(12% more capacitance than the nominal rules that the flow reads), and on
this wire-heavy path its arrival was 0.87 ns later than the flow's. The
repair on routed wires now keeps 0.8 ns of setup slack in hand. Only the
routed stages were run again, from the global routes of run route-3, and two
runs gave the same figures.

The figures before and after the change are compared in the following table.

=====================================  =============  =============
Figure                                 route-3        route-4
=====================================  =============  =============
Setup WNS, slow, flow                  0.514 ns       0.832 ns
Hold WNS, fast, flow                   0.108 ns       0.108 ns
Setup WNS, slow, sign-off              -0.101 ns      0.332 ns
Hold WNS, sign-off                     0.101 ns       0.100 ns
Capacitance misses, sign-off           4 pins         4 pins
Stage spread, routed                   0.947 ns       0.948 ns
Cells without fill                     115,374        115,381
=====================================  =============  =============

Only the sign-off groups slack and electrical were run on this database
(``--only slack,electrical``, 3.5 minutes). Setup now passes, so the pending
row for setup at the slow corner is stale, which that run reports::

   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
        hepatica_bev:slack:setup/func/slow_1p08V_125C: remove the row

The four loads over 300 fF remain, at up to 309 fF, on long wires in the
channels of the evidence column. A load limit of 265 fF in the routed repair
was tried in run route-3 and left worse misses, and a load margin of 15% in
the repair's own electrical step left a slew miss of 1.65 ns at an SRAM data
pin. Neither was kept.

Not run on this database: every other sign-off check. The whole run of
route-3 covers the same placement, clock trees and global routes.
