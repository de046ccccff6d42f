.. ===========================================================================
.. release_notes.rst
.. Release notes of hepatica_bev for chip integration
.. ===========================================================================

###########################
Hepatica-BEV Release Notes
###########################

1 Releases
==========

Three releases of the block stand in the repository, each a flat hard block
in IHP SG13G2 with release 1.1's function (the error interrupt included),
built from the code of commit adc3c84. Each is signed off with the release
bars: the whole sign-off run of each ended with SIGNOFF PASS in run
mend-release-1. Their figures are given in the README.

=======  ====================  ==============================================  ==============
Release  Macro                 Content                                         Views
=======  ====================  ==============================================  ==============
1.4      ``hepatica_bev``      127.5 MHz, four lanes, eleven SRAMs, spare      ``views/1.4``
                               cells for metal-only fixes
1.2      ``hepatica_bev``      140 MHz grade (7.14 ns), four lanes, eleven     ``views/1.2``
                               SRAMs
1.3      ``hepatica_bev_l2``   127.5 MHz, two lanes (63.75 M cells/s), ten     ``views/1.3``
                               SRAMs, an outline of its own
=======  ====================  ==============================================  ==============

Releases 1.2 and 1.4 share release 1.0's outline of 2467.20 x 1905.12 um and
its 1,404 pins at the same positions (``views/hepatica_bev.lef``), so a chip
takes either without a change to its floorplan. A chip takes the views of
one release only.

Releases 1.0 (commit 7a167e2) and 1.1 (commit c5cac25, an ECO on release
1.0's routed database) are withdrawn, because they carry the faults of
section 2. Release 1.4 takes their place in the same outline and pins. It has
release 1.1's registers, and with ``ERROR_IRQ`` at its reset value of 0 it
behaves at the ports as release 1.0, so a driver for release 1.0 runs
unchanged. Their sign-off configurations, ECO stage and flow settings stay in
the repository and run at commit 9aa5a09.

2 Mend of LATE and of the reset races
=====================================

Every view set taken before commit adc3c84 carries three faults, and the
views of releases 1.2 to 1.4 must be taken again.

* After the frame's last request beat, a clear of ``ERRORS`` ended LATE
  while the returns had stopped, so PENDING fell and ``irq`` dropped although
  the cause persisted (releases 1.1 to 1.4).
* A reset of one clock domain near an edge could make a core-side access take
  effect in part, such as a register write with a mixed address or data, or
  split the AHB slave's state so that an access ended OKAY without being done
  (all releases).
* A core reset cut into a table write could write another table word, such as
  node 0's coordinates (all releases).

The mended block sets LATE in every cycle in which more than 256 beats are
outstanding. The crossing's command and read data carry no reset, each
domain takes the other's reset as a synchronized level, and the remap
table's command flops carry no reset. The Hepatica-BEV Specification,
sections 11 and 12, describes the structure. At the ports:

* LATE stays set, and PENDING and ``irq`` stay high, after every clear while
  more than 256 beats are outstanding, until the core reset
  (Hepatica-BEV Interface, section 5.2).
* The core sees a fabric reset from the third or fourth core_clk edge after
  ``hresetn`` falls until the second or third after it rises, and a
  frame-done event in that time is lost (section 7.2).
* Both resets must be asserted together at power-up (section 7.3).

No port, register, pin, mode or timing budget changes. The checks that hold
the mend are the reset-race runs of ``tests/races`` (``make sp-race-sim``),
which fail on the RTL from before it (``make sp-test-race-sim``), and the
sign-off bench.

3 Release 1.4: the spare-cell base
==================================

Release 1.4 is release 1.1's function implemented from synthesis at
127.5 MHz in release 1.0's outline, with its pins and macro places, and with
spare cells in the rows so that later functional fixes can be made on its
routed database in the metal and via layers alone (Hepatica-BEV Integration
Notes, section 13).

3.1 Design
----------

The base carries 148 clusters of 21 spare cells (two scan flops with reset,
a multiplexer, two each of NAND2, NOR2 and inverter, one each of AND2, OR2,
XOR2, AOI21, OAI21 and a 4x buffer, five tie-low and one tie-high cells), on
a grid of 150 um over the rows and in the channels and gaps that need them.
Every spare input is tied by its cluster's tie cells, no spare output is
connected, and the spare flops are on no scan chain, clock tree or reset
tree. Every clock leaf, reset and scan-enable net drives 7 sinks at most, so
a spare flop can join any of them within the kit's fanout limit of 8.
Decoupling cells fill half of the free row area, inserted before detailed
routing. The core reset synchronizer stands halfway between the
``core_rst_n`` pin and the centre of the registers that it resets. The
Hepatica-BEV Specification, section 23, derives the cluster, the grid, the
free loads and the decoupling.

3.2 Views
---------

The views are committed in ``views/1.4`` and rebuilt by ``make sp-views``:
the abstract, Liberty models at the slow and fast corners, the constraints of
both modes, and the spare table (``hepatica_bev_spares.tsv``, written by
``make sp-spare-table``), which lists every spare with its place and, for
each cluster, the nearest net of each kind with a free load and its distance.
GDS, netlist and SPEF are built by make.

3.3 How it is built
-------------------

The base's own files stand in ``spares/`` (``spares/README.rst``): its
settings file, its copies of the setup, placement, scan, global-route and
routed ECO scripts, its spare, reset and decoupling scripts, its checks and
their tests, and its patches of the design file and of the scan check.
``make sp-source`` lays them over a copy of the project's sources with the
patches of ``eco/`` in ``build/hepatica_bev_spares/source``, and ``make
sp-TARGET`` runs any target there. The landing check builds it through
detailed routing with all of its checks.

4 Release 1.2: the 140 MHz grade
================================

Release 1.2 is release 1.1's function implemented from synthesis with
core_clk at 7.14 ns (140.06 MHz), in release 1.0's outline with its pins. It
gives 140.06 M cells/s at 9 cycles (64.3 ns) of latency. The port budgets stay
in ns, and the bound on the crossings and the raw core reset becomes 7.14 ns.
The Hepatica-BEV Integration Notes, section 11, say what a chip changes to
take the grade. Its own constraints, settings file, copies of the stage-balance
check and of the routed ECO stage, and a patch of the design file stand in
``grade140/``, laid over a copy of the sources by ``make g140-source``. Its
views are committed in ``views/1.2``, with 16 core_clk chains and the hclk
chain.

5 Release 1.3: the two-lane derivative
======================================

Release 1.3 is the macro ``hepatica_bev_l2``: release 1.1's function at two
lanes, at 127.5 MHz (63.75 M cells/s), in an outline of its own of
2241.12 x 1731.24 um with ten SRAM macros. The fetch engine port is half as
wide (``fe_req_data`` 96 bits, ``fe_ret_data`` 480), each beat carries two
samples of one cell, and the BEV stream gives a cell every second cycle with
the latency of 9 cycles timed from a cell's second return beat
(Hepatica-BEV Interface, section 9). The weights FIFO holds a beat's side
information in two 32-bit macros, and the third remap macro sits on a
mirrored shelf under the north row (Hepatica-BEV Specification, section 22).
The RTL at four lanes is proved equal to release 1.1's (``make
l2-rtl-equiv``). Its own top, patches, constraints, settings and script
copies stand in ``l2/``, laid over a copy of the sources by ``make
l2-source``. Its views are committed in ``views/1.3``, and the Hepatica-BEV
Integration Notes, section 12, say what a chip changes to take it.

