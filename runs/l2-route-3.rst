..
   ============================================================================
   l2-route-3.rst    The derivative with a tighter reset-tree aim
   ============================================================================

==================================================
Run l2-route-3: the derivative's reset trees
==================================================

1. Cause
========

A whole sign-off run on the layout of run l2-route-2 (before the mutants
were all settled) passed every check but two: mutants (run l2-bench-2) and
slack, where the raw core reset of scan shift missed its recovery check at
the slow corner::

   fail recovery/shift/slow_1p08V_125C: -0.31328 ns (at least 0), core_rst_n to
   u_bev.u_addr_gen.fe_req_data[49]$_DFFE_PP0P_/RESET_B; 44 of 3333 endpoints miss

The project's own port figures had the same miss (-0.379 ns for the resets
in shift mode at the slow corner), which the record of run l2-route-2 did
not list. The path runs 4.05 ns from the ``core_rst_n`` pin on the south
edge through 25 buffers to the test-mode bypass beside the core reset
synchronizer, which sits above the evidence column at (1950, 1433) um, and
then 3.4 ns down the reset tree to the address generator on the west edge.
Release 1.0's raw path took about 2.7 ns, which set the aim of 4.6 ns for
the trees behind the synchronizers while repair runs.

2. Fix
======

The derivative aims its reset trees at 3.2 ns (``RESET_TREE_AIM``): 7.84 ns
less 0.24 ns of uncertainty, 0.24 ns of recovery time and the raw path's
4.05 ns leaves 3.31 ns. Nothing else changed. The stages from the clock tree
on ran again, first in the scratch build folder of run l2-route-2 with the
setting on make's command line, then in the derivative's build folder with
the setting in ``l2/flow/config.mk``; the final DEF files of the two are
equal byte for byte.

3. Figures
==========

===================================  ==============  ==============
Figure                               l2-route-2      l2-route-3
===================================  ==============  ==============
Resets in shift, slow (own figures)  -0.379 ns       +1.198 ns
Setup, slow, routed                  +0.660 ns       +0.922 ns
Hold, fast, routed                   +0.101 ns       +0.072 ns
Global route over the real tracks    none            none
Router violations                    0               0
Stage spread (limit 1.96)            1.194 ns        1.347 ns
Widest span register (limit 32)      25 sinks        25 sinks
Clock skew at registers, slow        0.232 ns        0.457 ns
Fill +15%, slow                      +0.005 ns       +0.440 ns
Cell and macro area                  2,678,243 um2   2,695,533 um2
                                     (70.6%)         (71.0%)
Scan flops on chains                 11,176, 692 to  11,176, 692 to
                                     693 and 98      693 and 98
Scan shift, four-state reset         pass            pass
Equivalence of the routed netlist    EQUIVALENT      EQUIVALENT
===================================  ==============  ==============

The worst setup path with 15% more wire capacitance is now the evidence
base column into the address of evidence macro 0 (+0.440 ns), and the worst
hold path at the fast corner with fill is in the evidence row address
(+0.054 ns). The tighter aim made the reset trees faster and the clock tree
was built again around them, so the skew at the registers rose to
0.457 ns.
