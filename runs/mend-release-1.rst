..
   ============================================================================
   mend-release-1.rst    Release run of the mended releases
   ============================================================================

=========================================================
Run mend-release-1: the mended releases, release bars
=========================================================

1. Run
======

Run mend-release-1 started at 01:10 from a clean clone of commit 9dc101a
(the code of commit adc3c84; the record of releases 1.2 and 1.4 that run
mend-signoff-1 wrote; the release command check of commit 37a1c66) with an
empty HOME and an empty build folder. The landing check of commit 37a1c66
ran beside it for its first 52 minutes.

It built the three releases from synthesis to GDS and views in the two lanes
of ``make signoff`` (release 1.4 in one, 1.2 then 1.3 in the other) in 685 s.
The final DEFs equal those of runs mend-1 and mend-signoff-1 byte for byte.
The sign-off command then ran four times, two runs side by side with 4 jobs
each, each run starting when a lane came free:

==========  =========================================  ======  ======  ===========
Release     Command options                            Start   End     Seconds
==========  =========================================  ======  ======  ===========
1.4         ``--release``                              01:21   03:04   6,150
1.3         ``--record``                               01:21   03:14   6,746
1.2         ``--release``                              03:04   04:20   4,604
1.3         ``--release``                              03:14   04:24   4,197
==========  =========================================  ======  ======  ===========

The sign-off command refuses ``--record`` together with ``--release``, so
release 1.3, laid out again with the mend, first had a run of its own to
write its figures into the clone's ``runs/signoff.csv``; its release run
compared them. Releases 1.2 and 1.4 were compared with the figures that run
mend-signoff-1 had written for the same layouts. The machine's used memory
peaked at 40.6 GB, with the landing check beside the first two runs.

The project's checks that ``make signoff`` runs after the sign-off runs were
run afterwards in the same clone and build folder (section 4).

2. Verdicts
===========

The three runs with the release bars ended::

   SIGNOFF PASS hepatica_bev_spares: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hepatica_bev_140: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hepatica_bev_l2: 31 passed; not applicable: frozen, levels, faults

Each with nothing open (``tb/pending`` still held the two rows of the equiv
check of releases 1.2 and 1.4, and nothing failed under them), the lock
check judged (0 of 10 locked files changed), the rebuilt check on the
committed views (6 of 6 for release 1.4 with its spare table, 5 of 5 for
releases 1.2 and 1.3) and the record check on ``runs/signoff.csv`` (18 of
18, every figure equal to the recorded one).

The equiv check passed in all three release runs (6 of 6 items; 1.4 ended at
5,458 s, 1.2 at 3,981 s, 1.3 at 3,512 s of their runs). In release 1.3's
record run it failed::

   ERROR equiv        5 of 6 items passed, 6315 s
           error registers: 72 of 11863 registers' next states are undecided:
           u_bev.u_addr_gen.acc_r[0][0], u_bev.u_addr_gen.acc_r[1][0], ... and 67 more

   SIGNOFF FAIL hepatica_bev_l2 (not signed off): 29 passed; failed: equiv; not applicable: frozen, levels, faults, record

The 72 undecided points are bit 0 of the address generator's registers
``acc_r``, ``cur_double_r``, ``cur_double_limit``, ``next_r0`` and
``spare_entry`` of each of the nine nodes. The release run, on the same
netlists with the same command, decided them all. So the check's answer on
one layout differed between two runs, as it did in run mend-signoff-1, where
it left the 327 register copies of releases 1.2 and 1.4 without a partner.
The cause was not found. The project's own proof, ``make l2-equiv``, run in
the same clone after the record run, proved release 1.3's routed netlist
equal to its RTL in 42 s.

3. Figures
==========

The figures of the three release runs are the following. Each equals the
recorded one in ``runs/signoff.csv``.

==================================  ==================  ==================  ==================
Figure                              Release 1.4         Release 1.2         Release 1.3
==================================  ==================  ==================  ==================
Throughput, bench run workload      127.556 M cells/s   140.062 M cells/s   63.778 M cells/s
Latency                             9 cycles            9 cycles            9 cycles
Setup slack, worst corner           +0.487 ns           +0.281 ns           +1.000 ns
Hold slack, worst corner            +0.088 ns           +0.103 ns           +0.104 ns
Power, workload, typical corner     96.90 mW            105.49 mW           73.98 mW
Static IR drop, VDD and VSS         0.22%, 0.08%        0.12%, 0.09%        0.13%, 0.07%
Cells after synthesis               96,401              96,641              68,279
Lines and branches covered          98.7%, 97.8%        98.7%, 97.8%        98.8%, 97.9%
Mutants caught, all and control     26 of 30, 20 of 20  26 of 30, 20 of 20  26 of 30, 20 of 20
Router violations, DRC              0, 0                0, 0                0, 0
==================================  ==================  ==================  ==================

Releases 1.4 and 1.2 leave mutants 3, 8, 19 and 25 of the default draw, and
release 1.3 mutants 12, 15, 16 and 17; each run meets the bar of 26 of 30
with none to spare.

4. The project's checks
=======================

The project's checks of ``make signoff``'s recipe ran after the sign-off
runs, in the same clone and build folder and in two lanes, and all passed
(exit status 0 in each lane, 649 s):

- the files and build commands of releases 1.2 and 1.3 equal those of commit
  adc3c84 (65 and 73 files, 128 and 132 lines of commands), each check
  failing on its changed copy, and the outline and 1,404 pins of releases
  1.2 and 1.4 equal the four-lane abstract;
- release 1.2: route checks (hold +0.104 ns at the fast corner), stage
  balance, fanout, scan shift, four-state reset, the equivalence proof of
  the routed netlist, clock figures, fill exposure and correlation;
- release 1.3: the proof of its RTL at four lanes, the floorplan check and
  its test, route checks, stage balance, fanout, scan shift and its failing
  case, four-state reset, the equivalence proof, figures, fill exposure and
  correlation;
- release 1.4: the six reset-race runs, and each of them on the RTL from
  before the mend or with the review's finding put back, where each failed
  as it must; floorplan, spare, route, stage and fanout checks with their
  tests; scan shift with both failing cases; four-state reset; the
  equivalence proof, figures, fill exposure and correlation.

5. Not checked
==============

The layouts are those of run mend-1, so no layout setting was judged anew.
The run gave the sign-off command the same command lines as ``make
signoff``, in an order of its own, and not through the make target: the
target runs release 1.3 only after release 1.2, and release 1.3 needed a
record run first, since the command refuses ``--record`` with
``--release``. With the record now committed, ``make signoff
SIGNOFF_ARGS=--release`` repeats the three release runs and the project's
checks from committed files.
