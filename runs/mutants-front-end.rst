..
   ============================================================================
   mutants-front-end.rst    Evidence bytes lost in the mutation front end
   ============================================================================

=========================================
Run mutants-1: evidence bytes lost
=========================================

The first mutation run stopped before drawing any mutant, because the bench
failed on the RTL as the mutation check reads it, with no mutant on. Every run
that compares evidence words failed, and the BEV stream and the register
state still matched::

   error run: with no mutant on, run test=workload of hepatica_bev_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL: test workload, 50 check failures
   CHECK FAILED: evidence word 0 is row 0 col 0 0000000000000003,
                 expected row 0 col 0 0000000001030303

Bytes 0 and 7 of each word were right and bytes 1 to 6 were zero. Byte 7 is
taken straight from the update pipeline, and bytes 0 to 6 from a collect
register written through a part-select whose offset is a register
(``collect[8*c2_cell[2:0] +: 8]``). The same form merged a byte into the
physical grid word. The bench passed on the RTL in its own simulator, so the
fault lies in how that front end elaborates a variable part-select on the left
of an assignment.

Both assignments were rewritten as a loop over the byte lanes with constant
part-selects and a compare on the byte index. The function is unchanged. The
next mutation run passed all twelve runs with no mutant on.

The results of the two runs are compared in the following table.

=====================  =======================  =======================
Item                   Before                   After
=====================  =======================  =======================
Runs passing, RTL      12 of 12                 12 of 12
Runs passing, front    2 of 12 (xfer_reset)     12 of 12
end of the mutants
=====================  =======================  =======================

A clock gate on the grid pipeline was suspected first and taken out for one
run, which failed the same way; it was put back. No other variable
part-select on the left of an assignment remains in the RTL (the others have
loop indices).
