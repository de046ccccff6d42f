.. ===========================================================================
.. README.rst
.. Patches of release 1.1
.. ===========================================================================

#################################
Patches of release 1.1's function
#################################

Release 1.1 adds the error interrupt to the block: the register
``ERROR_IRQ`` at 0x3038, with an enable and the synchronized level of
``ERRORS``, and a second term of ``irq``. The Hepatica-BEV Interface, sections
4.2 and 5.2, defines it. Releases 1.2, 1.3 and 1.4 are built from the
project's sources with these patches applied.

Each change to the project's sources is a patch in this folder:

=========================  ============================================================
Patch                      Content
=========================  ============================================================
``rtl.patch``              ``error_pending`` in ``bev_control``, ``u_error_sync`` and
                           ``ERROR_IRQ`` in ``bev_ahb_slave``, the wire in the top
``model.patch``            the register and the interrupt in the reference model, and
                           their unit tests
``netlist_tests.patch``    the four-state reset simulation's register reads with
                           ``ERROR_IRQ`` mapped and 0x303C unmapped
``tb.patch``               the testbench cases of the error interrupt, the unmapped
                           address list without 0x3038, and the bench's runs in the
                           design file
=========================  ============================================================

``make eco-source`` copies ``rtl``, ``tb``, ``model``, ``tests/cases``,
``tests/netlist`` and ``design.json`` into ``build/hepatica_bev_eco1/source``,
applies the patches in name order with ``patch -p1``, and points the copy's
design file at the copy. ``make eco-synth`` synthesizes the copy with the
project's synthesis script. The proofs against release 1.1's RTL (``make
l2-rtl-equiv``, ``make mutant-equiv``) read this copy, and the releases build
their own copies in the same way. A patch is written from the project's tree
with ``diff -ruN --label a/PATH --label b/PATH``.

Release 1.1 itself was made as an ECO on the routed database of release 1.0,
by the layout stages ``flow/eco_error_irq.tcl`` and ``flow/eco_finish.tcl``
and the sign-off configuration ``signoff/hepatica_bev_eco1.toml``. Both
releases are withdrawn, so these files are no longer built or checked. They
run at commit 9aa5a09.
