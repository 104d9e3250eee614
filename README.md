# Rewarewa-WMSP

Rewarewa-WMSP is the readout chip of a 64 x 64 wire-mesh sensor for two-phase
flow. It steps the 64 transmitter wires, takes the samples of the 64 receivers
from external ADCs, turns every crossing into an 8-bit void fraction, labels
connected bubbles in three dimensions and sends the void-fraction stream and one
record for every closed bubble to a host. It is built in IHP SG13G2 as one flat
level (`wmsp_chip`) with a 72-pad ring, 13 SRAM macros and a 118 MHz core clock,
with full scan in four staggered shift groups and memory BIST. A 125 MHz speed
grade of the same chip is laid out in the same outline and pad ring.

![Routed layout of release 1.0, which revision 1.1 keeps](runs/routed.png)

![Routed layout of the 125 MHz grade, run G5](runs/routed_g125.png)

## Release 1.2 and the 125 MHz grade

The 125 MHz speed grade is revision 1.1's function laid out again with
`core_clk` at 8.0 ns, in release 1.0's outline, pad ring and pin order, so
it drops into the same board and reads `REVISION` 0x0101. Only the layout
differs ([grade/](grade/README.rst)). Its stages time the design with the
timing views that sign-off reads and with wire values derived from
sign-off's extraction rules, and extract after routing as sign-off does
(design plan, section *125 MHz grade*). Release 1.2 holds all three
configurations: release 1.0 and revision 1.1 at 118 MHz and the 125 MHz
grade.

Release 1.2 is commit c7a6a97, signed off by release run R4: one
uninterrupted `make signoff SIGNOFF_FLAGS=--release` in a clean clone with
`build/` linked to an empty folder ([runs/signoff-R4.txt](runs/signoff-R4.txt)).
It rebuilt release 1.0 with R1's netlist and final DEF checksums, and
release 1.0's configuration ended **SIGNOFF PASS** with 30 checks and its
record of 17 figures. Revision 1.1's ECO layout ended **SIGNOFF PASS** at
the release bars with 31 checks, its frozen start and its 7 goals,
`cells_resized` at most 0 now among them. The grade's layout, the same as run G5's, ended
**SIGNOFF PASS** at the release bars with 31 checks and its record of 17
figures. Every project check passed on all three layouts, and make wrote
the hand-off views and IR maps of each. The grade's runs are in
[runs/grade125.rst](runs/grade125.rst).

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| sign-off at release | SIGNOFF PASS with --release, all three configurations | release 1.0: SIGNOFF PASS, 30 checks, record 17 of 17; revision 1.1: SIGNOFF PASS, 31 checks, goals 7 of 7; 125 MHz grade: SIGNOFF PASS, 31 checks, record 17 of 17 | c7a6a97, R4 |
| earlier sign-off of the grade | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with --record | 05a3b26, G5 |
| setup, every mode, slow corner, 5% OCV | slack >= 0 at 8.0 ns | +0.230 ns func and mbist (SRAM read to capture flop), +1.351 ns shift and capture | c7a6a97, R4 |
| hold, every mode, every corner | slack >= 0 | +0.035 ns (fast corner) | c7a6a97, R4 |
| flow against sign-off, ten worst setup and ten worst hold endpoints | within 0.05 ns after detailed routing | within 0.029 ns (setup within 0.012 ns) | c7a6a97, R4 (grade-stage-paths); 05a3b26, G5 |
| pins and outline | release 1.0's ports, pins, pin order and outline | unchanged (frozen check against release 1.0's final DEF) | c7a6a97, R4 (frozen) |
| die outline | at most 8,803,700 um2 | 2966.88 x 2967.30 um, 8,803,623 um2 | c7a6a97, R4 (goals) |
| frame time, dense 10 kHz workload | <= 11,800 cycles | 4,473 cycles at 8.0 ns | c7a6a97, R4 (bench) |
| cell instances | about 43,000 (plan, corrected); ceiling 60,000 | 42,499 synthesized | c7a6a97, R4 (size) |
| utilization | 53% at RTL freeze | 54.4% placed, 55.2% routed | c7a6a97, R4, check-utilization |
| core_clk insertion from the pad, slow | <= 3.5 ns | 2.674 ns | c7a6a97, R4, check-clock-tree |
| core_clk skew, slow | <= 0.6 ns | 0.122 ns; SRAM to its capture flops at most 0.068 ns | c7a6a97, R4, check-clock-tree |
| clock-path transition, every mode and corner | <= 0.25 ns | pass, 0.216 ns worst (spi_sclk pad, slow) | c7a6a97, R4, check-clock-slew |
| functional power at 125 MHz | reported | 63.15 mW | c7a6a97, R4 (power) |
| static IR drop, functional workload | <= 1.6% at its own power | 0.36% (VDD 4.33 mV), VSS 0.32% | c7a6a97, R4 (ir) |
| static IR drop, random-fill shift | <= 2% at 1.25 times its power | 0.38% | c7a6a97, R4, check-ir-shift |
| hold buffers | < 10% of cell area | 1.86% | c7a6a97, R4, check-hold-buffers |
| shift group balance | no group over 30% | 24.1% to 25.9% | c7a6a97, R4, check-shift-groups |
| scan and BIST on the final netlist | every chain, BIST pass | 4 chains of 2035/2037/2108/1959 shift, BIST pass, reset pass on RTL and netlist | c7a6a97, R4, check-scan, check-bist, check-xprop |
| test-mode capture on the final netlist | one capture edge per group | one capture edge per group, 8,139 flops captured once | c7a6a97, R4, check-scan-capture |
| RTL check | every register paired | 7 of 7 items pass; 33 of 27,848 compare points rest on 20,000 random cycles, the rest proved | c7a6a97, R4 (rtl) |
| coverage | 90% lines and branches | 99.25% lines, 97.64% branches | c7a6a97, R4 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 14 of 20 | c7a6a97, R4 |

