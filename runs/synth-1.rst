..
   ============================================================================
   synth-1.rst    First full-size synthesis and the lane count
   ============================================================================

================================
Run synth-1: cell count, LANES
================================

The first synthesis of the complete RTL ran at the slow corner (1.08 V,
125 C) with a 7.84 ns clock, registers kept as written and the kit's clock
gate cells instantiated. The size parameter was then chosen from the figures
below, which come from the same synthesis script at each lane count.

The cell counts of the three lane counts are given in the following table.

=======  ===========  ==========  ===========================  ================
LANES    Cells        Registers   Area with macros (um2)       Cells per s
=======  ===========  ==========  ===========================  ================
4        96,324       14,435      2,869,209                    127.5 M
3        83,277       12,820      not recorded                 95.6 M
2        68,737       11,067      not recorded                 63.75 M
=======  ===========  ==========  ===========================  ================

LANES = 4 comes nearest to the estimate of 110,000 cells, and it is the only
lane count that meets the throughput of 127.5 M cells/s, so the block is
hardened at 4 lanes. The placed netlist of run flow-1 grows to 108,717 cells
with scan flops, port buffers, tie cells, the scan-enable tree and setup
repair, which matches the estimate.

Synthesis reported its own layout estimate as met with 0.20 ns to spare and
one net in the address generator that drives 83 register pins, which it
leaves to placement to buffer::

   Note: [FLOW-040] 96324 cells, 14435 of them registers, area 2869208.6
   Note: [FLOW-045] 1 nets drive many data or enable pins of registers (83 pins)

Not checked in this run: timing with port budgets (the synthesis constraints
carry them, but the estimate has no placement), and the counts at 3 and 2
lanes beyond the cell totals.
