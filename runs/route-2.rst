..
   ============================================================================
   route-2.rst    Repair aims, copy placement and sign-off 2
   ============================================================================

=============================================
Run route-2: repair aims and copy placement
=============================================

This run carried the fixes of run route-1: the renamed port alias, repair to a
slew limit of 1.2 ns, a hold margin of 0.25 ns at the SRAM clock pins, a
setup aim of 5.2 ns on the stage registers of the span, and one more setup
repair of global routes against the shift constraints for the raw reset.
Placement was that of run flow-1, unchanged.

1. Copies of the head register
==============================

The first build with these aims (route-2a in the table of runs) routed with
only 0.132 ns of setup slack at the slow corner. The worst path ran from a weights SRAM into a copy of the
head register::

   Startpoint: u_weights.g_macro[1].u_sram.u_macro
   Endpoint:   u_weights.head[62]$_DFF_P__copy3
               0.132   slack (MET)

The head register captures the SRAM read late in the cycle, and cloning had
placed each copy at the centre of its sinks, in the lanes. Copies now start
halfway between the original and their sinks. The same build then routed
with 0.566 ns, and two builds from the same placement gave the same figures.

The figures before and after that change are compared in the following table.

======================================  ===============  ===============
Figure (routed, flow timing)            copies at sinks  copies halfway
======================================  ===============  ===============
Setup WNS, slow                         0.132 ns         0.566 ns
Hold WNS, fast                          0.094 ns         0.090 ns
Stage spread                            1.365 ns         1.183 ns
Longest stage                           4.878 ns         4.882 ns
======================================  ===============  ===============

2. Sign-off run 2
=================

A whole sign-off run on the second build was stopped after 49 minutes, while
the DRC decks ran, once the faults below were known. The alias item, the
slew misses and the SRAM hold were gone, and LVS and routing passed. These
checks still failed::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew31930/X 324.1 fF (at most 300)
   fail recovery/shift/slow_1p08V_125C: -0.5401 ns (at least 0), core_rst_n to
        u_addr_gen.fe_req_data[85]$_DFFE_PP0P_/RESET_B; 63 of 3719 endpoints miss
   fail registers: 2006 of 14856 registers' next states differ from the synthesised netlist
   fail final/test=workload: ... BEV cell 48 (x 48, y 0) is 04080200, expected 10b76e36

The shift repair had not closed the raw reset: the layout tool's repair ended
at -0.64 ns on global routes. The netlist faults outlived the alias fix, which
showed that the alias had not caused them. Both are taken up in run route-3.
The structure item unread_input (10 unused AHB inputs) failed as before and is
not a layout fault.

Not checked in this run: DRC (stopped), power and IR drop (the workload fails
on the final netlist).
