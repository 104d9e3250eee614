# Rewarewa-WMSP

Rewarewa-WMSP is the readout chip of a 64 x 64 wire-mesh sensor for two-phase
flow. It steps the 64 transmitter wires, takes the samples of the 64 receivers
from external ADCs, turns every crossing into an 8-bit void fraction, labels
connected bubbles in three dimensions and sends the void-fraction stream and one
record for every closed bubble to a host. It is built in IHP SG13G2 as one flat
level (`wmsp_chip`) with a 72-pad ring, 13 SRAM macros, full scan in four
staggered shift groups and memory BIST. Release 1.0 and its revision 1.1 run
the core clock at 118 MHz. The 125 MHz grade is revision 1.1 laid out again at
8.0 ns in the same outline and pad ring ([grade/](grade/README.rst)), the spare
base is that grade with a fabric of spare cells and decap cells, and revision
1.2 is a metal-only change of the spare base ([eco/](eco/README.rst)).
Revision 1.3 keeps revision 1.2's registers, puts clock gates on 7,466 of
its flops and mends four faults of the earlier revisions. It is laid out
again like the spare base and draws a third of revision 1.2's power. It is the newest
revision, and it is not signed off: its mutation check misses the bar by
one.

![Routed layout of revision 1.3](runs/routed_rev13.png)

## Fill and clock trunk

The GDS files of every earlier release break the kit's filler space rule
MnFil.b (0.42 um), as measured on the layouts of commit c50d05e, which have
the releases' final DEFs and fill code: KLayout's fill split each large free polygon into parts
and lined its squares up in each part alone, so squares stood as close as
0.1 um where parts met. On release 1.0, revision 1.1, the spare base and
revision 1.2, the load of the clock trunk net from the second to the third
level of the core clock tree, which winds 2.1 mm round the SRAMs, had
0.297 ns (0.265 ns on the spare base and revision 1.2) of slew at the slow
corner with sign-off's parasitics, against the constraints' 0.25 ns clock
path limit. Sign-off showed neither: its DRC leaves the kit's maximal deck
out on a design of this size, and its electrical check holds the Liberty
limit at that pin. The project's clock slew check read the flow's
parasitics, which give the trunk's double-width wires their drawn width
(0.192 ns there).

The fill now keeps half its spacing around every square (commit dab9807).
The route stage of every layout checks the clock slew as sign-off extracts
the layout and puts a repeater half-way along each trunk net within 0.02 ns
of the limit, one on release 1.0 and one on the spare base (commit 7a56bd2).
Three project checks hold every layout to both: `check-fill-rules` (the
maximal deck's filler rules on every fill shape), `check-drc-windows` (the
kit's main and maximal decks on 30 um windows at the faults' places) and
`check-clock-slew`, which now reads each layout's sign-off parasitics as
well as the flow's ([runs/fill-trunk.rst](runs/fill-trunk.rst)).

Release run R11 (commit 7a56bd2,
[runs/signoff-R11.txt](runs/signoff-R11.txt)) was one `make signoff
SIGNOFF_FLAGS=--release` in a clean clone with `build/` linked to an empty
folder, 256 minutes, make's exit status 2. Release 1.0, the 125 MHz grade, the spare base and revision 1.2
ended **SIGNOFF PASS**, and revision 1.3 **SIGNOFF FAIL** on its mutation
bar alone (25 of 30), as before. Revision 1.1's sign-off was stopped by the
kernel's out-of-memory killer after 17 checks had passed, because a
whole-layout run of the kit's maximal deck had been started beside the
release run; run R11b then ran revision 1.1's sign-off again on R11's
layout: SIGNOFF PASS, 31 checks, its frozen, goals, DRC and LVS among them.
Every project check passed on all six layouts, but for one DRC window of the
spare base, where the kit's maximal deck crashed (exit status 11) while two
sign-offs shared the machine; run again on the same GDS with two threads a
deck (commit a76ec93), all nine windows were clean. The grade's and revision
1.3's final DEFs keep their checksums; the other four differ by the
repeater, and every GDS by its fill.

