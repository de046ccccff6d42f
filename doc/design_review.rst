.. ===========================================================================
.. design_review.rst
.. Findings of the plan review and their fixes
.. ===========================================================================

##########################
Hepatica-BEV Design Review
##########################

1 Plan review
=============

The plan of the block was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only the faults they could show. The
plan was then fixed, and no requirement was eased. The fixes are part of the
Hepatica-BEV Specification.

Each finding is listed below with its failing case, its severity, the fix and
the test or run that covers it. A cover that can only run on a routed database
is marked pending.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Node (20, 8) has slot A on camera 0 (u = 1900) and node (21, 8) on
       camera 1 (u = 100). The patch takes camera 0 from its top-left node but
       interpolates u from all four corners, so sample 2x = 984 asks camera 0
       for column 1000 instead of about 1950. All patches on a camera boundary
       are wrong.
     - serious
     - Each node carries two coordinate pairs tagged with their cameras, and
       each corner uses the pair of the slot's camera. A corner without a
       match sets the table error and the cell is filled.
     - model unit test, workload and random (camera changes in T_MAIN),
       tblerr_ahb
   * - R2
     - A blend ramp from 32 to 0 across one node span gives weights of 23 and
       22 to two samples of one cell. Weights per sample need 112 to 113 bits
       a FIFO entry against the 96 bits of three 256x32 macros.
     - serious
     - One blend weight per cell, interpolated at sample 0. The entry is 94
       bits at 4 lanes, and 96 with the phase of the beat.
     - model unit test, gains (later frames blend across the ramps)
   * - R3
     - With ready always high and L = 256, beats 0 to 255 fill the FIFO. The
       credit of beat 0, returned at edge 256, reaches the request register
       for edge 257, so one bubble falls every 257 cycles (127.0 against 127.5
       M cells/s).
     - serious
     - Row n mod 256 is reused by beat n + 256, whose handshake edge is the
       last edge at which beat n may return, so there is no credit stall. The
       outstanding count flags late and unexpected returns.
     - lat256, lat1
   * - R4
     - The north row ends at x = 2433 um while a column of 784.5 um macros at
       the east edge starts at x = 1796 um. 638 um of the third remap macro's
       pin edge faces the column's top across a 40 um gap, with no room for
       capture flops or nets, and the AHB corner is boxed in.
     - serious
     - The column's top stays at least 150 um below the north row, and the
       east pins move below the column.
     - floorplan check, placement run (congestion map)
   * - R5
     - At the kit's slow delays a stage with an 11-bit subtraction, partial
       products and three compression levels takes about 4.4 ns, and a stage
       with only a 16-bit final add about 2.3 ns. The spread is 2.1 ns before
       routing, against 1.96 ns.
     - serious
     - Each multiply is one compression tree with its rounding constant
       folded in and no subtraction, split at the level that balances the two
       stages. Cut points come from the first synthesis, with a target spread
       of 1.5 ns.
     - placement run; routing run route-9 (spread 0.885 ns)
   * - R6
     - Three lanes were refused although the range is 2 to 4, yet 3 lanes
       (about 88,000 cells, 95.6 M cells/s) is the natural step down if 4 lanes
       do not fit.
     - serious
     - Samples are issued in order and each beat takes the next LANES samples.
       The reduction carries a partial sum across beats.
     - model unit test (cases lanes3 and lanes2), extra testbench runs at
       LANES = 3 and 2
   * - R7
     - After power-up the first band update reads macros that nothing has
       written, so ``ev_data`` is unknown. After a core reset in mid-frame the
       old contents stay while the base offsets return to zero.
     - serious
     - A 64-bit ``row_valid`` register, cleared by the core reset, makes each
       row read as zero until its first update.
     - core_reset, both_resets
   * - R8
     - ``hresetn`` rises between hclk edges e0 and e1. A reset synchronizer
       keeps the slave in reset until after e2, so a NONSEQ sampled at e2
       completes with OKAY at e3 while its write is dropped.
     - serious
     - ``hresetn`` is released synchronously by the fabric and resets the
       slave directly, timed as an hclk input.
     - fabric_reset
   * - R9
     - A request at cycle 0 with L = 200, then a core reset of 160 ns and a new
       request near cycle 60. The stale return at cycle 200 is paired with the
       new request's weights without any error.
     - serious
     - After core reset release, requests are held off and returns dropped
       for 256 cycles.
     - core_reset (the fetch engine model keeps returning)
   * - R10
     - The first-row read of band 0 returns the previous frame's last band,
       which the flush has already applied.
     - minor
     - Band 0 discards that read.
     - evidence
   * - R11
     - Flat synthesis merges the per-lane copies of the gains, blend enable
       and stage valids.
     - minor
     - Synthesis keeps the copies.
     - routing run route-9 (fanout report, widest span register 25 sinks)
   * - R12
     - The two-port macro's read access of 5.25 ns holds only at the lightest
       load, and realistic loads give 5.3 to 5.4 ns.
     - minor
     - The specification states the range.
     - placement run (timing of the head register)
   * - R13
     - Scan shift drives random enables into the macros and trips the wrapper
       assertion.
     - minor
     - The wrappers hold the memory enables low while ``scan_en`` is high.
     - scan shift simulation of the stitched netlist
   * - R14
     - A core reset during an AHB table write leaves the response and the word
       undetermined.
     - minor
     - The Hepatica-BEV Interface states the response and that the word is
       undefined.
     - xfer_reset (core reset in each hclk cycle of a table write)

