..
   ============================================================================
   density-1.rst    Layer densities of the routed block
   ============================================================================

=============================================
Run density-1: layer densities of the block
=============================================

1. Purpose
==========

The sign-off configuration does not ask for the kit's density rules, so no
earlier run measured them. Run density-1 runs the kit's DRC deck with its
density rules alone on the GDS of run route-7 (``make density``, 4 threads,
14 minutes). The block carries no metal or active fill, since the flow places
only filler cells.

2. Results
==========

The densities over the whole block are compared with the kit's limits in the
following table.

==========  =========  =========  =========
Layer       Density    Minimum    Maximum
==========  =========  =========  =========
Activ       33.94%     35%        55%
GatPoly     19.61%     15%        none
Metal1      30.46%     35%        60%
Metal2      17.46%     35%        60%
Metal3      22.00%     35%        60%
Metal4      19.48%     35%        60%
Metal5      13.61%     35%        60%
TopMetal1   9.76%      25%        70%
TopMetal2   9.84%      25%        70%
==========  =========  =========  =========

The deck reports these rules as broken::

   Violated rules are : {'M4Fil.h', 'M3Fil.h', 'M2Fil.h', 'M5.j', 'M3.j', 'AFil.g',
   'M5Fil.h', 'TM2.c', 'M1.j', 'TM1.c', 'M4.j', 'M2.j'}

3. Open points
==============

Every layer from Activ to TopMetal2 other than GatPoly is below its minimum
density, so the block fails the kit's density rules until metal and active
fill is added. The block does not add it, and its timing and sign-off
parasitics are taken without fill. The miss stays open. Fill added by the
chip over the block would also add coupling capacitance that the block's
timing views do not include.