The worst setup paths at 8.0 ns are the label maps' SRAM reads, where the
macro's own clock to data takes 6.96 ns at the slow corner. The ADC FIFO's
read-side path, release 1.0's limiter at +0.244 ns, reads +1.279 ns in the
grade, because the grade's stages sized it against sign-off's views and
wire values. The IR maps of the grade are `runs/ir_g125_*.png`.

## Release 1.1

Revision 1.1 adds the read-only `REVISION` register (SPI address 0x0F,
reading 0x0101; release 1.0 reads 0x0000 there) as a functional ECO on the
routed layout of release 1.0, whose RTL and bench stay frozen. The change is
six gates on the read-data path of the SPI registers, placed in free sites
with every start cell locked and wired by an incremental route of the 17
nets that they touch. Release 1.1 is commit b6c690e, signed off by release
run R3.

- The RTL and bench changes are patches in [eco/](eco/README.rst), applied
  by make to a copy in `build/eco/src`.
- `make eco` makes the ECO on the release 1.0 layout in `build/flow`, with
  the scripts `flow/eco.tcl`, `flow/eco_timing.tcl` and `flow/eco_finish.tcl`;
  `make eco-signoff` adds its GDS, views, sign-off, project checks and IR
  maps; `make signoff` does all of it after release 1.0's sign-off.
- Its sign-off configuration is [signoff/wmsp_rev11.toml](signoff/wmsp_rev11.toml),
  with the locked limits of release 1.0, the release 1.0 layout frozen as
  its start (ports, pins, pin order, outline, clock tree, placement) and the
  ECO's own goals.
- The ECO runs, with a before-and-after table, are in
  [runs/eco-rev11.rst](runs/eco-rev11.rst); the plan and targets in the
  design plan, section *Revision 1.1 ECO*.

