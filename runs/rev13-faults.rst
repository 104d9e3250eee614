Revision 1.3 faults: ADC FIFO row ends, sweep pace, scan_out levels, corner parasitics
======================================================================================

Revision 1.3 at commit cecf3e0 and in release run R9 had three faults in
its RTL and one weak project check. This record gives each cause and mend,
the bench runs before and after, the new layout's sign-off (run Q7) and the
clock checks at each corner's own parasitics. The mends are in
``eco/rev13_rtl.patch`` and the tests in ``eco/rev13_bench.patch`` (commit
3fec764); the released revisions keep their RTL, and the integration notes
(Revisions and ECOs) list the faults they keep.

ADC FIFO row ends
-----------------

When the ADC FIFO and its spill register were both full, ``adc_rx`` dropped
the close entry that a strobe or the row-end event writes for the open row,
together with the samples. The core side pads a row only when an entry of
another row arrives, so after the last strobe of the last frame nothing
ended the row in progress: no further VOID_ROW packet, no sweep, no
FRAME_END, and ``STATUS[5]`` stayed 0. The mend keeps such a close entry's
row number in a waiting register, written to the FIFO as soon as it has
room and before any later sample. Samples that arrive meanwhile are
dropped, and a newer close replaces a waiting one, because the core side
pads every row up to the row number it sees.

The ``overflow`` run now also plays the case: 140-cycle steps, 9,560-cycle
frames, THRESH 87 over the slug scene, back-to-back samples, ``out_pause``
raised and ``seq_run`` cleared after the strobe of step 40 of frame 1, and
``out_pause`` lowered 20 us after the row-end event of step 63. It expects
128 VOID_ROW packets in row order, the overflowed rows read as void,
FRAME_END of frame 1 after its last row with flags [0] and [2], and
``STATUS[5]`` = 1.

Sweep pace
----------

``out_tx`` took a record word only while no VOID_ROW packet was open, and
at LANES 1 a row packet is open for most of each step, so the closer wrote
about one record between rows. A sweep of about 100 closed bubbles then
took more than 12,000 cycles and held frame *t* + 2. The mend reserves a row
packet's 32 FIFO words when its first word is taken, writes its later words
into them, and writes record words after the reserved words in any cycle
that no void word needs. The write pointer crosses to the link side only up
to the first unwritten word of the open row, one word a cycle. A row starts
only between records and with 32 free words, and a record word is taken
only while it leaves 33 words free. ``out_stall`` marks a record word on a
full FIFO or a row start that waits for its 32 words. Packets stay whole,
and only the interleaving of the two kinds changes, which the interface
leaves free.

The ``merge_free`` run now also plays ten frames of a new 45% speckle at
the default registers (scene ``speckle``) with back-to-back samples, and
fails on any ``ERRORS[0]``, any FRAME_END flag [0] or [4], or any word that
differs from the model's. It reports each sweep at the port:

.. code-block:: text

   sweep of frame 1: 97 bubbles closed, FRAME_END 5140 core cycles after the frame's last VOID_ROW packet
   sweep of frame 4: 55 bubbles closed, FRAME_END 4454 core cycles after the frame's last VOID_ROW packet
   longest sweep 5140 core cycles at the port

Trials beside the bench, with a probe that is not kept, gave the pace that
*Labeling pipeline* (Budgets) derives: at 125 MHz 24.7 core cycles a record
with the link setting the pace, at 118 MHz 23.0 with the closer setting it,
and up to about 35 while the next frame makes many unions. A 400-record
burst kept pace at both clocks, and 441 records were held for 3 cycles at
125 MHz.

scan_out levels
---------------

``clock_reset`` copied the status levels to ``scan_out`` in every cycle, so
a flag set in the cycle after an ``ERRORS`` clear gave a one-cycle level,
and ``CTRL`` = 0x0003 with the sequencer idle started a frame for one cycle
before the soft reset stopped it (``scan_out[0]`` high for a cycle and
``tx_addr`` to 0). Each status bit now has a two-bit age, and a change waits
until the current level has lasted three cycles. A ``CTRL`` write with bit 1
set leaves ``seq_run`` at 0. The ``row_errors`` run now also makes every
row 46 samples short, aims 30 ``ERRORS`` clears within four cycles of the
flag's rise, and writes 0x0003 with the sequencer idle, under the bench's
hold checker, which fails any ``scan_out`` level shorter than three cycles.
The ``bist`` run checks the test's length at ``scan_out[1]``: 17,965 core
cycles after edge 32 in both of its tests. Over 27 trial runs at 26 core
periods from 7.9 to 8.5 ns (a copy of the bench, not kept), the rise came
17,963 to 17,965 cycles after edge 32, which the interface gives.

