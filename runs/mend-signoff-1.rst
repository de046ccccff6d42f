..
   ============================================================================
   mend-signoff-1.rst    Sign-off run of the mended releases
   ============================================================================

======================================================
Run mend-signoff-1: sign-off of the mended releases
======================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` started at 21:17 from a clean clone of
commit 343a870 (the code of commit adc3c84 with the release sums and the
route check's test) with an empty HOME and an empty build folder, beside the
landing check of the same commit. It rebuilt releases 1.4, 1.2 and 1.3 from
synthesis to GDS and views, byte for byte the layouts of run mend-1 (the
final DEFs have the same sums), and then ran the whole sign-off command on
1.4 in one lane and on 1.2, to be followed by 1.3, in the other, with 4 jobs
each. The kit's DRC decks ran for about 90 minutes in each lane, and the two
lanes held up to 44 GB together.

Releases 1.4 and 1.2 ended SIGNOFF FAIL after about 3 h 20 min, each with
29 checks passed and equiv failed; levels, faults and record did not apply.
Release 1.3's run had started and had not ended when this record was
written. No release is signed off by the run. The figures that it wrote
for releases 1.2 and 1.4 are those of ``runs/signoff.csv`` since commit
9dc101a, and run mend-release-1 compared its own with them.

2. Checks
=========

The sign-off command's verdicts at that time are listed below.

==========  ==========================================================  ==============
Release     Passed                                                      Failed
==========  ==========================================================  ==============
1.4         lock, design, rebuilt, size, structure, placement,          equiv
            antenna, grid, crossings, lvs, parasitics, electrical,
            slack, corners, bench (16 of 16), power, clocks,
            constrained, exceptions, sdc, ir, coverage, drc, macros,
            routing, gatesim (24 of 24), rtl, mutants, goals (29)
1.2         the same (29)                                               equiv
1.3         not ended
==========  ==========================================================  ==============

Release 1.4's equiv check failed in the same way after 10,317 s, with 1,886
registers behind the same 327 copies. Release 1.2's failed after 8,264 s::

   FAIL  equiv        4 of 6 items passed, 8264 s
           fail outputs: 1 of 337 outputs differ from the synthesised netlist: bev_valid
           fail registers: 1854 of 14679 registers' next states differ from the
           synthesised netlist: lane[0].u_lane.blend_cut[0][0], ...
           note: 327 registers of the final netlist have no partner:
           lane[0].u_lane.fraction_v_r2[0][0]$_DFF_P__copy1, ...

The 1,854 registers are those behind the 327 register copies that the
layout adds for fanout, which the check took as free inputs. Run
g140-equiv-1 ran the same check alone (``--only equiv``, 2 jobs) on the
layout of run mend-1, whose DEF equals the one of this run, and it passed::

   PASS  equiv        6 of 6 items passed, 103 s

The project's own proof merges each copy with its original after comparing
their cones, and proves the routed netlist equal to the RTL (``make
g140-equiv``, run mend-1). ``tb/pending`` lists the item with a reason that
starts with "tool:". The landing check of commit 343a870, which ran beside
this run, passed the sign-off command's equiv, rtl and rebuilt checks on
release 1.4's layout.

3. Figures
==========

The figures that the finished checks give are the following.

==================================  ==================  ==================
Figure                              Release 1.4         Release 1.2
==================================  ==================  ==================
Throughput, bench run workload      127.556 M cells/s   140.062 M cells/s
Latency                             9 cycles            9 cycles
Static IR drop, VDD and VSS         0.22%, 0.08%        0.12%, 0.09%
Setup slack, worst corner           +0.487 ns           +0.281 ns
Hold slack, worst corner            +0.088 ns           +0.103 ns
Power                               96.90 mW            105.49 mW
Cells after synthesis               96,401              96,641
==================================  ==================  ==================

4. Not checked
==============

Release 1.3's whole run, the project's checks of the make target, and
release 1.4's and 1.2's equiv check in a passing run had not run or not
ended. The project's checks of the same layouts passed in run mend-1 and in
the landing check. Run mend-release-1 signed off all three releases with the
release bars (``mend-release-1.rst``), equiv included.
