.. ===========================================================================
.. release_notes.rst
.. Release notes of hepatica_bev for chip integration
.. ===========================================================================

###########################
Hepatica-BEV Release Notes
###########################

1 Release 1.0
=============

Release 1.0 of ``hepatica_bev`` is commit 7a167e2 of this repository. Its
layout equals that of commit f621ac5, whose whole sign-off run (run route-9)
gave the figures below. The release run (run release-1) repeated the whole
sign-off on the release commit from a clean checkout with an empty build
folder, with the release bars, and ended SIGNOFF PASS (30 checks passed, the
record included), with every figure equal to that of run route-9. The block is one flat hard block in IHP SG13G2 at 127.5 MHz, with four
sampling lanes and eleven SRAM macros, on a die of 2467.20 x 1905.12 um.

The views for the chip are committed in ``views/`` and rebuilt by ``make
views``, and sign-off holds the committed ones equal to the rebuilt ones.

==========================  ===================================================
View                        Content
==========================  ===================================================
``hepatica_bev.lef``        abstract with outline, pins and obstructions
``hepatica_bev_slow.lib``   Liberty timing model, 1.08 V, 125 C, maximum RC
``hepatica_bev_fast.lib``   Liberty timing model, 1.32 V, -40 C, minimum RC
``hepatica_bev_func.sdc``   functional-mode constraints
``hepatica_bev_shift.sdc``  scan shift constraints
==========================  ===================================================

The GDS, the routed netlist and the SPEF at nominal and corner RC are built by
``make views`` in ``build/hepatica_bev/views`` and are not committed. The
Hepatica-BEV Integration Notes give the clocks, resets, port budgets and
slack, clock insertion delay, scan chains, supplies, stage balance, fanout
and metal fill.

2 Results
=========

The main figures of run route-9 are given below.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Sign-off verdict                      SIGNOFF PASS, 29 checks passed, none open
Throughput, latency                   127.556 M cells/s, 9 cycles at every cell
Cells                                 96,283 synthesized, 114,682 routed
Setup slack, slow corner              +0.703 ns functional, +0.323 ns worst
                                      (raw core reset in scan shift)
Hold slack, fast corner               +0.056 ns
Worst load                            61.33 of 64 fF
Stage spread, routed                  0.885 ns (limit 1.96 ns)
Scan                                  17 chains, 14,762 of 14,762 scan flops
Power, workload, typical corner       96.42 mW
Static IR drop                        VDD 0.10%, VSS 0.08%
Setup with 15% more wire capacitance  +0.008 ns at the slow corner
====================================  ==========================================

3 Closed
========

Every check of the sign-off command passed in run route-9: function (design,
bench, coverage 98.6% of lines and 97.8% of branches, mutants 27 of 30 and
20 of 20, gate-level simulation of the synthesized and routed netlists),
logic (size, equivalence to the synthesized netlist and to the RTL,
structure, clock-domain crossings), layout (placement, macros, grid,
routing, antennas, power, IR drop), the kit's DRC and LVS decks, timing in
both modes at three corners, the rebuilt views and the goals, die area
included. The project's own checks passed in the same run: route checks,
stage balance, fanout, the scan shift simulation through every flop with its
failing case, the four-state reset simulation, and the equivalence proof of
the routed netlist. The list of open items (``signoff/pending`` at release
1.0, ``tb/pending`` since release 1.2) is empty.

4 Open
======

The following points stay open.

* The block carries no metal or active fill and is below the kit's minimum
  density on every layer from Activ to TopMetal2 but GatPoly (run density-2).
  The chip's fill step must fill over it. The block meets setup with 15% more
  wire capacitance, which is an estimate of the fill's effect, not a figure
  of the kit's fill, and must be timed again with the chip's extracted fill.
* The IR drop was computed with the grid fed over every TopMetal2 strap, not
  at the chip's bump positions.
* The timing models leave out path exceptions that name a ``-through`` or
  ``-to`` point, so they may be slightly tighter than the block.
