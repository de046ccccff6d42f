..
   ============================================================================
   route-9.rst    Closure with every scan flop on a chain
   ============================================================================

=================================================
Run route-9: closure on the frozen outline
=================================================

1. Purpose
==========

Run route-9 is a whole ``make signoff`` from an empty build folder at commit
f621ac5, with ``--record``. It is the first whole run with the outline in the
locked limits (die area at most 4,700,400 um2) and with every scan flop on a
chain. Three changes to the layout came before it.

The 327 register copies that cloning adds shared their original's scan input
and were on no chain. The clone stage now takes the chains apart once the
copies are placed legally and stitches them again by place over all 14,762
scan flops. The core_clk chains hold 916 or 917 flops and the hclk chain 95.
The scan check fails on any scan flop outside the chains, and
``make test-scan-sim`` takes one copy off its chain and passes only when the
check fails on that copy.

On the first trial layout with the new chains, sign-off's clock check failed
on two evidence read-data registers whose clock edge took 215 ps at the
typical corner, against 150 ps. The tree had put them in one leaf with two
registers 250 um away across the evidence macros, on 0.24 pF of wire::

   fail slew/func/typ_1p20V_25C: 215.44 ps (at most 150), u_evidence.g_grid[1].u_grid.rdata[55]$_DFFE_PP_/CLK; 2 of 14762 pins over

The tree builder now limits the slew at every register clock pin to 150 ps
at the slow corner, and the largest clock slew at a register in this run is
62 ps.

The same trial layout missed setup by 0.16 to 0.22 ns at the slow corner when
timed with 15% more wire capacitance, the estimate for the chip's metal fill,
on wire-heavy paths into the evidence queue. The routed repair now keeps 1.0
ns of setup margin instead of 0.8, and the ECO stage repairs at the slow corner
with the fill's capacitance what still fails, then routes the changed nets
again.

2. Results
==========

The verdict of the run, after 68 minutes (DRC 64 of them)::

   SIGNOFF PASS hepatica_bev: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check was not applicable because the run took place in a clean
clone outside the working repository, where the locked files are not found.
In the working repository the same check passed (2 of 2 items). ``--record`` wrote the figures into
``runs/signoff.csv``. The project's own checks in the same target passed::

   Route checks: pass
   Spread 0.885 ns (limit 1.96 ns, design target 1.50 ns), longest stage 4.821 ns (design target 5.50 ns)
   6524 span registers, 327 of them copies; widest 25 sinks, 0 over the limit of 32
   14762 of 14762 scan flops on 17 of 17 chains, 327 of them register copies, 14 macro enable pins
   SCAN SHIFT PASS
   scan test: pass (the netlist without lane[0].u_lane.fraction_v_r2[0][0]$_DFF_P__copy1 on a chain fails)
   XPROP PASS
   Merged 327 copies of 106 registers (320 copies without a reset)

The equivalence proof of the routed netlist then passed after 26 s.

The worst setup and hold paths at sign-off, over both modes and all corners,
are listed below. The three worst setup paths are the raw core reset in scan
shift, which reaches every reset pin through the bypass of the reset
synchronizers and is bounded by one core_clk period. The worst functional
setup paths are listed after them.

=====  ======  ===========  =====================================  ========================================  =============================
Check  Slack   Mode,        Start                                  End                                       Stage or interface
               corner
=====  ======  ===========  =====================================  ========================================  =============================
Setup  0.323   shift, slow  ``core_rst_n``                         ``u_addr_gen.wf_wr_data[72]`` RESET_B     core reset port, recovery
Setup  0.324   shift, slow  ``core_rst_n``                         ``u_addr_gen.wf_wr_data[50]`` RESET_B     core reset port, recovery
Setup  0.325   shift, slow  ``core_rst_n``                         ``u_addr_gen.wf_wr_data[70]`` RESET_B     core reset port, recovery
Setup  0.703   func, slow   ``u_evidence.row_phys[4]``             ``u_evidence.queue_word[1][51]`` D        evidence row update, queue
Setup  0.737   func, slow   ``u_evidence.cell_index[1]``           ``u_evidence.c1_old[0]`` D                evidence row update, collect
Setup  0.742   func, slow   ``u_evidence.cell_index[1]``           ``u_evidence.c1_old[3]`` D                evidence row update, collect
Hold   0.056   both, fast   ``u_evidence.g_grid[2].u_grid.rdata``  ``u_evidence.g_grid[2].u_grid.rdata``     evidence grid read data,
                            ``[63]``                               ``[60]`` SCD                              scan path
Hold   0.091   both, fast   ``u_evidence.g_grid[1].u_grid.rdata``  ``u_evidence.queue_word[1][54]`` SCD      evidence read data to queue,
                            ``[54]``                                                                         scan path
Hold   0.103   func, fast   ``lane[3].u_lane.overlap_r2``          ``lane[3].u_lane.overlap_r1`` SCD         lane 3 stage R1 to R2,
                                                                                                             scan path
=====  ======  ===========  =====================================  ========================================  =============================

The figures are compared with run route-7 in the following table.

=====================================  ==================  ==================
Figure                                 route-7             route-9
=====================================  ==================  ==================
Scan flops on a chain                  14,435 of 14,762    14,762 of 14,762
Core_clk chain lengths                 896 or 897          916 or 917
Setup, worst, sign-off                 0.745 ns (func)     0.323 ns (shift)
Setup, functional, slow, sign-off      0.745 ns            0.703 ns
Hold, fast, sign-off                   0.056 ns            0.056 ns
Worst load                             54.74 of 64 fF      61.33 of 64 fF
Largest clock slew at a register       not recorded        62 ps
Stage spread, routed                   0.975 ns            0.885 ns
Widest span register                   28 sinks            25 sinks
Setup, slow, 15% more wire C (flow)    0.016 ns            0.008 ns
Cell area, sign-off                    1,880,540 um2       1,882,070 um2
Wire length                            5.924 m             5.949 m
Power, workload, typical               95.70 mW            96.42 mW
Static IR drop, VDD and VSS            0.13%, 0.09%        0.10%, 0.08%
Coverage, lines and branches           98.6%, 97.8%        98.6%, 97.8%
Mutants, all and control               90%, 100%           90%, 100%
Die area                               4,700,312 um2       4,700,312 um2
=====================================  ==================  ==================

The worst setup figure moved from the functional mode to the raw reset in
scan shift, which had 0.80 ns in run route-7 and depends on how the reset
tree is buffered after the bypass. It is a bound of one core_clk period on a
path that scan shift holds still, and it is met. The fill figure of run
route-7 was measured later on its layout by ``make fill-exposure``.

3. Open points
==============

The block carries
no metal fill (run density-2), and the fill's capacitance is an estimate.
Sign-off's rtl check rests 111 of its 49,002 compare points on 20,000 random
cycles. The project's proof covers the routed netlist from its first clock
edge, not the power-up state of the copies.