Release run R3 (`make signoff SIGNOFF_FLAGS=--release` in a clean clone of
commit b6c690e with `build/` linked to an empty folder, one uninterrupted
run of 110 minutes) rebuilt the release 1.0 layout with the final DEF
checksum of R1, and release 1.0's configuration ended **SIGNOFF PASS** with
30 checks and its record of 17 figures. It then made the ECO layout (the
same final DEF checksum as the earlier runs E2 and R2) with its GDS, views
and chain map, and revision 1.1's configuration ended **SIGNOFF PASS** at
the release bars with 31 checks, the frozen start, the ECO goals and its
record of 17 figures included. Every project check passed on both layouts,
and the IR maps of both modes were drawn for each
([runs/signoff-R3.txt](runs/signoff-R3.txt)). The flow's timing round
agreed with sign-off within 0.001 ns on the ten worst setup endpoints. The
earlier release run R2 was made in two parts because of a make fault, which
is why R3 was run.

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| sign-off at release | SIGNOFF PASS with --release, both configurations | release 1.0: SIGNOFF PASS, 30 checks; revision 1.1: SIGNOFF PASS, 31 checks | b6c690e, R3 |
| earlier sign-off runs of revision 1.1 | SIGNOFF PASS | E1: 28 passed, failed frozen (an unused fill exception) and goals (19 nets rerouted); E2: all 15 changed-layout checks and the ECO goals pass | 72a5cde, E1; 48e659a, E2 |
| ECO: cells moved, removed, resized | 0 | 0, 0 and 0 | b6c690e, R3 (goals, frozen figures) |
| ECO: cells added | at most 12 (twice the 6 planned) | 6 | b6c690e, R3 (goals) |
| ECO: nets rerouted | at most the 17 the change touches | 17 | b6c690e, R3 (goals) |
| ECO: frozen start | ports, pins, pin order, outline, clock tree, placement unchanged | unchanged | b6c690e, R3 (frozen) |
| REVISION register | reads 0x0101, ignores writes, ID unchanged | bench passes on RTL and both netlists; fails on release 1.0's RTL | b6c690e, R3 (bench, gatesim); CI eco-bench-selftest |
| setup, every mode, slow corner, 5% OCV | slack >= 0 at 8.474 ns, no worse than release 1.0 (+0.244 ns) | +0.244 ns func and mbist, +1.595 ns shift and capture | b6c690e, R3 |
| hold, every mode, every corner | slack >= 0, no worse than release 1.0 (+0.063 ns) | +0.063 ns (fast corner) | b6c690e, R3 |
| flow against sign-off, ten worst setup paths | agree | within 0.001 ns, worst +0.244 ns in both (timing round of the ECO layout against its sign-off) | b6c690e, R3 (eco-paths) |
| die outline | at most 8,803,700 um2 | 2966.88 x 2967.30 um, 8,803,623 um2 | b6c690e, R3 (goals) |
| frame time, dense 10 kHz workload | <= 11,800 cycles | 4,473 cycles | b6c690e, R3 (bench) |
| cell instances | about 43,000 (plan, corrected); ceiling 60,000 | 43,048 synthesized from the copy; the ECO layout is release 1.0's with 6 cells added | b6c690e, R3 |
| utilization | 53% at RTL freeze | 54.3% placed (release 1.0), 54.9% routed | b6c690e, R3 ECO layout, check-utilization |
| core_clk insertion from the pad, slow | <= 3.5 ns | 2.731 ns | b6c690e, R3 ECO layout, check-clock-tree |
| core_clk skew, slow | <= 0.6 ns | 0.148 ns; SRAM to its capture flops at most 0.103 ns | b6c690e, R3 ECO layout, check-clock-tree |
| clock-path transition, every mode and corner | <= 0.25 ns (derived in the plan) | 0.215 ns worst (spi_sclk pad, slow) | b6c690e, R3 ECO layout, check-clock-slew |
| static IR drop, functional workload | <= 1.6% at its own power | 0.37% (4.44 mV at 59.91 mW) | b6c690e, R3 |
| static IR drop, random-fill shift | <= 2% at 1.25 times its power | 0.39% | b6c690e, R3 ECO layout, check-ir-shift |
| hold buffers | < 10% of cell area | 1.83% | b6c690e, R3 ECO layout, check-hold-buffers |
| shift group balance | no group over 30% | 24.5% to 25.3% | b6c690e, R3 ECO layout, check-shift-groups |
| scan and BIST on the final netlist | every chain, BIST pass, chain map equal to release 1.0's | 4 chains of 2029/2056/2061/1993 shift, BIST pass, chain map equal | b6c690e, R3 ECO layout, check-scan, check-bist, eco-chain-map |
| test-mode capture on the final netlist | one capture edge per group | one capture edge per group, 8,139 of 8,139 flops captured once | b6c690e, R3 ECO layout, check-scan-capture |
| RTL check | every register paired | 8,103 of 8,136 register next states proved, the other 33 without a difference in 64 random runs of 20,000 cycles; every output, clock, reset and macro input proved | b6c690e, R3 (rtl) |
| coverage | 90% lines and branches | 99.25% lines, 97.64% branches | b6c690e, R3 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 14 of 20 | b6c690e, R3 |

The design is one flat level, so the sign-off command's flat timing is the
chip's timing. The worst paths of every mode are in
[runs/worst-paths.rst](runs/worst-paths.rst); the ECO left them as they were.

## Release 1.0

