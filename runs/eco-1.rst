..
   ============================================================================
   eco-1.rst    Trial of the release 1.1 ECO
   ============================================================================

==============================================
Run eco-1: trial of the error interrupt ECO
==============================================

1. Purpose
==========

Run eco-1 is the trial of the release 1.1 ECO (``make eco-route eco-final
eco-gds eco-views`` at commit 7f82c17) on the routed database of release 1.0,
which make rebuilt byte for byte from the same commit. It sets the goals of
the ECO's sign-off configuration, and its layout was judged by every check of
the sign-off command but the function checks, which wait for the testbench
of the change.

2. What the ECO touched
=======================

The stage adds 27 gates, four scan flops, one clock leaf buffer and two
fanout buffers, and removes or moves no start cell::

   Cells added: 236              (34 cells and 202 fill cells)
   Cells removed: 241            (fill cells only)
   Scan: u_control.error_pending$_DFF_PP0_ inserted ahead of u_control.gain_iter\[2\]$_DFFE_PP0P_
   Scan: u_ahb.u_error_sync.sync_stage1_reg$_DFF_PN0_ -> u_ahb.u_error_sync.sync_stage2_reg$_DFF_PN0_ inserted ahead of u_ahb.state\[0\]$_DFFE_PN0P_
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO DRT-9862] 46 nets go on from parts of the wires that an incremental global route took off.

The hclk tree had a single free load at its twelve leaves, so the first
attempt stopped with "no net of port:hclk has a free load" for the second
stage of the synchronizer. The three hclk flops now share a new leaf buffer
of the leaves' own kind (``sg13g2_buf_16``) on a branch net with three loads.
Two more faults were found and fixed in the trial before its figures were
taken:

* The outputs of ``u_ahb.state[0]`` and ``u_ahb.state[2]`` had 8 and 6 loads,
  and the new gates took the first to 10, over the fanout limit. The repair
  of the new nets now also covers the start nets that the change touches,
  clock nets aside, and put a buffer on each.
* ``hreadyout`` resets to 1, so its register holds the complement, and the
  first ECO read the register's output as the ready. The sign-off command's
  equiv and rtl checks and the project's proof all failed on ``hresp`` and
  two state bits. The gate now takes the value ahead of the port buffer, and
  all three pass.

The sign-off command's frozen check gave the following figures, which the
goals take (Hepatica-BEV Specification, section 20.2)::

   cells_added 34, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 111
   clock_tree: frozen.except allows 5 changes

Of the 111 rerouted nets, 96 carry a pin of a new cell, and 15 are
neighbours that the router moved.

3. Timing and checks
====================

Sign-off's checks of layout, timing and the decks all passed on the trial
(``--only`` layout, timing, drc, lvs and rebuilt: 18 checks), as did
frozen, equiv, rtl, crossings and structure in a run of their own. The
figures equal those of release 1.0 (run route-9) to the reported digits.

=====================================  ==============  ==============
Figure (sign-off)                      Release 1.0     Trial eco-1
=====================================  ==============  ==============
Setup, worst (raw reset, shift, slow)  +0.323 ns       +0.323 ns
Setup, functional, slow                +0.703 ns       +0.703 ns
Hold, fast                             +0.056 ns       +0.056 ns
Worst load                             61.33 fF        61.33 fF
Clock slew at registers                62 ps           62 ps
Power, workload, typical               96.42 mW        96.46 mW
IR drop VDD, VSS                       0.10%, 0.08%    0.10%, 0.08%
Cells placed                           114,682         114,716
=====================================  ==============  ==============

The worst paths through the changed and the new registers are listed below
(sign-off's timing of the trial).

=====  ======  =====  ========  ==============================================
Mode   Corner  Check  Slack     Path
=====  ======  =====  ========  ==============================================
func   slow    setup  1.747 ns  ``haddr[11]`` to ``u_ahb.state[0]``, through
                                the new address decode
func   fast    hold   0.168 ns  ``u_ahb.done_prev`` to ``u_ahb.hrdata[0]``
                                scan input (unchanged path)
shift  slow    setup  2.400 ns  ``core_rst_n`` to ``u_ahb.hrdata[1]``
func   slow    max    6.019 ns  ``u_control.error_pending`` to
                                ``u_error_sync`` stage 1 (crossing, 7.84 ns)
shift  slow    max    6.019 ns  the same crossing in scan shift
=====  ======  =====  ========  ==============================================

The project's own checks passed on the routed netlist of the trial: the
router's checks (0 markers, no unrouted net), stage balance (0.885 ns),
fanout (25 sinks), the scan shift through all 17 chains (16 of 916 or 917
flops, the hclk chain of 98), the four-state reset simulation after its
patch (0x3038 now reads 0 with OKAY, and 0x303C takes the ERROR), and the
equivalence proof against the patched RTL (30 s). The abstract LEF of 1.1
equals that of 1.0, and the models and constraints differ only in their
figures and in the reference register of the port budgets.

Not checked in this run: the bench, coverage, mutants and gate-level
simulation on the patched testbench, which the whole sign-off run of the ECO
covers.