| layout | final DEF | sign-off (R11) | worst clock slew, slow, sign-off's parasitics | core_clk insertion, skew | fill rules, DRC windows |
| --- | --- | --- | --- | --- | --- |
| release 1.0 | `a1926bde` | PASS, 30 checks | 0.219 ns (`u_pad_spi_sclk/p2c`); 0.297 ns before | 2.957 ns, 0.159 ns | PASS; 12 windows clean |
| revision 1.1 | `a74e08c7` | PASS, 31 checks (R11b) | 0.219 ns (`u_pad_spi_sclk/p2c`) | 2.957 ns, 0.159 ns | PASS; 12 windows clean |
| 125 MHz grade | `5ffe3c1d` | PASS, 31 checks | 0.219 ns (`u_pad_spi_sclk/p2c`) | 2.761 ns, 0.137 ns | PASS; 9 windows clean |
| spare base | `3f8056db` | PASS, 31 checks | 0.219 ns (`u_pad_spi_sclk/p2c`); 0.265 ns before | 3.138 ns, 0.215 ns | PASS; 9 windows clean (run again, above) |
| revision 1.2 | `ae8b18b3` | PASS, 31 checks | 0.219 ns (`u_pad_spi_sclk/p2c`) | 3.142 ns, 0.218 ns | PASS; 9 windows clean |
| revision 1.3 | `110e8c4f` | FAIL, 30 checks passed, mutants 25 of 30 | 0.219 ns (`u_pad_spi_sclk/p2c`) | 2.953 ns, 0.240 ns | PASS; 9 windows clean |

Every figure is run R11's at commit 7a56bd2, from each layout's sign-off and
the project checks that followed it, but revision 1.1's sign-off, which is
R11b's; "before" is the same check on release 1.0's and the spare base's
layouts of commit c50d05e with their sign-off parasitics (run F1).

## Revision 1.3

Revision 1.3 stops the clock of every register bank in the cycles in which
the bank does not load: 282 gates, each the RTL's `clock_gate` with its
bank's load enable and its shift group's scan enable, and reads `REVISION`
0x0103 ([doc/plan.rst](doc/plan.rst), Revision 1.3 clock gating). It also
mends four faults that the released revisions keep
([doc/integration.rst](doc/integration.rst), Revisions and ECOs):

- a row end that finds the ADC FIFO full waits for room, so a frame whose
  last rows overflow still ends;
- the output writer reserves a void row's words and writes records beside
  it, so the frame-end sweep keeps pace at 10 kHz;
- every `scan_out` level holds three core cycles;
- after a FIFO clear the ADC receiver pads every row started before it, so
  the last frame before a stop ends after a link soft reset.

Its output writer also raises no `out_stall` while a clear holds a word,
and its ADC receiver loses the row of a strobe that meets a clear whole,
padded and flagged, so that no row opens after the board's first samples
and moves them to other columns. The bench holds the chip to each mend, and
`make rev13-bench-unmended` shows each check failing with its mend taken
out ([runs/rev13-faults.rst](runs/rev13-faults.rst),
[runs/rev13-clears.rst](runs/rev13-clears.rst),
[runs/rev13-strobe.rst](runs/rev13-strobe.rst)).

Its latest layout holds the mend of the strobe in a clear (commit
4478b84). Run Q12 (`make rev13-signoff-run SIGNOFF_FLAGS=--record`)
renewed the record and failed the electrical check on the select net of
the group clock muxes, whose constant the flow's repairs could not see, so
the route stage of revision 1.3 now ends with a slew and load ECO on the
routed layout (commit ab96208). Run Q13 (`make rev13-signoff
SIGNOFF_FLAGS=--release`, commit 250c7a8) ended SIGNOFF FAIL on the
mutation bar alone, with 30 checks passed and the record among them.
Every project check passed on the layout, the two bench copies that also
fail the new sweep once they listed it and were run again (commit
dfdaba9). The mutation
check's five survivors change no output in functional operation: four are
equal by the project's equivalence runs (9 given the reset protocol, 10
with `test_mode` held low, 19 and 20), and one (5) is a flag that no row end
ever reaches, by reading the RTL. Sign-off decides none of the five, and
Q9, Q11, Q13 and release run R11 tried the bar again with the same result,
so revision 1.3 and release 1.4 are not signed off. Release 1.3 (below) is
the newest release signed off in one uninterrupted release run; its GDS
files break the filler space rule and four of its layouts the clock slew
limit, which the layouts of R11 mend (above).

