Revision 1.3 FIFO clears: rows lost after the last row end, out_stall in a clear
================================================================================

Revision 1.3 at commit 3096638 had two faults around the FIFO clear of a
soft reset. A link soft reset after the row-end event of the last frame
left that frame open, and a link soft reset raised ``ERRORS[4]`` while no
word waited for room. This record gives each cause and mend, the bench runs
before and after, and the new layout's sign-off (runs Q9 and Q10). The
mends are in ``eco/rev13_rtl.patch`` and the tests in
``eco/rev13_bench.patch`` (commit 397289c, with the check of commit
fba720c).

Rows lost after the last row end
--------------------------------

After a FIFO clear the core side of ``adc_rx`` kept its expected row and
padded only the row it had begun. It pads a row only when the head entry
carries another row number, so rows whose entries the clear emptied were
padded when the next strobe's entries arrived. After the row-end event of
the last frame before a stop no entry arrives, and the frame stayed open
with ``adc_idle`` at 1 and ``STATUS[5]`` reading 1. The released revisions
have the same core side.

The core side now counts the rows that the sequencer has started. At a
clear it loads the row after the last strobe's, and pads every row up to it
at once, without a later entry. A strobe that meets the clear flips its
toggle into the link domain once the clear has ended, so the link side
loses a row whole before the clear or opens it after, and the count agrees
with what reaches the FIFO. The mend adds 14 flops.

The ``overflow`` run also plays the case: 139-cycle steps, 9,496-cycle
frames, the slug scene, ``out_pause`` raised and ``seq_run`` cleared after
the strobe of step 40 of frame 1, a link soft reset 10 us after the row-end
event and ``out_pause`` lowered 10 us later. It expects the rows of frame 1
in order up to row 63 with the cut rows padded, one FRAME_END of frame 1
with flag [2], ``FRAME_COUNT`` 2, and ``STATUS[5]`` at 0 until that
FRAME_END has reached the port.

out_stall in a clear
--------------------

``out_tx`` flagged ``out_stall`` for a row start while ``row_room`` was 0,
and ``row_room`` was forced to 0 during the writer's clear. It was then
counted again from the read pointer copy, which follows the link side's
clear a few cycles late. A row start that met a clear therefore set
``ERRORS[4]`` although the cleared FIFO had all 256 words free. The flag is
now held low while the writer's clear lasts, and both room flags load 1 in
the clear. Revision 1.2 and earlier flag only a full FIFO and do not have
the fault.

The ``resets`` run plays five link soft resets (``CTRL`` = 0x0005, slug
scene, 100-cycle steps, ``out_pause`` low) in frames 0, 2, 4, 6 and 8, 10
to 90 core cycles after the strobe of row 30. After the frame that follows
each it expects ``ERRORS`` at exactly 0x0004, the rows in order with only
rows 30 and 31 padded, and the frame's FRAME_END with flag [2] alone. It
also reads ``ERRORS[4]`` after the core soft reset in mid-traffic.

Bench before and after
----------------------

``make rev13-bench-unmended`` builds the copy with one mend taken out by a
patch under ``tests/unmended/rev13`` and requires its run to fail at the
named check and no other run to fail. At fba720c all five passed; the new
two gave:

.. code-block:: text

   [782.256 us] BENCH ERROR: STATUS reads 0020, pipeline idle, 4.7 us after out_pause fell, with no FRAME_END of frame 1: 1 VOID_ROW packets since the reset, the last for row 48
   rev13-bench-survivor: PASS, u4_clear_rows_lost failed test=overflow at its check and no unlisted run
   [1148.066 us] BENCH ERROR: ERRORS 0014 after link soft reset 0 in frame 0, expected 0004 (row_short only)
   rev13-bench-survivor: PASS, u5_stall_in_clear failed test=resets at its check and no unlisted run

On the mended copy the bench passed 17 of 17 items with
``bench_frame_cycles`` 4,473, and its twelve runs took 77 s.

============================== ============================ =============================
Case                           Before the mends             After
============================== ============================ =============================
link soft reset after the last after the NULL run row 48,   rows 48 to 63, FRAME_END of
row end, port held             then nothing; STATUS 0x0020  frame 1 with flags 0x0005,
                               with frame 1 open            then STATUS[5]
five link soft resets in       ERRORS 0x0014 after each     ERRORS 0x0004 after each
mid-traffic, port free
============================== ============================ =============================

Layout and sign-off
-------------------

``make rev13`` laid the mended netlist out again (30,307 cells, 8,195
flops; final DEF sha256 ``877e8bcf``, the same in Q9, Q10 and Q11). Run Q9 was ``make rev13-signoff SIGNOFF_FLAGS=--release`` at
commit 397289c, with the mutation row taken off the pending list to try it
again:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1106 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  record       13 of 17 items passed, 0 s
           fail cell_area_um2: 9.0242e+05, recorded as 8.8195e+05 (within 1.76e+04)
           fail excepted_endpoints: 38836, recorded as 38692 (within 0.02)
           fail power_mw: 22.151, recorded as 21.266 (within 0.425)
           fail wire_length_um: 3.8725e+06, recorded as 3.7385e+06 (within 7.48e+04)
   SIGNOFF FAIL wmsp_125_rev13 (not signed off): 29 passed; failed: mutants, record