2 Second review
===============

A second review of the plan found two more faults, which are fixed in the
Hepatica-BEV Specification and in the model. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The lane filter took the edge of every fill area for a lane marking.
       Take road luma 300 and fill luma 0 from an even column X0 on. At
       x = X0 - 3, S(x) = S(x - 4) = 1200 and S(x + 4) = 0 give a response of
       150, and x = X0 - 4 gives 113. Over the 16 rows of a band that is an
       observation of 33 a frame, and with a decay of 240/256 the cell
       saturates at 255. The result is a permanent false line along the
       truck.
     - serious
     - The response is forced to zero when any cell from x - 5 to x + 6 is a
       fill cell.
     - model unit test, workload, random and evidence (T_MAIN has a fill
       region)
   * - S2
     - Gain sums kept per slot mix the two cameras when the primary camera
       changes inside an overlap. Take a seam in the front and left overlap,
       with slot A on the front camera and B on the left on one side, the
       reverse on the other, N samples on each side, front luma 400 and left
       luma 500. Both slot sums are 900N, the ratio is 1 and blending is
       enabled, although the cameras differ by 25% and the ratio should be
       1.25.
     - serious
     - The sums are kept per camera pair and per camera, not per slot.
     - model unit test, gains (T_MAIN has both slot orders in one overlap)

3 Implementation findings
=========================

The cases below were found while the block was implemented and closed. Each
is listed with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - I1
     - The 327 register copies that the layout adds for fanout shared their
       original's scan input and were on no chain. A stuck-at fault on a
       copy's data input, or in logic that only a copy captures, could not
       be observed, and a tester's pattern tools would have to model each
       copy as a flop without scan.
     - serious
     - The chains are stitched again by place after cloning, over every scan
       flop with the copies included.
     - scan shift simulation of the routed netlist (``make scan-sim``), and
       its failing case with one copy taken off its chain (``make
       test-scan-sim``)
   * - I2
     - In run route-5 sign-off read setup on a wire-heavy path into an
       evidence SRAM 0.72 ns later than the flow, because the flow extracted
       every via at a thousandth of its resistance.
     - serious
     - The via resistances of the technology LEF are put back after the
       platform's RC script, and the repair margins are derived from the
       measured difference of flow and sign-off.
     - correlation of the ten worst setup and hold endpoints (``make
       correlation``), table in the Hepatica-BEV Specification, section 18
   * - I3
     - The block carries no metal fill, and the chip's fill step will add
       wire capacitance that the block's timing does not include. A
       wire-heavy path that meets timing without fill can fail with it.
     - moderate
     - The routed repair keeps setup margin for the estimated fill
       capacitance, and the figures are given to the chip team.
     - timing with the wire capacitance raised by 10% and 15% at both
       corners (``make fill-exposure``), in the Hepatica-BEV Integration
       Notes, section 10
   * - I4
     - Views handed to the chip that differ from the signed-off layout give
       the chip wrong timing or pins without any check failing.
     - serious
     - The LEF, the Liberty models and the constraints of both modes are
       committed in ``views/`` and rebuilt with the layout.
     - sign-off's rebuilt check, which holds each committed view equal to
       the one built in the same run

