..
   ============================================================================
   sp-signoff-1.rst    Whole sign-off run of the base with --record
   ============================================================================

=====================================================
Run sp-signoff-1: whole sign-off of the base
=====================================================

1. Run
======

The sign-off command ran on the layout of run sp-route-1 with ``--record``
and 4 jobs, on the files of commit ab3d99a, in 5,664 s while a
landing check shared the machine; its own process held at most 9.8 GB. It
signed the base off, with the spares and decoupling cells in and no entry of
their own in the configuration::

   SIGNOFF PASS hepatica_bev_spares: 30 passed; not applicable: frozen,
   levels, faults, record

The record check wrote the base's 16 figures to ``runs/signoff.csv``.

2. Figures
==========

The figures compare with release 1.0's (runs route-9 and release-1) in the
following table.

=====================================  ==================  ==================
Figure                                 Release 1.0         Base, sp-signoff-1
=====================================  ==================  ==================
Setup, func, slow                      +0.703 ns           +0.332 ns
Setup, func, typical and fast          not recorded        +1.689, +2.093 ns
Setup, shift, slow                     +0.323 ns           +3.058 ns
Hold, fast (both modes)                +0.056 ns           +0.092 ns
Hold, slow and typical                 not recorded        +0.297, +0.177 ns
Clock skew at the registers, slow      0.368 ns            0.213 ns
Port skew, core_clk, slow              not recorded        0.084 ns
Clock slew at registers, typical       62 ps               59 ps
Throughput, latency                    127.556 M cells/s,  127.556 M cells/s,
                                       9 cycles            9 cycles
Cells (buffers and ties aside)         not recorded        91,777
Cells synthesized, placed              96,283, 108,589     96,292, 121,178
Cell area                              1,882,070 um2       1,945,187 um2 with
                                                           spares, 1,900,074
                                                           without
Utilization (cells and macros)         80.2%               81.74%
Power, workload, typical               96.42 mW            96.72 mW
Static IR drop, VDD and VSS            0.10%, 0.08%        0.20%, 0.08%
Coverage, lines and branches           98.6%, 97.8%        98.6%, 97.8%
Mutants, all and control               27/30, 20/20        27/30, 20/20
Gate-level runs                        24 of 24            24 of 24
DRC, LVS, antennas, router             clean               clean
=====================================  ==================  ==================

The functional setup loss is the weights FIFO read into the copies of the
head register (run sp-route-1, section 4); the worst path of both modes
improves, since the raw core reset of scan shift now reaches the bypass in
1.097 ns. The placed cells add the 3,108 spares and the buffers of the
fanout limit of 7: 64,000 um2 more cell area than release 1.0, of which
45,113 um2 are spares. Power stays within 0.3 mW of release 1.0's, since
the spares switch nothing. The static drop on VDD doubles at one point and
not on average: the worst node, 2.38 mV, lies on the west edge at (32, 1111)
um, where a clock leaf buffer stands among the fetch port's input buffers
between two straps; the average drop is 0.32 mV, as in release 1.0.

3. Notes
========

The command's notes on the run are those of release 1.1's, among them:

* the rtl check rests 111 of 49,014 compare points on 20,000 random cycles;
* the mutation check's survivors are mutants 3, 19 and 25, as in release
  1.1's draw (run mutant-equiv-1), and it proved 4 others equivalent;
* the IR figures are static, fed over the 31 and 32 supply pin shapes on
  TopMetal2;
* layer densities are not checked for a block (run density-2 for release
  1.0's figures; the base was not measured).
