..
   ============================================================================
   density-5.rst    Layer densities of the spare-cell base
   ============================================================================

===================================================
Run density-5: layer densities of the base
===================================================

1. Purpose
==========

Run density-5 measures the kit's density rules on the GDS of the base's
layout of run sp-route-1 (``make sp-density``, the kit's DRC deck with its
density rules alone, 4 threads, 17 minutes beside other runs). Like the
other releases, the base carries no metal or active fill, but its rows hold
the spare and decoupling cells.

2. Results
==========

The densities over the whole block are compared with release 1.0's (run
density-2) and the kit's limits in the following table.

==========  =========  ====================  =========  =========
Layer       Density    release 1.0           Minimum    Maximum
                       (density-2)
==========  =========  ====================  =========  =========
Activ       35.52%     33.95%                35%        55%
GatPoly     19.73%     19.60%                15%        none
Metal1      34.38%     30.46%                35%        60%
Metal2      17.52%     17.54%                35%        60%
Metal3      22.07%     22.13%                35%        60%
Metal4      19.43%     19.46%                35%        60%
Metal5      13.45%     13.55%                35%        60%
TopMetal1   9.76%      9.76%                 25%        70%
TopMetal2   9.84%      9.84%                 25%        70%
==========  =========  ====================  =========  =========

The deck reports these rules as broken::

   {'M3Fil.h', 'M3.j', 'M5.j', 'M4.j', 'M1.j', 'M2.j', 'TM2.c', 'M5Fil.h',
   'TM1.c', 'M4Fil.h', 'M2Fil.h'}

The decoupling cells raise Activ above its minimum, and Metal1 to 0.62
points under it. Every metal layer from Metal1 to TopMetal2 stays below its
minimum density until the chip's fill step fills over the block, as for the
other releases.