4 Change 1.1 review
===================

The change of release 1.1, the error interrupt, was reviewed in the same way
by one reviewer, given only the requirements and the plan's section on the
change. The findings are listed below, and the minor ones follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The fetch engine stops returning after beat n. From beat n + 256 every
       issued beat finds 256 beats outstanding, so LATE is set again in the
       cycle in which the handler's clear executes, the error level never
       falls, and the handler is entered again for the rest of the frame
       (up to 6.2 ms at 4 lanes). A bad table patch sets TABLE again at each
       of its cells.
     - serious
     - The interface specification states that a persistent cause sets its
       bit again at once, and that the handler clears the error enable until
       the cause is gone (a core reset for LATE, a table rewrite in IDLE for
       TABLE).
     - the bench's persistent-LATE case: returns stopped, ``ERRORS``
       cleared, ``irq`` still high, enable cleared, ``irq`` low
   * - E2
     - The ``irq`` register and the read-data bits of the new address change
       function. Copying the new synthesis's cones and sweeping the old gates
       removes start cells, and a changed gate moved into a free site is a
       moved start cell, so the frozen placement check fails.
     - serious
     - The ECO is additive: new gates in front of the changed D pins, every
       start cell kept in place and in use, and goals on the cells added,
       removed and moved.
     - the ECO's sign-off run: the frozen check and its figures cells_added,
       cells_removed, cells_moved and nets_rerouted
   * - E3
     - A release 1.0 driver writes all ones to ``IRQ_ENABLE`` and clears only
       ``IRQ_STATUS[0]``. New bits in those registers would raise ``irq`` at
       the first error, which that driver never clears.
     - serious
     - The enable and the pending level stand in a new register at 0x3038,
       unmapped in release 1.0. ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their
       fields, and the bench's unmapped-address check moves off 0x3038 in the
       change's patch.
     - the release 1.0 register checks on the release 1.1 RTL and netlist,
       with only the unmapped-address list changed, and the checks of the
       new register

The minor findings were taken into the plan and the interface specification:
the new flops' clock, reset and scan-enable pins join a driver with a free
load under the fanout limit of 8, or a new buffer listed as an exception; the
rerouted-nets goal is set from a trial ECO, since the router also moves
neighbouring wires; PENDING reads 0 in the first hclk cycle after
``hresetn`` rises, and the specification says for how long; the definition of
``irq`` and the rule that a read after its rise finds ``STATUS`` in IDLE are
restated for the error interrupt; the synchronized ``hresetn`` does not clear
``error_pending``, which is a level.

5 Change 1.2 review
===================