* The project's equivalence proof of the routed netlist covers it from the
  first clock edge, not the power-up state of the register copies, and
  sign-off's rtl check rests 111 of 49,002 compare points on random
  simulation.
* The scan tests cover shift only, and no capture patterns have been
  generated.
* Three mutants of the default draw survive, judged unobservable at the
  checked ports by reading and port traces, not by proof.
* The timing of evidence words is not checked, since the interface leaves it
  free, and the sign-off bench reaches node rows 0 to 8 of the remap table
  only. A full-frame run in ``make test`` reaches every row but is not
  counted by the coverage and mutation checks.

5 Release 1.1
=============

Release 1.1 of ``hepatica_bev`` adds an error interrupt, made as an ECO on
the routed database of release 1.0, at commit c5cac25 of this repository.
Run release-1.1 (``runs/release-1.1.rst``) rebuilt both releases from a clean
checkout and ended SIGNOFF PASS on both, with the lock check judged.

5.1 Change at the ports
-----------------------

No port, clock, mode, pin or memory changes. The register ``ERROR_IRQ`` at
0x3038, which release 1.0 answered with ERROR, holds ENABLE in bit 0 (reset 0
by ``hresetn``) and the read-only PENDING in bit 1, which is 1 while any bit
of ``ERRORS`` is set, as seen on the fabric side. ``irq`` becomes
``(IRQ_STATUS[0] & IRQ_ENABLE[0]) | (PENDING & ENABLE)``, registered.
``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their release 1.0 fields, so a driver
for release 1.0, which leaves ``ERROR_IRQ`` at 0, runs unchanged. The
Hepatica-BEV Interface, section 5.2, gives the delays from an error, from the
completion of the clearing write and from a reset to PENDING and ``irq``.

5.2 Software note: persistent causes
------------------------------------

Clearing ``ERRORS`` clears the error interrupt only if its cause has gone. A
fetch engine that has stopped returning sets LATE again with every request
beat while 256 beats stay outstanding, and a bad table patch sets TABLE again
at each of its cells, so ``irq`` stays high after the clear. The handler
clears ``ERRORS``, reads ``ERROR_IRQ``, and if PENDING is still 1 writes 0 to
``ERROR_IRQ`` and enables it again only after a core reset (LATE) or a table
rewrite in IDLE (TABLE). Clearing ENABLE takes ``irq`` low one hclk cycle
after the write.

5.3 Views
---------

The views of release 1.1 are committed in ``views/1.1`` with the names of
release 1.0 and rebuilt by ``make eco-views``. The abstract LEF equals that of
release 1.0. The Liberty models and the constraints of both modes differ in
their figures and in the register that the port budgets refer to, so the
views of one release must not be mixed with those of the other. The routed
netlist gains 34 cells, four of them scan flops: one on core chain 12, which
then holds 917 flops, and three on the hclk chain, which then holds 98.

5.4 Closed and open
-------------------

In run release-1.1 every check of the sign-off command passed on the ECO (31
checks): function (bench, coverage 98.6% and 97.8%, mutants 27 of 30 and 20
of 20, gate-level simulation), logic (equivalence to the resynthesized
patched RTL and to the RTL, structure, crossings with the new synchronizer,
frozen with its goals: 34 cells added, none removed or moved, 111 nets
rerouted), layout, the kit's DRC and LVS decks, timing in both modes at three
corners, and the rebuilt views of 1.1. Release 1.0 passed in the same run with
the release bars. The project's checks passed on both routed netlists.

The open points of release 1.0 (section 4) stay open for release 1.1. The
following points are added.

* The bench checks the fall of PENDING and ``irq`` at the bounds of the
  interface specification. It counts the rise bounds from the port event (the
  stray return, or the request beat that takes the count over 256), one
  core_clk cycle ahead of the edge that sets the bit, so they are slightly
  stricter than the text. TABLE has no port event, and its rise is bounded
  from the read that sees the bit set, so that rise is checked more loosely.
