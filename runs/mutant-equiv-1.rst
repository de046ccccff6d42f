..
   ============================================================================
   mutant-equiv-1.rst    Equivalence proofs of the surviving mutants
   ============================================================================

====================================================
Run mutant-equiv-1: proofs of the surviving mutants
====================================================

1. Run
======

The sign-off command's mutation check ran alone on release 1.1's
configuration (``--only mutants``, 644 s) and caught 27 of 30 and 20 of 20
mutants of the default draw, with the same 50 mutants and verdicts as
release 1.0's draw in run release-1.3b. Mutants 3, 19 and 25 survive. Each
was written as a patch of release 1.1's RTL, synthesized and proved against
the unmutated RTL by the project's equivalence proof (``make
mutant-equiv``, ``spares/tests/mutants/README.rst``), with mutant 12, which
the testbench kills, as the control. The whole target took 1,423 s at 4
threads, and ended with status 2, since two proofs gave no answer.

2. Results
==========

The outcome of each proof is listed in the following table. The proof's own
lines are in ``tools/log_excerpts.rst``, section 5.

=======  ====================  =================================  =========  ===============================
Mutant   Mutation              Proof                              Time       At the ports
=======  ====================  =================================  =========  ===============================
3        a stall term of the   no answer                          509 s      ``ev_valid`` of word column 31
         evidence cell issue                                                 of row 0 two cycles early in
         held at 1                                                           bench run ``evidence``, every
                                                                             word in order with its data
19       ``c2_valid`` of the   no answer (also with a budget of   524 s      no change, by reasoning
         collect byte write    2,400 s, and with both resets
         held at 1             held low for 20 cycles)
25       ``rd_en`` of the      not equal at ``A_REN`` of remap    193 s      no change, by reasoning
         address generator     macro 0, one step in reset
         never reset
12       ``bev_valid``         not equal at ``bev_valid``         139 s      killed by the bench
         inverted (control)
=======  ====================  =================================  =========  ===============================

No survivor was proved equal, so none is recorded as an equivalent mutant.
Mutant 25 differs only at a macro pin, in a read during reset that the
minimum reset length hides. Mutant 3 changes the cycle of the evidence
words, which the interface leaves free (Hepatica-BEV Interface, section
2.5), so the testbench, which compares the words in order, can't catch it
until the interface gives a timing rule. Mutant 19 stays undecided. The
proof names no reset and finds a difference only where a few steps from any
state show it: mutant 96, which the bench kills, also ended without an
answer (522 s), so an undecided proof says nothing either way.