Release 1.2, the 140 MHz grade of release 1.1, was reviewed in the same way
by one reviewer, given the requirements and the plan with its section on the
grade. The span, the port paths, the macro reads, the throughput figure
(24,576 cells over 24,575 cycles of 7.14 ns, 140.06 M cells/s), the reset
lengths and the static drop were found to hold at 7.14 ns. The findings are
listed below, and the minor ones follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The 7.84 ns period is a literal in seven lines of the functional and
       shift constraints, and the grade needs other layout settings too.
       Editing the files that release 1.0 is built from, with defaults meant
       to keep its behaviour, lets one default that evaluates differently
       move release 1.0's database, and with it release 1.1's frozen check,
       its goals and the rebuilt views.
     - serious
     - The grade has its own constraint files, its own settings file and its
       own copies of the layout scripts that it changes, in ``grade140/``,
       laid over a copy of the sources in its own build folder
       (``make g140-source``). The files that release 1.0's database is built
       from stay as at the release commit.
     - ``make check-release-1.0`` in the landing check, which compares the 49
       files with their sums at commit 7a167e2 and is seen to fail on a
       changed file (``make test-check-release-1.0``); the release run's
       rebuilt checks on the views of 1.0 and 1.1 and release 1.1's frozen
       check
   * - G2
     - The fixed outline leaves no room under the 66% starting utilization:
       release 1.0 started at 65.95%, and upsizing at a 9% shorter period
       takes more than the 2,300 um2 left.
     - serious
     - The outline of release 1.0 binds (the locked die-area goal); the
       starting utilization is reported beside 66% as a figure, and
       routability in the outline is the ceiling.
     - the grade's floorplan record in ``runs/g140-1.rst`` and
       ``runs/g140-2.rst``: starting utilization 66.01%, the global route's
       overflow against real tracks (none) and the router's DRC count
   * - G3
     - A second full-size flow with its checks roughly doubles the landing
       check, which already took 34 minutes.
     - serious
     - The grade's flow runs beside release 1.0's, each in its own build
       folder at its own thread count (8 and 6), and the grade's checks run
       beside release 1.0's; the README states what the landing check leaves
       to ``make signoff``.
     - the landing check's time, recorded in the README

The minor findings were taken into the plan: the cell ceiling of 220,000
stays as the locked limit; the raw reset's bound runs from the port and pays
the uncertainty and the recovery time, so the reset trees behind the
synchronizers get a tighter aim (3.9 ns in place of 4.6 ns); with 15% more
wire capacitance the worst evidence path needs about 0.69 ns, and the gain
estimator's paths keep only 0.09 to 0.18 ns at 7.14 ns before fill, so both
are read in the grade's runs and the repair for fill keeps a margin of its
own.

6 Change 1.3 review
===================

Release 1.3, the two-lane derivative, was reviewed in the same way by one
reviewer, given the requirements and the plan with its section on the
derivative. The macro and cell areas, the fit of the proposed arrangement
with its halos, gaps and channels, the 828 pins (579 on the west edge), the
two-macro weights FIFO with its bypass at L = 1 and its 256 rows, the
blanking time of 4.33 ms, the 9-cycle span, the overlap sums, scan, power
and IR were found to hold. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - Release 1.0's flow at 8 threads and the grade's at 6 take 14 of the
       15 cores of the landing check. A third flow either runs beside them,
       20 threads on 15 cores, or after them, about 41 minutes, and three
       routers and sign-off runs share 48 GB where one sign-off process was
       already killed at 11 GB. Release 1.0's thread count can't change,
       since release 1.1 starts from its database.
     - serious
     - The derivative's flow takes the grade's place in the landing check,
       beside release 1.0's, at 6 threads. The grade's files and those it
       shares with releases 1.0 and 1.1 are held by the comparisons with the
       release commits, and ``make signoff`` rebuilds the grade.
     - the landing check's time and peak memory, recorded in the README;
       the grade's rebuilt and record checks in the release run
   * - L2
     - At four lanes every beat is a whole cell, so no run has had a cell
       with one beat registered and the other in flight. A core reset
       between a cell's two beats, with a fault that leaves the beat phase
       set, pairs the first return after the hold-off with the wrong cell,
       and every later cell sums samples of two cells. The locked bench
       can't reach that state.
     - serious
     - The derivative's bench patch adds cases and checks for the two-lane
       states (a core reset between a cell's two beats, a long gap between a
       cell's two returns, a late return in that gap) inside the existing
       runs. Latency stays timed from the beat that holds a cell's last
       sample, beat (4c + 3) / LANES.
     - those cases in the derivative's bench (``l2/tb.patch``), and the
       mutants of the two-lane RTL in the derivative's sign-off
   * - L3
     - Release 1.1 is built from release 1.0's database by its ECO stage,
       with the patches of ``eco/`` and its own sign-off configuration. The
       derivative starts from the same patches, so an edit of an ``eco/``
       patch for the derivative would change release 1.1 and pass the
       comparison of release 1.0's files.
     - minor
     - Release 1.1's files (the patches of ``eco/``, its ECO stage, its
       sign-off configuration and its views) are a third compared set,
       beside release 1.0's and release 1.2's.
     - ``make check-release-1.1`` in the landing check, seen to fail on a
       changed ``eco/rtl.patch`` (``make test-check-release-1.1``)

