..
   ============================================================================
   release-1.2.rst    Release run of releases 1.0, 1.1 and 1.2
   ============================================================================

==================================================================
Run release-1.2: the three releases with the release bars
==================================================================

1. Purpose
==========

Run release-1.2 is ``make signoff SIGNOFF_ARGS=--release`` at commit 59808fb
(the code of commit 801cede, with the grade's figures recorded in
``runs/signoff.csv``), in a clean clone beside the locked files, with an
empty build folder and an empty HOME. It builds release 1.0 and the 140 MHz
grade side by side (8 and 6 layout threads), then the release 1.1 ECO on
release 1.0's routed database, and signs off all three with the release
bars: release 1.0 and then release 1.1 in one lane, the grade in the other,
4 jobs each. The project's own checks of the three routed blocks follow in
the same target. It makes release 1.1's run with the release bars whole,
which run release-1.1b lost to the machine's memory, and is the grade's
release run.

2. Verdicts
===========

The target ended with exit status 0 after 5,858 s (97.6 minutes), from
06:43 to 08:21. The three verdicts::

   SIGNOFF PASS hepatica_bev: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hepatica_bev_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hepatica_bev_140: 31 passed; not applicable: frozen, levels, faults

Each ran with ``--release``: nothing open, the lock check judged (3 of 3
files for releases 1.0 and 1.2, 2 of 2 for the ECO's configuration), the
rebuilt check on the committed views (5 of 5 each, ``views/``, ``views/1.1``
and ``views/1.2``), and the record check on ``runs/signoff.csv`` (18 of 18
each). Release 1.1's frozen check passed (7 of 7) with its goals (7 of 7),
so release 1.0's database rebuilt as before beside the grade's flow. Release
1.0's run took about 54 minutes, the ECO's about 45 after it, and the
grade's about 46 in the other lane.

3. Figures
==========

The figures of each release, with the release bars, are below. Each run's
record check compared its figures with ``runs/signoff.csv`` and found them
within 2%.

==================================  ==============  ==============  ==============
Figure                              Release 1.0     Release 1.1     Release 1.2
==================================  ==============  ==============  ==============
Period of core_clk                  7.84 ns         7.84 ns         7.14 ns
Setup, func, slow                   +0.703 ns       +0.703 ns       +0.171 ns
Setup, shift, slow (raw reset)      +0.323 ns       +0.323 ns       +0.707 ns
Setup, func, typical / fast         +1.625 /        +1.615 /        +0.984 /
                                    +2.039 ns       +2.033 ns       +1.394 ns
Hold, func, fast / typical / slow   +0.056 / +0.152 +0.056 / +0.152 +0.102 / +0.179
                                    / +0.312 ns     / +0.312 ns     / +0.275 ns
Throughput                          127.556 M/s     127.556 M/s     140.062 M/s
Latency                             9 cycles        9 cycles        9 cycles
Cells synthesized, placed           96,283,         96,292,         96,794,
                                    114,682         114,716         116,841
Cell area                           1,882,070 um2   1,882,709 um2   1,894,039 um2
Utilization (sign-off's count)      80.19%          80.21%          80.48%
Power, workload, typical            96.42 mW        96.46 mW        104.99 mW
Clock power                         20.45 mW        20.47 mW        22.10 mW
Static IR drop, worst rail          0.098%          0.098%          0.149%
Clock skew at registers, slow       0.368 ns        0.368 ns        0.537 ns
Port skew                           0.123 ns        0.123 ns        0.090 ns
Clock slew at registers             62 ps           62 ps           58 ps
Coverage, lines / branches          98.6% / 97.8%   98.6% / 97.8%   98.6% / 97.8%
Mutants, all / control              90% / 100%      90% / 100%      90% / 100%
DRC, router violations              0, 0            0, 0            0, 0
==================================  ==============  ==============  ==============

The grade's figures equal those of run g140-2 to the last digit, so its
layout rebuilt byte for byte from a clean checkout at six threads beside
release 1.0's flow. The worst paths are those of the earlier records: for
releases 1.0 and 1.1 the raw core reset in scan shift and, in functional
mode, the evidence queue; for the grade the weights SRAM's read into a copy
of ``u_weights.head[73]`` (+0.171 ns) and, in shift, the raw core reset into
the gain estimator's registers (+0.707 ns).

4. The project's checks
=======================

All of them passed on the three routed blocks:

==================================  ==============  ==============  ==============
Check                               Release 1.0     Release 1.1     Release 1.2
==================================  ==============  ==============  ==============
Route checks                        pass            pass            pass
Stage spread, longest stage         0.885 ns,       0.885 ns,       1.367 ns,
                                    4.821 ns        4.821 ns        4.959 ns
                                    (limit 1.96)    (limit 1.96)    (limit 1.785)
Span fanout, widest                 25 of 32        25 of 32        25 of 32
Scan flops on chains                14,762 of       14,766 of       14,766 of
                                    14,762          14,766          14,766
Scan shift, four-state reset        pass, pass      pass, pass      pass, pass
Equivalence proof, routed netlist   EQUIVALENT      EQUIVALENT      EQUIVALENT
Setup with 15% more wire C, slow    +0.008 ns       (not run)       +0.066 ns
Floorplan check                     not run here    not run here    pass
==================================  ==============  ==============  ==============

The fill exposure is not run on the ECO, whose few new wires leave release
1.0's figure in place, and the floorplan check of release 1.0 runs in the
landing check, not in this target. The failing cases of the project's checks failed as they must: the scan
check on a netlist with one register copy off its chain, the fanout report
against a limit of 16 sinks, and the comparison with release 1.0's commit on
a changed ``flow/cts.tcl`` (``release 1.0: 49 files equal those of commit
7a167e2``). The grade's abstract kept release 1.1's outline and all 1,404
pins. The correlation of the grade's flow timing with sign-off's read setup
0.011 to 0.019 ns below sign-off at its ten worst endpoints (the same ten in
both), and hold 0.062 to 0.064 ns below it at the fetch request outputs.
