..
   ============================================================================
   density-6.rst    Layer densities of the mended spare-cell base
   ============================================================================

===================================================
Run density-6: layer densities of the mended base
===================================================

1. Purpose
==========

Run density-6 measures the kit's density rules on the GDS of release 1.4's
layout with the mended RTL (run mend-1, ``make sp-density``, the kit's DRC
deck with its density rules alone, beside a sign-off run). The block carries
no metal or active fill, and its rows hold the spare and decoupling cells.

2. Results
==========

The densities over the whole block are compared with those of the base's
layout before the mend (run density-5) and the kit's limits below.

==========  =========  ====================  =========  =========
Layer       Density    before the mend       Minimum    Maximum
                       (density-5)
==========  =========  ====================  =========  =========
Activ       35.51%     35.52%                35%        55%
GatPoly     19.72%     19.73%                15%        none
Metal1      34.39%     34.38%                35%        60%
Metal2      17.64%     17.52%                35%        60%
Metal3      22.16%     22.07%                35%        60%
Metal4      19.45%     19.43%                35%        60%
Metal5      13.43%     13.45%                35%        60%
TopMetal1   9.76%      9.76%                 25%        70%
TopMetal2   9.84%      9.84%                 25%        70%
==========  =========  ====================  =========  =========

The deck reports these rules as broken, so the target fails, as for every
earlier layout::

   {'M2.j', 'M5.j', 'M5Fil.h', 'M3.j', 'TM2.c', 'M4Fil.h', 'M2Fil.h',
    'M1.j', 'M3Fil.h', 'M4.j', 'TM1.c'}

Every metal layer lies below its minimum, and the chip's fill step must fill
over the block. Activ and GatPoly stay above theirs.