7 Change 1.4 review
===================

The plan's change 1.4, the spare-cell base, was reviewed against the
requirements in the same way, and the cluster's cells and area, the grid's
count, release 1.0's outline, pins and macros and the tie-off of every spare
pin were found to hold. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The fill step runs after detailed routing. ``sg13g2_decap_8`` has
       Metal1 across most of its height, so a decap placed there shorts or
       breaks spacing against a Metal1 wire that the router ran over an
       empty site. The landing check stops at detailed routing, so the fault
       would first show in the release run's DRC and LVS, where IHP allows
       no waiver.
     - serious
     - Decoupling cells are inserted after global routing and before
       detailed routing, followed by the global connection. The fill step
       keeps to plain fill cells.
     - the insertion in ``spares/flow/global_route.tcl``, with 0 router
       violations after it (run sp-route-1); DRC and LVS of the base's GDS
       clean in its whole sign-off run (run sp-signoff-1)
   * - S2
     - With clusters kept out of the channels, a capture flop at the east
       end of a 60 um channel of the evidence column is about 790 um from
       the nearest cluster, and the gap above the column, which holds the
       AHB slave and change 1.1's logic, has none. Along x and y the
       distance inside the grid reaches 150 um, not the 110 um of the
       half-diagonal.
     - serious
     - Channels and gaps whose rows hold logic get clusters by a cover rule,
       and every standard cell lies within 150 um along x and y of a whole
       cluster, reported per unit.
     - the cover rule (7 clusters in a channel of the evidence column); the
       spare check's distance per unit, largest 122.7 um (run sp-route-1),
       seen to fail with cluster 001 removed (``make sp-test-check-spares``)
   * - S3
     - Leaves are built with up to 8 sinks and the reset and scan-enable
       buffers are repaired to the same limit, so a spare flop on the
       nearest leaf makes it 9. Change 1.1 redone in metal needs hclk
       leaves and the hclk chain for three flops, a free-running leaf for
       the synchronizer, and the core reset for the error level.
     - serious
     - A fanout limit of 7 for every repair and leaves of 7 sinks, so every
       clock leaf, reset and scan-enable net keeps a free load. A fix joins
       the clock, clock gate, reset and chain of its registers, and the
       spare table names the nearest net of each kind with a free load.
     - the spare table; the spare check's free loads, seen to fail on a
       leaf with 8 sinks (``make sp-test-check-spares``); the first
       metal-only fix on the base, which has not been made yet
   * - S4
     - A cluster has 34 inputs to tie low and 2 high. One tie-low cell
       drives 34 inputs against the fanout limit of 8.
     - minor
     - Five tie-low cells and one tie-high cell a cluster, 21 cells.
     - the spare check's tie-off item (at most 8 inputs a tie cell, 7 found
       at most, run sp-route-1)
   * - S5
     - The base's RTL carries change 1.1's flops, synchronizer and decode,
       so its synthesis differs from release 1.0's. Read literally, the plan
       allowed release 1.0's netlist, which would drop the error interrupt.
     - minor
     - The base's own source is synthesized with release 1.0's settings,
       and its own starting utilization is reported.
     - synthesis of the base's source, 65.91% at the floorplan (run
       sp-synth-1); the equivalence proof of the routed netlist against
       release 1.1's RTL, passed with the spares in
   * - S6
     - Release 1.0 kept +0.008 ns of setup with 15% more wire capacitance,
       and the base is placed afresh with about 3,000 more cells in the
       rows. Any loss above 8 ps leaves negative setup once the chip's fill
       is in.
     - minor
     - Setup with 15% more wire capacitance at the slow corner is a target
       of the base at zero or better, and the grade's fill margin is carried
       over.
     - ``FILL_SETUP_MARGIN`` of 0.10 ns; the base's fill exposure, +0.090 ns
       at 15% (run sp-route-1, ``make sp-fill-exposure``)
   * - S7
     - With the base in the derivative's place in the landing check,
       neither release 1.2 nor 1.3 is built there, and the Makefile gains a
       fifth configuration outside every compared set. An edit that changes
       the commands of either build would first show in the release run.
     - minor
     - The landing check compares the commands that make would run for the
       builds of releases 1.2 and 1.3 (a dry run) with those at their
       release commits.
     - ``make check-commands-1.2`` and ``check-commands-1.3`` in the
       landing check, seen to fail on a changed recipe (``make
       test-check-commands-1.2`` and ``test-check-commands-1.3``)

