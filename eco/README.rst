Revision 1.1 ECO
================

Revision 1.1 adds the read-only ``REVISION`` register (SPI address 0x0F,
0x0101) to the signed-off layout of release 1.0 by a functional ECO. The RTL
and bench of release 1.0 stay frozen. This folder holds the change as
patches, which make applies to a copy of the RTL and bench.

================================  =====================================================
File                              Content
================================  =====================================================
``rev11_rtl.patch``               the register in the read mux of ``rtl/spi_regs.sv``
``rev11_bench.patch``             the bench's register map run expects the revision,
                                  writes it and reads it and ``ID`` back
``design_copy.py``                writes the copy's design description
``eco.mk``                        the copy, the ECO layout and its checks
``rev12_rtl.patch``               revision 1.2: the output stall flag ``ERRORS[4]``
                                  and ``REVISION`` 0x0102
``rev12_bench.patch``             revision 1.2: the bench's checks of the flag and the
                                  revision
``rev12.mk``                      revision 1.2's copy, synthesis and bench
``rev12_selftest.mk``             the selftest of revision 1.2's bench
``rev13_rtl.patch``               revision 1.3: clock gates on the register banks,
                                  reference memory read enables, ``REVISION``
                                  0x0103 and the mends of three faults (ADC FIFO
                                  row ends, sweep pace, ``scan_out`` levels)
``rev13_bench.patch``             revision 1.3: the bench expects ``REVISION``
                                  0x0103, its ``worst_row`` run also plays the
                                  ``row_pairs`` scene, and its ``overflow``,
                                  ``merge_free``, ``row_errors`` and ``bist`` runs
                                  hold the chip to the mends; the workload run is
                                  unchanged
``rev13_reset_term_study.patch``  revision 1.3 without the reset term of its gate
                                  enables, synthesized only to measure that term's
                                  cost
``rev13.mk``                      revision 1.3's copy, gate plan, layout, sign-off
                                  and checks
================================  =====================================================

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

Revision 1.2
------------

Revision 1.2 adds the output stall flag ``ERRORS[4]`` (``out_stall``) and
reads 0x0102 at ``REVISION``, as the interface specifies in section
Registers. It is planned as a metal-only ECO on the spare-cell layout of the
125 MHz grade in ``build/g125s``. Its copy in ``build/r12/src`` takes
revision 1.1's two patches and then its own, in the order of
``REV12_PATCHES``, and its design description carries the grade's core
period of 8.0 ns. Revision 1.1's copy names its own two patches, so the
later ones never reach it.

======================  ================================================================
Target                  What it does
======================  ================================================================
``make rev12-src``      copies ``rtl/`` and ``tb/`` to ``build/r12/src``, applies the
                        patches and writes the design description at 8.0 ns
``make rev12-synth``    synthesizes the copy at 8.0 ns with the grade's constraints into
                        ``build/r12/synth``
``make rev12-bench``    the lock, design and bench checks of
                        ``signoff/wmsp_125_rev12.toml``
======================  ================================================================

A patch that ``REV12_PATCHES`` lists and that does not exist fails the copy.
You can give a shorter list on the command line, for example to build the
copy without the bench patch::

    make rev12-src REV12_PATCHES="eco/rev11_rtl.patch eco/rev11_bench.patch eco/rev12_rtl.patch"

Revision 1.3
------------

Revision 1.3 keeps revision 1.2's function and stops the clock of every
register bank in the cycles in which it does not load. Unlike revisions 1.1
and 1.2 it is not an ECO: its copy (``build/r13/src``, revision 1.2's
patches and its own) is synthesized and laid out anew with the spare base's
settings in release 1.0's outline, pins and pad order. Its sign-off
configuration is ``signoff/wmsp_125_rev13.toml``, the plan is in the design
plan, section *Revision 1.3 clock gating*, and the runs are in
``runs/power-rev13.rst``, ``runs/mutants-rev13.rst`` and
``runs/rev13-faults.rst``.

==============================  ================================================================
Target                          What it does
==============================  ================================================================
``make rev13-bench``            the lock, design and bench checks of the copy
``make rev13-gate-plan``        each gate's loads on the workload, its bank and the saving
``make rev13``                  the layout in ``build/r13/flow``
``make rev13-signoff``          views, sign-off, checks, IR maps, stage and hold comparisons,
                                power by unit and the survivor runs below
``make rev13-bench-survivors``  the bench on copies with a mutation survivor applied
                                (``tests/mutants/rev13``), each of which must fail its run
``make rev13-bench-unmended``   the bench on copies with one mend taken out
                                (``tests/unmended/rev13``), each of which must fail its run
``make rev13-reset-term-cost``  synthesis of the copy without the reset term of its gate
                                enables, beside the copy's own
==============================  ================================================================
