..
   ============================================================================
   l2-synth-1.rst    First synthesis of the derivative and its floorplan fit
   ============================================================================

=====================================================
Run l2-synth-1: two-lane synthesis and floorplan fit
=====================================================

1. Synthesis
============

The derivative's source (release 1.1's RTL with the weights FIFO sized from
the lane count, under the top ``hepatica_bev_l2``) was synthesized at the
slow corner with a 7.84 ns clock by the project's synthesis script, at
commit 65156d8::

   68372 cells, 11007 of them registers, area 2369041.2; the clock of 7.84 ns
   is met with 0.20 ns to spare, by an estimate of the layout

The cell count compares with the figures of run synth-1 as follows.

========================================  ========  =========  ==========
Synthesis                                 Cells     Registers  Macros
========================================  ========  =========  ==========
LANES = 4, release 1.0 (run synth-1)      96,324    14,435     11
LANES = 2, three FIFO macros (synth-1)    68,737    11,067     11
LANES = 2, derivative (this run)          68,372    11,007     10
========================================  ========  =========  ==========

The two-macro FIFO saves 60 entry bits of the bypass and head registers and
one macro. The count stays within the requirements' estimate of about
66,000 cells plus the 5% that kept registers cost, and far below the
ceiling of 132,000.

The patched RTL at four lanes was synthesized under release 1.0's top and
proved equal to release 1.1's RTL (``make l2-rtl-equiv``)::

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 11
   (18 s)

2. Outline
==========

The floorplan stage counts each flop at the area of its scan twin. It gave
1,205,535 um2 of cells and 1,292,739 um2 of macros, so a starting
utilization of 66% needs a core of 3,785,262 um2. The smallest core on the
site and row grid at 1.3:1 whose utilization is at most 66% is 4,627 sites
by 452 rows, 2220.96 x 1708.56 um (65.84%). With release 1.0's margins of
10.08 and 11.34 um the die is 2241.12 x 1731.24 um, 3.880 mm2, within the
7 mm2 of the requirements.

3. Floorplan fit
================

Release 1.0's north row of three remap macros needs 2,353 um plus two gaps
of 40 um, more than the core's 2,221 um. The arrangement of the plan was
taken: remap 0 and 1 in the north row, remap 2 mirrored under remap 0, the
evidence column and partial sums against the east edge, the weights row in
the south-west corner. It keeps every macro's pins towards the logic that
drives them, and the west and east pins beside their units, as release 1.0
does. The macros as placed (die coordinates, um, with the 80 um evidence
channels of run l2-route-2) are listed below.

==================  ======  ===================  ===================
Macro               Orient  x                    y
==================  ======  ===================  ===================
remap 0             R0      10.08 to 794.56      1527.12 to 1718.46
remap 1             R0      834.72 to 1619.20    1527.12 to 1718.46
remap 2 (shelf)     MX      10.08 to 794.56      1183.14 to 1374.48
evidence 0          R0      1446.24 to 2230.72   1183.14 to 1374.48
evidence 1          R0      1446.24 to 2230.72   910.98 to 1102.32
evidence 2          R0      1446.24 to 2230.72   638.82 to 830.16
evidence 3          R0      1446.24 to 2230.72   366.66 to 558.00
partial sums        R0      1814.40 to 2231.04   166.32 to 285.10
weights 0           MX      10.08 to 712.91      11.34 to 148.31
weights 1           MX      753.12 to 1455.95    11.34 to 148.31
==================  ======  ===================  ===================

The fit was checked with the halos and channels that routing needs: 20 um
halos, 40 um between macros of a row, 152.6 um between the north row and
the shelf and the evidence column (at least 150), and 80 um under each
evidence macro. Between the weights row and the shelf, 995 um of the west
edge (halos taken off) holds the 579 fetch pins at 1.72 um. The east pins
lie below the partial sums, 130 um for 109 pins. The AHB pins take the north edge east of
remap 1 and the east edge above the evidence column, as in release 1.0.
Placement reached 68.3% of the core with no cell in a halo, so the outline
at 66% fits and no growth was needed.
