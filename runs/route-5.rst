..
   ============================================================================
   route-5.rst    Fixed outline, memory Liberty and load margin
   ============================================================================

==================================================
Run route-5: fixed outline, memory Liberty, loads
==================================================

1. Cause
========

Run route-4 met setup in sign-off's slack check but left four pins over the
300 fF load limit at the slow corner, at up to 309 fF. The routed repair
ended its rounds short of its limits, with 448 pins past a limit, the worst
a read-data pin of an evidence SRAM by a factor of about 10^11 (its log lines
are in the tools notes, section 4). The 448 pins are the read-data pins of the seven 512x64 SRAMs. The flow
platform's Liberty copy of that macro gives them a load limit of "6.4e-14"
(pF), a unit slip for the kit's 0.064 pF, so every pin read as broken, and
the repair's rounds stopped short on limits. Sign-off reads 0.064 pF. Sign-off
also reads 12% more wire capacitance at the slow corner than the nominal
extraction rules that the flow uses.

2. Fix
======

The flow now reads the memories' Liberty from the kit. The routed repair
keeps 12% of each load limit in hand (``ROUTED_CAP_MARGIN``), and the route
checks time setup at the maximum RC and hold at the minimum
(``CHECK_CAP_SCALE``). With the kit's view, the repair saw one real load
miss after routing and closed it in its second round, with setup raised
from 0.414 to 0.874 ns and hold from -0.069 to 0.091 ns.

The outline was fixed at the RTL freeze in the same run (2467.20 x
1905.12 um, core 2447.04 x 1882.44 um). Synthesis with the kit's view gives a
slightly different netlist, which starts at 65.95% of the fixed core, so
every stage was run again from synthesis. The flow took 2.5 minutes from
synthesis to fill on 8 threads, and the whole sign-off run 63 minutes.

3. Results
==========

The figures before and after the change are compared in the following table.

=====================================  =============  =============
Figure                                 route-4        route-5
=====================================  =============  =============
Setup WNS, slow, flow (nominal RC)     0.832 ns       0.874 ns
Setup WNS, slow, route checks          (nominal)      0.637 ns
Hold WNS, fast, flow                   0.108 ns       0.091 ns
Setup WNS, slow, sign-off              0.332 ns       0.640 ns
Hold WNS, fast, sign-off               0.100 ns       0.014 ns
Loads over the limit, sign-off         4 pins         0 pins
Worst load against its limit           309 of 300 fF  60.59 of 64 fF
Stage spread, routed                   0.948 ns       0.974 ns
Widest span register                   28 sinks       28 sinks
Cells without fill                     115,381        114,677
Power, workload, typical               not run        95.76 mW
Static IR drop, VDD and VSS            not run        0.12%, 0.09%
=====================================  =============  =============

The whole sign-off run passed every check except three open items, which it
reported as stale since nothing failed under them::

   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
   fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row
   fail pending/*: nothing fails under the pending row hepatica_bev:record: remove the row
   SIGNOFF FAIL hepatica_bev (not signed off): 26 passed; failed: slack, electrical, record

The run wrote its figures to ``runs/signoff.csv`` (``--record``), and the
open items were removed. Gate-level simulation passed all 24 runs, equiv and
rtl passed on the routed netlist, the DRC decks (862 rules) and LVS passed,
and mutants scored 27 of 30 and 20 of 20. Global routing left no overflow
against the real track count (1,016 gcell edges over the reduced capacity of
the layer adjustments, all with free tracks), and detailed routing ended with
no violation.

4. Open points
==============

Hold at the fast corner is met by 14 ps only, on the capture flops of the
evidence grid's read data (``g_grid[1].u_grid.rdata[54]`` to
``queue_word[1][54]``), where the flow's own checks read 96 ps. The routed
repair's hold margin of 50 ps did not cover the difference, which is taken
up in run route-6. Density rules
were not checked, since the configuration does not ask for them.
