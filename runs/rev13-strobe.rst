Revision 1.3: a strobe in a FIFO clear, and the slew of the test_mode net
=========================================================================

Revision 1.3 at commit 3dca749 held a strobe that met the FIFO clear of a
link soft reset until the clear had ended. The link side then opened the
strobe's row after the board's first samples had come, and the samples that
the row kept moved to lower columns. This record gives the cause and the
mend, the bench runs before and after, and the new layout's sign-off (runs
Q12 and Q13), in which a routed net over its slew limit led to a slew and
load ECO in the route stage. The mend is in ``eco/rev13_rtl.patch``
(commit 4478b84), the test in ``eco/rev13_bench.patch`` (commit 5f90140)
and the ECO in ``flow/electrical_pins.tcl`` and ``flow/electrical_eco.tcl``
(commit ab96208).

A strobe in a FIFO clear
------------------------

The mend of the FIFO clears (commit 397289c) counted the rows that the
sequencer had started, so that the core side could pad them after a clear,
and it held a strobe that came during the clear until the clear had ended,
so that the link side would either lose that row or open it after the
clear. The clear lasts 9 to 11 core cycles, and the toggle then takes two
link cycles to cross, so the link side opened the row up to about 110 ns
after the strobe. The interface lets the board send the first sample 50 ns
after the strobe. Those samples found no open row and were dropped, and the
row started at the first sample that followed, with every later sample one
or more columns too low.

A strobe that meets the clear now flips no toggle, so the link side never
opens its row. The strobe still counts as started, and the clear takes the
padding end from a strobe in its own cycle as well, so the core side pads
the lost row with the rows started before the clear and flags it short. A
strobe before the clear crosses with its normal delay, and its row is
either cut or lost in the clear. The deferral register goes (8,194 flops).

The ``reset_sweep`` run ends with thirty link soft resets (``CTRL`` =
0x0005, ``seq_run`` kept), two a frame near the strobes of rows 32 and 60,
whose writes reach the core from 14 core cycles after the strobe to 15
before it. The bench counts the core edges from SPI edge 32 to the strobe
at the pins and fails on any offset missed. The board sends each step back
to back from 50 ns after the strobe, and every column of a row has its own
void fraction, (3c + 7r) mod 251, so padding (255) is the only foreground.
After each reset the run expects the rows in order, every column with its
own receiver's void fraction or padding, padding only as a row's tail and
only in the two rows that met the reset, ``ERRORS`` at bit 2 alone where a
row was padded, and every FRAME_END with flag [2] for its padded rows and
none of flags [0], [1] and [3].

``tests/unmended/rev13/u6_strobe_held.patch`` puts the held strobe back,
and ``make rev13-bench-unmended`` requires ``reset_sweep`` alone to fail
there, at the column check:

.. code-block:: text

   [2092.428 us] BENCH ERROR: offset 1: row 60 of frame 11, column 0 carries receiver 4's void fraction
   [2115.044 us] BENCH ERROR: offset 2: row 32 of frame 12, column 0 carries receiver 3's void fraction
   [2144.124 us] BENCH ERROR: offset 3: row 60 of frame 12, column 0 carries receiver 2's void fraction
   rev13-bench-survivor: PASS, u6_strobe_held failed test=reset_sweep at its check and no unlisted run

================== ================================== ==================================
Offset (cycles)    Before the mend                    After
================== ================================== ==================================
-14 to -11         cut after 4 to 1 samples, padded   cut after 4 to 1 samples, padded
-10 to 0           lost whole, padded                 lost whole, padded
1 to 6             receivers 4, 3, 2, 1, 1 and 1 on   lost whole, padded
                   in columns from 0
7 to 10            whole                              lost whole, padded
11 to 15           whole                              whole
================== ================================== ==================================

The offset is the strobe's core cycle less the cycle in which the write
reaches the core, and the table gives the row at the strobe from the run's
notes. Offsets 7 to 10 show what the mend gives up: there the held strobe
crossed soon enough to keep its row, and the mended receiver loses it, as
it loses the row of every strobe that meets the clear. The interface
allows a row lost in a link soft reset, padded and flagged.
The sweep adds 835 us of simulated time, about 9 s of the run, and on the
mended copy all twelve runs passed. The tests of the last mends still fail
their unmended copies at their own checks (u4 in ``overflow``, u5 in
``resets``, and the control survivor c96 in ``resets``), with the patches
of u4, c96 and the reset-term study made again against the new RTL.

The slew of the test_mode net
-----------------------------

The new layout (``make rev13``, 30,244 cells) passed the flow with setup
+0.487 ns and hold +0.086 ns. Run Q12 (``make rev13-signoff-run
SIGNOFF_FLAGS=--record`` at commit 4478b84, with the bench of that commit)
renewed ``runs/signoff.csv`` and failed one check:

.. code-block:: text

   FAIL  electrical   29 of 37 items passed, 272 s
           fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.u_clock_reset.u_core_mux1.u_cell/S 2.896 ns (at most 2.507), u_core.u_clock_reset.u_core_mux2.u_cell/S 2.884 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2623/X 304.8 fF (at most 300)
   SIGNOFF FAIL wmsp_125_rev13 (not signed off): 28 passed; failed: electrical; open: mutants; not applicable: rebuilt, levels, faults, record

The four group clock muxes' select pins hang on ``net10``, the
``test_mode`` net behind ``rebuffer10``, an ``sg13g2_inv_1`` that the
timing repair left with 0.38 pF of wire to muxes up to 1.6 mm away. The
flow's repairs never saw it: with the case settings the timer gives a
constant net no slew (0.000 ns at ``rebuffer10/Y``, 2.787 ns without them),
while sign-off judges every pin. ``rebuffer2623`` (``sg13g2_buf_1``) drives
three hold buffers with 0.309 pF after detailed routing, 3% over its limit.

