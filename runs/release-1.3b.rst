..
   ============================================================================
   release-1.3b.rst    Release run of releases 1.0 to 1.3
   ============================================================================

==================================================================
Run release-1.3b: the four releases with the release bars
==================================================================

1. Purpose
==========

Run release-1.3b is ``make signoff SIGNOFF_ARGS=--release`` at commit
f653fad, release 1.3's commit, in a clean clone beside the locked files,
with an empty build folder and an empty HOME. It repeats run release-1.3
(``release-1.3.rst``), whose target was refused for the derivative because
it gave ``--record`` beside ``--release``; here every configuration takes
the release bars alone, and the derivative's figures are compared with
those that run l2-signoff-1 recorded in ``runs/signoff.csv``.

2. Verdicts
===========

The target ended with exit status 0 after 7,451 s (124 minutes). The
layouts were built in two lanes (release 1.0 then the ECO of release 1.1 at
8 layout threads, the grade then the derivative at 6), and signed off in
two lanes of 4 jobs each: release 1.0 and then 1.1 in one, 1.2 and then 1.3
in the other. The four verdicts::

   SIGNOFF PASS hepatica_bev: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hepatica_bev_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hepatica_bev_140: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hepatica_bev_l2: 31 passed; not applicable: frozen, levels, faults

Each ran with ``--release``: nothing open, the lock check judged (the
testbench files equal the locked ones), the rebuilt check on the committed
views (5 of 5 each, ``views/``, ``views/1.1``, ``views/1.2`` and
``views/1.3``) and the record check on ``runs/signoff.csv`` (18 of 18
each). Release 1.1's frozen check passed (7 of 7) with its goals (7 of 7);
the derivative's goals passed (3 of 3: 63.778 M cells/s, 9 cycles,
3,879,917 um2). The derivative's rtl check passed on its first reading of
the RTL (7 of 7 items; 118 of 36,980 compare points rest on 20,000 random
cycles, as the command notes). The summed resident memory of the clone's
processes, sampled every 5 s, peaked at 20.95 GB.

3. Figures
==========

Every release's figures equal those of run release-1.3 to the last digit,
and for releases 1.0 to 1.2 those of run release-1.2; the derivative's are
listed in ``release-1.3.rst``, section 3. So all four layouts rebuilt byte
for byte from a clean checkout in two lanes.

==================================  ===========  ===========  ===========  ===========
Figure                              Release 1.0  Release 1.1  Release 1.2  Release 1.3
==================================  ===========  ===========  ===========  ===========
Period of core_clk                  7.84 ns      7.84 ns      7.14 ns      7.84 ns
Setup, worst, slow                  +0.323 ns    +0.323 ns    +0.171 ns    +1.084 ns
Hold, worst, fast                   +0.056 ns    +0.056 ns    +0.102 ns    +0.071 ns
Throughput                          127.56 M/s   127.56 M/s   140.06 M/s   63.778 M/s
Latency                             9 cycles     9 cycles     9 cycles     9 cycles
Cells synthesized                   96,283       96,292       96,794       68,362
Power, workload, typical            96.42 mW     96.46 mW     104.99 mW    73.86 mW
Die area                            4.700 mm2    4.700 mm2    4.700 mm2    3.880 mm2
==================================  ===========  ===========  ===========  ===========

4. The project's checks
=======================

All of them passed on the four routed blocks, with the figures of run
release-1.3, section 5: route checks; stage spread 0.885, 0.885, 1.367 and
1.347 ns; widest span fanout 25 of 32 in each; every scan flop on a chain
(14,762, 14,766, 14,766 and 11,176); scan shift and four-state reset; the
equivalence proof of each routed netlist (EQUIVALENT); the floorplan checks
of the grade and the derivative; setup with 15% more wire capacitance at
+0.008 (1.0), +0.066 (1.2) and +0.440 ns (1.3); the derivative's RTL at four
lanes equal to release 1.1's. The comparisons with the release commits
passed (49, 12 and 12 files), and each failed as it must on one changed
file. The scan checks failed as they must on a netlist with one register
copy off its chain, and the fanout report on a limit of 16 sinks.