Release 1.0 is commit e63a77a. Its release run R1
(`make signoff SIGNOFF_FLAGS=--release` in a clean clone, with `build/`
linked to an empty folder) ended **SIGNOFF PASS**: 30 checks passed and none
failed, in the four modes at the slow, typical and fast corners, with the
locked limits that hold the die outline of RTL freeze and with every figure
within its tolerance of [runs/signoff.csv](runs/signoff.csv) (report excerpt
in [runs/signoff-R1.txt](runs/signoff-R1.txt)). Every project check passed on
the same layout, the clock slew check included. R1 rebuilt the layout of the
recorded run S6 (commit 697bf42) with the same netlist and placement and the
same figures.

Closed in this release: the RTL check pairs every register without a
`[[retimed]]` entry, the clock paths are held to 0.25 ns in every mode, the
sequencer and status outputs are asserted to hold for three cycles in every
bench run, test mode has a bench run and a capture check on the final
netlist, the outline is frozen, and the hand-off views, IR maps, chain map
and integration notes are built or written as listed below. What is still
open is listed under Open items.

You build the hand-off set with `make signoff` (or, for a finished layout,
`make views` and `make ir-maps`, which `make eco-views` and `make
eco-ir-maps` call on the ECO layout). `build/flow/views` then holds release
1.0's set and `build/eco/flow/views` revision 1.1's: the GDS with
seal ring and fill, the LEF, the Liberty models at the slow, typical and fast
corners, the final netlist, the SPEF, the SDC of each mode and the chain map.
[doc/integration.rst](doc/integration.rst) is the guide for board and test
integration, and [runs/ir.rst](runs/ir.rst) holds the IR figures and voltage
maps of both modes (`runs/ir_*.png` of release 1.0, `runs/ir_rev11_*.png` of
revision 1.1).

Release 1.0's figures against every target are those of run R1 in
[runs/signoff-runs.rst](runs/signoff-runs.rst); revision 1.1 keeps them
apart from the rows above.

## RTL freeze and outline

The RTL is frozen at commit 5535a9c. At freeze the synthesized netlist held
42,694 cells and 830,268 um2 of standard cells with every flop at its scan
size, with the 13 SRAMs adding 1,689,552 um2. At 53% utilization that gives
a core of 2180.64 x 2181.06 um and a die of 2966.88 x 2967.30 um with the pad
ring, bond pads and seal ring. `flow/floorplan.tcl` holds this outline as
constants (derivation in the plan, Floorplan), and the floorplan check holds
each later netlist near 53% in it. The netlist of run S6 is the same RTL
synthesized with array bits named as the RTL check reads them, which added
287 cells. An RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Open items

- The 118 MHz releases keep a functional setup margin of 0.244 ns at the
  slow corner (2.9% of the period), on a logic path of the ADC FIFO's read
  side, and their stages keep the platform's wire values and the kit's
  newer cell views, so that release 1.0 rebuilds with R1's checksums. The
  grade's stages time as sign-off does.
- The grade's margins are +0.230 ns setup (SRAM reads of the label maps,
  2.9% of the period) and +0.035 ns hold at the fast corner (SRAM inputs).
  Clocking the SRAMs earlier was not tried.
- After routing, the flow reads 0.027 to 0.029 ns more hold slack than
  sign-off on three BIST hold endpoints of the grade; the cause was not
  traced.
- The ECO script serves combinational changes on existing registers only;
  the layout has no spare cells, so every ECO changes the base layers
  ([doc/integration.rst](doc/integration.rst), Revisions and ECOs).
- Two mutation survivors are not answered: the free-label SRAM's read data
  captured in every cycle (an equivalence run reports a difference that the
  real macro cannot show, and the whole-core run gave no answer) and the
  record's saturation flag loaded in every cycle (a real difference that
  shows only after 2^20 frames). The control bar is met exactly, 14 of 20
  ([runs/mutants.rst](runs/mutants.rst)).
- The test-mode bench with internal probes runs on the RTL only; the final
  netlist is covered by the scan shift and scan capture checks.
- The supply feed points of the IR analysis (`[power] sources`) follow the
  core ring and were printed for the frozen outline.

## Using the repository