In release run R11 (above) revision 1.3 ended **SIGNOFF FAIL** with 30
checks passed, its record among them, and only the mutation bar failed (25
of 30). Its final DEF kept Q13's checksum (`110e8c4f`), its sign-off figures
equal Q13's, and every project check passed on it, the fill checks
included. The earlier release run R10 (commit 8ee2d40,
[runs/signoff-R10.txt](runs/signoff-R10.txt)) gave the same verdicts on the
layouts before the fill and trunk mends.

| target | specification | revision 1.3 (Q13) | revision 1.2 (R7) |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | at release (Q13): FAIL, 30 passed, mutants failed; record renewed (Q12, which failed electrical before the ECO) | SIGNOFF PASS at release (R7, R8, R9, R10) |
| functional power, dense workload, 125 MHz | <= 50.0 mW (goal of revision 1.3) | 21.20 mW | 62.65 mW |
| setup, every mode, slow corner, 5% OCV | slack >= 0 at 8.0 ns | +0.488 ns | +0.199 ns |
| hold, every mode, every corner | slack >= 0 | +0.084 ns (fast corner) | +0.047 ns |
| flow against sign-off | within 0.05 ns | routed stage within 0.019 ns on the ten worst setup and ten worst hold endpoints; all 106,184 hold endpoints pass with the flow's parasitics | timing round within 0.008 ns |
| pins and outline | release 1.0's ports, pins, pin order and outline | frozen check passed | unchanged |
| frame time, dense 10 kHz workload | <= 11,800 cycles | 4,473 cycles; longest sweep of the 10 kHz speckle 5,140 cycles | 4,473 cycles |
| core_clk insertion and skew, slow | <= 3.5 ns, <= 0.6 ns | 2.953 ns, 0.240 ns at the slow corner's parasitics; SRAM to capture flops 0.110 ns | 3.070 ns, 0.221 ns (R10); 0.076 ns |
| clock slew, every corner and mode | <= 0.25 ns | 0.219 ns slow, 0.140 ns typical, 0.099 ns fast | 0.225 ns slow, 0.178 ns typical, 0.146 ns fast (R10) |
| clock gates | every bank worth a gate, with its scan enable | 282 bank gates and the out_clk gate, 7,466 flops behind them, 2,359 tree buffers | the out_clk gate, 1,616 tree buffers |
| utilization | 53% at RTL freeze | 52.6% placed, 53.9% routed, in release 1.0's outline | 54.7%, 55.6% |
| static IR drop, functional workload | <= 1.6% at its own power | 0.244% (VDD 2.93 mV), VSS 0.142% | 0.41% (VDD 4.86 mV), VSS 0.28% |
| static IR drop, random-fill shift | <= 2% at 1.25 times its power | 0.46% | 0.42% (65.43 mW) |
| hold buffers | < 10% of cell area | 2.10% | 1.93% |
| shift group balance | no group over 30% | 24.9% to 25.1% | 24.1% to 25.9% |
| scan, capture, BIST and reset on the final netlist | every chain, one capture per group, BIST and reset pass | chains of 2049/2056/2037/2045; all pass | all pass |
| spare cells and decap | as the spare base | 59 groups, 1,534 cells; 164,657 decap cells | as the spare base |
| coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.24% lines, 97.78% branches; 25 of 30 (missed; pending), 18 of 20 | 99.25%, 97.76%; 28 of 30, 14 of 20 |

Every figure of the revision 1.3 column is run Q13's at commit 250c7a8, or
the project's checks in that run, on the layout of commit ab96208 (final
DEF sha256 `110e8c4f`). The revision 1.2 column is run
R7's, which R8, R9 and R10 repeated, except its clock figures, which are
R10's at each corner's own parasitics.

## Release 1.3

Release 1.3 is commit e9cd957, built by release run R7
([runs/signoff-R7.txt](runs/signoff-R7.txt)): one `make signoff
SIGNOFF_FLAGS=--release` in a clean clone with `build/` linked to an empty
folder, 206 minutes, make's exit status 0. It holds release 1.0, revision
1.1, the 125 MHz grade, the spare base and revision 1.2, and all five ended
**SIGNOFF PASS** at the release bars with every project check passed on all
five layouts. Revision 1.2 sets `ERRORS[4]`
(`out_stall`) while the output FIFO is full and a word waits for it, and reads
`REVISION` 0x0102. Its runs are in [runs/spares-rev12.rst](runs/spares-
rev12.rst), and the earlier releases' targets in
[runs/releases.rst](runs/releases.rst).