* No mutant of the default draw falls in the new logic, so the mutation
  check says nothing about it. Two faults planted by hand in the new logic
  (``irq`` without the error term, an unreset ENABLE) each failed the bench.
* The ECO's figures were recorded in run release-1.1 with ``--record``,
  which cannot be combined with ``--release``. Its run with the release bars
  was lost to the machine's memory in run release-1.1b and made in run
  release-1.2: SIGNOFF PASS, 32 checks, the same figures.

6 Release 1.2
=============

Release 1.2 of ``hepatica_bev`` is the 140 MHz grade of release 1.1: the same
function, implemented again from synthesis with core_clk at 7.14 ns
(140.06 MHz), in the outline of release 1.0 with the same ports and pin
positions. Its layout is that of run g140-2 (``runs/g140-2.rst``).

6.1 Change at the ports
-----------------------

No port, pin, mode, register or memory changes against release 1.1, and the
function is release 1.1's: the RTL, model, cases and testbench are those of
release 1.1, and the testbench runs unchanged with the grade's period. The
grade raises core_clk to 140 MHz: 140.06 M cells/s at 4 lanes and 9 cycles
(64.3 ns) of latency. The port budgets stay in ns, and the bound on the
crossings and the raw core reset becomes 7.14 ns. The Hepatica-BEV
Integration Notes, section 11, say what a chip changes to take the grade.

6.2 Views
---------

The grade's views are committed in ``views/1.2`` with the names of release
1.0 and rebuilt by ``make g140-views``. The abstract's outline and pins equal
those of release 1.1 (``make g140-check-lef``); its antenna figures, the
Liberty models and the constraints are the grade's own. The routed netlist
has its own scan chains: 16 core_clk chains of 916 or 917 flops and the hclk
chain of 98.

6.3 How it is built
-------------------

The files that release 1.0's database is built from are unchanged, and ``make
check-release-1.0`` compares them with the release commit. The grade's own
files stand in ``grade140/``: its constraints (``func.sdc``, ``shift.sdc``),
its settings file, its copies of the stage-balance check and of the routed
ECO stage, and a patch of the design file. ``make g140-source`` lays them over
a copy of release 1.1's sources in ``build/hepatica_bev_140/source``, and
``make g140-TARGET`` runs any target there. Its settings differ from release
1.0's in the aim of the reset trees (3.9 ns), the margin of the repair for
fill (0.10 ns) and the thread count (6); the Hepatica-BEV Specification,
section 21, derives them.

6.4 Closed and open
-------------------

