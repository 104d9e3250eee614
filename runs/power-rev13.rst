Revision 1.3 power recovery
===========================

Revision 1.2 measured
---------------------

Revision 1.2 draws 62.65 mW on the dense 10 kHz workload at 125 MHz in
sign-off's power check (run R7, commit e9cd957, typical corner, activity of
the final netlist on the bench's workload run). Sign-off's groups:

============================ ========== ========== ========= =========
group                        internal   switching  leakage   total
============================ ========== ========== ========= =========
clock network                                                15.27 mW
sequential                                                   35.61 mW
combinational                                                 1.93 mW
SRAM macros                                                   3.48 mW
pads                                                          6.36 mW
all                          47.28 mW   15.23 mW   0.137 mW  62.65 mW
============================ ========== ========== ========= =========

``make power-units`` sums sign-off's ``power/instances.tsv`` by cell group
and unit, and fails unless the sum equals sign-off's ``power_mw``. Flops are
named by their unit after synthesis, while the logic cells are not, so logic
is one group. On revision 1.2 (R7's sign-off folder):

================================ ======= ========= ========= ========= =========
group                            cells   internal  switching leakage   total mW
================================ ======= ========= ========= ========= =========
clock tree buffers                 1,616     6.379     8.834    0.0005    15.214
adc_rx flops                       2,903    10.184     0.023    0.0020    10.209
labeler flops                      1,807     8.833     0.051    0.0012     8.885
pads                                 452     1.520     4.839    0.0000     6.360
SRAM wrapper flops                   753     3.776     0.012    0.0005     3.788
features flops                       792     3.762     0.012    0.0005     3.774
calib flops                          492     2.365     0.028    0.0003     2.394
closer flops                         390     1.931     0.001    0.0003     1.932
mbist flops                          298     1.596     0.000    0.0002     1.596
out_tx flops                         294     1.180     0.033    0.0002     1.213
repair and hold buffers           11,631     0.194     0.804    0.0018     1.000
spi_regs flops                       245     0.918     0.000    0.0002     0.918
logic cells                       30,817     0.255     0.557    0.0037     0.816
sequencer flops                      147     0.753     0.007    0.0001     0.760
SRAM ref0 to ref3, each                1     0.727     0.000    0.0004     0.728
SRAM ofifo                             1     0.236     0.002    0.0002     0.238
clock_reset flops                     25     0.139     0.000    0.0000     0.139
decap, fill, ties and diodes     186,137     0.000     0.000    0.1210     0.121
SRAM lmap0 to lmap2, each              1     0.095     0.000    0.0003     0.096
clock_reset logic                     20     0.019     0.022    0.0000     0.041
SRAM feat0 to feat2, each              1     0.012     0.000    0.0004     0.012
SRAM parent                            1     0.010     0.000    0.0001     0.010
spare cells                        1,534     0.001     0.006    0.0002     0.007
out_tx clock gate (out_clk)            1     0.002     0.001    0.0000     0.003
SRAM free                              1     0.001     0.000    0.0001     0.001
all                              240,367    47.282    15.233    0.1370    62.652
================================ ======= ========= ========= ========= =========

The 8,146 functional flops draw 35.6 mW, and the clock tree that drives
them another 15.2 mW, 81% of the chip together. Nearly all of the flops'
power is internal power of the clock pin: the BIST's 208 signature flops,
which never load on this workload, draw 5.36 uW each, and the average flop
on the core clock draws 4.8 uW. The ADC FIFO's 2,688 flops on the 100 MHz
link clock draw 3.44 uW each. The SRAM macros draw 3.48 mW, and each is
enabled only in cycles with a read or a write (the activity of every
``A_MEN`` and ``B_MEN`` pin follows its read and write enables). The
reference memories hold ``A_REN`` high while they are not enabled, which the
macro's view charges at 0.35 pJ a cycle (44 uW each at 125 MHz).

Gating plan
-----------

The plan (``doc/plan.rst``, Revision 1.3 clock gating) puts 281 gates on
7,438 of the 8,146 functional flops. ``make rev13-gate-plan`` counts every
gate's loads on the bench workload in the RTL and sums the saving by an
upper-bound formula to 41.5 mW, which would leave 21.2 mW
(``runs/gate-plan-rev13.txt``). The bench passes on the copy with 4,473
cycles a frame, the same as revision 1.2, and the test-mode bench passes on
its RTL (1,238 checks).

First layout L1
---------------

L1 is the layout of commit ae55e18 with 269 gates, and Q1 its sign-off. The
power goal was met at once: 20.92 mW against 62.65 mW. Q1 passed 28 checks
and failed three (setup +0.507 ns, hold +0.068 ns):

.. code-block:: text

   FAIL  electrical   33 of 37 items passed
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
       u_core.u_out_tx.ofifo_a_din[0]$_DFFE_PN0P_/Q 314.8 fF (at most 300)
   FAIL  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught
   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for wmsp_125_rev13

Four project checks failed on L1:

- Shift groups: chain 0 held 2,779 flops (34.1%) and chain 3 1,149 (14.1%).
  The placer had put the 128 gates of the ADC FIFO within 320 x 136 um by
  their write decode, all in group 0's region, and each gate takes its whole
  bank to its own group. The stitch now splits the regions by weight, each
  gate counting once with its flops (commit bfb8d16).
- Scan capture: all four groups captured unknown values. The check sampled
  each flop at its own clock pin, where a closed gate gives no edge. It now
  samples a gated flop at its gate's clock, with the data input where the
  gate is open and the held value where it is closed (commit eff77bf).
- Clock slew: ``clkbuf_leaf_8__00763_/A`` reached 0.266 ns at the slow
  corner, on a gated branch that ran from the gate by the decode to its bank.
- Utilization: 52.48% placed, under the 53% target by 0.52 points. The
  gates remove 86,000 um2 of hold multiplexers from a netlist that keeps
  release 1.0's outline (28,835 synthesized cells and 600,699 um2 without
  buffers and ties, against 39,814 and 686,836 um2 for revision 1.2).

