Releases
========

Every release of the chip is signed off by one uninterrupted
``make signoff SIGNOFF_FLAGS=--release`` in a clean clone, with ``build/``
linked to an empty folder. Each table below gives the targets of an earlier
release against its release run, with the commit and run behind every
figure. The project checks' figures come from the same layout as sign-off's.
The newest release is given in the `README <../README.md>`__, and every run is listed in
`README.rst <README.rst>`__.

Release 1.2: commit c7a6a97, run R4
-----------------------------------

Release 1.2 is commit c7a6a97, signed off by release run R4
(`signoff-R4.txt <signoff-R4.txt>`__). It holds release 1.0 and revision
1.1 at 118 MHz and the 125 MHz grade, and all three ended **SIGNOFF PASS**
at the release bars with every project check passed. The grade's runs are
in `grade125.rst <grade125.rst>`__.

.. list-table:: The 125 MHz grade against run R4
   :header-rows: 1
   :widths: 22 24 38 16

   * - target
     - specification
     - measured (125 MHz grade)
     - commit, run
   * - sign-off at release
     - SIGNOFF PASS with --release, all three configurations
     - release 1.0: SIGNOFF PASS, 30 checks, record 17 of 17; revision 1.1: SIGNOFF PASS, 31 checks, goals 7 of 7; 125 MHz grade: SIGNOFF PASS, 31 checks, record 17 of 17
     - c7a6a97, R4
   * - earlier sign-off of the grade
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, with --record
     - 05a3b26, G5
   * - setup, every mode, slow corner, 5% OCV
     - slack >= 0 at 8.0 ns
     - +0.230 ns func and mbist (SRAM read to capture flop), +1.351 ns shift and capture
     - c7a6a97, R4
   * - hold, every mode, every corner
     - slack >= 0
     - +0.035 ns (fast corner)
     - c7a6a97, R4
   * - flow against sign-off, ten worst setup and ten worst hold endpoints
     - within 0.05 ns after detailed routing
     - within 0.029 ns (setup within 0.012 ns)
     - c7a6a97, R4; 05a3b26, G5
   * - pins and outline
     - release 1.0's ports, pins, pin order and outline
     - unchanged (frozen check against release 1.0's final DEF)
     - c7a6a97, R4
   * - die outline
     - at most 8,803,700 um2
     - 2966.88 x 2967.30 um, 8,803,623 um2
     - c7a6a97, R4
   * - frame time, dense 10 kHz workload
     - <= 11,800 cycles
     - 4,473 cycles at 8.0 ns
     - c7a6a97, R4
   * - cell instances
     - about 43,000; ceiling 60,000
     - 42,499 synthesized
     - c7a6a97, R4
   * - utilization
     - 53% at RTL freeze
     - 54.4% placed, 55.2% routed
     - c7a6a97, R4
   * - core_clk insertion from the pad, slow
     - <= 3.5 ns
     - 2.674 ns
     - c7a6a97, R4
   * - core_clk skew, slow
     - <= 0.6 ns
     - 0.122 ns; SRAM to its capture flops at most 0.068 ns
     - c7a6a97, R4
   * - clock-path transition, every mode and corner
     - <= 0.25 ns
     - pass, 0.216 ns worst (spi_sclk pad, slow)
     - c7a6a97, R4
   * - functional power at 125 MHz
     - reported
     - 63.15 mW
     - c7a6a97, R4
   * - static IR drop, functional workload
     - <= 1.6% at its own power
     - 0.36% (VDD 4.33 mV), VSS 0.32%
     - c7a6a97, R4
   * - static IR drop, random-fill shift
     - <= 2% at 1.25 times its power
     - 0.38%
     - c7a6a97, R4
   * - hold buffers
     - < 10% of cell area
     - 1.86%
     - c7a6a97, R4
   * - shift group balance
     - no group over 30%
     - 24.1% to 25.9%
     - c7a6a97, R4
   * - scan and BIST on the final netlist
     - every chain, BIST pass
     - 4 chains of 2035/2037/2108/1959 shift, BIST pass, reset pass on RTL and netlist
     - c7a6a97, R4
   * - test-mode capture on the final netlist
     - one capture edge per group
     - one capture edge per group, 8,139 flops captured once
     - c7a6a97, R4
   * - RTL check
     - every register paired
     - 7 of 7 items pass; 33 of 27,848 compare points rest on 20,000 random cycles, the rest proved
     - c7a6a97, R4
   * - coverage
     - 90% lines and branches
     - 99.25% lines, 97.64% branches
     - c7a6a97, R4
   * - mutants
     - 26 of 30, 14 of 20 control
     - 28 of 30, 14 of 20
     - c7a6a97, R4

Revision 1.1: commit b6c690e, run R3
------------------------------------

Revision 1.1 adds the read-only ``REVISION`` register (SPI address 0x0F,
reading 0x0101, where release 1.0 reads 0x0000) as a functional ECO on the
routed layout of release 1.0, whose RTL and bench stay frozen. The change is
six gates on the read-data path of the SPI registers, placed in free sites
with every start cell locked and wired by an incremental route of the 17
nets that they touch.

* The RTL and bench changes are patches in `eco/ <../eco/README.rst>`__,
  applied by make to a copy in ``build/eco/src``.
* ``make eco`` makes the ECO on the release 1.0 layout in ``build/flow``,
  with the scripts ``flow/eco.tcl``, ``flow/eco_timing.tcl`` and
  ``flow/eco_finish.tcl``. ``make eco-signoff`` adds its GDS, views,
  sign-off, project checks and IR maps, and ``make signoff`` does all of it
  after release 1.0's sign-off.
* Its sign-off configuration is
  `signoff/wmsp_rev11.toml <../signoff/wmsp_rev11.toml>`__, with the locked
  limits of release 1.0, the release 1.0 layout frozen as its start (ports,
  pins, pin order, outline, clock tree, placement) and the ECO's own goals.
* The ECO runs, with a before-and-after table, are in
  `eco-rev11.rst <eco-rev11.rst>`__, and the plan and targets in the design
  plan, section *Revision 1.1 ECO*.

Release run R3 took 110 minutes. It rebuilt the release 1.0 layout with the
final DEF checksum of R1, and release 1.0's configuration ended
**SIGNOFF PASS** with 30 checks and its record of 17 figures. It then made
the ECO layout (the same final DEF checksum as the earlier runs E2 and R2)
with its GDS, views and chain map, and revision 1.1's configuration ended
**SIGNOFF PASS** at the release bars with 31 checks, the frozen start, the
ECO goals and its record of 17 figures included. Every project check passed
on both layouts, and the IR maps of both modes were drawn for each
(`signoff-R3.txt <signoff-R3.txt>`__). The flow's timing round agreed with
sign-off within 0.001 ns on the ten worst setup endpoints. The earlier
release run R2 was made in two parts because of a make fault, which is why
R3 was run.

.. list-table:: Revision 1.1 against run R3
   :header-rows: 1
   :widths: 22 24 38 16

   * - target
     - specification
     - measured
     - commit, run
   * - sign-off at release
     - SIGNOFF PASS with --release, both configurations
     - release 1.0: SIGNOFF PASS, 30 checks; revision 1.1: SIGNOFF PASS, 31 checks
     - b6c690e, R3
   * - earlier sign-off runs of revision 1.1
     - SIGNOFF PASS
     - E1: 28 passed, failed frozen (an unused fill exception) and goals (19 nets rerouted); E2: all 15 changed-layout checks and the ECO goals pass
     - 72a5cde, E1; 48e659a, E2
   * - ECO: cells moved, removed, resized
     - 0
     - 0, 0 and 0
     - b6c690e, R3 (goals, frozen figures)
   * - ECO: cells added
     - at most 12 (twice the 6 planned)
     - 6
     - b6c690e, R3 (goals)
   * - ECO: nets rerouted
     - at most the 17 the change touches
     - 17
     - b6c690e, R3 (goals)
   * - ECO: frozen start
     - ports, pins, pin order, outline, clock tree, placement unchanged
     - unchanged
     - b6c690e, R3 (frozen)
   * - REVISION register
     - reads 0x0101, ignores writes, ID unchanged
     - bench passes on RTL and both netlists; fails on release 1.0's RTL
     - b6c690e, R3 (bench, gatesim); CI eco-bench-selftest
   * - setup, every mode, slow corner, 5% OCV
     - slack >= 0 at 8.474 ns, no worse than release 1.0 (+0.244 ns)
     - +0.244 ns func and mbist, +1.595 ns shift and capture
     - b6c690e, R3
   * - hold, every mode, every corner
     - slack >= 0, no worse than release 1.0 (+0.063 ns)
     - +0.063 ns (fast corner)
     - b6c690e, R3
   * - flow against sign-off, ten worst setup paths
     - agree
     - within 0.001 ns, worst +0.244 ns in both (timing round of the ECO layout against its sign-off)
     - b6c690e, R3 (eco-paths)
   * - die outline
     - at most 8,803,700 um2
     - 2966.88 x 2967.30 um, 8,803,623 um2
     - b6c690e, R3 (goals)
   * - frame time, dense 10 kHz workload
     - <= 11,800 cycles
     - 4,473 cycles
     - b6c690e, R3 (bench)
   * - cell instances
     - about 43,000 (plan, corrected); ceiling 60,000
     - 43,048 synthesized from the copy; the ECO layout is release 1.0's with 6 cells added
     - b6c690e, R3
   * - utilization
     - 53% at RTL freeze
     - 54.3% placed (release 1.0), 54.9% routed
     - b6c690e, R3 ECO layout, check-utilization
   * - core_clk insertion from the pad, slow
     - <= 3.5 ns
     - 2.731 ns
     - b6c690e, R3 ECO layout, check-clock-tree
   * - core_clk skew, slow
     - <= 0.6 ns
     - 0.148 ns; SRAM to its capture flops at most 0.103 ns
     - b6c690e, R3 ECO layout, check-clock-tree
   * - clock-path transition, every mode and corner
     - <= 0.25 ns (derived in the plan)
     - 0.215 ns worst (spi_sclk pad, slow)
     - b6c690e, R3 ECO layout, check-clock-slew
   * - static IR drop, functional workload
     - <= 1.6% at its own power
     - 0.37% (4.44 mV at 59.91 mW)
     - b6c690e, R3
   * - static IR drop, random-fill shift
     - <= 2% at 1.25 times its power
     - 0.39%
     - b6c690e, R3 ECO layout, check-ir-shift
   * - hold buffers
     - < 10% of cell area
     - 1.83%
     - b6c690e, R3 ECO layout, check-hold-buffers
   * - shift group balance
     - no group over 30%
     - 24.5% to 25.3%
     - b6c690e, R3 ECO layout, check-shift-groups
   * - scan and BIST on the final netlist
     - every chain, BIST pass, chain map equal to release 1.0's
     - 4 chains of 2029/2056/2061/1993 shift, BIST pass, chain map equal
     - b6c690e, R3 ECO layout, check-scan, check-bist, eco-chain-map
   * - test-mode capture on the final netlist
     - one capture edge per group
     - one capture edge per group, 8,139 of 8,139 flops captured once
     - b6c690e, R3 ECO layout, check-scan-capture
   * - RTL check
     - every register paired
     - 8,103 of 8,136 register next states proved, the other 33 without a difference in 64 random runs of 20,000 cycles; every output, clock, reset and macro input proved
     - b6c690e, R3 (rtl)
   * - coverage
     - 90% lines and branches
     - 99.25% lines, 97.64% branches
     - b6c690e, R3
   * - mutants
     - 26 of 30, 14 of 20 control
     - 28 of 30, 14 of 20
     - b6c690e, R3

The design is one flat level, so the sign-off command's flat timing is the
chip's timing. The worst paths of every mode are in
`worst-paths.rst <worst-paths.rst>`__, and the ECO left them as they were.

Release 1.0: commit e63a77a, run R1
-----------------------------------

Release run R1 ended **SIGNOFF PASS** with 30 checks passed and none
failed, in the four modes at the slow, typical and fast corners, with the
locked limits that hold the die outline of RTL freeze and with every figure
within its tolerance of `signoff.csv <signoff.csv>`__ (report excerpt in
`signoff-R1.txt <signoff-R1.txt>`__). Every project check passed on the
same layout, the clock slew check included. R1 rebuilt the layout of the
recorded run S6 (commit 697bf42) with the same netlist, placement and
figures. The sign-off runs that led to it are in
`signoff-runs.rst <signoff-runs.rst>`__.

Closed in this release: the RTL check pairs every register without a
``[[retimed]]`` entry, the clock paths are held to 0.25 ns in every mode,
the sequencer and status outputs are asserted to hold for three cycles in
every bench run, test mode has a bench run and a capture check on the final
netlist, the outline is frozen, and the hand-off views, IR maps, chain map
and integration notes are built or written.

.. list-table:: Release 1.0 against run R1
   :header-rows: 1
   :widths: 22 24 38 16

   * - target
     - specification
     - measured
     - commit, run
   * - sign-off at release
     - SIGNOFF PASS with --release
     - SIGNOFF PASS, 30 checks, record within tolerance
     - e63a77a, R1
   * - setup, every mode, slow corner, 5% OCV
     - slack >= 0 at 8.474 ns
     - +0.244 ns func and mbist, +1.595 ns shift and capture
     - e63a77a, R1
   * - hold, every mode, every corner
     - slack >= 0
     - +0.063 ns (fast corner)
     - e63a77a, R1
   * - die outline
     - at most 8,803,700 um2
     - 2966.88 x 2967.30 um, 8,803,623 um2
     - e63a77a, R1 (goals)
   * - frame time, dense 10 kHz workload
     - <= 11,800 cycles
     - 4,473 cycles
     - e63a77a, R1 (bench)
   * - cell instances
     - about 43,000 (plan, corrected); ceiling 60,000
     - 42,981 (39,876 without buffers and ties)
     - e63a77a, R1
   * - utilization
     - 53% at RTL freeze
     - 53.0% at freeze; 54.3% placed, 54.9% routed
     - e63a77a, R1, check-utilization
   * - core_clk insertion from the pad, slow
     - <= 3.5 ns
     - 2.731 ns
     - e63a77a, R1, check-clock-tree
   * - core_clk skew, slow
     - <= 0.6 ns
     - 0.149 ns; SRAM to its capture flops at most 0.103 ns
     - e63a77a, R1, check-clock-tree
   * - clock-path transition, every mode and corner
     - <= 0.25 ns (derived in the plan)
     - 0.215 ns worst (spi_sclk pad, slow)
     - e63a77a, R1, check-clock-slew
   * - static IR drop, functional workload
     - <= 1.6% at its own power
     - 0.37% (4.44 mV at 59.91 mW)
     - e63a77a, R1
   * - static IR drop, random-fill shift
     - <= 2% at 1.25 times its power
     - 0.39%
     - e63a77a, R1, check-ir-shift
   * - hold buffers
     - < 10% of cell area
     - 1.83% (1,300 cells)
     - e63a77a, R1, check-hold-buffers
   * - shift group balance
     - no group over 30%
     - 24.5% to 25.3%
     - e63a77a, R1, check-shift-groups
   * - scan and BIST on the final netlist
     - every chain, BIST pass
     - 4 chains of 2029/2056/2061/1993 shift, BIST pass
     - e63a77a, R1, check-scan, check-bist
   * - test-mode capture on the final netlist
     - one capture edge per group
     - each group enable low once for 40 ns, one capture edge per group, 8,139 of 8,139 flops captured once
     - e63a77a, R1, check-scan-capture
   * - RTL check without moved registers
     - every register paired
     - 8,103 of 8,136 proved, 33 on random runs with no difference, no ``[[retimed]]``
     - e63a77a, R1
   * - coverage
     - 90% lines and branches
     - 99.2% lines, 97.5% branches
     - e63a77a, R1
   * - mutants
     - 26 of 30, 14 of 20 control
     - 28 of 30, 14 of 20
     - e63a77a, R1

You build the hand-off set with ``make signoff``, or with ``make views`` and
``make ir-maps`` for a finished layout (``make eco-views`` and
``make eco-ir-maps`` on the ECO layout). ``build/flow/views`` then holds
release 1.0's set and ``build/eco/flow/views`` revision 1.1's: the GDS with
seal ring and fill, the LEF, the Liberty models at the slow, typical and
fast corners, the final netlist, the SPEF, the SDC of each mode and the
chain map. `doc/integration.rst <../doc/integration.rst>`__ is the guide
for board and test integration, and `ir.rst <ir.rst>`__ holds the IR
figures and voltage maps of both modes (``runs/ir_*.png`` of release 1.0,
``runs/ir_rev11_*.png`` of revision 1.1).

RTL freeze and outline
^^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen at commit 5535a9c. At freeze the synthesized netlist held
42,694 cells and 830,268 um2 of standard cells with every flop at its scan
size, with the 13 SRAMs adding 1,689,552 um2. At 53% utilization that gives
a core of 2180.64 x 2181.06 um and a die of 2966.88 x 2967.30 um with the
pad ring, bond pads and seal ring. ``flow/floorplan.tcl`` holds this outline
as constants (derivation in the design plan, section *Floorplan*), and the
floorplan check holds each later netlist near 53% in it. The netlist of run
S6 is the same RTL synthesized with array bits named as the RTL check reads
them, which added 287 cells. An RTL change needs a reason from a report, a
review or a failing test, written in its commit.