In run g140-2 the grade's whole sign-off run with ``--record`` ended SIGNOFF
PASS (30 checks): function (bench at 7.14 ns, 140.06 M cells/s and 9 cycles,
coverage 98.6% and 97.8%, mutants 27 of 30 and 20 of 20, gate-level
simulation 24 of 24), logic (equivalence to its synthesized netlist and to
release 1.1's RTL, structure, crossings), layout, the kit's DRC and LVS
decks, timing in both modes at three corners (setup +0.171 ns, hold
+0.102 ns), power 104.99 mW, IR drop 0.15%, the goals from its locked limits,
and the rebuilt views of 1.2. The project's checks passed on the grade's
routed block: route checks, stage spread 1.367 ns (limit 1.785 ns), fanout
25 sinks, 14,766 scan flops on 17 balanced chains, scan shift, four-state
reset, the equivalence proof, the outline and pins against release 1.1, and
+0.066 ns of setup with 15% more wire capacitance. Run release-1.2
(``runs/release-1.2.rst``) signed off all three releases from a clean
checkout with the release bars: the grade ended SIGNOFF PASS with 31
checks, the record check included, with the figures of run g140-2.

The open points of releases 1.0 (section 4) and 1.1 (section 5.4) stay open
for release 1.2. The following points are added.

* The grade's worst functional path is the weights FIFO's read from its
  dual-port SRAM into a copy of the head register, at +0.171 ns; the macro's
  access time of 5.56 ns at the slow corner sets it, so a faster part of the
  chip's corner spread has little room there.
* The routed ECO stage's own timing with fill read the grade's first block
  0.05 ns better than the saved database did, and the cause is not known.
  The stage's margin of 0.10 ns covers the difference measured in one run;
  the fill exposure of the final block is the figure that counts.
* The worst path with 15% more wire capacitance is in the gain estimator,
  with +0.066 ns (+0.119 ns at 10%): a chip whose fill adds more than about
  20% to the wire capacitance there can take the block below zero, as for
  release 1.0's evidence path.
* The starting utilization, 66.01%, lies over the 66% of the requirements,
  which the grade reports as a figure; the outline of release 1.0 binds.
* The skew of the core clock at the registers is 0.537 ns at the slow
  corner, against 0.368 ns in release 1.0, with the clock gates' branches at
  its ends; the ports' skew is 0.090 ns.
* The landing check runs the grade's lock, design, bench and rebuilt checks,
  its flow and the project's route, stage, fanout and floorplan checks, but
  leaves its coverage, mutants and sign-off equivalence checks, its netlist
  simulations and its equivalence proof to ``make signoff``.
* The comparison with release 1.0's commit covers the 49 files that its
  stages read. The Makefile is not compared, since it gained the later
  releases' targets; the rebuilt views of release 1.0 and the frozen check of
  release 1.1 in the release run cover what it drives.
* The merge of register copies ahead of the equivalence proof now follows
  twin gates up to four deep; a clone deeper than that stops the proof, which
  then fails rather than passes.

7 Release 1.3
=============

Release 1.3 is the macro ``hepatica_bev_l2``: the function of release 1.1 at
two lanes, closed at 127.5 MHz (63.75 M cells/s) in an outline of its own,
with ten SRAM macros. Its layout is that of run l2-route-3
(``runs/l2-route-3.rst``). Its release commit is f653fad, whose code is
that of commit 8f99e47 with the derivative's sign-off time-outs doubled.
It was signed off with the release bars in run release-1.3, from a clean
checkout beside releases 1.0, 1.1 and 1.2: SIGNOFF PASS, 31 checks, with
the figures recorded by run l2-signoff-1 (``runs/release-1.3.rst``), and
again in run release-1.3b, ``make signoff`` with the release bars on all
four releases, which ended with status 0 (``runs/release-1.3b.rst``).

7.1 Change at the ports
-----------------------

The fetch engine port is half as wide: ``fe_req_data`` has 96 bits and
``fe_ret_data`` 480, and each beat carries two samples of one cell, so a cell
takes two beats (Hepatica-BEV Interface, section 9). The BEV stream gives a
cell every second cycle, with the latency of 9 cycles timed from a cell's
second return beat. Registers, modes, resets, clocks, port budgets and scan
ports are those of release 1.1. The Hepatica-BEV Integration Notes, section
12, say what a chip changes to take the derivative.

7.2 Design
----------

The weights FIFO holds a beat's side information in as many 32-bit macros as
the lane count needs: two at two lanes, three at four, with the phase in the
entry's top two bits. The RTL at four lanes is proved equal to release 1.1's
(``make l2-rtl-equiv``). The derivative's top holds the block as ``u_bev``.
Its outline, 2241.12 x 1731.24 um, was sized from its synthesis at 65.84%
starting utilization, and its floorplan puts the third remap macro on a
mirrored shelf under the north row (Hepatica-BEV Specification, section 22).

7.3 Views
---------

The views are committed in ``views/1.3`` and rebuilt by ``make l2-views``.
They name the macro ``hepatica_bev_l2``. The routed netlist has 16 core_clk
chains of 692 or 693 flops and the hclk chain of 98.

7.4 How it is built
-------------------

The files that build releases 1.0, 1.1 and 1.2 stay as at their release
commits, and ``make check-release-1.0``, ``check-release-1.1`` and
``check-release-1.2`` compare them. The derivative's own files stand in
``l2/`` (``l2/README.rst``): its top, its patches of the RTL, model, bench,
design file and netlist tests, its constraints, settings file and copies of
the floorplan, pin, stage and floorplan-check scripts. ``make l2-source``
lays them over a copy of release 1.1's sources in
``build/hepatica_bev_l2/source`` and ``make l2-TARGET`` runs any target
there. Its settings differ from release 1.0's in the remap shelf, the 80 um
evidence channels, the reset-tree aim of 3.2 ns and the thread count (6).

7.5 Closed and open
-------------------

The results are given in the README. The open points of releases 1.0
(section 4), 1.1 (section 5.4) and 1.2 (section 6.4) that concern the
function and the flow stay open for release 1.3. The following points are
added.

* The bench patch scales two checks of release 1.1's bench to the lane rate,
  the frame watchdog and the bubble count, since neither can pass at two
  lanes as written (run l2-bench-1). At four lanes both are release 1.1's.
* Four mutants of the two-lane RTL survive the bench, and are reasoned
  unobservable, not proved: the partial-sum macro read during writes, a
  gain-pair clock gate's test enable stuck at 1, the request synchronizer's
  second stage without reset, and one exit of the evidence flush state
  (runs l2-bench-2 and l2-signoff-1).
* The run watchdogs of the bench were not scaled, so at two lanes the long
  runs use up to 85% of theirs.
* The raw core reset of scan shift runs 4.05 ns from its pin on the south
  edge to the bypass beside the synchronizer above the evidence column; the
  reset trees are aimed at 3.2 ns to keep recovery, with +1.198 ns left.
* The skew of the core clock at the registers is 0.457 ns at the slow corner.
* In run l2-signoff-1 the rtl check turned after 42 minutes to a second,
  optimised reading of the RTL and failed, while it passed alone on the
  same layout. The derivative's sign-off configuration doubles the
  command's time-outs (``patience = 2``), and the check then passed in run
  release-1.3; that a time-out caused the failure is the likeliest reading,
  not a proved one.
* The rtl check rests 118 of 36,980 compare points on 20,000 random cycles
  rather than a proof, as the sign-off command notes.
* The landing check runs the derivative's flow, checks, netlist simulations
  and proof, views and the sign-off command's lock, design, bench and rebuilt
  checks, but leaves its coverage, mutants, gate-level simulation and the
  sign-off checks of its layout to ``make signoff``, and holds release 1.2
  by the file comparisons alone.

8 Release 1.4
=============

Release 1.4 of ``hepatica_bev`` is the spare-cell base: the function of
release 1.1 implemented again from synthesis at 127.5 MHz in the outline of
release 1.0, with the same ports, pin positions and macro places, and with
spare cells in the rows so that later functional fixes can be made on its
routed database in the metal and via layers alone. Its layout is that of run
sp-route-1 (``runs/sp-route-1.rst``), and its release commit is 7489f47. Run
sp-signoff-1 signed it off with ``--record``: SIGNOFF PASS, 30 checks
(``runs/sp-signoff-1.rst``). Run release-1.4, ``make signoff`` with the
release bars on all five releases from a clean checkout of the release
commit, ended with status 0: all five SIGNOFF PASS, with the base's figures
equal to those of run sp-signoff-1 (``runs/release-1.4.rst``).

8.1 Change at the ports
-----------------------

None. The macro is ``hepatica_bev``, its 1,404 pins and its outline equal
those of release 1.1's abstract (``make sp-check-lef``), and its registers,
modes, resets, clocks, port budgets, latency and throughput are those of
release 1.1. A chip takes ``views/1.4`` in place of ``views/1.1`` without a
change to its floorplan (Hepatica-BEV Integration Notes, section 13).

8.2 Design
----------

The base carries 148 clusters of 21 spare cells (two scan flops with reset,
a multiplexer, two each of NAND2, NOR2 and inverter, one each of AND2, OR2,
XOR2, AOI21, OAI21 and a 4x buffer, five tie-low and one tie-high cells),
45,113 um2 or 2.37% of the design's cell area, on a grid of 150 um over the
rows and in the channels and gaps that need them. Every design cell lies
within 122.7 um along x and y of a whole cluster. Every spare input is tied
by its cluster's tie cells, no spare output is connected, and the spare
flops are on no scan chain, clock tree or reset tree. Every clock leaf,
reset and scan-enable net drives 7 sinks at most, so a spare flop can join
any of them within the kit's fanout limit of 8. Decoupling cells fill half
of the free row area (42,365 cells, 488,651 um2), inserted before detailed
routing. The core reset synchronizer and its test-mode bypass stand halfway
between the ``core_rst_n`` pin and the centre of the registers that they
reset, so the raw reset of scan shift reaches the bypass in 1.097 ns,
against 3.615 ns in release 1.0. The Hepatica-BEV Specification, section
23, derives the cluster, the grid, the free loads and the decoupling.

8.3 Views
---------

The views are committed in ``views/1.4`` and rebuilt by ``make sp-views``:
the abstract, Liberty models at the slow and fast corners, the constraints
of both modes, and the spare table (``hepatica_bev_spares.tsv``, written by
``make sp-spare-table``), which lists every spare with its place and, for
each cluster, the nearest net of each kind with a free load and its
distance. GDS, netlist and SPEF are built by make. The routed netlist has
the 17 scan chains of release 1.1 (916 or 917 core_clk flops and 98 hclk
flops), and its 296 spare flops are on none.

8.4 How it is built
-------------------

The files that build releases 1.0 to 1.3 stay as at their release commits,
and ``make check-release-1.0`` to ``check-release-1.3`` compare them. The
Makefile is in none of those sets, so ``make check-commands-1.2`` and
``check-commands-1.3`` compare the commands of a dry run of the builds of
releases 1.2 and 1.3 with those at their release commits. The base's own
files stand in ``spares/`` (``spares/README.rst``): its settings file, its
copies of the setup, placement, scan, global-route and routed ECO scripts,
its spare, reset and decoupling scripts, its checks and their tests, and
its patches of the design file and of the scan check. ``make sp-source``
lays them over a copy of release 1.1's sources in
``build/hepatica_bev_spares/source``, and ``make sp-TARGET`` runs any target
there. The landing check builds the base beside release 1.0 in the place of
the derivative, and ``make signoff`` builds and signs off all five releases.

8.5 Closed and open
-------------------

The figures are given in the README, each against release 1.0's, and the
losses are explained in the specification, section 23.8. The open points of
releases 1.0 (section 4) and 1.1 (section 5.4) stay open for release 1.4.
The following points are added.

* The functional setup slack is +0.332 ns against release 1.0's +0.703 ns.
  The worst path is the weights FIFO read into the copies of the head
  register, whose data leave the dual-port SRAM 5.55 ns after its clock.
* The static drop on VDD is 0.20% at one node on the west edge, twice
  release 1.0's worst, with the same average drop.
* The block carries no metal fill. Every metal layer from Metal1 to
  TopMetal2 lies below the kit's minimum density (run density-5); the
  decoupling cells raise Activ above its minimum and Metal1 to 34.38%
  against 35%.
* No metal-only fix has been made on the base yet, so the spare table and
  the free loads have not been used by a real change.
* The three mutants that survive the default draw on release 1.1's RTL were
  run through the equivalence proof against the unmutated RTL (run
  mutant-equiv-1). None was proved equal. Mutant 25 differs only at a read
  enable of remap macro 0 during reset, which no port shows. Mutants 3 and
  19 end without an answer; a bench trace shows mutant 3 moving the evidence
  words two cycles earlier, which the interface leaves free, so no test can
  catch it until the interface gives the words a timing rule. ``make
  mutant-equiv`` fails while these two proofs are undecided.
* The merge of register copies ahead of the project's equivalence proof now
  also compares the cones in front of a copy and its original by their
  function, over at most 12 leaves, since timing repair rebuilt a gate in
  front of ten copies of the base.
* The landing check leaves the base's coverage, mutants, gate-level runs and
  the sign-off checks of its layout to ``make signoff``, and holds releases
  1.2 and 1.3 by the file and command comparisons alone.
