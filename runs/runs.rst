..
   ============================================================================
   runs.rst    Table of the layout runs
   ============================================================================

=================
Layout runs
=================

Each run that decided something is listed below, with the stage that it
reached. Slacks are those of the flow's own timing on extracted routes (setup
at the slow corner, hold at the fast one). Sign-off's own slacks are in the
records.
Overflow counts the global-route tracks over the real capacity of the layers.
The DRC count is that of the router's checker on the final database. Area is
cell and macro area, and the utilization is taken over the core of
4.08 mm2, as sign-off counts it.

==========  =====================================  ========  =====  =====  ========  ===  =================
Run         Stage reached                          WNS (ns)  TNS    Hold   Overflow  DRC  Area (um2)
==========  =====================================  ========  =====  =====  ========  ===  =================
route-1     GDS, sign-off stopped during DRC       0.540     0.000  0.012  0         0    3,247,439 (79.6%)
route-2a    GDS (copies at their sinks)            0.132     0.000  0.094  0         0    3,267,312 (80.1%)
route-2     GDS, sign-off stopped during DRC       0.566     0.000  0.090  0         0    3,265,369 (80.1%)
route-3     GDS, whole sign-off run                0.514     0.000  0.108  0         0    3,279,795 (80.4%)
route-4     GDS, sign-off slack and electrical     0.832     0.000  0.108  0         0    3,279,966 (80.4%)
route-5     GDS, whole sign-off run                0.874     0.000  0.091  0         0    3,277,625 (80.4%)
route-6     GDS, whole sign-off run, PASS          0.821     0.000  0.074  0         0    3,269,542 (80.2%)
route-7     GDS, whole sign-off run, PASS          0.821     0.000  0.074  0         0    3,269,542 (80.2%)
route-9     GDS, whole sign-off run, PASS          0.827     0.000  0.047  0         0    3,271,075 (80.2%)
release-1   GDS, whole run with release bars       0.827     0.000  0.047  0         0    3,271,075 (80.2%)
eco-1       ECO GDS, sign-off without function     0.827     0.000  0.047  0         0    3,271,714 (80.2%)
rel-1.1     both releases, whole runs, PASS        0.827     0.000  0.047  0         0    3,271,714 (80.2%)
rel-1.1b    release bars: 1.0 PASS, ECO killed     0.827     0.000  0.047  0         0    3,271,714 (80.2%)
g140-1      grade GDS, sign-off timing only        0.192     0.000  0.105  0         0    3,283,027 (80.5%)
g140-2      grade GDS, whole sign-off run, PASS    0.192     0.000  0.105  0         0    3,283,045 (80.5%)
rel-1.2     three releases, release bars, PASS     0.192     0.000  0.105  0         0    3,283,045 (80.5%)
l2-route-1  derivative GDS, slack and electrical   0.736     0.000  0.105  10        0    2,669,427 (70.3%)
l2-route-2  derivative, whole run: slack, mutants  0.660     0.000  0.101  0         0    2,678,243 (70.6%)
l2-route-3  derivative GDS, slack and electrical   0.922     0.000  0.072  0         0    2,695,533 (71.0%)
rel-1.3     four releases, release bars, PASS      0.922     0.000  0.072  0         0    2,695,533 (71.0%)
rel-1.3b    make signoff, release bars, all PASS   0.922     0.000  0.072  0         0    2,695,533 (71.0%)
sp-route-1  base GDS, sign-off timing only         0.415     0.000  0.096  0         0    3,334,192 (81.7%)
sp-sign-1   base, whole sign-off run, PASS         0.415     0.000  0.096  0         0    3,334,192 (81.7%)
rel-1.4     make signoff, release bars, all PASS   0.415     0.000  0.096  0         0    3,334,192 (81.7%)
mend-1      1.4 GDS (third form), project checks   0.403     0.000  0.087  0         0    not recorded
mend-1      1.2 GDS (third form), project checks   0.273     0.000  0.104  0         0    not recorded
mend-1      1.3 GDS (third form), project checks   0.713     0.000  0.104  0         0    not recorded
mend-sign1  1.4, 1.2 FAIL on equiv; 1.3 unended    0.403     0.000  0.087  0         0    not recorded
mend-rel1   three releases, release bars, PASS     0.403     0.000  0.087  0         0    3,328,771 (81.6%)
==========  =====================================  ========  =====  =====  ========  ===  =================