The table gives release 1.3's layouts as R7 built them. The spare base and
revision 1.2 of release run R11 (above) add the clock trunk repeater and
the new fill: the spare base's sign-off gave the same setup (+0.199 ns) and
hold (+0.047 ns) and 62.66 mW, and its core_clk insertion is 3.138 ns with
0.215 ns of skew.

| target | specification | revision 1.2 | spare base |
| --- | --- | --- | --- |
| sign-off at release | SIGNOFF PASS with --release | SIGNOFF PASS, 31 checks, goals 7 of 7, record 17 of 17 | SIGNOFF PASS, 31 checks, record 17 of 17 |
| metal-only change | base layers, ports, pins, pin order and outline of the spare base | frozen check passed; 0 cells added, removed, moved or resized; 33 nets rerouted of 33 planned | -- |
| setup, every mode, slow corner, 5% OCV | slack >= 0 at 8.0 ns | +0.199 ns (SRAM read of the label maps), +1.399 ns shift and capture | +0.199 ns |
| hold, every mode, every corner | slack >= 0 | +0.047 ns (fast corner) | +0.047 ns |
| flow against sign-off | within 0.05 ns | timing round within 0.008 ns of sign-off on the ten worst setup endpoints | routed stage within 0.042 ns on the ten worst setup and ten worst hold endpoints |
| pins and outline | release 1.0's ports, pins, pin order and outline | unchanged | unchanged |
| frame time, dense 10 kHz workload | <= 11,800 cycles | 4,473 cycles at 8.0 ns | 4,473 cycles |
| spare cells | groups within a few hundred um of every unit, 1 to 2% of the cell area | 54 of 59 groups whole, 10 spares used | 59 groups, 1,534 cells, 17,984 um2 (1.9%); every cell within 366 um of a group |
| decap cells | where the Metal1 rule holds | as the spare base | 158,222 cells, 1,951,189 um2 in the final layout; DRC clean |
| utilization | 53% at RTL freeze | 54.7% placed, 55.6% routed | 54.7%, 55.6% |
| core_clk insertion and skew, slow | <= 3.5 ns, <= 0.6 ns | 3.070 ns, 0.221 ns; SRAM to capture flops 0.076 ns (R10) | 3.063 ns, 0.215 ns; 0.076 ns (R10) |
| functional power at 125 MHz | reported | 62.65 mW | 62.64 mW |
| static IR drop, functional workload | <= 1.6% at its own power | 0.41% (VDD 4.86 mV), VSS 0.28% | 0.40% (VDD 4.86 mV), VSS 0.28% |
| static IR drop, random-fill shift | <= 2% at 1.25 times its power | 0.42% | 0.42% |
| hold buffers | < 10% of cell area | 1.93% | 1.93% |
| shift group balance | no group over 30% | 24.1% to 25.9% | 24.1% to 25.9% |
| scan, capture, BIST and reset on the final netlist | every chain, one capture per group, BIST and reset pass | chains of 2035/2037/2108/1959, the spare base's map; all pass | chains of 2035/2037/2108/1959; all pass |
| coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.25% lines, 97.76% branches; 28 of 30, 14 of 20 | 99.25%, 97.64%; 28 of 30, 14 of 20 |

Every figure in the table is run R7's at commit e9cd957, from the same
layouts as sign-off's, except the clock tree figures, which release run
R10 measured on the same final DEFs at the slow corner's own parasitics
(R7 read them at the nominal extraction: 2.951 ns and 0.194 ns, 2.945 ns
and 0.188 ns). R7 rebuilt the final DEFs of release 1.0, the grade,
the spare base and revision 1.2 with the checksums of the earlier runs, and
its figures equal R5's.

## Closed and open

Closed:

- Release 1.0 (commit e63a77a, run R1), revision 1.1 (commit b6c690e, run R3),
  release 1.2 with the 125 MHz grade (commit c7a6a97, run R4) and release
  1.3 with the spare base and revision 1.2 (commit e9cd957, run R7), each
  from a clean clone in one uninterrupted release run.
