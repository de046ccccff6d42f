..
   ============================================================================
   l2-signoff-1.rst    Whole sign-off run of the derivative with --record
   ============================================================================

=====================================================
Run l2-signoff-1: sign-off of the derivative
=====================================================

1. Run
======

``signoff run signoff/hepatica_bev_l2.toml -j 4 --record`` on the layout of
run l2-route-3, with the bench patch and the dark frame of case gains of
commit 8f99e47, in the working repository beside the locked limits. It ran
for about 68 minutes, beside a landing check in a clean clone for most of
that time.

2. Verdict
==========

29 checks passed and one failed::

   FAIL  rtl          4 of 6 items passed, 3419 s
         fail outputs: 1 of 241 outputs differ from the RTL: bev_valid
         fail registers: 362 of 9591 registers' next states differ from the RTL
         note: 1755 registers of the RTL have no partner
   SIGNOFF FAIL hepatica_bev_l2 (not signed off): 29 passed; failed: rtl

The same check, run alone on the same layout right after
(``--only rtl``), passed::

   PASS  rtl          7 of 7 items passed, 301 s
         note: not a full proof: 118 of 36980 compare points rest on 20000 random cycles

So did it in the earlier runs on the layouts of runs l2-route-1 and
l2-route-2, and the sign-off equivalence check and the project's proof of
the routed netlist (``make l2-equiv``) prove the layout equal to the RTL.
In the failing run the check read the RTL a second time by another path
(``read_slang-optimised`` in its folder), which the passing runs did not,
and paired the registers from that reading. The cause of that second
reading is not known; the machine was loaded by the landing check. The
derivative is therefore not signed off by this run: a whole run that ends
SIGNOFF PASS is still to come (``make signoff``).

The figures were written to ``runs/signoff.csv`` (16 figures). They are
those of the layout, which the other checks judged in full.

3. Figures
==========

The main figures of the run are listed below.

=======================================  =========================================
Figure                                   Value
=======================================  =========================================
Throughput, latency (bench workload)     63.778 M cells/s, 9 cycles
Setup, functional, slow / typ / fast     +1.084 / +1.790 / +2.128 ns
Setup, shift, slow                       +1.216 ns (raw reset recovery)
Hold, functional, fast / typ / slow      +0.071 / +0.159 / +0.299 ns
Hold, shift, fast                        +0.071 ns
Cells                                    68,362 synthesized, 84,943 placed
Utilization (sign-off's count)           71.0% of 3,794,643 um2
Die                                      2241.12 x 1731.24 um, 3,879,917 um2
Power, workload, typical                 73.86 mW (clock 17.03, macros 8.53)
Static IR drop                           0.106% (1.27 mV), fed over every strap
Clock skew at registers, port skew       0.458 ns, 0.119 ns
Coverage                                 98.6% lines, 97.8% branches
Mutants                                  26 of 30 (86.7%), control 20 of 20
Gate-level runs                          24 of 24
DRC, LVS, router violations              clean, clean, 0
Goals                                    3 of 3
=======================================  =========================================

The surviving mutants are 12, 15, 16 and 17 of run l2-bench-2; mutant 3 is
caught by the dark frame of case gains. The project's checks of the same
layout are those of run l2-route-3: stage spread 1.347 ns, widest span
register 25 sinks, 11,176 scan flops on 17 chains, scan shift, four-state
reset and the proof pass, and +0.440 ns with 15% more wire capacitance.