8 Change review of the reset crossing
=====================================

The mend of the register handshake, the remap table and LATE was reviewed
against the requirements in the same way, with the changed RTL run in the
simulator at many reset points and clock phases. The LATE flag, the read
data held with the acknowledge, a fabric or core reset alone, both resets
asserted together, four-state behaviour after power-up and the remap macro
pins during a core reset were found to hold. The findings are listed below.
Each was made against the first form of the mend and is fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - Both resets held, ``hresetn`` released first. The fabric side's
       level of the core reset was set to "running" by ``hresetn``, so for
       two edges a read crossed into a core still in reset. It ended with
       ERROR after wait states, and at 15 of 450 release points the core
       caught the short request on leaving reset and its late acknowledge
       answered the next read with the wrong register.
     - serious
     - The level synchronizers of the other domain's reset carry no reset
       of their own and follow it through every reset, since both clocks
       run while a reset is held. The slave's asynchronously asserted copy
       of the core reset, which it needs to refuse a transfer at once, is
       cleared by ``core_rst_n`` alone, as before, and read by single
       registers.
     - run release_order (``make sp-race-sim``), which fails with the
       finding put back (``make sp-test-race-sim``)
   * - C2
     - A core reset cleared the frame-done toggle, and that edge could reach
       the fabric side one hclk edge before the synchronized level of the
       core reset masked it, within both paths' bounds. ``IRQ_STATUS[0]``
       was then set without a frame (11 of 60 skew points).
     - serious
     - The toggle carries no core reset. It changes only at a frame done
       and is cleared while the core sees the fabric in reset, so a core
       reset sends no edge. At power-up both resets must be asserted
       together.
     - run done_race (``make sp-race-sim``), which fails with the finding
       put back (``make sp-test-race-sim``)
   * - C3
     - A fabric reset during a core-side write with a second write queued:
       with ``hresetn`` low, ``hreadyout`` is 1, so the queued address phase
       loaded ``x_addr``, which no longer had a reset, while the core could
       still take the command. DECAY took FILL's data (38 of 726 points).
     - serious
     - The address phase is held in registers of its own. The command for
       the core is loaded from them in CORE_DATA, with the write data, and
       ``hresetn`` holds the state in READY.
     - run queued_write (``make sp-race-sim``), which fails with the
       finding put back (``make sp-test-race-sim``)
   * - C4
     - The specification still described the cross-domain resets as
       ``reset_sync`` outputs, and the derivation of the minimum reset length
       had no row for the level synchronizers' latency.
     - minor
     - Sections 11 and 12 describe the levels, and the minimum length is
       derived from the longest chain of each reset (80 ns of 160 ns).
     - the bench's minimum-length reset runs (``core_reset``,
       ``fabric_reset``, ``both_resets``)
   * - C5
     - The interface gave the core's release from the fabric reset at the
       second core_clk edge only, where the input delay of ``hresetn`` can
       make it the third, and a frame-done event in that cycle is lost.
     - minor
     - The interface, section 7.2, gives the second or third edge, and
       loses a frame-done event while the core sees the fabric in reset.
     - text only
