..
   ============================================================================
   g140-2.rst    Second layout of the 140 MHz grade, the one released
   ============================================================================

=====================================================
Run g140-2: the 140 MHz grade with its fill margin
=====================================================

1. Purpose
==========

Run g140-2 is the layout of release 1.2. It takes the fix of run g140-1: the
grade's copy of the routed ECO stage repairs for the chip's metal fill to a
margin of 0.10 ns (``FILL_SETUP_MARGIN``). Every stage up to detailed
routing is that of run g140-1, which the stamps kept, and the stages rerun
gave the same figures when run in a scratch build folder beside other jobs
at the same six threads. It was built by ``make g140-final g140-gds
g140-views`` at commit 5ac12c8 and judged by the grade's checks and by a
whole sign-off run with ``--record`` (section 5).

2. Floorplan, placement and routes
==================================

These are those of run g140-1: starting utilization 66.01% against the 66%
of the requirements, 68.64% after placement repair, global route with no
edge over the layers' real tracks, and 0 router violations.

3. The ECO stage
================

With 15% more wire capacitance on the slow corner's RC, the routed block
read -0.817 ns before the stage's repair. The repair resized 21 cells (16
up, 5 down) on 22 failing endpoints, and the router wired the 457 changed
nets again with 0 violations::

   Setup with fill before repair:   worst slack max -0.817   tns max -1.959
   Setup with fill after repair:    worst slack max  0.101   tns max  0.000

The final block has 3,283,045 um2 of cell and macro area, 18 um2 more than
run g140-1.

4. The project's checks
=======================

========================================  ====================  ===================
Check                                     Limit                 Result
========================================  ====================  ===================
Route checks (unrouted, DRC, supply,      none, slack >= 0      pass: 0, 0, 0;
flow slack, unconstrained)                                      setup +0.154 slow,
                                                                hold +0.103 fast
Stage spread S1 to S9, routed             at most 1.785 ns      1.367 ns, longest
                                                                stage 4.959 ns
Fanout of span registers                  at most 32 sinks      25 (6,524 span
                                                                registers, 327
                                                                copies)
Scan flops on a chain                     all, chains balanced  14,766 of 14,766 on
                                                                17 chains: 916 to
                                                                917 flops on core_clk,
                                                                98 on hclk
Scan shift of the routed netlist          every chain           SCAN SHIFT PASS
Four-state reset of the routed netlist    no unknown output     XPROP PASS
Equivalence of the routed netlist to      equal                 EQUIVALENT (40 s,
release 1.1's RTL                                               327 copies merged)
Floorplan check (placed utilization)      66% to 70%            68.64%
Outline and pins against release 1.1      equal                 1404 pins equal
Setup, 15% more wire capacitance, slow    at least 0 (aim)      +0.066 ns
========================================  ====================  ===================

The scan chains are those that the layout stitched afresh for the grade, so
release 1.1's chain of 917 flops with the ECO's error flop is replaced by
chains of 916 and 917.

The project's equivalence proof first stopped on this netlist before the
proof ran: timing repair had cloned the gate ahead of the copies of
``u_weights.head[70]``, so the copies' data input came from a twin gate and
not from the original's source. The merge of register copies now follows
such twin gates up to four gates deep (``tests/netlist/README.rst``, section
2), and the proof passes.

Fill exposure (``make g140-fill-exposure``)::

   Fill exposure, func mode, slow corner (1.08 V, 125 C)
   Case           Wire C   Setup/ns     TNS/ns    Hold/ns     TNS/ns  Verdict
   nominal         1.120      0.154      0.000      0.274      0.000  met
   fill +10%       1.232      0.119      0.000      0.279      0.000  met
   fill +15%       1.288      0.066      0.000      0.282      0.000  met

   Fill exposure, func mode, fast corner (1.32 V, -40 C)
   nominal         0.880      1.388      0.000      0.084      0.000  met
   fill +10%       0.968      1.371      0.000      0.088      0.000  met
   fill +15%       1.012      1.362      0.000      0.090      0.000  met

The worst path at +15% is now the gain estimator's
``u_gain.second_pair_q[3]`` into ``u_gain.g_pair[3].g_side[1].g_channel[0].sum[31]``;
without fill and at +10% it is the weights SRAM's read into a copy of
``u_weights.head[73]``.

Clock insertion delay at the slow corner (``make g140-figures``)::

   Clock     Sinks       Count   Min/ns  Mean/ns   Max/ns  Skew/ns
   core_clk  registers   14668    1.876    1.964    2.417    0.542
   core_clk  SRAM clock     14    1.879    1.946    2.036    0.156
   hclk      registers      98    0.534    0.536    0.539    0.005

5. Sign-off with ``--record``
=============================

``signoff run signoff/hepatica_bev_140.toml -j 6 --record`` on this layout, in
the project's build folder, ended::

   PASS  drc          3 of 3 items passed, 4149 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_mcells_per_s=140.06 bench_latency_cycles=9 synth_cells=96794 die_area_um2=4.7003e+06
     core_area_um2=4.0792e+06 cell_area_um2=1.894e+06 wire_length_um=5.891e+06 power_mw=104.99 period_ns=7.14
     setup_slack_ns=0.17105 hold_slack_ns=0.1023 timed_endpoints=68287 exceptions=18 excepted_endpoints=8856
     max_delays_ns=7.14 multicycles=3
   SIGNOFF PASS hepatica_bev_140: 30 passed; not applicable: frozen, levels, faults, record

Every check passed: lock, rebuilt (the five views of ``views/1.2``), design,
size, structure, antenna, grid, placement, crossings, bench (12 runs), the
timing checks in both modes at three corners, coverage, macros, gate-level
simulation (24 of 24), equiv, rtl, mutants, power, IR, routing, LVS and DRC.
The figures against release 1.1's (run release-1.1) are:

====================================  ===============  ===============
Figure                                Release 1.1      Release 1.2
====================================  ===============  ===============
Period of core_clk                    7.84 ns          7.14 ns
Setup, func, slow                     +0.703 ns        +0.171 ns
Setup, shift, slow (raw reset)        +0.323 ns        +0.707 ns
Setup, func, typical / fast           +1.625 / +2.039  +0.984 / +1.394
Hold, func, fast / typical / slow     +0.056 / +0.152  +0.102 / +0.179
                                      / +0.312 ns      / +0.275 ns
Throughput, latency                   127.556 M        140.062 M
                                      cells/s, 9       cells/s, 9
Cells synthesized, placed             96,283, 114,682  96,794, 116,841
                                      (release 1.0)
Cell area                             1,882,710 um2    1,894,039 um2
Utilization (sign-off's count)        80.2%            80.5%
Power, workload, typical corner       96.46 mW         104.99 mW
Clock power                           20.4 mW          22.1 mW
Static IR drop, worst rail            0.10%            0.15%
Clock skew at registers, slow         0.368 ns         0.537 ns
Clock slew at registers               62 ps            58 ps
Coverage, lines and branches          98.6%, 97.8%     98.6%, 97.8%
Mutants, all and control              90%, 100%        90%, 100%
DRC, router violations                0, 0             0, 0
====================================  ===============  ===============

The worst functional setup path is the weights SRAM's read into a copy of
``u_weights.head[73]`` (+0.171 ns); the gain estimator's sums follow at about
+0.31 ns. The raw core reset in scan shift keeps +0.707 ns against the
7.14 ns bound with the reset trees' tighter aim.
