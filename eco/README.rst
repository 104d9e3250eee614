Revision 1.1 ECO
================

Revision 1.1 adds the read-only ``REVISION`` register (SPI address 0x0F,
0x0101) to the signed-off layout of release 1.0 by a functional ECO. The RTL
and bench of release 1.0 stay frozen. This folder holds the change as
patches, which make applies to a copy of the RTL and bench.

=========================  =====================================================
File                       Content
=========================  =====================================================
``rev11_rtl.patch``        the register in the read mux of ``rtl/spi_regs.sv``
``rev11_bench.patch``      the bench's register map run expects the revision,
                           writes it and reads it and ``ID`` back
``design_copy.py``         writes the copy's design description
``eco.mk``                 the copy, the ECO layout and its checks
=========================  =====================================================

The layout scripts of the ECO are ``flow/eco.tcl`` (query, gates, placement,
incremental routing), ``flow/eco_timing.tcl`` (timing round with sign-off's
parasitics), ``flow/eco_finish.tcl`` (fill, database, netlist, parasitics) and
``flow/eco_edit.tcl`` (the edit procedures). Its sign-off configuration is
``signoff/wmsp_rev11.toml``, and the plan and targets are in the design plan,
section *Revision 1.1 ECO*.

Targets
-------

===========================  ============================================================================================================
Target                       What it does
===========================  ============================================================================================================
``make eco-src``             copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies the patches
``make eco-synth``           synthesizes the copy into ``build/eco/synth``
``make eco``                 adds the gates on the release 1.0 layout in ``build/flow``, times the result and writes ``build/eco/flow``
``make eco-signoff``         the ECO's GDS and views, its sign-off, the project checks on its layout, the path comparison and its IR maps
``make eco-bench``           the lock, design and bench checks of revision 1.1
``make eco-bench-selftest``  the bench patch alone on release 1.0's RTL, which must fail with the revision message
===========================  ============================================================================================================

``make signoff`` runs all of it after the sign-off of release 1.0, whose
parasitics the ECO's timing round reads.
