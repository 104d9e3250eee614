# Rewarewa-WMSP

Rewarewa-WMSP is the readout chip of a 64 x 64 wire-mesh sensor for two-phase
flow. It steps the 64 transmitter wires, takes the samples of the 64 receivers
from external ADCs, turns every crossing into an 8-bit void fraction, labels
connected bubbles in three dimensions and sends the void-fraction stream and one
record for every closed bubble to a host. It is built in IHP SG13G2 as one flat
level (`wmsp_chip`) with a 72-pad ring, 13 SRAM macros and a 118 MHz core clock,
with full scan in four staggered shift groups and memory BIST.

![Routed layout of release 1.0](runs/routed.png)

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
`make views` and `make ir-maps`). `build/flow/views` then holds the GDS with
seal ring and fill, the LEF, the Liberty models at the slow, typical and fast
corners, the final netlist, the SPEF, the SDC of each mode and the chain map.
[doc/integration.rst](doc/integration.rst) is the guide for board and test
integration, and [runs/ir.rst](runs/ir.rst) holds the IR figures and voltage
maps of both modes.

The table gives each target of the specification against the release run,
with the commit and the run that gave it (runs are listed in
[runs/README.rst](runs/README.rst), sign-off runs in
[runs/signoff-runs.rst](runs/signoff-runs.rst)). The project checks' figures
come from the same layout.

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| sign-off at release | SIGNOFF PASS with --release | SIGNOFF PASS, 30 checks, record within tolerance | e63a77a, R1 |
| setup, every mode, slow corner, 5% OCV | slack >= 0 at 8.474 ns | +0.244 ns func and mbist, +1.595 ns shift and capture | e63a77a, R1 |
| hold, every mode, every corner | slack >= 0 | +0.063 ns (fast corner) | e63a77a, R1 |
| die outline | at most 8,803,700 um2 | 2966.88 x 2967.30 um, 8,803,623 um2 | e63a77a, R1 (goals) |
| frame time, dense 10 kHz workload | <= 11,800 cycles | 4,473 cycles | e63a77a, R1 (bench) |
| cell instances | about 43,000 (plan, corrected); ceiling 60,000 | 42,981 (39,876 without buffers and ties) | e63a77a, R1 |
| utilization | 53% at RTL freeze | 53.0% at freeze; 54.3% placed, 54.9% routed | e63a77a, R1, check-utilization |
| core_clk insertion from the pad, slow | <= 3.5 ns | 2.731 ns | e63a77a, R1, check-clock-tree |
| core_clk skew, slow | <= 0.6 ns | 0.149 ns; SRAM to its capture flops at most 0.103 ns | e63a77a, R1, check-clock-tree |
| clock-path transition, every mode and corner | <= 0.25 ns (derived in the plan) | 0.215 ns worst (spi_sclk pad, slow) | e63a77a, R1, check-clock-slew |
| static IR drop, functional workload | <= 1.6% at its own power | 0.37% (4.44 mV at 59.91 mW) | e63a77a, R1 |
| static IR drop, random-fill shift | <= 2% at 1.25 times its power | 0.39% | e63a77a, R1, check-ir-shift |
| hold buffers | < 10% of cell area | 1.83% (1,300 cells) | e63a77a, R1, check-hold-buffers |
| shift group balance | no group over 30% | 24.5% to 25.3% | e63a77a, R1, check-shift-groups |
| scan and BIST on the final netlist | every chain, BIST pass | 4 chains of 2029/2056/2061/1993 shift, BIST pass | e63a77a, R1, check-scan, check-bist |
| test-mode capture on the final netlist | one capture edge per group | each group enable low once for 40 ns, one capture edge per group, 8,139 of 8,139 flops captured once | e63a77a, R1, check-scan-capture |
| RTL check without moved registers | every register paired | 8,103 of 8,136 proved, 33 on random runs with no difference, no `[[retimed]]` | e63a77a, R1 |
| coverage | 90% lines and branches | 99.2% lines, 97.5% branches | e63a77a, R1 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 14 of 20 | e63a77a, R1 |

The design is one flat level, so the sign-off command's flat timing is the
chip's timing. The worst paths of every mode are in
[runs/worst-paths.rst](runs/worst-paths.rst).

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

- The functional setup margin is 0.244 ns at the slow corner (2.9% of the
  period), on a logic path of the ADC FIFO's read side. Sign-off's slow
  extraction finds 0.26 ns less than the flow's own on that path.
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
| `make ci` | the landing checks: scene check, bench with coverage and mutants (every run holds the held-output assertion), the test-mode bench and its selftest, synthesis, placement, placement gates, floorplan check, equivalence of the placed netlist, early sign-off |
| `make signoff` | rebuilds from the RTL to the GDS, writes the hand-off views, runs the whole sign-off, the project checks and the IR maps (`SIGNOFF_FLAGS=--record` or `--release`) |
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

The test command, which `.ci/run` calls, is `make ci`. `build/` can be a link
to a folder outside the checkout; every stage is redone when the content of
its inputs changes.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/wmsp.f` lists them in order |
| `tb/` | the chip testbench, twelve runs, and the test-mode bench |
| `model/` | the reference model and the scene generator of `tests/cases/` |
| `tests/` | scenes and expectations (`cases/`), unit checks (`unit/`), mutant equivalence runs (`equiv/`) |
| `constraints/` | one SDC for each mode: func, mbist, shift, capture |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and hand-off views |
| `checks/` | the project's own checks beside sign-off |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | the plan, the interface, the labeling specification, the review table and the integration notes for board and test |
| `runs/` | the table of runs and a record of each run that decided something |
