..
   ============================================================================
   release-1.3.rst    First release run of releases 1.0 to 1.3
   ============================================================================

=====================================================================
Run release-1.3: four releases with the release bars, first attempt
=====================================================================

1. Purpose
==========

Run release-1.3 is ``make signoff`` at commit f653fad, in a clean clone
beside the locked files, with an empty build folder and an empty HOME. It
was started with ``SIGNOFF_ARGS=--release`` and, for the derivative alone,
``L2_SIGNOFF_ARGS="--release --record"``, meant to sign off all four
releases with the release bars and to record the derivative's figures
from a clean checkout in the same run. Commit f653fad is the derivative's
code of commit 8f99e47 with one change to its sign-off configuration:
``patience = 2``, which doubles the sign-off command's tool time-outs
(below, section 4).

2. Verdicts
===========

The four layouts were built in two lanes (release 1.0 then the ECO of 1.1
at 8 layout threads, the grade then the derivative at 6), and the
sign-off runs went in two lanes of 4 jobs each. The derivative's run
stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command does not take ``--record`` with ``--release``: a run
with the release bars compares its figures with the record, so the record
must come from a run of its own. The other three ended::

   SIGNOFF PASS hepatica_bev: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hepatica_bev_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hepatica_bev_140: 31 passed; not applicable: frozen, levels, faults

The target ended with exit status 2 after 7,626 s, from the derivative's
refused run alone. The derivative's record in ``runs/signoff.csv`` is that
of run l2-signoff-1, of the same layout. So its sign-off with the release
bars alone, ``signoff run signoff/hepatica_bev_l2.toml -j 4 --out
build/signoff/hepatica_bev_l2 --release``, was started in the same clone
and build folder with an empty HOME, beside release 1.1's run and then the
project's checks. It ended in 2,714 s::

   SIGNOFF PASS hepatica_bev_l2: 31 passed; not applicable: frozen, levels, faults

with the lock (3 of 3 files), rebuilt (5 of 5 views of ``views/1.3``),
goals (3 of 3) and record (18 of 18 figures within the command's bounds
of the record) checks judged and passing. Releases 1.0, 1.1 and 1.2 gave
the figures of run release-1.2 to the last digit. The summed resident
memory of the clone's processes, sampled every 5 s, peaked at 18.9 GB.

3. The derivative's figures
===========================

All equal those of run l2-signoff-1.

==========================================  ====================================
Figure                                      Release 1.3, ``hepatica_bev_l2``
==========================================  ====================================
Period of core_clk / hclk                   7.84 ns / 10 ns
Setup, func, slow / typical / fast          +1.084 / +1.790 (recovery) /
                                            +2.128 ns (recovery)
Setup and recovery, shift, slow             +1.216 ns (raw core reset, recovery)
Hold, func, fast / typical / slow           +0.071 / +0.159 (removal) /
                                            +0.299 ns (removal)
Hold, shift, fast                           +0.071 ns
Worst setup path, func, slow                ``u_gain.denominator[24]`` to
                                            ``u_gain.blend_en``
Worst hold path, fast                       ``u_evidence.row_phys[3]`` to
                                            ``u_evidence.write_addr[8]``
Worst recovery, shift, slow                 ``core_rst_n`` to the gain
                                            estimator's sum registers
Throughput, latency                         63.778 M cells/s, 9 cycles
Cells synthesized, placed                   68,362, 84,943
Cell area, macro area                       1,402,794 um2, 1,292,739 um2
Die, core                                   2241.12 x 1731.24 um,
                                            2220.96 x 1708.56 um
Utilization (sign-off's count)              71.04%
Power, workload, typical                    73.86 mW (clock 17.03 mW,
                                            macros 8.53 mW)
Static IR drop, VDD / VSS                   0.106% / 0.066%
Clock skew at registers, slow               0.458 ns
Port skew, core_clk / hclk, slow            0.119 ns / 0.006 ns
Clock slew at registers                     56 ps
Coverage, lines / branches                  98.6% / 97.8%
Mutants, all / control                      26 of 30 (86.7%) / 20 of 20
Gate-level runs                             24 of 24
Router violations, DRC, LVS                 0, 0, clean (170,728 instances)
==========================================  ====================================

The rtl check passed (7 of 7 items) on the first reading of the RTL, with
118 of 36,980 compare points resting on 20,000 random cycles, as the
command notes. The surviving mutants are 12, 15, 16 and 17, as in runs
l2-bench-2 and l2-signoff-1.

4. The rtl check and the time-outs
==================================

In run l2-signoff-1 the rtl check, sharing the machine with the bench,
coverage, mutants and gate-level runs, read the RTL at 19:40, turned 42
minutes later to a second, optimised reading of it, and failed with 1,755
registers paired with none; alone on the same layout it passed in 5
minutes. In whole runs before it the same comparison took 37 to 54
minutes. A time-out is the likeliest cause, so commit f653fad sets
``patience = 2`` in the derivative's sign-off configuration. In this run
the check stayed on the first reading and passed. The cause is not proved.

5. The project's checks
=======================

The target's project checks ran on all four routed blocks. Those of the
derivative that read its sign-off folder, the figures and the correlation,
ran after its by-hand run had written that folder.

==================================  ===============  ===============  ===============  ===============
Check                               Release 1.0      Release 1.1      Release 1.2      Release 1.3
==================================  ===============  ===============  ===============  ===============
Route checks                        pass             pass             pass             pass
Stage spread, longest stage         0.885 ns,        0.885 ns,        1.367 ns,        1.347 ns,
                                    4.821 ns         4.821 ns         4.959 ns         5.001 ns
                                    (limit 1.96)     (limit 1.96)     (limit 1.785)    (limit 1.96)
Span fanout, widest                 25 of 32         25 of 32         25 of 32         25 of 32
Scan flops on chains                14,762 of        14,766 of        14,766 of        11,176 of
                                    14,762           14,766           14,766           11,176
Scan shift, four-state reset        pass, pass       pass, pass       pass, pass       pass, pass
Equivalence proof, routed netlist   EQUIVALENT       EQUIVALENT       EQUIVALENT       EQUIVALENT
Setup with 15% more wire C, slow    +0.008 ns        (not run)        +0.066 ns        +0.440 ns
Floorplan check                     not run here     not run here     pass             pass
==================================  ===============  ===============  ===============  ===============

The failing cases of the project's checks failed as they must: the scan
check on a netlist with one register copy off its chain (for the
derivative also naming chain 2's count), the fanout report against a limit
of 16 sinks, and the comparisons with the release commits on a changed
``flow/cts.tcl`` (1.0), ``eco/rtl.patch`` (1.1) and
``grade140/flow/config.mk`` (1.2); the three comparisons themselves passed
(49, 12 and 12 files). The derivative's correlation read the flow's setup
0.007 to 0.101 ns below sign-off at sign-off's ten worst endpoints, and
its hold within 0.001 ns of sign-off's at all ten.

6. What follows
===============

The make target did not end with status 0, so run release-1.3b repeats it
from a clean clone of the same commit with ``SIGNOFF_ARGS=--release`` alone
(``runs/release-1.3b.rst``).
