..
   ============================================================================
   release-1.1b.rst    Release run of releases 1.0 and 1.1 with the release bars
   ============================================================================

==========================================================================
Run release-1.1b: releases 1.0 and 1.1 with the release bars (not whole)
==========================================================================

1. Purpose
==========

Run release-1.1b was to be release 1.1's run with the sign-off command's
release bars, which run release-1.1 had left open because ``--record``
excludes them: ``make signoff SIGNOFF_ARGS=--release
ECO_SIGNOFF_ARGS=--release`` at commit e8f7a5c (release 1.1's code, with the
grade's locked limits copied in and the open items moved to ``tb/pending``),
in a clean clone beside the locked files, with an empty build folder and an
empty HOME. It ran from 04:55 to 05:55 (3,616 s) and ended with exit status
2.

2. Results
==========

Release 1.0 ended SIGNOFF PASS with the release bars: 31 checks passed, the
lock check judged (3 of 3), frozen, levels and faults not applicable, the
record within 2% of ``runs/signoff.csv`` (18 of 18), in 3,217 s at 4 jobs.
Its figures equal those of runs route-9 and release-1: setup +0.323 ns
(raw core reset in scan shift) and +0.703 ns functional at the slow corner,
hold +0.056 ns at the fast corner, 96.42 mW, IR drop 0.10%, 114,682 placed
cells, coverage 98.6% and 97.8%, mutants 90% and 100%, 0 DRC and router
violations.

The ECO's run passed lock, rebuilt, design, size, structure, placement, grid,
antenna, crossings, frozen (34 added, none removed or moved), coverage, LVS
and bench, and then stopped without a verdict: the machine's memory ran out
at about 05:28 and the kernel killed a Python process of 11 GB, the ECO run's
own process. The project's checks that follow in the same target all passed
on both routed blocks (route, stage, fanout, scan shift, four-state reset,
equivalence, figures), but the target failed on the lost run.

3. Cause and fix
================

Beside the two sign-off runs, a timing-only sign-off run and layout runs of
the 140 MHz grade were going on in the project's own build folder. One
sign-off run holds about 9 to 11 GB in its own process, and its DRC decks
(up to four KLayout processes of 1.5 to 4 GB) and timing sessions (1.4 GB
each) add up to 10 GB more, so two runs side by side already take most of
the 48 GB.

``make signoff`` now signs off in two lanes (commit 801cede): release 1.0 and
then the ECO in one, the 140 MHz grade in the other, so that two runs at
most share the machine, and no other job runs beside a release run. Release
1.1's run with the release bars is made whole by run release-1.2, which
signs off all three releases with them.