Bench before and after
----------------------

``make rev13-bench-unmended`` (in ``make ci`` and ``make
rev13-signoff``) builds the copy with one mend taken out by a patch under
``tests/unmended/rev13`` and requires its run to fail at the named check
and no other run to fail. At 3fec764 all three passed:

.. code-block:: text

   [623.676 us] BENCH ERROR: no FRAME_END of frame 1 100 us after out_pause fell: 114 of 128 VOID_ROW packets, the last for row 50, 24 words of a packet missing
   rev13-bench-survivor: PASS, u1_close_dropped failed test=overflow at its check and no other run
   [832.700 us] BENCH ERROR: ERRORS[0] set in frame 3: the ADC FIFO dropped samples at 10 kHz
   rev13-bench-survivor: PASS, u2_record_behind_row failed test=merge_free at its check and no other run
   [940.020 us] BENCH ERROR hold: scan_out[3] changed to 1 after 2 core cycles
   rev13-bench-survivor: PASS, u3_scan_out_copy failed test=row_errors at its check and no other run

The new bench on the RTL before all three mends failed ``merge_free``,
``row_errors`` and ``overflow``, with the same first errors, and passed the
other nine runs. On the mended RTL the bench passed 17 of 17 items with
``bench_frame_cycles`` 4,473, in 36 s.

============================ ======================== =============================
Case                         Before the mends         After
============================ ======================== =============================
overflow in the last rows    114 of 128 rows, no      128 rows, FRAME_END flags
                             FRAME_END, STATUS 0x0000 0x0005, pipeline idle
speckle at 10 kHz, frame 1   frame 3 held, ERRORS[0]  sweep ends 5,140 cycles after
(97 bubbles)                 set, samples lost        the last row, no hold
ERRORS clear against a flag  scan_out[3] level of 1   30 clears, no level under 3
                             or 2 cycles              cycles
CTRL = 0x0003, idle          scan_out[0] 1 for a      no frame, tx_addr stays 63
                             cycle, tx_addr to 0
============================ ======================== =============================

Clock checks at each corner
---------------------------

The clock tree and clock slew checks read ``final_core.spef``, the nominal
extraction, at every corner, so the slow-corner insertion and skew were
measured at nominal wire load. They now read each corner's parasitics (the
flow's ``final_slow.spef`` and ``final_fast.spef`` on the 125 MHz layouts,
and the nominal extraction scaled by 1.12 and 0.88 elsewhere), as do the
hand-off views and the worst-path report (commit ac1a00c). On layouts
rebuilt this session with the final DEFs of the released ones:

============== ======== ============== ========= ====================
Layout         DEF      Slow insertion Slow skew SRAM to capture flop
============== ======== ============== ========= ====================
release 1.0    511b2b7b 2.836 ns       0.160 ns  0.116 ns
125 MHz grade  5ffe3c1d 2.761 ns       0.137 ns  0.074 ns
spare base     abcd47ee 3.063 ns       0.215 ns  0.076 ns
============== ======== ============== ========= ====================

The worst clock tree pin of each corner, over the four modes, against the
0.25 ns limit:

============= =================================== =================================== ===================================
Layout        Slow                                Typical                             Fast
============= =================================== =================================== ===================================
release 1.0   0.218 ns ``u_pad_spi_sclk/p2c``     0.146 ns ``clkbuf_3_0_0__00781_/A`` 0.118 ns ``clkbuf_3_0_0__00781_/A``
125 MHz grade 0.219 ns ``u_pad_spi_sclk/p2c``     0.140 ns ``u_pad_spi_sclk/p2c``     0.106 ns ``u_pad_out_clk/c2p``
spare base    0.225 ns ``clkbuf_3_0_0__00781_/A`` 0.178 ns ``clkbuf_3_0_0__00781_/A`` 0.146 ns ``clkbuf_3_0_0__00781_/A``
============= =================================== =================================== ===================================

Release run R10 (commit 8ee2d40, below) measured every layout again with
the same figures, and added revision 1.1 (2.836 ns, 0.160 ns, 0.116 ns, the
same tree as release 1.0) and revision 1.2 (3.070 ns, 0.221 ns, 0.076 ns;
worst clock pins 0.225, 0.178 and 0.146 ns at ``clkbuf_3_0_0__00781_/A``).
Revision 1.3's figures are under its sign-off below.

New layout and sign-off
-----------------------

``make rev13`` laid revision 1.3 out again from its new netlist (30,249
cells, 283 clock gates) in release 1.0's outline, with the spare base's
fabric. Sign-off run Q7 was ``make rev13-signoff SIGNOFF_FLAGS=--release``
at commit 7e1c749, with the mutation row taken off the pending list to try
it again:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 908 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 38692, recorded as 38656 (within 0.02)
           fail power_mw: 21.266, recorded as 20.8 (within 0.416)
   SIGNOFF FAIL wmsp_125_rev13 (not signed off): 29 passed; failed: mutants, record

