..
   ============================================================================
   mend-1.rst    Mend of LATE, the crossing's reset races and the table
   ============================================================================

==================================================================
Run mend-1: mend of LATE, the reset races and the remap table
==================================================================

1. Faults
=========

Three faults were found in the RTL that releases 1.0 to 1.4 share. LATE was
set only at a request handshake, so a clear after the frame's last request
beat ended it while about 12,000 beats stayed outstanding. The crossing's
data flops carried their own domain's reset, and each domain used the
other's asynchronously asserting ``reset_sync`` output as data in several
flops at once, so a reset near an edge could make the core take a mixed
command or the slave split its state. The remap table's command flops were
reset with the request flop, so a core reset cut into a table write could
write word 0.

The reset-race runs of ``tests/races`` (``make sp-race-sim``) show each
fault on the RTL from before the mend (``make sp-test-race-sim``)::

   [439181.9 ns] CHECK FAILED: LATE lost after the frame's last beat: ERRORS
   reads 00000000 after clear 1 with 9665 beats outstanding, expected 00000002
   [40581.9 ns] CHECK FAILED: hresetn race: write of 00000380 to ODO_SPEED
   with hresetn at +41.8 ns: 0x0000 reads 00000380 (OKAY), expected 4e5a8668
   [832281.9 ns] CHECK FAILED: core reset cut into the write of table word
   600: word 0 reads 0a60863b_00000000, expected 0a60863b4e5a8668

The runs fail there and pass on the mended RTL. Three more runs, written for
the findings of the mend's review (section 2), fail each with its finding
put back alone into the mended RTL. The six runs and their six failing cases
take about 75 s in the simulator.

2. Three forms of the mend
==========================

The first form set LATE by the count, took the resets off the crossing's
data and the table's command, and replaced both cross-domain ``reset_sync``
outputs by ``sync_2ff`` levels reset to "running" by the receiving domain.
A review of it (Hepatica-BEV Design Review, section 8) found three serious
faults in simulation: with ``hresetn`` released first the fabric side took a
core still in reset as running (C1), the core reset's clear of the
frame-done toggle could outrun the level and set ``IRQ_STATUS`` (C2), and a
transfer queued during a fabric reset loaded the unreset ``x_addr`` (C3).

The second form took the reset off the level synchronizers and the toggle,
and loaded the command in CORE_DATA from a copy of the address phase. The
sign-off bench then failed two runs of its own::

   fail run/test=xfer_reset: read of 0x3014 with core reset in cycle 6:
   pending transfer got OKAY, expected ERROR
   fail run/test=core_reset: ERROR_IRQ read during core reset sampled at
   513590.9 ns, not at edge 5 after 513523.9 ns

The fabric side now saw the core reset two or three edges late, so it took
an acknowledge already in its synchronizer and answered with OKAY, and it
served accesses in the reset with wait states. The interface requires the
refusal at the first edge. The third form keeps the asynchronously asserted
``reset_sync`` copy for the slave, but reads it only in two single
registers, ``core_refused`` (the first ERROR cycle of a new core-side access)
and ``core_done`` (the OKAY of an acknowledged one), whose outputs drive
``hresp`` and ``hreadyout`` and which the state follows. A waiting access
returns to ERROR on the synchronized level. The sign-off bench passed all
16 items on it (out folder eco-bench), and so did the race runs.

3. Layouts
==========

The flow's own figures of each form, at the slow corner for setup and the
fast one for hold, are given below. The table's density change applies to
the third form.

=========  ================  ================  ================
Release    First form        Second form       Third form
=========  ================  ================  ================
1.2        +0.333 / +0.108   +0.286 / +0.104   +0.308 / +0.106
1.3        +1.016 / +0.109   +1.011 / +0.105   +1.046 / +0.109
1.4        +0.884 / +0.104   global routing    +0.533 / +0.089
                             failed
=========  ================  ================  ================

With the second form the base's global routing stopped on congestion after
the repair on global routes, with an overflow of 6,820 tracks (the router's
lines are in ``tools/log_excerpts.rst``, section 6). The first route had 931 edges over the adjusted capacity by 3,124 tracks,
all with free tracks, near the evidence column's east channels (against 875
and 2,717 for release 1.4's earlier layout). Repair on the global routes
then found 484 hold endpoints against 206 before, and could not legalize its
cells near their nets, since the rows near the tie cells were full, so the
repaired routes ran long. Four trials on the same clock tree separated the
causes:

=======================================  =============================================
Trial                                    Result
=======================================  =============================================
repaired routes accepted with overflow   setup -5.522 ns on detoured nets, rejected
repaired netlist routed anew             204% of capacity at (1684.8, 1008.0) um
clock tree of 4x, 8x and 16x buffers     471 hold endpoints, setup -3.652 ns
no extra hold margin at the SRAM pins    233 hold endpoints, overflow 6,716: hold
                                         buffers are not the cause
placement density 0.68                   708 edges over by 2,317 tracks before repair,
                                         797 by 1,930 after, all with free tracks
=======================================  =============================================

The base's placement density is 0.68 from now on (``spares/flow/config.mk``).

4. Route check
==============

The route check listed the first stage of the fabric side's level
synchronizer as unconstrained, since its data comes from ``core_rst_n``,
which has no clock::

   Unconstrained: u_core_reset_fabric_sync.sync_stage1_reg$_DFF_PN1_/D

The sign-off command's constrained check passed on the same layout
("timed by set_max_delay alone, with no port budget: core_rst_n"). The route
check now counts such a pin as timed where a bounded path reaches it from an
input port, and prints it::

   Timed by a maximum delay alone: u_core_reset_level_sync.sync_stage1_reg$_DFF_P_/D
   from core_rst_n, slack 5.123 ns

The figure is that of release 1.4. Its test removes the bound and sees the
check fail with the pin named.

5. Not checked
==============

The race runs hold nets at one order of the reset arrivals each, and do not
model a layout's skew. The third form's single registers can go metastable
when the core reset falls within their setup window, and then resolve to
either outcome in the cycle before they are used, which the interface
allows.