The clock tree check passed (3.231 ns insertion, 0.437 ns skew), and the
farthest flop behind a gate lay 1,111 um from it, behind the single gate of
the 208 BIST signature flops, which sit by the 13 macros.

Trial layouts L2 and L3
-----------------------

L2 (weighted split) gave chains of 25.2, 24.7, 25.5 and 24.6%, but its tree
was still deep: 3.297 ns insertion and 0.414 ns skew in the clock tree
check, with the gates by their enable logic. L3 (commit c510216) moves every
gate that clocks flops to the median place of its flops after each global
placement, and gives each BIST signature its own gate by its macro. Its
flow figures went from 3.398 to 3.110 ns insertion and from 0.423 to
0.222 ns skew. Every project check passed on L3, the utilization at 52.53%
placed (0.03 points above the check's floor) and 53.9% routed, the capture
check with 302 capture values known from the chains.

L3's sign-off Q2, stopped once its antenna check had failed, passed the
electrical check (the ``ofifo_a_din`` load of L1 came from a placement that
L3 no longer has) and failed one antenna ratio:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
     fail nets: 1 nets break an antenna rule: net3078 on Metal4 at
       u_core.u_lmap2.u_macro/A_BIST_ADDR[2] (ratio 241.70, at most 200.00)

The router's own check counted 172.5 at that pin and passed it. Sign-off
also counts the metal inside the macro's pin (``ANTENNAPARTIALMETALAREA``,
14.2 um2 on Metal2 and Metal3 against a gate area of 0.20 um2), which adds
about 70 to the ratio. The routed layout of revision 1.3 is now checked by
OpenROAD as sign-off does, and a diode takes the place of the nearest decap
beside each pin over a ratio before the net is routed again
(``flow/antenna_eco.tcl``, commit 36e7dc2). On L3 it placed one diode
9.3 um from the pin and left no pin over a ratio. Release 1.0, the grade
and the spare base have no pin over a ratio by the same check.

Sign-off Q3
-----------

Q3 is the sign-off of the final layout, L3 with the antenna diode, at
commit cecf3e0 (``make rev13-signoff-run SIGNOFF_FLAGS=--record``). It ended
SIGNOFF OPEN: 29 checks passed, the goal of 50 mW among them, and only the
mutation bar is open, on the pending list:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  power        5 of 5 items passed
   OPEN  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  goals ...
   SIGNOFF OPEN wmsp_125_rev13 (not signed off): 29 passed; open: mutants;
     not applicable: rebuilt, levels, faults, record

The record check wrote revision 1.3's 15 figures to ``runs/signoff.csv``.
The mutation draw over the gated RTL left six survivors of 30 (and three of
20 in control logic, where the bar is met at 17). They are the same in Q1
and Q3:

====== ====================================================================
Number Change
====== ====================================================================
2      ``features.sv:235``, bit 5 of a 6-bit field of queue entry 2 stuck at 0
5      ``calib.sv:460``, bit 64 of the calibration queue stuck at 1
9      ``sram_1p_512x16.sv:49``, ``u_free.read_q`` never reset
10     ``clock_gate.sv:10``, a map word gate's test pin stuck at 0
19     ``labeler_opcount.sv:44``, ``push`` stuck at 1 in the remaining count
20     ``sram_2p_256x32.sv:118``, ``b_bist_men`` stuck at 1 in the port B
       read flag of the output FIFO
====== ====================================================================

Revision 1.3 runs revision 1.2's bench with only ``REVISION`` changed, so
that the workload and its activity stay those of revision 1.2, and no test
was added to answer them. Survivor 10 shows only when the gate's test pin
rises, which ``scan_en`` and ``test_mode``, held at 0 by ``[[inserted]]``,
never let it do in the bench; sign-off did not set it aside. Survivors 9
and 94 (control) are the same missing resets that equivalence runs m10 and
m94 showed harmless on release 1.0's RTL given the reset protocol
(``runs/mutants.rst``); they are repeated on revision 1.3's RTL below.
Even with survivor 10 set aside the bar would be missed at 25 of 30.

Equivalence runs on revision 1.3's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rev13-mutant-proofs`` runs the project's mutant proofs (the method of
``runs/mutants.rst``) on revision 1.3's copy, with the list
``tests/equiv/rev13/proofs.txt``. Its views are those of the earlier runs
with the gates' test pins tied low, as in functional operation, except
where a run names the test pin (below), and the RTL's clock gate wrapper is
in the sources; the proof checker reads the kit
cell of each gate from its Liberty. Each view has a control, a mutant that
really changes the unit, which must come out different. The first six runs
were first taken after release run R8, on the copy of commit 8a3d498 (the
patches are unchanged since Q3). Commit 71ce072 added the other six, and
the table gives the results and times of the whole list, run at that commit
on the same copy (11 passed, m19r13 failed as a miss):

========= ================= ====================== ========= ================== ======
Run       View              Patch                  Expected  Result             Time
========= ================= ====================== ========= ================== ======
m9r13     free_view         m9_read_q_reset        equal     equal              1 s
c_rq_r13  free_view         c_read_q_on_write      different different          0 s
m94r13    calib_view        m94_ref_ack_reset      equal     equal              4 s
c4r13     calib_view        c4_s3_tag              different different          1 s
m19r13    labeler_view      m19_opcount_push       equal     undecided (miss)   556 s
c105r13   labeler_view      c105_read_word         different different          447 s
m10r13    labeler_test_view m10_word_gate_test_pin equal     equal              0 s
c10r13    labeler_test_view m10_word_gate_test_pin different different          2 s
m10tr13   test_pin_view     m10_test_pins_low      equal     equal              0 s
c10tr13   test_pin_view     m10_test_pins_low      different different          1 s
m19or13   labeler_opcount   m19_opcount_push       equal     equal              3 s
c19or13   labeler_opcount   c19_push_cycles_less   different different          0 s
========= ================= ====================== ========= ================== ======

Survivor 9 and control survivor 94 are equal on revision 1.3's RTL given the
reset protocol, as on release 1.0's.

Survivor 10 holds the test pin of one label map word gate low. Two runs
show it equal wherever ``test_mode`` is held low, as ``[[inserted]]`` holds
it in every functional run:

