..
   ============================================================================
   l2-bench-2.rst    The derivative's bench patch: runs, coverage, mutants
   ============================================================================

==========================================================
Run l2-bench-2: the two-lane bench with its own cases
==========================================================

1. Purpose
==========

Run l2-bench-2 is the first run of the derivative's bench patch
(``l2/tb.patch``) on the two-lane RTL, with the sign-off command's function
checks (``--only lock,design,bench,coverage,mutants``) and the full-frame
run (``make l2-frame-sim l2-test-frame-sim``). The patch sets the lane count
and the top, scales the frame watchdog and the bubble count to the lane
rate, adds a check that fill cells request zero, and adds the cases of the
states that exist only at two lanes (``l2/README.rst``, Testbench).

2. Results
==========

All twelve runs passed, in 29.8 s of simulation against the design's 40 s.
The workload measured 63.778 M cells/s and a latency of 9 cycles::

   FIGURE mcells_per_s 63.778
   FIGURE latency_cycles 9

The full-frame run matched three frames of 786,432 cells in 137 s, and the
same run on a damaged case failed on exactly the changed cell (768,400) and
evidence word (2,036). Coverage passed with 98.636% of lines (1,591 of
1,613) and 97.845% of branches (681 of 696).

The mutants check failed::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control-logic draw caught 20 of 20. A first function run without the
fill-cell check caught 24: survivor 19, which leaves a fill cell's
coordinates set in the address generator, is caught by that check in run
both_resets.

3. Survivors
============

===  ==================================================  =================================================
No.  Mutant                                              Reading (reasoned, not proved)
===  ==================================================  =================================================
3    gain estimator divisor, bit 17 stuck at 1           adds 32 to a denominator of at least 777,708 in
                                                         every run, so 4 of 852 divisions differ and later
                                                         iterations absorb them; a frame with small
                                                         overlap sums can show it
12   partial-sum macro read enabled during writes        the data read in a write cycle is never used
15   a gain-pair clock gate's test enable stuck at 1     the sum registers add zero on the extra edges
16   second stage of the request synchronizer not reset  it takes the reset first stage's value at the
                                                         first edge of any reset of the minimum length
17   evidence flush state, one exit never taken          the extra flush-done pulses fall outside FLUSH,
                                                         where the control ignores them
===  ==================================================  =================================================

4. Checks seen to fail
======================

Each new check was seen to fail once: the bubble count on a ready stall of
10 cycles (5 bubbles) and on ready high every second cycle; the frame
watchdog on a stream stopped at cell 5000; the reset between request beats
on a scratch address generator whose phase has no reset (24,577 failures in
run random); the reset between returns on a scratch reduction that pairs
beats by an unreset parity flop; the long gap on a scratch partial sum
loaded without its valid (run workload still passed on it); the late-return
checks on forced wrong expectations and on scratch RTL that drops the late
return or never sets LATE; the fill-cell check on survivor 19 applied by
hand. No RTL fault was found.

5. Next
=======

Survivor 3 needs a frame with small overlap sums, which the model's case
generator must write, since the bench takes its expected values from the
cases.
