..
   ============================================================================
   route-3.rst    Cloning polarity, reset trees and the whole sign-off run
   ============================================================================

=================================================
Run route-3: cloning polarity, whole sign-off run
=================================================

This run fixed the two faults that run route-2 left, and was then taken
through one whole sign-off run. Placement was that of run flow-1, unchanged.
All stages after placement took 2 min 29 s on 8 threads.

1. Faults and fixes
===================

**Cloning dropped inverters.** Sinks are counted through buffers, delay cells
and inverters, because repair builds repeater chains from inverter pairs.
Cloning removed that whole repeater tree and tied every sink straight to a
register, so a sink behind an odd number of inverters got the wrong polarity.
The counts were right and the layout was clean, but 2,006 registers of the
final netlist differed from the synthesized one. Sinks now carry their
polarity, those behind an odd number of inverters hang on one inverter per
copy (384 in all), and the cloning stage checks after each register that
every sink is driven once, with its old polarity. A run that puts a buffer in
place of that inverter stops with::

   Error: clone.tcl, 246 cloning lane\[0\].u_lane.fraction_v_r2\[0\]\[0\]$_DFF_P_: _084786_/B1 changed polarity

**Raw reset in scan shift.** The extra setup repair of run route-2 against
the shift constraints could not close the raw reset, and in a later trial it
gave away functional timing: with the 40 ns shift clock every functional path
had slack, so repair downsized them, and the layout ended at -4.3 ns of
setup. That repair is gone. While functional repair runs, the reset trees
behind the three synchronizer flops are now bounded to 4.6 ns, which leaves
the raw reset about 2.7 ns from its pin to the bypass. In the flow's own
shift timing the worst raw reset path went from -0.32 ns to +1.80 ns.

**Channel overflow at a larger load margin.** A load margin of 25% instead of
15% at global routing added 530 buffers, overflowed the channel between
evidence macros near (2433.6, 1008.0) um by 626 tracks, and the detours cost
3.9 ns of setup. The margin stays at 15%.

**Routed repair.** A few slew and load misses appear only on the routed
wires, in the channels of the evidence column. The layout tool's repair on
extracted routes now runs after detailed routing, from a hook of the tool
layer. It kept one round, which raised setup from 0.324 to 0.514 ns and left
448 of 456 pins at or over a limit (its log lines are in the tools notes,
section 4). The 448 pins left are the SRAM data outputs, whose capacitance limit the
flow platform's Liberty copy of the 512x64 macro gives as 6.4e-14 pF.
Sign-off corrects that value to 0.064 pF, and they pass there.

2. Figures
==========

The flow's own figures at each stage are given in the following table.
Slacks up to the clock tree stage are on estimated wires, global routing on
its routes, and the final column on extracted wires with the nominal rules.

==============================  =========  =========  =========  =========  =========
Figure                          Placed     Cloned     Tree       Global     Routed
==============================  =========  =========  =========  =========  =========
Setup WNS, slow (ns)            1.106      0.246      0.237      0.489      0.514
Setup TNS, slow (ns)            0.000      0.000      0.000      0.000      0.000
Hold WNS, fast (ns)             -0.638     n/a        0.100      -0.015     0.108
Cells (without fill)            108,814    109,418    114,241    115,253    115,374
Cell area (um2)                 1,772,857  1,796,310  1,876,322  1,889,839  1,890,790
Utilization over the core       77.5%      78.1%      80.0%      80.4%      80.4%
==============================  =========  =========  =========  =========  =========

The hold figure of the placed database is on ideal clocks. Global routing
left no overflow against the real track count (1,034 gcell edges were over
the reduced capacity that its layer adjustments set, all with free tracks).
Detailed routing ended with 0 violations and 5.92 m of wire, and the route
checks found no marker.

The core_clk tree has 2,569 buffers, a latency of 2.14 to 2.28 ns and a skew
of 140 ps. The hclk tree has 16 buffers and 3 ps of skew.

The checks of the routed database gave the following results.

===============================  =======================================
Check                            Result
===============================  =======================================
Route checks                     pass: no unrouted net, 0 DRC markers,
                                 supplies whole, setup 0.514 / 2.238 ns,
                                 hold 0.312 / 0.108 ns (slow / fast)
Stage balance (S1 to S9)         spread 0.947 ns, longest S6 4.774 ns
Fanout of the span registers     widest 28 sinks, 327 copies
===============================  =======================================

3. Sign-off run 3
=================

The whole sign-off run took 57 minutes with 8 cores, 35 of them in the DRC
decks. Its verdict was::

   SIGNOFF FAIL hepatica_bev (not signed off): 26 passed; failed: structure, slack, electrical, record

The 26 checks that passed include gatesim, equiv and rtl (the clones are
paired with their originals), lvs, drc (no marker in any deck, the extra rules
included), routing, antenna, grid, power, ir, clocks and crossings. The four
that failed are listed in the following table.

===========  ==========================================================  =====================
Check        Item                                                        Cause
===========  ==========================================================  =====================
slack        setup/func/slow: -0.101 ns, 2 of 30,641 endpoints,          long wires in the
             ``u_evidence.write_pending`` to ``g_grid[0]`` A_ADDR[2]     evidence column
electrical   capacitance/func and /shift, slow: 4 pins, worst            same
             ``rebuffer8253/Y`` 309.3 fF against 300 fF
structure    unread_input: ``htrans[0]`` not under [[allow]]              configuration
record       runs/signoff.csv has no row (run once with --record)        configuration
===========  ==========================================================  =====================

Sign-off's figures of this run are given in the following table.

=============================  ================
Figure                         Value
=============================  ================
Setup slack, slow, func        -0.101 ns
Hold slack, fast               0.101 ns
Clock latency, skew            2.26 ns, 0.42 ns
Port skew                      0.25 ns
Power                          97.1 mW
Static IR drop                 0.11% (1.4 mV)
Wire length                    5.92 m, 854,451 vias
Router violations              0
Placed cells                   115,374
Utilization (sign-off)         80.4%
Throughput, latency (bench)    127.56 M cells/s, 9 cycles
=============================  ================

Density rules were not checked (the configuration does not ask for them).
The setup miss is taken up in run route-4.

4. Tried and not kept
=====================

A routed repair with a setup margin of 0.8 ns and a load limit of 265 fF,
meant to cover the gap between the flow's nominal extraction and sign-off's
maximum RC, raised the flow's setup slack to 0.722 ns but left three loads of
320 to 380 fF against the library's 300 fF, where there had been none. It was
not kept, and no sign-off run was made on it.
