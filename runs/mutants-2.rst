..
   ============================================================================
   mutants-2.rst    Mutants of other draws and the tests that catch them
   ============================================================================

==========================================
Run mutants-2: other draws of mutants
==========================================

1. Cause
========

The default draw of the mutation check passed with 27 of 30 and 20 of 20,
but a draw with ``--seed 2`` scored 25 of 30, under the bar of 26. Two of its
survivors were multiplier bits of lane 0 (carry and partial-product terms of
the horizontal interpolation). The test image gives Cr as a function of the
row only, so that interpolation always saw equal corners and the bits never
moved. A draw with ``--seed 3`` left reset-edge and error-flag mutants that no
run provoked: ERRORS.LATE, a stray return after the reset hold-off, and rows
that a roll brings back into the grid.

2. Fix
======

The testbench and the case generator gained the tests below. Every earlier
run and check is kept, and the bench still has twelve runs, which take
16.7 seconds together in Verilator.

* A second camera image, in which every channel of every pixel has a hashed
  10-bit value, with the same formula in the generator and the testbench.
* Case ``gains``: three more frames on that image, with scattered node
  coordinates, gains seeded to odd values, blending on converged gains, and
  an exact count of gain iterations.
* Case ``evidence``: a fifth frame whose roll of -35 rows brings earlier
  evidence back as entering rows, which must read as zero.
* Run ``core_reset``: about 264 beats outstanding, so that ERRORS.LATE must
  be set, and a stray return one edge after the hold-off, which must set
  NONE_OUTSTANDING. Run ``both_resets``: a stray return on the last hold-off
  edge, which must be dropped.

Each new check was seen to fail on a wrong input (a probe on the wrong edge,
a delay too short to be late, and the generator given a case without the new
frames).

3. Results
==========

The scores of the three draws are compared in the following table.

=========  ===================  ===================  ========
Draw       Before (all, ctrl)   After (all, ctrl)    Bars
=========  ===================  ===================  ========
default    27 of 30, 20 of 20   27 of 30, 20 of 20   26, 14
seed 2     25 of 30, 18 of 20   27 of 30, 18 of 20   26, 14
seed 3     26 of 30, 16 of 20   29 of 30, 17 of 20   26, 14
=========  ===================  ===================  ========

Coverage stayed at 98.6% of lines and 97.8% of branches. The surviving
mutants of the three draws, and the reason why no checked port shows each of
them, are listed in the testbench notes, section 8. Those reasons come from
reading the RTL and from comparing port traces of every run with and without
each mutant outside the repository; no proof was run. Mutants 3 and 97 move
evidence words by some cycles with the same content, which the interface
leaves free, so the bench does not check that timing.

With the new tests, sign-off's bench, coverage, mutants and gatesim checks
were run again on the layout of run route-6 (``--only``), and all four
passed: 16 of 16 bench items, 24 of 24 gate-level runs on the synthesized and
routed netlists, and the default draw at 27 of 30 and 20 of 20. The power
check, which reads the activity of the workload run, was not run again; that
run's case keeps the first image and its frames.
