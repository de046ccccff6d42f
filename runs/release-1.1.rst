..
   ============================================================================
   release-1.1.rst    Whole sign-off run of releases 1.0 and 1.1
   ============================================================================

=====================================================
Run release-1.1: both releases from a clean checkout
=====================================================

1. Purpose
==========

Run release-1.1 is ``make signoff`` on a clean checkout of commit c5cac25,
with an empty build folder, laid beside the locked files so that the lock
check was judged. It rebuilt release 1.0 and the release 1.1 ECO on it, and
ran the sign-off command on both configurations side by side: release 1.0
with ``--release`` and the ECO with ``--record``, which wrote its figures to
``runs/signoff.csv``. The target took 5,703 s and exited 0.

2. Verdicts
===========

The last lines of the two runs::

   SIGNOFF PASS hepatica_bev: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hepatica_bev_eco1: 31 passed; not applicable: levels, faults, record

   PASS  lock         2 of 2 items passed, 0 s                    (release 1.0)
   PASS  lock         1 of 1 items passed, 0 s                    (ECO)
   PASS  frozen       7 of 7 items passed, 426 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The lock check passed in both runs, where it had been not applicable in runs
route-9 and release-1. The ECO's record check is not applicable because that
run wrote the record. The project's checks passed on both routed blocks:
route checks, stage balance, fanout, scan shift with its failing case on
release 1.0, four-state reset, and the equivalence proofs (28 and 29 s).

3. Figures
==========

=====================================  ==============  ==============
Figure (sign-off)                      Release 1.0     Release 1.1
=====================================  ==============  ==============
Setup, worst (raw reset, shift, slow)  +0.323 ns       +0.323 ns
Hold, fast                             +0.056 ns       +0.056 ns
Synthesized cells                      96,283          96,292
Cell area                              1,882,100 um2   1,882,700 um2
Power, workload, typical               96.42 mW        96.46 mW
Coverage, lines and branches           98.6%, 97.8%    98.6%, 97.8%
Mutants                                27/30, 20/20    27/30, 20/20
cells_added, removed, moved            n/a             34, 0, 0
nets_rerouted                          n/a             111 (goal 122)
Crossing error_pending, max delay      n/a             6.019 ns slack,
                                                       func and shift
=====================================  ==============  ==============

The ECO's figures equal those of trial run eco-1. Release 1.0's equal those
of runs route-9 and release-1, within the record's 2%.

4. Not run
==========

The ECO has not been run with ``--release``, which cannot be combined with
``--record``; that run comes next.
