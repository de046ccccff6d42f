..
   ============================================================================
   density-2.rst    Layer densities of the routed block, run route-9 layout
   ============================================================================

=============================================
Run density-2: layer densities of the block
=============================================

1. Purpose
==========

Run density-2 measures the kit's density rules again on the GDS of the
layout of run route-9 (commit f621ac5), after the scan chains were stitched
over the register copies and the clock tree and ECO stage changed. It runs
the kit's DRC deck with its density rules alone (``make density``, 4
threads, about 14 minutes). The block still carries no metal or active fill.

2. Results
==========

The densities over the whole block are compared with the kit's limits and
with run density-1 in the following table.

==========  =========  ==========  =========  =========
Layer       Density    density-1   Minimum    Maximum
==========  =========  ==========  =========  =========
Activ       33.95%     33.94%      35%        55%
GatPoly     19.60%     19.61%      15%        none
Metal1      30.46%     30.46%      35%        60%
Metal2      17.54%     17.46%      35%        60%
Metal3      22.13%     22.00%      35%        60%
Metal4      19.46%     19.48%      35%        60%
Metal5      13.55%     13.61%      35%        60%
TopMetal1   9.76%      9.76%       25%        70%
TopMetal2   9.84%      9.84%       25%        70%
==========  =========  ==========  =========  =========

The deck reports these rules as broken::

   Violated rules are : {'M3Fil.h', 'AFil.g', 'M2Fil.h', 'M5Fil.h', 'M4.j', 'M5.j',
   'TM1.c', 'M1.j', 'M3.j', 'TM2.c', 'M4Fil.h', 'M2.j'}

3. Open points
==============

The miss of run density-1 stands: every layer from Activ to TopMetal2 other
than GatPoly is below its minimum density until fill is added. The block
leaves the fill to the chip, and its exposure to the fill's capacitance is
given in the Hepatica-BEV Integration Notes, section 10.
