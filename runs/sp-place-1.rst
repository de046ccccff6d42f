..
   ============================================================================
   sp-place-1.rst    First spare placement of the base
   ============================================================================

==================================================
Run sp-place-1: spare clusters on the rows
==================================================

1. Cause
========

The first placement of the base put the clusters on a grid of 150 um over
the rows and added one wherever a row point lay more than ``SPARE_COVER``
along x or y from every cluster centre, with the cover at 90 um (the
scripts of commit ab3d99a with that one setting)::

   Spare clusters: 187 (141 on the grid, 46 in channels and gaps),
   3927 cells, 57001 um2

That is about 3% of the design's cell area, where the plan asked for about
145 clusters and 2.4%. Most of the 46 added clusters stood in one row along
the band under the remap macros, about 90 um apart: the last grid row lies
at y = 1586 um, and the band up to the macros' halo at 1681 um was just
beyond the cover of 90 um. The evidence channels took only a few, since
grid points near them already found rows there.

2. Fix
======

The spare check's limit is 150 um along x and y from any cell to a whole
cluster's centre. The cover was set to 120 um, which leaves 30 um for the
legalization of the clusters and their own extent of up to 27 um. With it::

   Spare clusters: 148 (141 on the grid, 7 in channels and gaps),
   3108 cells, 45113 um2

3. Figures
==========

==================================  ==============  ==============
Figure                              Cover 90 um     Cover 120 um
==================================  ==============  ==============
Clusters on the grid                141             141
Clusters in channels and gaps       46              7
Spare cells                         3,927           3,108
Spare area                          57,001 um2      45,113 um2
Placed utilization without spares   not checked     68.95%
Placed utilization with spares      not checked     69.93%
Largest distance to a cluster       not checked     118.8 um placed,
                                                    122.7 um routed
==================================  ==============  ==============

The largest distances are those of the spare check (``make
sp-check-spares``) on the placed and the routed layout of run sp-route-1.
Both stand in the top level's repair buffers and the tie cells of evidence
macro 3, at the east end of the channels under the evidence column. The
first trial's layout was not checked further.