- Revision 1.2 as a metal-only ECO of the spare base: frozen base layers,
  no cell added, removed, moved or resized, 33 nets rerouted as planned
  (commit e9cd957, run R7).
- The RTL is frozen at commit 5535a9c, and the outline with it. Revisions are
  patches in `eco/`.
- The hand-off views, IR maps, chain map and integration notes of every
  layout ([doc/integration.rst](doc/integration.rst), [runs/ir.rst](runs/ir.rst)).
- Revision 1.3's power goal: 20.80 mW against at most 50.0 mW (run Q3,
  commit cecf3e0), with every other sign-off check but the mutation bar and
  every project check passed on its layout.
- The hold-buffer check counts the cells that hold repair named and reports
  the spare cells apart; the spare base's 1.93% never included the spare
  delay cells.
- Revision 1.3's three faults: the row end lost with a full ADC FIFO, the
  sweep that fell behind at 10 kHz, and `scan_out` levels shorter than three
  cycles (commit 3fec764, run Q7; [runs/rev13-faults.rst](runs/rev13-faults.rst)).
- Revision 1.3's FIFO clears: a link soft reset after the last frame's row
  end left that frame open, and a clear set `ERRORS[4]` with no word waiting
  for room (commits 397289c and fba720c, runs Q9 to Q11;
  [runs/rev13-clears.rst](runs/rev13-clears.rst)).
- Revision 1.3's strobe in a FIFO clear: its row opened after the board's
  first samples, which moved the samples it kept to lower columns. The row
  is now lost whole and padded (commits 4478b84 and 5f90140, runs Q12 and
  Q13; [runs/rev13-strobe.rst](runs/rev13-strobe.rst)).
- Revision 1.3's slew and load: the route stage's ECO gives the drivers of
  nets over a limit, constant nets included, a stronger size in place, and
  the electrical check passed in Q13 (commit ab96208).
- Fill squares closer than the kit's filler space rule MnFil.b (0.42 um) on
  every layout, where the fill split a free polygon into parts: each metal
  pass now keeps half its spacing around every square, and
  `check-fill-rules` and `check-drc-windows` hold every layout to the kit's
  filler rules and to its main and maximal decks at the faults' places
  (commit dab9807, run R11; [runs/fill-trunk.rst](runs/fill-trunk.rst)).
- Clock slew over the constraints' 0.25 ns clock path limit at sign-off's
  parasitics, 0.297 ns at `clkbuf_3_0_0__00781_/A` of release 1.0 and
  revision 1.1 and 0.265 ns on the spare base and revision 1.2: the route
  stage checks the clock slew as sign-off extracts the layout and puts a
  repeater half-way along that trunk net, and `check-clock-slew` reads each
  layout's sign-off parasitics too (commit 7a56bd2, run R11).
- The clock tree and clock slew checks, the hand-off views and the
  worst-path report read each corner's own parasitics (commit ac1a00c). In
  release run R10, at the slow corner, release 1.0 and revision 1.1 have
  2.836 ns insertion and 0.160 ns skew, the 125 MHz grade 2.761 ns and
  0.137 ns, the spare base 3.063 ns and 0.215 ns, revision 1.2 3.070 ns and
  0.221 ns, and revision 1.3's layout of that time 3.319 ns and 0.279 ns,
  all within the limits (its layout of commit ab96208: 2.953 ns and
  0.240 ns in Q13).

Open:

- Release 1.4: its release runs R8 (commit 8a3d498) and R9 (commit
  6d28c6b) signed off five of the six layouts and failed revision 1.3 on
  its mutation bar alone, and revision 1.3's later layouts fail the same bar
  in Q7, in release run R10 (commit 8ee2d40), in Q9, Q11 and Q13, and in
  release run R11 (commit 7a56bd2), so release 1.4 and revision 1.3 are not
  signed off.
- The layouts with the fill and trunk mends are signed off, but not in one
  uninterrupted release run: R11 signed off release 1.0, the grade, the
  spare base and revision 1.2, lost revision 1.1's sign-off to the
  machine's memory, and R11b signed off revision 1.1 on R11's build.
- The released revisions (release 1.0, revision 1.1, the 125 MHz grade, the
  spare base and revision 1.2) keep the four faults that revision 1.3
  mends; the integration notes give the workarounds.
