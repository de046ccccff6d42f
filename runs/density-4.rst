..
   ============================================================================
   density-4.rst    Layer densities of the derivative's routed block
   ============================================================================

===================================================================
Run density-4: layer densities of the derivative (run l2-route-2)
===================================================================

1. Purpose
==========

Run density-4 measures the kit's density rules on the GDS of the two-lane
derivative's layout of run l2-route-2 (``make l2-density``, the kit's DRC
deck with its density rules alone, 4 threads, about 14 minutes). Like the
other releases, the derivative carries no metal or active fill.

2. Results
==========

==========  =========  ====================  =========  =========
Layer       Density    release 1.2           Minimum    Maximum
                       (density-3)
==========  =========  ====================  =========  =========
Activ       33.17%     33.94%                35%        55%
GatPoly     19.46%     19.53%                15%        none
Metal1      30.09%     30.52%                35%        60%
Metal2      18.52%     17.48%                35%        60%
Metal3      22.66%     22.13%                35%        60%
Metal4      20.96%     19.42%                35%        60%
Metal5      14.16%     13.39%                35%        60%
TopMetal1   9.69%      9.76%                 25%        70%
TopMetal2   9.79%      9.84%                 25%        70%
==========  =========  ====================  =========  =========

The deck reports the same twelve rules as broken as for releases 1.0 and
1.2, and ``make l2-density`` fails::

   {'AFil.g', 'M5Fil.h', 'M1.j', 'TM2.c', 'M3.j', 'M2Fil.h', 'M2.j', 'M4.j',
    'TM1.c', 'M5.j', 'M4Fil.h', 'M3Fil.h'}

3. Open points
==============

Every layer from Activ to TopMetal2 other than GatPoly is below its minimum
density until the chip's fill step adds fill over the block. The
derivative's exposure to the fill's capacitance is given in the
Hepatica-BEV Integration Notes, section 12.