You need the installed tools of this machine: the sign-off command `signoff`
(which the project needs and does not change), Verilator, OpenROAD, Yosys,
KLayout and the team's synthesis, layout, simulation and equivalence tools,
which [tools/README.rst](tools/README.rst) names with their versions and the
steps they run. The IHP SG13G2 PDK is read from `$PDK_ROOT` (`/opt/pdk` by
default) and the open flow's IHP platform views from `$FLOW_HOME`
(`/opt/orfs/flow`).

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: scene check, bench with coverage and mutants (every run holds the held-output assertion), revision 1.1's lock, design and bench checks on the patched copy and the selftest of its revision check, the 125 MHz grade's lock, design and bench checks and the selftest of the stage comparison, the test-mode bench and its selftest, synthesis, placement, placement gates, floorplan check, equivalence of the placed netlist, early sign-off |
| `make signoff` | rebuilds release 1.0 from the RTL to the GDS and its hand-off views, then runs two parts side by side: release 1.0's whole sign-off, project checks and IR maps followed by the same for the revision 1.1 ECO, and the 125 MHz grade's layout, views, sign-off, checks, maps and stage comparison (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make grade` | the 125 MHz grade from the copy's synthesis at 8.0 ns to its GDS, in `build/g125` ([grade/README.rst](grade/README.rst)) |
| `make grade-signoff` | the grade's views, its sign-off (`signoff/wmsp_125.toml`), the project checks on its layout, its IR maps and the stage comparison against sign-off (`make grade-stage-paths`) |
| `make eco` | the revision 1.1 ECO on the release 1.0 layout in `build/flow`, into `build/eco/flow` ([eco/README.rst](eco/README.rst)) |
| `make eco-signoff` | the ECO's GDS and views, its sign-off (`signoff/wmsp_rev11.toml`), the project checks on its layout, the chain map comparison, the flow against sign-off slack and its IR maps |
| `make bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make lint` | lint of the whole chip |
| `make synth` | synthesis at LANES 1 into `build/synth` |
| `make place` | floorplan, power grid, scan insertion and placement into `build/flow` |
| `make gds` | clock tree, routing, finishing, seal ring, fill and GDS |
| `make views` | hand-off views in `build/flow/views`: GDS with seal ring and fill, LEF, Liberty at the slow, typical and fast corners (one session each), netlist, SPEF, the SDC of each mode and the chain map |
| `make ir-maps` | voltage maps of both rails in the functional and shift modes, into `runs/` |
| `make test-mode` | the test-mode bench on the RTL: scan phase order, reset bypass, scan enable staging |
| `make worst-paths` | the worst setup and hold path of every mode on the final layout |
| `make checks` | the project's own checks (scan shift, scan capture, BIST and reset on the netlist, utilization, clock tree, hold buffers, shift groups, shift IR drop, clock slew, signal layers) |
| `make eco-checks` | the same checks on the ECO layout, with the patched copy's RTL for the reset check |

The test command, which `.ci/run` calls, is `make ci`. `build/` can be a link
to a folder outside the checkout; every stage is redone when the content of
its inputs changes.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of release 1.0, one module per file, frozen; `rtl/wmsp.f` lists them in order |
| `eco/` | revision 1.1: the RTL and bench patches, the copy's design description and the ECO's make rules |
| `grade/` | the 125 MHz grade: its design description and make rules |
| `tb/` | the chip testbench, twelve runs, and the test-mode bench, frozen |
| `model/` | the reference model and the scene generator of `tests/cases/` |
| `tests/` | scenes and expectations (`cases/`), unit checks (`unit/`), mutant equivalence runs (`equiv/`) |
| `constraints/` | one SDC for each mode: func, mbist, shift, capture; the grade's func and mbist at 8.0 ns in `grade125/` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and hand-off views; the ECO scripts (`eco*.tcl`, `eco_wires.py`, `eco_paths.py`); the timing views of each corner (`liberty.tcl`), the grade's wire values (`rc_rules.py`, `grade_rc.tcl`), sign-off's extraction (`extract.tcl`) and the stage comparison (`stage_paths.*`) |
| `checks/` | the project's own checks beside sign-off |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of release 1.0 (`wmsp.toml`), revision 1.1 (`wmsp_rev11.toml`) and the 125 MHz grade (`wmsp_125.toml`), their shared settings (`chip.toml`), the modes at 118 MHz (`modes.toml`) and at 125 MHz (`modes_125.toml`), and the specification's limits |
| `doc/` | the plan, the interface, the labeling specification, the review table and the integration notes for board and test |
| `runs/` | the table of runs and a record of each run that decided something |