The survivors are the same five as before (5, 9, 10, 19 and 20), so the
pending row stands. The record failed because the mends moved two figures,
so run Q8 (the same sign-off with ``--record``, the pending row back)
renewed ``runs/signoff.csv`` and ended
``SIGNOFF OPEN wmsp_125_rev13 (not signed off): 29 passed; open: mutants``.
The gate plan (``make rev13-gate-plan``, ``runs/gate-plan-rev13.txt``)
counts 282 bank gates over 7,453 flops and expects 21.09 mW. Every other check passed: setup +0.418 ns,
hold +0.045 ns, power 21.27 mW against the 50 mW goal, IR drop 0.155%
(VDD, 1.86 mV) and 0.148% (VSS), coverage 99.24% of lines and 97.77% of
branches, gate-level simulation 24 of 24, DRC, LVS and antenna clean.

The power rose 0.47 mW from Q3's 20.80 mW. The clock tree has 2,678
buffers where Q3's had 2,353 (5.74 against 5.32 mW), and ``out_tx``'s flops
draw 0.71 mW against 0.63 mW, with the new room flags and the registered
read pointer on the ungated clock.

Every project check passed on the layout (``make rev13-signoff``, Q7):

========================================== ======================================
Check                                      Q7 (7e1c749)
========================================== ======================================
scan shift, four chains                    2063/2057/2030/2024, pass
scan capture, BIST, four-state reset       pass, RTL and netlist
utilization                                52.6% placed, 54.1% routed
clock tree, slow corner parasitics         insertion 3.319 ns, skew 0.279 ns,
                                           SRAM to capture flop 0.151 ns
clock slew, worst pin of each corner       slow 0.220 ns ``u_pad_spi_sclk/p2c``,
                                           typical 0.140 ns ``u_pad_spi_sclk/p2c``,
                                           fast 0.122 ns ``u_pad_out_clk/c2p``
hold buffers                               1,422, 2.24% of the cell area
shift groups                               24.8% to 25.2%
shift IR at 1.25 times the power           0.34% (VDD)
flow against sign-off                      routed stage within 0.015 ns on 20
                                           endpoints; 106,068 hold endpoints pass
                                           with the flow's parasitics (+0.041 ns)
power by unit                              sums to 21.266 mW
========================================== ======================================

Read at the nominal extraction, as before the check's change, Q3's layout
gave 3.053 ns and 0.277 ns. The slow corner's own parasitics put
revision 1.3's insertion 0.181 ns under the 3.5 ns limit.

``make rev13-bench-survivors`` failed once in Q7: survivor 2's copy now
also fails the ``merge_free`` run, at a BUBBLE record's ``xmax`` word of
the speckle scene. The target lists that run as also failing, and it then
passed.

Release run R10
---------------

Release run R10 was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 8ee2d40 with ``build/`` linked to an empty folder, 186
minutes (excerpt in ``runs/signoff-R10.txt``). Release 1.0, revision 1.1,
the 125 MHz grade, the spare base and revision 1.2 ended SIGNOFF PASS.
Revision 1.3 ended
``SIGNOFF FAIL wmsp_125_rev13 (not signed off): 30 passed; failed: mutants``,
with the record renewed by Q8 passing. Every project check passed on all
six layouts, the survivor and unmended bench checks among them. The final
DEFs have the sha256 of the earlier builds: release 1.0 ``511b2b7b``,
revision 1.1 ``acb312cf``, the grade ``5ffe3c1d``, the spare base
``abcd47ee``, revision 1.2 ``856f34d7`` and revision 1.3 ``2e661bdd``
(Q7's), and the IR maps that make wrote equal the committed ones.

Not done
--------

* Survivor 2's locked-bench weakness and the five survivors stand as
  before (``runs/mutants-rev13.rst``).
* A link soft reset after the last row-end event of the last frame clears
  the close entries still in the ADC FIFO, and the frame then never ends
  (40 of 64 rows, no FRAME_END) while ``STATUS[5]`` reads 1. This was seen
  in a trial beside the mends and is not mended.
* A waiting row end keeps only the latest row number, so an overflow that
  lasts 64 row ends or more loses whole frames, as the interface states.
* The ``merge_free`` speckle frames run out of labels in every frame, so
  the sweep figures there also rest on the exhaustion path.
* The new runs use the bench's clocks (125 MHz core, 100 MHz link). The
  118 MHz and 99.4 MHz cases of the fault reports were not run.
