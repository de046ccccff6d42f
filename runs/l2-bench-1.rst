..
   ============================================================================
   l2-bench-1.rst    First testbench run of the block at two lanes
   ============================================================================

===================================================
Run l2-bench-1: the release 1.1 bench at two lanes
===================================================

1. Purpose
==========

The RTL had been synthesized at LANES = 2 (run synth-1) but never simulated,
so the first check of the lane-count logic (beat phase, partial sum across
beats, the reduction's carry and the throughput counter) was the release
1.1 testbench at two lanes, before any layout work. The run took release
1.1's sources and bench (the patches of ``eco/`` applied), set the bench's
lane count to 2 and instantiated ``hepatica_bev`` with ``LANES = 2``, in a
scratch folder. Each of the twelve sign-off runs was started in the
simulator with seed 1. The weights FIFO still had its three macros.

2. Result
=========

Nine of the twelve runs failed. The failures fall into three kinds, all of
the same first lines in every failing run::

   CHECK FAILED: frame 0 has 24575 cycles without a BEV cell, the first before cell 1
   CHECK FAILED: no frame-done interrupt for main frame 0 (24576 cells, 2048 evidence words seen)
   CHECK FAILED: after frame 0, 0x3040 reads 00000436, expected 0000043d

====================  ======  ===========================================
Run                   Checks  First failure
====================  ======  ===========================================
workload              1       24,575 cycles without a BEV cell
lat1                  1       the same
lat256                1       the same
random (seed 1)       15      no frame-done interrupt, gain sums
tall (seed 2)         75      no frame-done interrupt after 128,218 cells
gains                 0       pass
evidence              71      no frame-done interrupt, gain sums
tblerr_ahb            0       pass
core_reset            15      no frame-done interrupt, gain sums
fabric_reset          0       pass
both_resets (seed 3)  16      no frame-done interrupt, gain sums
xfer_reset            0       pass
====================  ======  ===========================================

The workload run measured 63.778 M cells/s and a latency of 9 cycles.

3. Diagnosis
============

Every BEV cell and evidence word that the block gave matched the model.
The failures come from two places where the release 1.1 bench assumes one
cell a cycle:

- The bubble count of the scoreboard counts every cycle inside a frame
  without a BEV cell. At two lanes the block gives a cell every second cycle
  by design (LANES/4 cells a cycle, interface specification, section 3), so
  exactly half the cycles of a frame count, 24,575 in a frame of 24,576
  cells.
- The frame-done watchdog allows the frame's cell count plus 60,000 cycles.
  A two-lane frame needs twice as many cycles for its cells, so the watchdog
  ran out before the gain iteration of the blanking work ended. The
  interrupt, the gain sums read after it and the tall frame's later cells
  then failed in turn.

A probe of the same runs with both limits scaled to the lane rate (the
watchdog's cycles per cell by 4/LANES, and the bubble count taken on every
second cycle) passed eleven runs. The twelfth, lat1, failed the probe's
bubble count alone, because the probe counted the wrong cycle of each pair
for that latency, which the bench patch does not do.

4. Fix
======

The derivative's bench patch (``l2/tb.patch``) scales the watchdog and the
bubble count to the lane rate, so that both are unchanged at four lanes, and
adds the cases of states that exist only at two lanes. No RTL fault was
found by this run.
