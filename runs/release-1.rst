..
   ============================================================================
   release-1.rst    Sign-off run of release 1.0
   ============================================================================

=====================================
Run release-1: release 1.0 sign-off
=====================================

1. Purpose
==========

Run release-1 is a whole ``make signoff`` from a clean checkout with an
empty build folder at commit 7a167e2, the release commit, with the release
bars of the sign-off command (``--release``), under which no open item may
pass. The commit carries the layout of run route-9 and the figures that run
recorded in ``runs/signoff.csv``, so the run also shows that the block
rebuilds to the recorded result and that the committed views equal the
rebuilt ones.

2. Results
==========

The verdict of the run, after 31 minutes in all::

   SIGNOFF PASS hepatica_bev: 30 passed; not applicable: lock, frozen, levels, faults

The rebuilt check passed on all five committed views::

   PASS  rebuilt      5 of 5 items passed

and the record check passed on all 18 recorded figures. Every figure of the
run equals that of run route-9 but the simulation time of the RTL bench
(16.8 s against 19.7 s). The project's own checks in the same target passed::

   Route checks: pass
   Stage balance: pass
   Fanout: pass
   14762 of 14762 scan flops on 17 of 17 chains, 327 of them register copies, 14 macro enable pins
   SCAN SHIFT PASS
   scan test: pass (the netlist without lane[0].u_lane.fraction_v_r2[0][0]$_DFF_P__copy1 on a chain fails)
   XPROP PASS
   Merged 327 copies of 106 registers (320 copies without a reset)

and the equivalence proof of the routed netlist passed after 30 s.

``make views`` wrote the stage-balance and fanout reports beside the views.
Their first and last lines read::

   Stage  Ends     Flops  Delay/ns    Slack  Worst path
   S1     R1        1104     4.086    3.514  u_weights.head[44]$_DFF_P__copy2/Q -> ...
   S6     R6         240     4.801    2.799  lane[1].u_lane.product_cut[1][2][1]$_DFF_P_/Q -> ...
   S9     R9          30     4.821    2.779  lane[0].u_lane.r8_sample[20]$_DFF_P_/Q -> ...
   Spread 0.885 ns (limit 1.96 ns, design target 1.50 ns), longest stage 4.821 ns (design target 5.50 ns)
   Stage balance: pass

   Register                                                          Sinks
   u_reduce.bev_sof$_DFF_PP0_                                           25
   u_weights.head\[40\]$_DFF_P__copy1                                   25
   6524 span registers, 327 of them copies; widest 25 sinks, 0 over the limit of 32
   Fanout: pass

The tables of both are in the Hepatica-BEV Integration Notes, section 9. The
integration figures, the fill exposure and the correlation with sign-off
were written again and equal those of run route-9.

3. Open points
==============

The lock check was not applicable in the clean checkout, which lies outside
the working repository where the locked files are found; there it passes.
The open points of release 1.0 are listed in the Hepatica-BEV Release Notes,
section 4.