With ``ELECTRICAL_ECO`` set for revision 1.3, the route stage now extracts
the routed layout as sign-off does, takes the case settings off, lists the
driver of every pin over a slew or load limit and gives it a stronger size
in the place of the spacers beside it (two sizes for slew, one for load
alone), routes its nets again and checks once more. On this layout:

.. code-block:: text

   electrical-pins: u_core.u_clock_reset.u_core_mux1.u_cell/S slew 2.9220 over 2.5074, net net10, driver rebuffer10
   electrical-pins: rebuffer2623/X capacitance 0.3090 over 0.3000, net net2623, driver rebuffer2623
   electrical-pins: 6 pins over a limit, 2 drivers
   electrical-eco: rebuffer10 sg13g2_inv_1 to sg13g2_inv_4, 1 spacers on the right
   electrical-eco: rebuffer2623 sg13g2_buf_1 to sg13g2_buf_2, 1 spacers on the right
   electrical-eco: 2 drivers resized, 4 nets routed again
   electrical-pins: 0 pins over a limit, 0 drivers

The check listed the six pins that sign-off had failed, so it was seen to
fail on that layout before it passed on the changed one. The flow's final
timing did not move (setup +0.487 ns, hold +0.086 ns).

Sign-off at the release bars
----------------------------

Run Q13 was ``make rev13-signoff SIGNOFF_FLAGS=--release`` at commit
250c7a8, on the layout with the ECO (30,244 cells, final DEF sha256
``110e8c4f``):

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 134 s
   FAIL  mutants      1 of 2 items passed, 1094 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL wmsp_125_rev13 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The draw of all the RTL kept the same five survivors (5, 9, 10, 19 and 20),
and the control draw caught 18 of 20 (survivors 94 and 105), as in Q10 and
Q11. The record that Q12 wrote before the ECO held within 2%.

========================================== ====================================== ======================================
Figure                                     Q11 (7638438)                          Q13 (250c7a8)
========================================== ====================================== ======================================
setup, hold                                +0.542 ns, +0.055 ns                   +0.488 ns, +0.084 ns
power, dense workload                      22.151 mW                              21.195 mW
clock tree buffers                         3,046                                  2,359 (5.60 mW)
IR drop, functional                        0.164% (VDD 1.96 mV), VSS 0.125%       0.244% (VDD 2.93 mV), VSS 0.142%
coverage, lines and branches               99.24%, 97.78%                         99.24%, 97.78%
scan shift, four chains                    2057/2065/2029/2037, pass              2049/2056/2037/2045, pass
scan capture, BIST, four-state reset       pass                                   pass
utilization                                52.6% placed, 54.5% routed             52.6% placed, 53.9% routed
clock tree, slow corner parasitics         insertion 3.108 ns, skew 0.256 ns      insertion 2.953 ns, skew 0.240 ns
SRAM to capture flop                       0.128 ns                               0.110 ns
worst clock pin, slow, typical, fast       0.219, 0.140, 0.113 ns                 0.219, 0.140, 0.099 ns
hold buffers                               2.30% of the cell area                 2.10% of the cell area
shift groups                               24.8% to 25.2%                         24.9% to 25.1%
shift IR at 1.25 times the power           0.36% (VDD)                            0.46% (VDD)
flow against sign-off, routed stage        within 0.024 ns on 20 endpoints        within 0.019 ns on 20 endpoints
hold with the flow's parasitics            106,192 endpoints pass                 106,184 endpoints pass (+0.086 ns)
power by unit                              sums to 22.151 mW                      sums to 21.195 mW
========================================== ====================================== ======================================

DRC, LVS and antenna were clean, and gate-level simulation passed 24 of
24. Every project check in Q13 passed but ``make rev13-bench-survivors``
and ``make rev13-bench-unmended``, where the copies of c96 and u5 failed
``reset_sweep`` as well as the run named for them: the new sweep reads
``ERRORS`` after each reset, and both faults set a wrong bit there. Both
copies list ``reset_sweep`` as a run that also fails (commit
dfdaba9), and run again they passed:

.. code-block:: text

   rev13-bench-survivor: build/signoff/r13-mut-c96_flush_end/bench/run.test=reset_sweep,period_ns=8.0.log failed too, as listed
   rev13-bench-survivor: PASS, c96_flush_end failed test=resets at its check and no unlisted run
   rev13-bench-survivor: PASS, u5_stall_in_clear failed test=resets at its check and no unlisted run

The gate plan (``make rev13-gate-plan``, ``runs/gate-plan-rev13.txt``)
counts 7,466 flops behind the 282 bank gates and expects 21.02 mW.
``make rev13-mutant-proofs`` on the new copy gave 13 of 16 runs as
expected: m19r13 and m5r13 stay undecided, and the control c105r13 ran out
of its budget again while Q12 loaded the machine; run alone it came out
different in 459 s.

Not done
--------

* The five survivors of the mutation check stand (``runs/mutants-rev13.rst``),
  so revision 1.3 and release 1.4 are not signed off.
* A strobe late in the clear loses a row that the held strobe would have
  kept (offsets 7 to 10). The interface allows it.
* The sweep runs at LANES 1, one seed and the bench's clocks, each offset
  meets the link clock at one phase, and the row before the reset row is
  seen only through ``ERRORS``, since the clear drops its packet.
* The slew and load ECO is set for revision 1.3 alone, and its check
  repeats sign-off's limits with no margin of its own.