6 Open points
=============

The following points are open for the three releases.

* No block carries metal fill. Every metal layer lies below the kit's minimum
  density, and the chip's fill step must fill over the blocks. Each is timed
  with 15% more wire capacitance as an estimate of the fill, not as a figure
  of the kit's fill.
* The static IR drop was computed with the grid fed over every TopMetal2
  strap, not at the chip's bump positions.
* The timing models leave out path exceptions that name a ``-through`` or
  ``-to`` point, so they may be slightly tighter than the blocks.
* The project's equivalence proof covers the routed netlists from the first
  clock edge, not the power-up state of the register copies, and sign-off's
  rtl check rests some compare points on random simulation.
* The scan tests cover shift only. No capture patterns have been generated.
* Mutants survive in the default draw of the mutation check and are reasoned
  unobservable, not proved; on the base mutants 3 and 19 stay undecided by
  the equivalence proof (``make mutant-equiv``, which fails while they do).
* The reset-race runs hold nets inside the block at one order of the reset
  arrivals each and do not model a layout's skew. The slave's two registers
  that read the asynchronous core reset can go metastable when it falls
  within their setup window, and then resolve to either outcome.
* No metal-only fix has been made on the base yet, so the spare table and the
  free loads have not served a real change.
* The sign-off command's equiv check gave different answers on the same
  layouts in different runs. It failed on releases 1.2 and 1.4 in run
  mend-signoff-1 and on release 1.3 in the record run of run
  mend-release-1, and passed on all three in the release runs of run
  mend-release-1. A later run may fail it again; the project's own proofs
  (``make sp-equiv``, ``g140-equiv``, ``l2-equiv``) prove each routed
  netlist equal to the RTL.
* The landing check builds release 1.4 only. Releases 1.2 and 1.3 are held by
  the comparison of their files and build commands with commit adc3c84, and
  built and signed off by ``make signoff``.
