Revision 1.3 bench and mutation survivors
=========================================

Revision 1.3's mutation check caught 24 of 30 mutants in sign-off runs Q1,
Q3, Q4 and release run R8, against 26 asked, with survivors 2, 5, 9, 10, 19
and 20 (``runs/power-rev13.rst``). Its bench was revision 1.2's with only
``REVISION`` changed. This record covers the tests added to that bench
(commit 6d28c6b), each survivor's answer, and the mutation check before and
after.

The bench change
----------------

``eco/rev13_bench.patch`` has three hunks in ``tb/wmsp_tb.sv`` of the copy:
the ``REVISION`` value 0x0103 (as before), a new task ``run_worst_row``
placed after ``run_row_errors``, and the ``worst_row`` item of the run
selection, which now calls that task. No added or removed line is in
``run_workload`` or its case item, so the dense workload run keeps its
stimulus, its activity window and its checks. The locked ``tb/`` is not
changed; the copy's bench is.

The ``worst_row`` run plays its scene as before, then resets the chip and
plays a new scene, ``row_pairs`` (``model/scenes.py``, written into
``tests/cases/row_pairs`` by ``python3 model/gen_cases.py`` like every
scene). It holds 21 two-row bubbles in frame 0 and a blank frame 1 that
closes them. In bubbles 0 to 3 the lower row runs from column 20 to 45 and
the upper row to 40; in bubbles 4 to 7 the other way round, and so on. Each
bubble takes three operations of the features unit (a new label and the two
runs), so over each group of four bubbles the widest run of each kind passes
through every entry of its four-entry operation queue, whatever entry the
scene starts on. The bench compares every word of the 21 BUBBLE packets
with the model's, so a record whose ``xmax`` (payload word 12, [13:8]) is
not the widest run's fails the run. These are the closed-bubble record's
fields as the labeling specification defines them; the specification
needed no addition.

The bench on the unchanged copy, ``make rev13-bench`` at 6d28c6b: lock,
design and bench PASS, 17 of 17 bench items, ``bench_frame_cycles`` 4,473,
the same frame time as before. The twelve runs took 55 s of simulation
under a load of other jobs, and sign-off notes that this is over 40 s, as
it did for Q3 (61 s) and R8 (62 s).

Survivors in RTL
----------------

``tests/mutants/rev13`` holds each survivor's change as a patch on the copy,
and ``make rev13-bench-survivors`` (also in ``make ci`` and
``make rev13-signoff``) builds each listed patch's copy and runs sign-off's
design and bench checks on it. It passes only when the bench fails in the
run named for the patch, at the named check, and in no other run.

Survivor 2 (``s2_queue_xmax``: bit 5 of ``xmax`` held at 0 in queue entry 2
of the features unit), at 6d28c6b:

.. code-block:: text

   [652.056 us] BENCH ERROR checker: record word 20 (packet type 2 word 13) is 2814, expected 2d14
   [653.106 us] BENCH ERROR checker: record word 125 (packet type 2 word 13) is 2814, expected 2d14
   [653.296 us] BENCH ERROR checker: record word 140 (packet type 2 word 13) is 2814, expected 2d14
   rev13-bench-survivor: PASS, s2_queue_xmax failed test=worst_row at its check and no other run

The record's last column reads 40 (0x28) where the widest run ends at 45
(0x2d). The other eleven runs pass on that copy.

Survivor 5 (``s5_row_short``: the row-short flag of entry 5 of the
calibration unit's output queue held at 1) is not in the target's list.
``make rev13-bench-survivor SURVIVOR=s5_row_short`` was run once: the bench
passes all twelve runs on that copy, so the target fails, as it must on a
change that its bench does not show:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 40 s
   rev13-bench-survivor: FAIL, the bench passed s5_row_short

No run can show survivor 5, by reading the RTL. The labeler reads the flag
only with a row end. At LANES 1 every row reaches calibration as exactly 64
entries (the interface specification, *ADC port*: short rows are padded,
long rows cut, and rows cut by a link soft reset padded), the receiver's row
position and the queue's write pointer are cleared together by the pipeline
clear, and the calibration pipeline's stages are cleared with them. So the
pointer stands at 0 at every row start, and every row end is written to
entry 7 of the eight. No test was added for it, since any test would need
rows of other lengths, which the chip never makes.

Equivalence runs
~~~~~~~~~~~~~~~~

``tests/equiv/rev13/proofs.txt`` gained two pairs, run with
``tools/mutant_equiv.sh`` at the method of ``runs/mutants.rst``:

========= ============== ========================= ========= ================== =====
Run       View           Patch                     Expected  Result             Time
========= ============== ========================= ========= ================== =====
m20r13    bist_fifo_view m20_port_b_bist_read      equal     equal              16 s
c20r13    bist_fifo_view c20_port_b_read_lost      different different          0 s
m5r13     row_view       m5_row_short_entry5       equal     undecided (miss)   381 s
c5r13     row_view       c5_row_short_entry7       different different          4 s
========= ============== ========================= ========= ================== =====

* ``bist_fifo_view`` (revision 1.3's copy of release 1.0's view) joins the
  BIST controller and the output FIFO's wrapper, with the macro as a box
  whose outputs are free. It shows port B's read data only as the output
  unit takes it, two cycles after its own read (``out_tx.sv``,
  ``read_pipe`` and ``queue_write``), and holds the output unit's reads off
  while BIST runs: the output unit reads only while its FIFO holds words,
  BIST starts only with the output unit idle and its FIFO empty, and BIST
  writes the FIFO through the macro's BIST port alone. Survivor 20 (the read
  flag follows every BIST read) is equal there, for any read data. The
  control c20r13, in which a functional read sets no flag, comes out
  different.
