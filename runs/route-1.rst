..
   ============================================================================
   route-1.rst    First routed layout and its sign-off run
   ============================================================================

==========================================
Run route-1: first routed GDS, sign-off 1
==========================================

The first complete layout ran the flow from the placed database of run flow-1
through cloning, the clock trees, global and detailed routing, fill and the
GDS merge, with the first settings of each stage (leaf clusters of 8, a skew
bound of 0.15 ns, a hold margin of 0.1 ns, global-route adjustments of 0.65,
0.5, 0.15 and 0.15 on Metal2 to Metal5). All stages after placement took
1 min 24 s on 8 threads, detailed routing 10 s of it. A whole sign-off run was
started on this GDS and stopped after 62 minutes, during the DRC decks, once
the faults below were known. Every check that had finished by then is in the
table at the end.

1. Faults and fixes
===================

**Netlist alias of scan_out[0].** Synthesis used the tie-low net of the
unstitched ``scan_out[0]`` as a constant for other logic. Scan stitching then
drove the port through a new net, and the tie net kept the port's name. The
DEF is sound, but the netlist that sign-off writes from it joins the tie cell
and the port buffer into one net::

   fail drivers: 1 nets with drivers that can fight ... scan_out[0]

The finishing stage now renames every net that carries a port's name without
reaching that port (``scan_out[0]_inner``).

**Functional faults in the final netlist.** The gate-level bench, the
equivalence check and the RTL check failed on the final netlist only::

   fail registers: 2089 of 14769 registers' next states differ from the synthesised netlist
   fail final/test=workload: ... CHECK FAILED: BEV cell 48 (x 48, y 0) is 04080200, expected 10b76e36

They were first put down to the alias above, but they stayed after it was
gone (run route-2). Run route-3 traced them to cloning, which had dropped the
inverters between a register and some of its sinks.

**Slew on one long wire.** An ``a22oi_1`` in the east column drives a nand
gate 250 um away, on the far side of an evidence macro, with 2.79 ns against
the library's 2.507 ns. Repair had judged the wire from its estimate and left
it. Repair now works to a slew limit of its own (1.2 ns) with a margin of 15%.

**Hold into the weights SRAMs.** Hold repair met its 0.1 ns margin on global
routes, the routed flow timing read 0.012 ns, and sign-off, at the minimum RC,
read -0.008 ns at ``u_weights.g_macro[1].u_sram.u_macro/A_DIN[0]``. The SRAM
clock pins now get 0.15 ns of hold uncertainty on top of the general margin
while hold is repaired.

**Raw reset in scan shift.** With test_mode high, ``core_rst_n`` reaches 3,719
reset pins around its synchronizers. Functional timing never sees that path,
and in shift mode it took 7.64 ns of its 7.84 ns bound::

   fail recovery/shift/slow_1p08V_125C: -0.12184 ns (at least 0), core_rst_n to
        u_gain.g_pair[1].g_side[0].g_channel[2].sum[27]$_DFF_PP0_/RESET_B; 8 of 3719 endpoints miss

Global routing now repairs setup once more against the shift constraints.

**Stage balance.** The routed spread of the R0 to R9 span was 1.993 ns with
propagated clocks (S6 5.81 ns, S7 3.82 ns), over the 1.96 ns limit. Repair had
left S6 alone because its paths met timing. While repair runs, the stage
registers now carry the uncertainty that leaves 5.2 ns for a stage.

2. Figures
==========

The routed figures of this run and of run route-2, which carries the fixes
above, are compared in the following table.

===========================================  ==============  ==============
Figure                                       route-1         route-2
===========================================  ==============  ==============
Setup WNS, slow, routed flow timing          0.540 ns        0.566 ns
Hold WNS, fast, routed flow timing           0.012 ns        0.090 ns
Stage spread, routed, propagated clocks      1.993 ns        1.183 ns
Longest stage                                5.812 ns        4.882 ns
Widest span register                         28 sinks        28 sinks
Router DRC                                   0               0
Slew misses at sign-off                      6 pins          0
===========================================  ==============  ==============

3. Sign-off run 1
=================

The checks that finished before the run was stopped are listed below.

===============  ======  ==========================================================
Check            Result  Cause
===============  ======  ==========================================================
lock, design     PASS
size, placement  PASS
structure        FAIL    scan_out[0] alias; 10 unread AHB inputs not under [[allow]]
bench            PASS
grid, antenna    PASS
crossings        FAIL    hresetn into ``u_ahb.hrdata`` judged as a reset crossing
coverage         PASS
parasitics       PASS
electrical       FAIL    slew on one long wire
slack            FAIL    hold into an SRAM, raw reset recovery in shift
corners, macros  PASS
power, ir        ERROR   the workload fails on the final netlist (cloning)
exceptions       PASS
clocks           PASS
constrained      PASS
sdc              PASS
lvs              PASS
routing          PASS
gatesim          FAIL    final netlist only (cloning)
equiv, rtl       FAIL    cloning
mutants          FAIL    83.3% caught, 85% needed (testbench)
drc              none    stopped; the back-end, well and four extra-rule decks
                         had finished with no marker
===============  ======  ==========================================================

Not settled by this run: the front-end DRC rules. The structure item unread_input, the
crossings item and the mutant score are not caused by the layout.
