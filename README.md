# Rewarewa-WMSP

Rewarewa-WMSP is the readout chip of a 64 x 64 wire-mesh sensor for two-phase
flow. It steps the 64 transmitter wires, takes the samples of the 64 receivers
from external ADCs, turns every crossing into an 8-bit void fraction, labels
connected bubbles in three dimensions and sends the void-fraction stream and one
record for every closed bubble to a host. It is built in IHP SG13G2 as one flat
level (`wmsp_chip`) with a 72-pad ring, 13 SRAM macros, full scan in four
staggered shift groups and memory BIST. Release 1.0 and its revision 1.1 run
the core clock at 118 MHz, and the 125 MHz grade is revision 1.1 laid out again
at 8.0 ns in the same outline and pad ring ([grade/](grade/README.rst)).

![Routed layout of the 125 MHz grade](runs/routed_g125.png)

## Release 1.2

Release 1.2 is commit c7a6a97, signed off by release run R4
([runs/signoff-R4.txt](runs/signoff-R4.txt)). It holds release 1.0 and
revision 1.1 at 118 MHz and the 125 MHz grade, and all three ended
**SIGNOFF PASS** at the release bars with every project check passed. The
grade's runs are in [runs/grade125.rst](runs/grade125.rst), and the earlier
releases' targets in [runs/releases.rst](runs/releases.rst).

| target | specification | measured (125 MHz grade) | commit, run |
| --- | --- | --- | --- |
| sign-off at release | SIGNOFF PASS with --release, all three configurations | release 1.0: SIGNOFF PASS, 30 checks, record 17 of 17; revision 1.1: SIGNOFF PASS, 31 checks, goals 7 of 7; 125 MHz grade: SIGNOFF PASS, 31 checks, record 17 of 17 | c7a6a97, R4 |
| earlier sign-off of the grade | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with --record | 05a3b26, G5 |
| setup, every mode, slow corner, 5% OCV | slack >= 0 at 8.0 ns | +0.230 ns func and mbist (SRAM read to capture flop), +1.351 ns shift and capture | c7a6a97, R4 |
| hold, every mode, every corner | slack >= 0 | +0.035 ns (fast corner) | c7a6a97, R4 |
| flow against sign-off, ten worst setup and ten worst hold endpoints | within 0.05 ns after detailed routing | within 0.029 ns (setup within 0.012 ns) | c7a6a97, R4; 05a3b26, G5 |
| pins and outline | release 1.0's ports, pins, pin order and outline | unchanged (frozen check against release 1.0's final DEF) | c7a6a97, R4 |
| die outline | at most 8,803,700 um2 | 2966.88 x 2967.30 um, 8,803,623 um2 | c7a6a97, R4 |
| frame time, dense 10 kHz workload | <= 11,800 cycles | 4,473 cycles at 8.0 ns | c7a6a97, R4 |
| cell instances | about 43,000; ceiling 60,000 | 42,499 synthesized | c7a6a97, R4 |
| utilization | 53% at RTL freeze | 54.4% placed, 55.2% routed | c7a6a97, R4 |
| core_clk insertion from the pad, slow | <= 3.5 ns | 2.674 ns | c7a6a97, R4 |
| core_clk skew, slow | <= 0.6 ns | 0.122 ns; SRAM to its capture flops at most 0.068 ns | c7a6a97, R4 |
| clock-path transition, every mode and corner | <= 0.25 ns | pass, 0.216 ns worst (spi_sclk pad, slow) | c7a6a97, R4 |
| functional power at 125 MHz | reported | 63.15 mW | c7a6a97, R4 |
| static IR drop, functional workload | <= 1.6% at its own power | 0.36% (VDD 4.33 mV), VSS 0.32% | c7a6a97, R4 |
| static IR drop, random-fill shift | <= 2% at 1.25 times its power | 0.38% | c7a6a97, R4 |
| hold buffers | < 10% of cell area | 1.86% | c7a6a97, R4 |
| shift group balance | no group over 30% | 24.1% to 25.9% | c7a6a97, R4 |
| scan and BIST on the final netlist | every chain, BIST pass | 4 chains of 2035/2037/2108/1959 shift, BIST pass, reset pass on RTL and netlist | c7a6a97, R4 |
| test-mode capture on the final netlist | one capture edge per group | one capture edge per group, 8,139 flops captured once | c7a6a97, R4 |
| RTL check | every register paired | 7 of 7 items pass; 33 of 27,848 compare points rest on 20,000 random cycles, the rest proved | c7a6a97, R4 |
| coverage | 90% lines and branches | 99.25% lines, 97.64% branches | c7a6a97, R4 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 14 of 20 | c7a6a97, R4 |

## Closed and open

Closed:

- Release 1.0 (commit e63a77a, run R1), revision 1.1 (commit b6c690e, run R3)
  and release 1.2 (commit c7a6a97, run R4), each from a clean clone.
- The RTL is frozen at commit 5535a9c, and the outline with it.
- The hand-off views, IR maps, chain map and integration notes of every
  layout ([doc/integration.rst](doc/integration.rst), [runs/ir.rst](runs/ir.rst)).

Open:

- The 118 MHz releases keep 0.244 ns of setup margin (2.9%) on the ADC FIFO's
  read side. Their stages keep the platform's wire values and cell views, so
  that release 1.0 rebuilds with R1's checksums.
- The grade's margins are +0.230 ns setup on the label maps' SRAM reads and
  +0.035 ns hold at the fast corner. Clocking the SRAMs earlier was not tried.
- On three BIST hold endpoints of the grade the flow reads 0.027 to 0.029 ns
  more slack than sign-off. The cause was not traced.
- The ECO script serves combinational changes on existing registers only, and
  the layout has no spare cells, so every ECO changes the base layers.
- Two mutation survivors are not answered (the free-label SRAM's read data and
  the record's saturation flag, each loaded in every cycle), so the control
  bar is met exactly at 14 of 20 ([runs/mutants.rst](runs/mutants.rst)).
- The test-mode bench with internal probes runs on the RTL only. The final
  netlist has the scan shift and capture checks.
- The IR analysis' supply feed points follow the core ring of the frozen
  outline.

## Building

You need the sign-off command `signoff`, Verilator, OpenROAD, Yosys, KLayout
and the team's synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and steps. The
PDK is read from `$PDK_ROOT` (`/opt/pdk` by default) and the open flow's IHP
platform from `$FLOW_HOME` (`/opt/orfs/flow`).

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: scenes, bench checks of every configuration, test-mode bench, placement gates, equivalence, early sign-off |
| `make signoff` | release 1.0 from RTL to views, sign-off, checks and IR maps, then revision 1.1 and the grade, with `SIGNOFF_FLAGS=--record` or `--release` |
| `make synth`, `make place`, `make gds` | release 1.0's synthesis, placement and finished layout |
| `make views`, `make ir-maps` | hand-off views and voltage maps of a finished layout |
| `make eco`, `make eco-signoff` | revision 1.1's ECO and its sign-off ([eco/](eco/README.rst)) |
| `make grade`, `make grade-signoff` | the 125 MHz grade in `build/g125` and its sign-off |
| `make bench`, `make lint`, `make test-mode` | bench checks, lint and the test-mode bench |
| `make checks`, `make eco-checks`, `make worst-paths` | the project's own checks and the worst paths |

The test command, which `.ci/run` calls, is `make ci`. `build/` can be a link
to a folder outside the checkout. Every stage is redone when the content of
its inputs changes.

Every run that decided something is listed in [runs/README.rst](runs/README.rst).