Rows mend-1 are the layouts of the three releases with the mended RTL (its
third form, ``mend-1.rst``), with the route check's slacks; the first two
forms and the base's trials at a density of 0.72 are recorded there. Row
mend-sign1 is run mend-signoff-1, ``make signoff`` with ``--record`` on the
same layouts, in which releases 1.4 and 1.2 failed the equiv check alone
and release 1.3's run did not end (``mend-signoff-1.rst``). Row mend-rel1 is
run mend-release-1, which signed off the three releases with the release
bars (``mend-release-1.rst``). The slacks of both rows are release 1.4's
route check, and the area of mend-rel1 is release 1.4's cell and macro area
as the sign-off command counts it. Run g140-equiv-1 is the sign-off
command's equiv check alone on release 1.2's layout, and run density-6 the
layer densities of release 1.4's; neither has a row.

Trials in a scratch folder between these runs are not listed, except where a
record names them.

Rows sp-route-1 and sp-sign-1 (run sp-signoff-1) are the spare-cell base of
release 1.4 in release 1.0's outline: its first layout with the project's
checks and the sign-off command's timing checks (``sp-route-1.rst``), and
the whole sign-off run of the same layout with ``--record``
(``sp-signoff-1.rst``).
Their area holds the 45,113 um2 of spare cells and leaves out the 488,651
um2 of decoupling cells, as sign-off counts it. Runs sp-synth-1 and
sp-place-1 recorded the base's synthesis and floorplan and its first spare
placement, whose 187 clusters led to the cover of 120 um, run density-5 its
layer densities, and run mutant-equiv-1 the proofs of the surviving mutants
of release 1.1's RTL. Row rel-1.4 is run release-1.4, ``make signoff`` with
the release bars on all five releases from a clean checkout of release
1.4's commit, which ended with status 0 and all five SIGNOFF PASS; its
slacks are the base's (``release-1.4.rst``).

Rows l2-route-1 to l2-route-3 are the two-lane derivative's layouts in its
own outline; their utilization is taken over its core of 3.79 mm2, and the
overflow of l2-route-1 counts the gcell edges with more wires than free
tracks (``l2-route-1.rst``). Runs l2-synth-1, l2-bench-1 and l2-bench-2
recorded its synthesis and floorplan fit and its bench, density-4 its
layer densities, and l2-signoff-1 the whole sign-off run of l2-route-3's
layout with ``--record`` (29 of 30 checks passed, rtl failed once and passed
alone). Row rel-1.3 is run release-1.3, the four releases rebuilt from a
clean checkout and signed off with the release bars, all four SIGNOFF PASS;
its slacks are the derivative's, whose run was started by hand in the same
clone after the make target refused ``--record`` beside ``--release``
(``release-1.3.rst``). Row rel-1.3b is run release-1.3b, the same target
with the release bars alone, which ended with status 0 and all four
releases SIGNOFF PASS (``release-1.3b.rst``).

``signoff.csv`` holds the figures of the last whole sign-off run with
``--record`` of each configuration (run route-9 for release 1.0, run
release-1.1, row rel-1.1 above, for the ECO, run g140-2 for the 140 MHz
grade). Rows g140-1 and g140-2 are the grade's layouts at 7.14 ns; their
slacks are the flow's own against that period, and row rel-1.1b is release
1.1's run with the release bars, whose ECO run was killed for memory
(``release-1.1b.rst``). Row rel-1.2 is run release-1.2, the three releases
from a clean checkout with the release bars; its slacks are the grade's. The sign-off command writes it with
``--record`` and compares each later whole run against it.

Runs density-1, density-2 and density-3 measured the layer densities of the
GDS of runs route-7, route-9 and g140-2 with the kit's deck
(``density-1.rst``, ``density-2.rst``, ``density-3.rst``). They are not
layout runs and have no row above.