* m10tr13 compares ``clock_reset`` with its four staged scan enables
  (``scan_en_g``, which drive every bank gate's test pin) replaced by zeros,
  with ``test_mode`` held at 0 and ``scan_en`` free: equal, because
  ``scan_en_g`` is the staging flops ANDed with ``test_mode``. The control
  c10tr13 is the same pair with ``test_mode`` free, and comes out
  different.
* m10r13 applies survivor 10 to the labeler with its test pin an input held
  at 0: equal. The control c10r13 leaves the pin free: different.

Survivor 19 writes the next push's cycle count into the first empty slot of
the labeler's operation counter in every counted cycle, where the RTL writes
it only on a push. The run on the whole labeler (m19r13) found the
counter's ``remaining`` registers different (the empty slots) and no output
difference, and ended undecided after 556 s of its 600 s budget in the
list run (earlier runs: 552 s with 600 s, and 627 s with a 1,500 s budget);
it stays in the list as a miss, so ``make rev13-mutant-proofs`` ends with
one failed run. Run m19or13 takes the counter unit alone with every input
free (its gate's test pin held at 0) and finds survivor 19 equal in 3 s: the unit's one output,
``full``, is the same for any input sequence, so the mutant changes nothing
wherever the unit is used. Its control c19or13 (one cycle less on each push)
comes out different.

Survivors 2, 5 and 20 were not given equivalence runs at that point and
were counted as gaps of the bench; ``runs/mutants-rev13.rst`` has their
answers since (a test for 2, an equivalence run for 20, and for 5 a reading
of the RTL and an undecided run). By reading the RTL, which bits they are and what a run
would need to show them:

* Survivor 2 holds bit 5 of ``xmax`` low in entry 2 of the features unit's
  operation queue (``operation_t`` packs ``xmax`` in bits 6 to 11). The
  bench compares a record's ``xmax`` field by field in its joined-bubble
  and three-root scenes; answering the survivor needs a checked record
  whose final ``xmax`` of 32 or more comes from an operation that passes
  through entry 2.
* Survivor 5 holds the row-short flag of entry 5 of the calibration unit's
  output queue high. Yosys reads the 8-entry queue at LANES 1 as one
  216-bit word with entry 0 at the top, so bit 64 is entry 5's
  ``row_short``. The labeler reads that flag only with a row end, so no run
  passed a checked row end through entry 5; answering it needs rows whose
  lengths bring a normal row end to that entry, in a frame whose flags are
  checked.

Survivor 20 lets the output FIFO's port B read flag
follow every BIST read, so its capture register also loads during the BIST
reads of the other macros. By reading the RTL (not proved), that register
feeds only the BIST compare, which takes port B's data only after a port B
read, and the output unit's prefetch queue, which loads it only two cycles
after the unit's own read; and the macro holds its port B output between
reads, so the extra loads take the value already held, except before the
macro's first port B read after power-up. If that holds, survivor 20 is
the kind of read capture that sign-off's set-aside rule covers; no run or
proof shows it.

None of these runs changes sign-off's count, which replaces a survivor only
on its own proof. Sign-off's logs of the mutation check (a run of that
check alone, ``--only mutants``, on the development build at commit
71ce072: 412 s, the same 24 of 30 and the same survivors, reported OPEN
against the pending row) show where its analysis stopped on the six survivors: the proofs of survivors 2, 5, 9, 19 and 20
ended at their limit of eight time frames without a difference, and the
analysis that sets a survivor aside (a RAM's pins while idle, reads that no
output uses, a gate's test pin that rises) stopped on each of the six at
its CPU limit of 22 s, unfinished; a run of the
mutation check alone with ``patience`` raised from 4 to 16 (an uncommitted
copy of the configuration) gave the same limits and the same six survivors.
So three of the six survivors (9, 10 and 19) are equal by the project's
runs but undecided by sign-off, and three (2, 5 and 20) are gaps that
revision 1.3's bench, fixed as revision 1.2's with only ``REVISION``
changed, does not answer.

The flow's routed stage agreed with Q3 within 0.011 ns on its ten worst
setup and ten worst hold endpoints (``make rev13-stage-paths``). None of
them is a gate's enable: the worst clock gating check has +1.428 ns of setup
slack (``u_features.g_queue[0]`` gate, functional mode, slow corner) and
+0.180 ns of hold slack (the ``out_clk`` gate, fast corner).
``make rev13-hold-compare`` timed all 105,588 hold endpoints of four modes
with the flow's parasitics: PASS, worst +0.0555 ns against sign-off's
+0.0494 ns.

Every project check passed on the final layout: scan shift of all four
chains (2,050, 2,037, 2,032 and 2,020 flops), scan capture in every group,
BIST on the netlist, the reset check on the RTL and the netlist, utilization
(52.53% placed, 53.9% routed), clock tree, hold buffers (2.31%), shift
groups (24.8 to 25.2%), shift IR, clock slew, signal layers and the spare
report (59 groups, 1,534 cells, every cell within 400 um of a group). The
new capture selftest failed on its gate stuck open, as it must. A one-off
script (not committed) traced every gate of the final netlist back to its
group clock and its test pin back to a group's staging flop: 281 of the 282
gates take the scan enable of their own group. The other is release 1.0's
``out_clk`` gate, which clocks no flop and takes group 0's enable on group
3's clock, as in every earlier layout. The
test-mode bench passed on revision 1.3's RTL (1,238 checks) in the CI run
of the same commit, which took 13 minutes.

Release bars
------------

Run Q4 took Q3's layout through sign-off at the release bars (``signoff run
signoff/wmsp_125_rev13.toml ... --release``, commit 5b3b8a3, whose layout
inputs are Q3's). Every check passed but the mutation bar, which the
release bars do not let stand open, and the record check found all 17
figures within Q3's record:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL wmsp_125_rev13 (not signed off): 30 passed; failed: mutants;
     not applicable: rebuilt, levels, faults

Release run R8
--------------

Release run R8 was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 8a3d498 with ``build/`` linked to an empty folder. It took
200 minutes (12.7 GB largest process) and ended with make's exit status 2,
because revision 1.3's sign-off failed its mutation bar
(``signoff-R8.txt``, an excerpt of its log).

* Release 1.0 (30 checks), revision 1.1, the 125 MHz grade, the spare base
  and revision 1.2 (31 checks each) ended **SIGNOFF PASS** at the release
  bars, every record with 17 of 17 figures within its limits.
* Revision 1.3 ended **SIGNOFF FAIL**: 30 checks passed, its goals 3 of 3
  (``power_mw`` 20.80 mW against at most 50.0) and its record 17 of 17, and
  only the mutation bar failed, at 24 of 30 with the same six survivors as
  Q1, Q3 and Q4 (2, 5, 9, 10, 19 and 20; 17 of 20 in control logic). The
  release bars let no item stand open, so the pending row does not apply.
* Every project check passed on all six layouts: scan shift through every
  chain, scan capture, BIST, the reset check on RTL and netlist,
  utilization, clock tree, hold buffers, shift groups, shift IR, clock slew
  and signal layers; the spare report on the spare base and revision 1.3;
  the stage comparison on the grade (0.029 ns), the spare base (0.042 ns)
  and revision 1.3 (0.011 ns); the hold comparison on revision 1.3 (105,588
  endpoints, worst +0.0555 ns); the ECO timing round against sign-off on
  revision 1.1 (0.001 ns) and revision 1.2 (0.008 ns); the chain maps of
  revision 1.1 and revision 1.2 equal those of their bases; the power sum
  by unit on revision 1.3 equals sign-off's 20.800 mW. The three FAIL lines
  among the checks are the selftests' bad inputs, each followed by its
  selftest's PASS.
* The final DEFs have the sha256 of the earlier builds: release 1.0
  ``511b2b7b``, revision 1.1 ``acb312cf``, the grade ``5ffe3c1d``, the spare
  base ``abcd47ee``, revision 1.2 ``856f34d7`` (R7) and revision 1.3
  ``e37d35bc`` (Q3). The IR maps and pictures that make wrote are
  byte-identical to the committed ones, and sign-off's figures equal R7's
  and Q3's: setup +0.449 ns and hold +0.049 ns on revision 1.3, +0.199 and
  +0.047 ns on the spare base and revision 1.2, +0.230 and +0.035 ns on the
  grade, +0.244 and +0.063 ns on release 1.0 and revision 1.1.

Release run R9 (commit 6d28c6b, after the bench change of
``runs/mutants-rev13.rst``) repeated R8 with the same final DEFs and
figures, and revision 1.3's mutation check at 25 of 30.

Release 1.4 is therefore not signed off: revision 1.3 passes every bar but
the mutation bar, which its bench, fixed by this revision's terms as
revision 1.2's with only ``REVISION`` changed, cannot answer. The bench
already has the twelve runs that sign-off allows, so answering the
survivors means adding stimulus and checks inside existing runs (see
below for what survivors 2 and 5 need).

Revision 1.2 against revision 1.3
---------------------------------

Sign-off's figures, and the project's checks on the same layouts (revision
1.2 from run R7 at commit e9cd957, revision 1.3 from Q3):

====================================== ================ ================
figure                                 revision 1.2     revision 1.3
====================================== ================ ================
power, dense workload, typical corner  62.65 mW         20.80 mW
internal / switching / leakage         47.28 / 15.23 /  11.84 / 8.82 /
                                       0.137 mW         0.143 mW
clock network                          15.27 mW         5.92 mW
sequential                             35.61 mW         6.10 mW
combinational                          1.93 mW          1.61 mW
SRAM macros                            3.48 mW          0.81 mW
pads                                   6.36 mW          6.36 mW
setup, worst of every mode and corner  +0.199 ns        +0.449 ns
hold, worst of every mode and corner   +0.047 ns        +0.049 ns
synthesized cells                      42,665           29,973
placed cells, cell area                55,320,          43,451,
                                       955,282 um2      874,321 um2
clock gates, flops behind them         1 (out_clk), 0   282, 7,438
clock tree buffers                     1,616            2,353
core_clk insertion and skew, slow      2.951, 0.194 ns  3.053, 0.277 ns
hold buffers                           1.93%            2.31%
random-fill shift power                65.43 mW         59.25 mW
static IR drop, functional, VDD        0.41% (4.86 mV)  0.12% (1.49 mV)
static IR drop, shift at 1.25 times    0.42%            0.32%
====================================== ================ ================

By unit and cell group (``make power-units``, sign-off's instance power):

================================ ============ ============
group                            rev. 1.2 mW  rev. 1.3 mW
================================ ============ ============
clock tree buffers               15.214       5.322
adc_rx flops                     10.209       2.145
labeler flops                    8.885        1.231
pads                             6.360        6.362
SRAM wrapper flops               3.788        0.278
features flops                   3.774        0.218
calib flops                      2.394        1.061
closer flops                     1.932        0.036
mbist flops                      1.596        0.003
out_tx flops                     1.213        0.629
repair and hold buffers          1.000        0.823
spi_regs flops                   0.918        0.055
logic cells                      0.816        0.667
sequencer flops                  0.760        0.306
clock gates                      0.003        0.543
SRAM ref0 to ref3, each          0.728        0.061
SRAM ofifo                       0.238        0.238
clock_reset flops and logic      0.180        0.176
SRAM lmap0 to lmap2, each        0.096        0.096
SRAM feat0 to feat2, each        0.012        0.012
decap, fill, ties and diodes     0.121        0.127
all                              62.652       20.800
================================ ============ ============

The reference memories' figure fell from 0.728 to 0.061 mW each although
they are read as often as before (``A_MEN`` high in 8.0% of the cycles in
both revisions). Sign-off's power check takes the probability of the
macro's read state from the ``A_MEN``, ``A_WEN`` and ``A_REN`` activities
as if they were independent, and ``A_REN`` now follows ``A_MEN``, so a read
counts as 0.080 x 0.074 of the cycles in place of 0.080. Counted at their
access rate, about 0.64 mW each, the four memories add about 2.3 mW, and
revision 1.3 draws about 23.1 mW. The label map, feature and output FIFO
memories, whose read enables already followed their macro enables, are
undercounted in the same way in both revisions. The goal is met either
way.

The gates' own clock pins and the deeper tree behind them cost 0.1 ns of
insertion and 0.08 ns of skew. The extra clock buffers sit behind the
gates, so they switch only while their bank loads. The SRAM read paths that
bound revision 1.2 no longer pass a hold multiplexer into their capture
registers, and setup is 0.25 ns better. The functional drop is 1.49 mV on
VDD and 1.32 mV on VSS; the voltage maps are ``runs/ir_rev13_*.png``
(``make rev13-ir-maps``).

Open items
----------

- The mutation bar (26 of 30) was missed at 24 in Q3, Q4 and the release
  run R8. With the ``row_pairs`` scene in revision 1.3's bench (commit
  6d28c6b) survivor 2 is caught and the check gives 25 of 30 (run Q5,
  ``runs/mutants-rev13.rst``). The bar is still missed by one, and the row
  stays pending as a 'tool:' row: survivors 9, 10, 19 and 20 are equal by
  the project's runs but undecided by sign-off, and survivor 5 changes a
  flag that no input brings to a row end. Revision 1.3 is not signed off
  while it stands.
- The equivalence runs of survivor 19 on the whole labeler (m19r13) and of
  survivor 5 on the receiver and calibration unit (m5r13) are undecided and
  stay in ``tests/equiv/rev13/proofs.txt`` as misses, so
  ``make rev13-mutant-proofs`` ends with two failed runs; the run of
  survivor 19 on its own unit (m19or13) is equal.
- Placed utilization is 52.53%, 0.03 points above the check's floor of
  52.5%: the gates removed cells from a netlist whose outline is release
  1.0's.
- Sign-off's macro power counts correlated enables as independent, as
  above.
- The functional IR drop figure and maps rest on that power figure.
