..
   ============================================================================
   density-3.rst    Layer densities of the 140 MHz grade's routed block
   ============================================================================

===============================================================
Run density-3: layer densities of the 140 MHz grade (run g140-2)
===============================================================

1. Purpose
==========

Run density-3 measures the kit's density rules on the GDS of the grade's
layout of run g140-2 (``make g140-density``, the kit's DRC deck with its
density rules alone, 4 threads, about 15 minutes). Like releases 1.0 and
1.1, the grade carries no metal or active fill.

2. Results
==========

==========  =========  ====================  =========  =========
Layer       Density    release 1.0           Minimum    Maximum
                       (density-2)
==========  =========  ====================  =========  =========
Activ       33.94%     33.95%                35%        55%
GatPoly     19.53%     19.60%                15%        none
Metal1      30.52%     30.46%                35%        60%
Metal2      17.48%     17.54%                35%        60%
Metal3      22.13%     22.13%                35%        60%
Metal4      19.42%     19.46%                35%        60%
Metal5      13.39%     13.55%                35%        60%
TopMetal1   9.76%      9.76%                 25%        70%
TopMetal2   9.84%      9.84%                 25%        70%
==========  =========  ====================  =========  =========

The deck reports these rules as broken, the same twelve as for release 1.0,
and ``make g140-density`` fails::

   {'M4.j', 'M3Fil.h', 'M5Fil.h', 'TM1.c', 'M1.j', 'M4Fil.h', 'M2.j', 'M3.j',
    'M2Fil.h', 'AFil.g', 'M5.j', 'TM2.c'}

3. Open points
==============

The miss of runs density-1 and density-2 stands for the grade: every layer
from Activ to TopMetal2 other than GatPoly is below its minimum density
until the chip's fill step adds fill over the block. The grade's exposure to
the fill's capacitance is given in the Hepatica-BEV Integration Notes,
section 11.