* ``row_view`` joins the ADC receiver and the calibration unit as in the
  core and shows the row-short flag as the labeler reads it, with a row
  end. Survivor 5 stayed undecided: the checker found no run in which the
  two sides part, but could not show that none exists, after 381 s of its
  900 s budget. It stays in the list as a miss, beside m19r13, so
  ``make rev13-mutant-proofs`` ends with two failed runs. The control
  c5r13, the flag of entry 7 held at 1, comes out different in 4 s.

Release 1.0's locked bench
--------------------------

The same queues are in release 1.0's RTL: four operation entries in the
features unit and eight entries in the calibration unit's output queue. The
locked bench does not reach survivor 2's change there either. Its change on
release 1.0's RTL (``tests/mutants/r10_s2_queue_xmax.patch``, at the queue's
read, where release 1.0 has no per-entry register) passed all twelve locked
runs, run at 6d28c6b with::

   make eco-src ECO_BUILD=build/r10-mut ECO_PATCHES=tests/mutants/r10_s2_queue_xmax.patch
   signoff run signoff/wmsp_rev11.toml -D eco=build/r10-mut --only design,bench --out build/signoff/r10-mut

.. code-block:: text

   PASS  bench        17 of 17 items passed, 34 s

This is a weakness of the locked bench, which is not changed: no record of
its scenes takes its last column from a single run whose operation passes
through entry 2 of the queue. No survivor of release 1.0's own draw lies in
these queues, and its bars were met (``runs/mutants.rst``). Survivor 5's
change was not run on release 1.0's RTL.

Mutation check before and after
-------------------------------

Before (release run R8, commit 8a3d498, at the release bars):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

After (``signoff run signoff/wmsp_125_rev13.toml --only mutants``, run Q5,
development build at 6d28c6b, 314 s):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 314 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Control logic stays at 17 of 20 (at least 14, 4 others proved equivalent).
Survivor 2 is caught by ``test=worst_row``; survivors 5, 9, 10, 19 and 20
remain. The bar is still missed by one.

Sign-off's netlist simulation with the new bench (``signoff run
signoff/wmsp_125_rev13.toml --only gatesim``, run Q6, development build at
6d28c6b, on revision 1.3's synthesized and final netlists of Q3's layout):
``PASS  gatesim      24 of 24 items passed, 562 s``.

Release run R9
--------------

R9 was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 6d28c6b with ``build/`` linked to an empty folder. It took 178
minutes and ended with make's exit status 2, because revision 1.3's
sign-off failed its mutation bar (``signoff-R9.txt``, an excerpt of its
log).

* Release 1.0 (30 checks), revision 1.1, the 125 MHz grade, the spare base
  and revision 1.2 (31 checks each) ended **SIGNOFF PASS** at the release
  bars, each record with 17 of 17 figures within its limits.
* Revision 1.3 ended **SIGNOFF FAIL** with 30 checks passed and only the
  mutation bar failed:

  .. code-block:: text

     FAIL  mutants      1 of 2 items passed, 913 s
       fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
     PASS  goals        3 of 3 items passed, 0 s
     PASS  record       17 of 17 items passed, 0 s
     SIGNOFF FAIL wmsp_125_rev13 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

  Its figures are Q3's: ``power_mw`` 20.8 (``make rev13-power-units``:
  20.800 mW), ``bench_frame_cycles`` 4,473, setup +0.449 ns and hold
  +0.049 ns. The power check's activity comes from the workload run, whose
  stimulus, window and checks the bench change left as they were, on the
  same layout, so the figure is unchanged. The netlist simulation passed
  24 of 24 with the new scene in the ``worst_row`` run.
* Every project check passed on all six layouts, as in R8, and
  ``make rev13-bench-survivors`` passed inside revision 1.3's part. The two
  FAIL lines among the checks are the selftests' bad inputs, each followed
  by its selftest's PASS.
* The final DEFs have the sha256 of R8's: release 1.0 ``511b2b7b``,
  revision 1.1 ``acb312cf``, the grade ``5ffe3c1d``, the spare base
  ``abcd47ee``, revision 1.2 ``856f34d7`` and revision 1.3 ``e37d35bc``.
  The clone's working tree was clean after the run, so the IR maps and
  pictures that make wrote are byte-identical to the committed ones.

Release 1.4 is therefore still not signed off: revision 1.3 passes every
bar but the mutation bar, which misses by one, and the five survivors left
change no output in functional operation (9 given the reset protocol and
10 with ``test_mode`` held low, by the equivalence runs, and 5 by reading
the RTL), and sign-off decides none of them.
