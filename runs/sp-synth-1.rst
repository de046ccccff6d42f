..
   ============================================================================
   sp-synth-1.rst    First synthesis and floorplan of the spare-cell base
   ============================================================================

=======================================================
Run sp-synth-1: synthesis and floorplan of the base
=======================================================

1. Synthesis
============

The base's source (release 1.0's RTL with the patches of ``eco/``) was
synthesized at the slow corner with a 7.84 ns clock by the project's
synthesis script and release 1.0's settings, at commit ab3d99a::

   [FLOW-040] 96303 cells, 14439 of them registers, area 2868126.0; the
   clock of 7.84 ns is met with 0.18 ns to spare, by an estimate of the
   layout

The cell count compares with release 1.0's synthesis as follows.

=====================================  ========  =========  =============
Synthesis                              Cells     Registers  Area (um2)
=====================================  ========  =========  =============
Release 1.0 (run synth-1)              96,294    14,435     2,868,892
Base, release 1.1's source             96,303    14,439     2,868,126
=====================================  ========  =========  =============

The four more registers are those of the error interrupt (``error_pending``,
``error_enable`` and the two stages of its synchronizer). The decode of the
new register costs a few gates, and the rest of the netlist came out
slightly smaller, so the base has 766 um2 less cell area than release 1.0.

2. Floorplan
============

The floorplan stage counts each flop at the area of its scan twin::

   Starting utilization 65.91% of the fixed core (target 66%)

Release 1.0 started at 65.95%. The plan expected the base a little above
release 1.0's figure because of the new logic; it is 0.04 points below,
and the fixed outline of release 1.0 holds it with the same macro places,
pins and grid. The floorplan check passed on the placed layout of run
sp-place-1.