- On revision 1.3 a strobe that meets a FIFO clear loses its row, also
  late in the clear, where the held strobe of commit 397289c crossed soon
  enough to keep it (offsets 7 to 10 of the sweep). The interface allows
  the loss, and the row is padded and flagged.
- The sweep of link soft resets over a strobe runs at LANES 1, one seed and
  the bench's clocks (125 MHz core, 100 MHz link), and each offset meets the
  link clock at one phase. The row before the reset row never reaches the
  port in it, because the clear drops its packet, so that row's padding is
  seen only in `ERRORS`.
- The kit's maximal deck runs on each layout only in the 30 um windows that
  `checks/drc_windows.txt` lists. `check-fill-rules` holds its filler rules
  over every fill shape, but its other rules were not run on a whole layout:
  one run on release 1.0's GDS beside release run R11 was stopped after
  1 h 45 min at 7.7 GB, without a result, when the machine ran out of
  memory.
- On release 1.0 the clock trunk repeater stands 312 um from the half-way
  point of its net, at the nearest free sites beside the SRAMs, so its two
  halves take 455 um more wire than the net did. Every core clock sink is
  0.10 ns later at sign-off's extraction, and the insertion is 2.957 ns
  against 2.836 ns before (R11). The route stage's clock slew check reads
  the functional mode at the slow corner; `check-clock-slew` covers every
  mode and corner with sign-off's parasitics.
- The slew and load ECO runs on revision 1.3's layout alone. The other
  layouts' flows have the same blind spot for constant nets, and their
  layouts passed the electrical check in release run R10.
