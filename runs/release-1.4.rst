..
   ============================================================================
   release-1.4.rst    Release run of releases 1.0 to 1.4
   ============================================================================

==================================================================
Run release-1.4: the five releases with the release bars
==================================================================

1. Purpose
==========

Run release-1.4 is ``make signoff SIGNOFF_ARGS=--release`` at commit
7489f47, release 1.4's commit, in a clean clone beside the locked files,
with an empty build folder and an empty HOME. Every configuration takes the
release bars, and the base's figures are compared with those that run
sp-signoff-1 recorded in ``runs/signoff.csv``. A first start of the run at
commit a1b734a was stopped after a few minutes: the mutant list of that
commit was read in every make of the source copies, whose error message the
dry-run comparison of releases 1.2 and 1.3 would have counted, and a second
start at 7489f47 was lost when the disk filled with old build folders,
which were then removed.

2. Verdicts
===========

The target ended with exit status 0 after 9,939 s (166 minutes).

The layouts were built in two lanes (release 1.0, the ECO of release 1.1
and the base in one, the grade and the derivative in the other), and signed
off in two lanes of 4 jobs each: releases 1.0, 1.1 and 1.4 in one, 1.2 and
1.3 in the other. The five verdicts::

   SIGNOFF PASS hepatica_bev: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hepatica_bev_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hepatica_bev_140: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hepatica_bev_l2: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hepatica_bev_spares: 31 passed; not applicable: frozen, levels, faults

Each ran with ``--release``: nothing open, the lock check judged (the
testbench files equal the locked ones), the rebuilt check on the committed
views (5 of 5 for releases 1.0 to 1.3 in ``views/``, ``views/1.1``,
``views/1.2`` and ``views/1.3``, 6 of 6 for the base in ``views/1.4`` with
its spare table) and the record check on ``runs/signoff.csv`` (18 of 18
each). Release 1.1's frozen check passed (7 of 7) with its goals (7 of 7),
and the base's goals passed (3 of 3: 127.56 M cells/s, 9 cycles,
4,700,312 um2). The base's rtl check rests 111 of 49,014 compare points on
20,000 random cycles and its mutation check leaves mutants 3, 19 and 25, as
in run sp-signoff-1. The summed resident memory of the clone's processes,
the source copies' included, sampled every 5 s, peaked at 31.2 GB.

3. Figures
==========

Every release's figures equal those recorded in ``runs/signoff.csv`` to the
last digit: releases 1.0 to 1.3 those of run release-1.3b, and the base
those of run sp-signoff-1. The base's routed DEF of this run equals that of
run sp-route-1 byte for byte.

==================================  ===========  ===========  ===========  ===========  ===========
Figure                              Release 1.0  Release 1.1  Release 1.2  Release 1.3  Release 1.4
==================================  ===========  ===========  ===========  ===========  ===========
Period of core_clk                  7.84 ns      7.84 ns      7.14 ns      7.84 ns      7.84 ns
Setup, worst, slow                  +0.323 ns    +0.323 ns    +0.171 ns    +1.084 ns    +0.332 ns
Hold, worst, fast                   +0.056 ns    +0.056 ns    +0.102 ns    +0.071 ns    +0.092 ns
Throughput                          127.56 M/s   127.56 M/s   140.06 M/s   63.778 M/s   127.56 M/s
Latency                             9 cycles     9 cycles     9 cycles     9 cycles     9 cycles
Cells synthesized                   96,283       96,292       96,794       68,362       96,292
Power, workload, typical            96.42 mW     96.46 mW     104.99 mW    73.86 mW     96.72 mW
Die area                            4.700 mm2    4.700 mm2    4.700 mm2    3.880 mm2    4.700 mm2
==================================  ===========  ===========  ===========  ===========  ===========

4. The project's checks
=======================

All of them passed on the five routed blocks:

* route checks (no unrouted net, no router marker, supplies joined, no
  unconstrained endpoint) on each;
* stage spread 0.885, 0.885, 1.367, 1.347 and 0.891 ns, widest span fanout
  25 of 32 in each;
* scan shift and four-state reset on each routed netlist, with the scan
  check failing as it must on a netlist with a register copy off its chain,
  and on the base's netlist with a spare flop on a chain;
* the equivalence proof of each routed netlist, and of the derivative's RTL
  at four lanes against release 1.1's;
* setup with 15% more wire capacitance at the slow corner: +0.008 (1.0),
  +0.066 (1.2), +0.440 (1.3) and +0.090 ns (1.4);
* the floorplan checks of the grade, the derivative and the base, and the
  outline and pin check of the grade's and the base's abstracts against
  release 1.1's (1,404 pins);
* the base's spare check on the placed and the routed layout (148 whole
  clusters, every leaf, reset and scan-enable net at 7 sinks or fewer) and
  its test (5 of 5 cases);
* the comparisons with the release commits (49, 12, 12 and 20 files) and of
  the commands of the builds of releases 1.2 and 1.3 (128 and 132 lines),
  each failing as it must on one changed file or recipe.

The base's routed layout, spare table and views equal those of runs
sp-route-1 and sp-signoff-1, so the base rebuilt byte for byte from a clean
checkout.
