.. ===========================================================================
.. README.rst
.. Patches of release 1.1
.. ===========================================================================

#############################
Release 1.1 patches (ECO 1)
#############################

Release 1.1 adds the error interrupt: the register ``ERROR_IRQ`` at 0x3038,
with an enable and the synchronized level of ``ERRORS``, and a second term of
``irq``. The Hepatica-BEV Interface, sections 4.2 and 5.2, defines it. The
change is made as an ECO on the routed block of release 1.0, whose sources
and scripts stay as they are.

Each change to the sources of release 1.0 is a patch in this folder:

==================  ============================================================
Patch               Content
==================  ============================================================
``rtl.patch``       ``error_pending`` in ``bev_control``, ``u_error_sync`` and
                    ``ERROR_IRQ`` in ``bev_ahb_slave``, the wire in the top
``model.patch``     the register and the interrupt in the reference model, and
                    their unit tests
``tb.patch``        the testbench cases of the error interrupt, the unmapped
                    address list without 0x3038, and the bench's runs in the
                    design file
==================  ============================================================

``make eco-source`` copies ``rtl``, ``tb``, ``model``, ``tests/cases`` and
``design.json`` into ``build/hepatica_bev_eco1/source``, applies the patches
in name order with ``patch -p1``, and points the copy's design file at the
copy. ``make eco-synth`` synthesizes the copy with the project's synthesis
script, and that netlist is the one that sign-off proves the ECO's layout
against. A patch is written from the release 1.0 tree with
``diff -ruN --label a/PATH --label b/PATH``.

The layout stage is ``flow/eco_error_irq.tcl`` (``make eco-route``), which
starts from the routed database of release 1.0, and the sign-off
configuration is ``signoff/hepatica_bev_eco1.toml``.