- Revision 1.3's mutation check catches 25 of 30, where 26 are asked, and
  stands in `signoff/pending` as a 'tool:' row, so revision 1.3 cannot pass
  at the release bars ([runs/mutants-rev13.rst](runs/mutants-rev13.rst)).
  Sign-off's proofs stop at eight time frames and its set-aside analysis at
  a 22 s CPU limit, and it decides none of the five survivors. The
  project's equivalence runs on revision 1.3's RTL (`make
  rev13-mutant-proofs`) show four equal: survivor 9 given the reset
  protocol, survivor 10 (a gate's test pin stuck low) wherever `test_mode`
  is held low, survivor 19 on its own unit for any inputs, and survivor 20
  (the output FIFO's port B read flag during BIST) where the output unit
  takes port B's data. Survivor 5 holds the row-short flag of calibration
  queue entry 5, which the labeler reads only with a row end, and every row
  end is written to entry 7; that rests on reading the RTL, and its
  equivalence run is undecided. The runs of survivor 19 on the whole
  labeler and of survivor 5 stay in the list as misses, so that target
  ends with two failed runs. On the copy of commit 4478b84 it ended with
  three, since the control c105r13 ran out of its 600 s budget on a loaded
  machine; run alone, it came out different in 459 s
  ([runs/rev13-strobe.rst](runs/rev13-strobe.rst)).
- Release 1.0's locked bench does not reach survivor 2's queue bit either
  (its change on release 1.0's RTL passes all twelve locked runs); the
  locked bench is not changed.
- Every gate enable of `adc_rx`, `calib`, `out_tx` and `sequencer`, and
  some of `spi_regs` and `labeler_free` (166 of 282), ORs in its domain's
  reset for the two-state simulator: 115 cells and 621 um2 net by
  `make rev13-reset-term-cost` on the RTL of commit 4478b84, about
  0.004 mW on the workload by estimate, and the gated banks clock through
  reset. It is a candidate for the next
  revision of the RTL ([doc/plan.rst](doc/plan.rst), Banks).
- Revision 1.3's placed utilization is 52.6%, 0.1 points above the
  check's floor, because its gates removed cells from a netlist that keeps
  release 1.0's outline, kept for pin-for-pin compatibility. At 53% the
  core would be about 2,171 um square, 9.5 um less on each side.
- Sign-off's power check counts an SRAM's read, write and enable pins as
  independent, so memories whose read enable follows their macro enable are
  undercounted: revision 1.3's reference memories show 0.061 mW each where
  their reads come to about 0.64 mW, about 2.3 mW in all.
- In scan capture a gated bank loads only where its own enable is high; the
  gates' test pins take the staged scan enable, which is low in the
  capture cycle.

- The new flag of revision 1.2 needed no new register (`errors[4]` was
  already a scanned flop of the base), so stitching a spare scan flop into a
  chain by metal has not been exercised.
- The 118 MHz releases keep 0.244 ns of setup margin (2.9%) on the ADC FIFO's
  read side, and their stages keep the platform's wire values and cell views,
  so that release 1.0 rebuilds with R1's checksums up to its detailed route.
  Its final DEF now differs by the clock trunk repeater (`a1926bde`, R11)
  and its GDS by the fill.
- The 125 MHz layouts' margins are +0.199 to +0.230 ns setup on the label
  maps' SRAM reads (+0.449 ns on revision 1.3) and +0.035 to +0.049 ns hold
  at the fast corner. Clocking the SRAMs earlier was not tried.
- Sign-off extracts the clock trunk's double-width wires at the resistance of
  the default width (1.6 times the drawn value on the longest trunk net), so
  its hold differs from the flow's by -0.128 to +0.052 ns on single endpoints
  of the 125 MHz layouts ([runs/extraction.rst](runs/extraction.rst)). No
  sign-off check fails on it; `make spares-hold-compare`,
  `make grade-hold-compare` and `make rev12-hold-compare` time all 104,170
  hold endpoints at the drawn width and passed (worst +0.058, +0.038 and
  +0.058 ns, on run R7's layouts). `make release-hold-compare` and
  `make eco-hold-compare` extract release 1.0 and revision 1.1 apart and
  passed on all 104,124 endpoints (worst +0.042 ns at the drawn width
  against sign-off's +0.063 ns, on layouts with R8's final DEF checksums, at
  commit 439570f): on the 118 MHz layouts sign-off's worst hold is
  0.021 ns optimistic.
- The release layouts keep plain fill; only the spare base and revisions 1.2
  and 1.3 hold decap cells.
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
| `make ci` | the landing checks: scenes, bench checks of every configuration, test-mode bench, placement gates, equivalence, early sign-off, and the selftests of several project checks |
| `make signoff` | all six layouts from RTL to views, sign-off, checks and IR maps, with `SIGNOFF_FLAGS=--record` or `--release` |
| `make synth`, `make place`, `make gds` | release 1.0's synthesis, placement and finished layout |
| `make views`, `make ir-maps` | hand-off views and voltage maps of a finished layout |
| `make eco`, `make eco-signoff` | revision 1.1's ECO and its sign-off ([eco/](eco/README.rst)) |
| `make grade`, `make grade-signoff` | the 125 MHz grade in `build/g125` and its sign-off |
| `make spares`, `make spares-signoff` | the spare base in `build/g125s` and its sign-off |
| `make rev12-plan`, `make rev12`, `make rev12-signoff` | revision 1.2's spares and nets, its metal-only ECO in `build/r12` and its sign-off |
| `make rev13-gate-plan`, `make rev13`, `make rev13-signoff` | revision 1.3's gates and their expected saving, its layout in `build/r13` and its sign-off, checks and maps |
| `make power-units POWER_RUN=build/signoff/NAME` | sign-off's power of one run by unit and cell group |
| `make bench`, `make lint`, `make test-mode` | bench checks, lint and the test-mode bench |
| `make checks`, `make eco-checks`, `make worst-paths` | the project's own checks and the worst paths |
| `make release-hold-compare`, `make eco-hold-compare`, `make grade-hold-compare` | hold of every endpoint at the drawn width beside sign-off's (also `spares-`, `rev12-`, `rev13-hold-compare`) |
| `make rev13-mutant-proofs` | equivalence runs for revision 1.3's mutation survivors |
| `make rev13-bench-survivors` | revision 1.3's bench on copies with a mutation survivor applied, each of which must fail its run |
| `make rev13-bench-unmended` | revision 1.3's bench on copies with one mend taken out, each of which must fail the run that holds the chip to it |
| `make rev13-reset-term-cost` | synthesis of revision 1.3 without the reset term of its gate enables, beside its own |

The test command, which `.ci/run` calls, is `make ci`. `build/` can be a link
to a folder outside the checkout. Every stage is redone when the content of
its inputs changes.

Every run that decided something is listed in [runs/README.rst](runs/README.rst).