The draw of all the RTL has the same five survivors (5, 9, 10, 19 and 20),
so the pending row stands. The control draw passed at 17 of 20, and its new
survivor 96 keeps the receiver's last row to pad at its reset value. On it
the link soft resets of ``resets`` read ``ERRORS`` 0x0005, where the run
read bit 4 alone, so commit fba720c made the run check every bit, the rows
and the frame's flags, and ``tests/mutants/rev13/c96_flush_end.patch``
(in ``make rev13-bench-survivors``) shows the run failing on it.

The record failed because the layout moved: the clock tree has 3,046
buffers where Q7's had 2,678 (6.49 mW against 5.74 mW), for 0.21 ns less
insertion, and the routed cell area rose 2.3%. Power is 22.15 mW against
the 50 mW goal.

Run Q10 (``make rev13-signoff-run SIGNOFF_FLAGS=--record`` at commit
fba720c, the pending row back) renewed ``runs/signoff.csv`` and ended
``SIGNOFF OPEN wmsp_125_rev13 (not signed off): 29 passed; open: mutants``.
Its control draw caught 18 of 20 (survivors 94 and 105), and the
draw of all the RTL kept the same five survivors. Run Q11 (``make
rev13-signoff SIGNOFF_FLAGS=--release`` at commit 7638438) ended
``SIGNOFF FAIL wmsp_125_rev13 (not signed off): 30 passed; failed: mutants``,
with the record passing and the same survivors.

Every other check passed in all three runs: setup +0.542 ns, hold
+0.055 ns, power 22.15 mW, IR drop 0.164% (VDD, 1.96 mV) and 0.125% (VSS),
coverage 99.24% of lines and 97.78% of branches, gate-level simulation 24
of 24, DRC, LVS and antenna clean. The gate plan (``make rev13-gate-plan``,
``runs/gate-plan-rev13.txt``) counts 7,467 flops behind the 282 bank gates
and expects 21.01 mW.

Every project check passed on the layout (``make rev13-signoff``, Q11):

========================================== ====================================== ======================================
Check                                      Q7 (7e1c749)                           Q11 (7638438)
========================================== ====================================== ======================================
scan shift, four chains                    2063/2057/2030/2024, pass              2057/2065/2029/2037, pass
scan capture, BIST, four-state reset       pass, RTL and netlist                  pass, RTL and netlist
utilization                                52.6% placed, 54.1% routed             52.6% placed, 54.5% routed
clock tree, slow corner parasitics         insertion 3.319 ns, skew 0.279 ns      insertion 3.108 ns, skew 0.256 ns
SRAM to capture flop                       0.151 ns                               0.128 ns
worst clock pin, slow, typical, fast       0.220, 0.140, 0.122 ns                 0.219, 0.140, 0.113 ns
hold buffers                               2.24% of the cell area                 2.30% of the cell area
shift groups                               24.8% to 25.2%                         24.8% to 25.2%
shift IR at 1.25 times the power           0.34% (VDD)                            0.36% (VDD)
flow against sign-off, routed stage        within 0.015 ns on 20 endpoints        within 0.024 ns on 20 endpoints
hold with the flow's parasitics            106,068 endpoints pass                 106,192 endpoints pass (+0.067 ns)
power by unit                              sums to 21.266 mW                      sums to 22.151 mW
========================================== ====================================== ======================================

``make rev13-bench-survivors`` and ``make rev13-bench-unmended`` passed
all seven copies in Q11. ``make rev13-mutant-proofs`` on the new copy gave
13 of 16 runs as expected. m19r13 and m5r13 stay undecided, as before, and
the control c105r13 ran out of time (inconclusive at 563 s of its 600 s
budget) while Q11 and CI loaded the machine. Run alone afterwards it came
out different in 451 s, as expected.

Not done
--------

* The five survivors of the mutation check stand as before
  (``runs/mutants-rev13.rst``), so revision 1.3 is not signed off.
* A strobe that meets a clear opens its row after the clear, so samples
  of that row that arrive earlier are dropped and the row is padded and
  flagged short. The bench does not place a reset on a strobe.
* An overflow that lasts 64 row ends or more still loses whole frames, as
  the interface states, and the count of started rows that the core side
  pads after a clear is taken modulo 64 in the same way.
* The new checks run at the bench's clocks (125 MHz core, 100 MHz link),
  with fixed reset points. The resets that end BIST are not checked for
  ``ERRORS[4]``, since BIST runs only with the pipeline idle.
