=================
Labeling pipeline
=================

Design
======

The labeling pipeline gives every void crossing the label of its bubble,
keeps one feature record for every bubble and sends the record when the
bubble has ended. Three units share the work:

* ``labeler`` takes one entry of LANES crossings a cycle from calibration and
  decides the label of each crossing. It owns the label map, the parent
  table, the free-label queue, the line buffer and the root cache.
* ``features`` keeps the accumulators of the open run, the operation queue and
  the feature records in ``u_feat0`` to ``u_feat2``.
* ``closer`` sweeps the labels after every frame, sends the BUBBLE and
  FRAME_END packets and returns labels to the free queue.

Crossing (*r*, *c*) of frame *t* has three neighbours: left (*r*, *c* - 1) and
upper (*r* - 1, *c*) in frame *t*, and (*r*, *c*) in frame *t* - 1. Labels join
by union-find, and the smaller label number is always the root. The labels
that come out are those of processing the crossings one at a time in row
order, whatever the number of lanes.

Every rule below is fixed so that the cycle count of a frame depends only on
the foreground crossings since the last reset and never on when the samples
arrive. The reference model ``model/labeling.py`` replays the rules cycle by
cycle, and the testbench compares ``frame_cycles`` with it exactly. Run
``python3 model/labeling.py --selftest`` for its own checks and
``python3 model/labeling.py --budget`` for the figures in the budget section.

Data structures
===============

Neighbour labels
----------------

============ ============================= =======================================
Name         Source                        Kept as
============ ============================= =======================================
R            the open run (left neighbour) flops, always a root
U            line buffer entry *c*         flops, always a root
P            label map of frame *t* - 1    the label as written, maybe not a root
============ ============================= =======================================

R and the line buffer hold roots because every union rewrites its loser in
both. The line buffer has 64 entries of a valid bit and a 9-bit label, and
entry *c* holds the label of (*r* - 1, *c*) until (*r*, *c*) is decided. In row
0, U is taken as not labelled.

Label map
---------

The map entry of crossing *e* = 64\ *r* + *c* lies in word *w* = *e* div 3, slot
*s* = *e* mod 3, bits [10\ *s* + 9 : 10\ *s*]. Bit 9 of the slot is the valid
bit and bits [8:0] are the label. Word *w* is stored in ``u_lmap`` (*w* mod 3)
at address *w* div 3, so a frame uses 1,366 words and addresses 0 to 455, and
two consecutive words are always in different macros.

Port A reads frame *t* - 1 in word order and runs up to six words ahead of the
crossing being decided. It continues into the next frame without a pause.
Port B writes frame *t* into the same words, one slot at a time, with the bit
mask. The read of a word therefore always comes before the write of the same
word.

Parent table
------------

``u_parent`` has one entry per label, at the label's address.

======= =============================================================
Bits    Field
======= =============================================================
[8:0]   parent label, equal to the entry's own label for a root
[9]     allocated
[11:10] stamp, the frame number mod 4 in which the label lost a union
[15:12] 0
======= =============================================================

A non-root always points at a smaller label, because the union winner is the
smaller root and a compression points at the root, which is smaller still.
Every walk therefore ends.

Root cache
----------

One entry holds a raw label P and its root. A lookup loads it, every union
whose loser is the cached root rewrites the root, and the first cycle of each
frame clears it.

Free-label queue
----------------

``u_free`` is a circular queue of 512 labels with a read pointer, a write
pointer and a released end between them. The init walk writes labels 0 to 511
in order and releases all of them. The labeler reads released labels ahead
into a buffer of four, issuing one read a cycle while the buffer and the reads
in flight hold fewer than four labels. The closer writes freed labels at the
write pointer.

A queue is used, not a stack, because the closer frees labels while the next
frame is being labelled. Labels freed by the sweep of frame *t* are released
in queue order at the start of frame *t* + 2, when that sweep has certainly
ended. With a stack, the label that an allocation pops would depend on how far
the sweep had got, and so would the union winners and the order of the
records.

Operation queue
---------------

The labeler sends three kinds of operation to ``features``, which keeps them
in a queue of four and runs them in order, one at a time.

=========== ========================================= ===================================================== ======
Operation   Pushed by                                 Work on the feature memories                          Cycles
=========== ========================================= ===================================================== ======
``INIT``    an allocation                             write the empty record of the new label               1
``FLUSH``   a run that closes                         read the record, add the run, write it back           4
``COMBINE`` a union                                   read the loser, read the winner, write the sum         5
=========== ========================================= ===================================================== ======

A ``FLUSH`` reads in its first cycle, adds in its third (the read data is used
the cycle after capture) and writes in its fourth. A ``COMBINE`` reads the
loser and the winner in its first two cycles, combines in its fourth and
writes in its fifth. An operation starts in the cycle after the previous one
has written, so a read never sees a record that an earlier operation has not
yet written, and no forwarding is needed.

Feature record
--------------

============= ========= ========================================================
Memory        Bits      Field
============= ========= ========================================================
``u_feat0``   [39:0]    volume, the sum of vf
``u_feat0``   [45:40]   xmin (column)
``u_feat0``   [51:46]   xmax
``u_feat0``   [57:52]   ymin (row)
``u_feat0``   [63:58]   ymax
``u_feat1``   [45:0]    sum_x, the sum of column x vf
``u_feat1``   [61:46]   first_frame
``u_feat1``   [62]      saturated
``u_feat1``   [63]      0
``u_feat2``   [45:0]    sum_y, the sum of row x vf
``u_feat2``   [61:46]   last_frame
``u_feat2``   [63:62]   0
============= ========= ========================================================

One frame adds at most 4096 x 255 < 2\ :sup:`20` to the volume and
4096 x 63 x 255 < 2\ :sup:`26` to each sum, so 40 and 46 bits hold a bubble
that fills the sensor for 2\ :sup:`20` frames. A sum that would overflow
stays at all ones and sets ``saturated``.

``INIT`` writes volume and sums 0, xmin and ymin 63, xmax and ymax 0,
first_frame and last_frame the current frame. ``FLUSH`` adds the run's volume,
sum_x and row x volume, widens the box by the run's columns and row and sets
last_frame to the current frame. ``COMBINE`` adds the loser's record into the
winner's, takes the outer box, sets last_frame to the current frame and keeps
the older first_frame (the one with the larger distance back from the current
frame, mod 2\ :sup:`16`).

Decisions
=========

Each crossing is decided by these rules, in row order.

A background crossing closes the open run, if there is one (a ``FLUSH`` of
the run's label is pushed and R becomes empty). Its line buffer entry and map
entry become not valid.

A foreground crossing first resolves P:

1. If P is not valid, there is no previous-frame label.
2. If P equals R or U, P is a root.
3. If the root cache holds P, its root is the cached one.
4. Otherwise the labeler looks P up in the parent table.

The roots of R, U and P then give the decision:

=============== ===============================================================================
Distinct roots  Outcome
=============== ===============================================================================
none            allocation of a new label
one             the crossing continues with that root
two or three    a union of each larger root into the smallest, which the crossing then takes
=============== ===============================================================================

The crossing's label is written to its line buffer entry and map entry and
becomes R, which opens a run if none was open, and the run accumulators add
vf and *c* x vf. A crossing is counted as a merge when its stored neighbour
labels R, U and P hold two or more different values, whatever the roots.

Lookup
  The labeler reads the parent entry of P and follows the parent labels until
  an entry points at itself. If the walk took two or more reads, the parent
  field of P is rewritten with the root (bit mask 0x01FF, so the valid bit and
  stamp stay). The root cache takes P and its root.

Union
  The loser's entry becomes parent = winner, allocated, stamp = frame number
  mod 4. A ``COMBINE`` is pushed, and every line buffer entry, R and the cached
  root that equal the loser are rewritten with the winner. With three roots
  the middle one loses first.

Allocation
  The label at the head of the prefetch buffer gets parent = itself,
  allocated, stamp 0, and an ``INIT`` is pushed. When no released label is
  left, the crossing stays unlabelled. Its map and line buffer entries are not
  valid, no run opens, its vf is still sent in the void stream and FRAME_END
  flag [1] is set. The next foreground crossing tries again. An exhaustion
  pushes nothing, so it never waits for a queue slot.

Run
  A run is a stretch of labelled crossings in one row. It closes on a
  background crossing and at the end of the row, and the ``FLUSH`` carries its
  label (R at that moment), volume, sum_x, first and last column and the row.

Cycle timing
============

The labeler takes entries from calibration through an input buffer of two. An
entry is normally decided in one cycle, the RUN cycle, which goes through the
lanes in order and stops at the first lane that needs more:

* a lookup (P not resolved),
* an allocation or a union,
* a second queue push in the same cycle (only a background lane closing a run
  pushes in a RUN cycle), or a push while the operation queue is full.

Lanes before the stop are decided in that cycle. A lookup takes a read cycle
and then a wait cycle and a data cycle for every parent read. The last data
cycle is itself a RUN cycle that starts again at the stopped lane, and the
compression write shares it. An allocation or a union takes its own cycle,
which decides the lane, and the lanes after it follow in a new RUN cycle. A
push while the queue is full waits for a slot, one cycle at a time.

After the entry that holds column 63 comes one ROW END cycle, which pushes the
``FLUSH`` of the open run. Before the first entry of a frame come three FRAME
START cycles, which clear the root cache, release the labels of the sweep of
frame *t* - 2 and give the prefetch buffer time to fill.

============================================================ ====================================
Case                                                         Cycles added to the entry
============================================================ ====================================
LANES crossings without a stop                               0 (the entry takes 1)
Lookup with *n* parent reads                                 2\ *n* + 1, compression included
Allocation, or exhaustion                                    1, plus 1 if lanes follow
Union                                                        1 for each union, plus 1 if lanes follow
Second run close in one RUN cycle                            1
Push while the operation queue is full                       1 for every cycle until a slot frees
Row end                                                      1 for every row
Frame start                                                  3 for every frame
Hold for the sweep of frame *t* - 2                          every cycle until that sweep ends
============================================================ ====================================

A merge whose P is already R, U or cached and whose roots agree costs nothing.
A merge with a second distinct previous-frame label in one entry costs a
lookup for each label that is not cached. A merge reaches the next lookup
within four cycles when its own lookup needs one read (3 cycles) and it
makes a union (1 cycle).

Operation queue occupancy
-------------------------

Whether a push finds the queue full is decided on a count that the labeler
keeps itself. It enters each operation with its cycle count from the table
above and counts down the head operation once in every cycle that
``frame_cycles`` counts, FRAME START and ROW END cycles included and hold
cycles excepted. The operation reaches the
features unit through a register, so an operation pushed in counted cycle *k*
starts counting down in counted cycle *k* + 2 at the earliest. A push is
refused when the count shows four operations at the start of the cycle. The features unit runs its
real queue in every cycle, also between entries, so it is never behind the
count and its queue never overflows. Because the count ignores idle cycles,
the stalls are the same whatever the sample timing.

Frame cycles
------------

``frame_cycles`` counts the cycles from the first hold or FRAME START cycle of
a frame to its last ROW END cycle in which the labeler has an entry of that
frame, stalls included. Cycles waiting for an entry are not counted, except
the hold cycles described under the frame-end sweep.
The model gives exactly this number when the frame was not held. A held frame
sets FRAME_END flag [4] and counts its hold cycles on top of the model's
figure.

The void words of each entry are passed to the output unit when the entry is
taken into the input buffer, two void fractions a word, so the void stream
has exactly the order of the crossings. When the output unit is not ready the
labeler takes no entry, and only the cycles with an entry already in the
buffer count.

Frame-end sweep
===============

The sweep of frame *t* starts when the last ROW END cycle of frame *t* has
passed and the sweep of frame *t* - 1 has ended. It uses the parent table, the
free queue and the feature memories only in cycles in which the labeler and
the features unit leave them free. It visits the labels in order from 0 to
511:

1. Read the parent entry. A label that is not allocated is skipped.
2. A non-root with stamp (*t* - 1) mod 4 is freed. Any other non-root is
   skipped.
3. For a root, wait until the operation queue is empty, then read its record.
   If last_frame is *t* - 1, send its BUBBLE packet and free it. Otherwise
   skip it.

Freeing writes the parent entry 0 and pushes the label on the free queue.
After label 511 the closer sends the FRAME_END packet of frame *t*, and the
sweep has ended. The labels it freed are released at the start of frame
*t* + 2.

The labeler takes the first entry of frame *t* + 2 into its input buffer only
when the buffer is empty and the sweep of frame *t* has ended. Until then the
entry waits at the calibration output, and each cycle of waiting is a hold
cycle. The entry must not be taken earlier, because its void words would open
a row packet in the output unit, which takes no record while a row packet is
open, and the sweep could then never send its last records. The closer counts
a frame end as pending from the cycle in which it is signalled, because the
labeler can take the next frame's first entry in the following cycle. It
still counts the sweep as running in its last cycle, which keeps the output
unit's record ready out of the labeler's input ready.

A hold blocks the ADC FIFO as well. If it lasts longer than the two rows that
the FIFO holds, samples are dropped, and the held frame also sets flags [0]
and [2].

The rules are safe. A label that lost a union in frame *t* - 1 wrote no map
entry in frame *t* or later, because only roots are written, and every label
that points at it lost earlier and is unwritten too, so nothing that frame
*t* + 1 or *t* + 2 reads can reach it. A root whose last_frame is *t* - 1 has no
crossing in frame *t*, so the map that frame *t* + 1 reads holds none of its
labels and frame *t* + 1 cannot join it.

The rules also give the same result at any sweep speed. Frame *t* + 1 can
change only labels that it reaches, and those lose unions with stamp
(*t* + 1) mod 4, or are roots with last_frame *t* or later once their queued
operations have run. The sweep never rewrites a parent entry that the labeler
can walk, so walk lengths do not depend on it either. This is also why the
sweep does not compress parent chains. A merged label is freed two sweeps
after its union and a closed bubble one sweep after its last frame.

FRAME_END carries the frame number, ``frame_cycles``, the flags, the number
of bubbles closed by this sweep and the live labels, which are the labels
allocated up to the end of frame *t* less those freed by the sweeps up to and
including that of frame *t*.

============ ==========================================================================================
Flag         Set in the FRAME_END of frame *t* when
============ ==========================================================================================
[0]          the ADC FIFO was full for a sample or a row end between the ends of frames *t* - 1 and *t*
[1]          a crossing of frame *t* was left unlabelled
[2]          calibration marked a row of frame *t* as short
[3]          calibration marked a row of frame *t* as long
[4]          the first entry of frame *t* was held for the sweep of frame *t* - 2
============ ==========================================================================================

Bubble record
=============

The BUBBLE packet has the header 0x200E and 14 payload words.

============ =============================================
Payload word Content
============ =============================================
0            [8:0] label, [14] saturated, other bits 0
1            first_frame
2            last_frame
3            volume [15:0]
4            volume [31:16]
5            volume [39:32] in [7:0]
6            sum_x [15:0]
7            sum_x [31:16]
8            sum_x [45:32] in [13:0]
9            sum_y [15:0]
10           sum_y [31:16]
11           sum_y [45:32] in [13:0]
12           xmin in [5:0], xmax in [13:8]
13           ymin in [5:0], ymax in [13:8]
============ =============================================

The centre of a bubble is (sum_x / volume, sum_y / volume) in crossing
pitches. The packet stays shorter than a VOID_ROW packet (34 words).

Budgets
=======

The figures come from ``python3 model/labeling.py --budget``. The frame
budget at 10 kHz is 11,800 cycles.

============================================ ===== ===== ===== =====================
Scene                                        L = 1 L = 2 L = 3 Worst row (L = 1/2/3)
============================================ ===== ===== ===== =====================
Empty frame                                  4,163 2,115 1,475 65 / 33 / 23
One bubble over the whole sensor             4,166 2,118 1,478 68 / 36 / 26
32 full-width plates, no merges              4,259 2,211 1,571 68 / 36 / 26
One-column stripes in every other column     8,218 8,216 8,216 161 / 155 / 155
Worst row of the design review (R4)          4,497 2,513 1,893 309 / 309 / 309
Random speckle, 45% void                     7,018 5,577 5,528 135 / 118 / 118
Label exhaustion (704 single crossings)      5,891 4,051 3,731 131 / 104 / 104
============================================ ===== ===== ===== =====================

A frame without events takes 3 + 64 x (64 / LANES + 1) cycles, rounded up per
row. Beyond that the feature memories set the pace once runs and unions come
faster than their operations run. A row of one-column runs every other column
pushes 32 ``FLUSH`` operations of 4 cycles, so it takes 128 cycles at any
LANES. LANES crossings a cycle hold for one-column runs every 4, 8 and 13
columns at LANES = 1, 2 and 3, which is one run close every four cycles. The
queue of four absorbs a burst of closer runs.

The worst row of the design review is a void row under alternating void in
the row above and in the previous frame. Every crossing merges, half of them
look up a new previous-frame label, and the row makes 63 unions. Its 63
``COMBINE`` operations of 5 cycles set its length to 309 cycles at every
LANES. The ADC FIFO holds two rows, so a row may take up to two steps
(352 cycles at the default ``STEP_PERIOD`` of 176) when the rows around it
take their normal time, and the 10 kHz frame has its idle gap of 536 cycles
after step 63. The worst row therefore leaves 43 cycles of margin. The slowest frame
in the table, the stripes, leaves 3,582 cycles (30%) of the 10 kHz frame.

The frame-end sweep is not part of ``frame_cycles``. The sweep of frame *t*
runs beside frame *t* + 1 and must end before frame *t* + 2 takes its first
entry, which at the default registers comes about 12,300 cycles after the
last row of frame *t*. It takes 3 cycles for each of the 512 labels and 20
more for each closed bubble, whose 15-word BUBBLE packet shares the output
port with the void rows. At 125 MHz the 100 MHz link sets the pace: a step
of 176 core cycles lasts 140.8 link cycles, of which a VOID_ROW packet takes
34, so a record leaves every 24.7 core cycles. At 118 MHz the sweep itself
sets it, at about 23 cycles a record. While frame *t* + 1 makes many unions
the sweep waits for the parent table, and a record then takes up to about 35
cycles. A sweep therefore keeps pace with up to about 300 closed bubbles a
frame. The label pool holds a steady flow to about 170 closed bubbles a
frame, because labels freed by the sweep of frame *t* return at frame
*t* + 2. In the bench's ten frames of 45% speckle the largest sweep closes
97 bubbles and its FRAME_END leaves 5,140 cycles after the frame's last
VOID_ROW packet.

Unit interfaces
===============

The void words go to the output unit on ``vf_valid``, ``vf_word``,
``vf_row_start``, ``vf_row`` and ``vf_frame`` (the low byte of the frame number
of the entry) with ``vf_ready``. The records go as a word stream, headers
included, on ``rec_valid``, ``rec_word`` and ``rec_last`` with ``rec_ready``.

Between the units:

=================================================================== ========================== ===============================================================
Signals                                                             Direction                  Use
=================================================================== ========================== ===============================================================
``run_add``, ``run_vf``, ``run_col``, ``run_row``                   labeler to features        lanes decided this cycle that add to the open run
``run_close``, ``run_close_pos``                                    labeler to features        the run closes before lane ``run_close_pos`` (LANES: after all)
``op_push``, ``op_type``, ``op_label``, ``op_loser``, ``op_frame``  labeler to features        one operation, ``op_type`` 0 INIT, 1 FLUSH, 2 COMBINE
``frame_done``, ``done_*``                                          labeler to closer          a frame has ended, with its figures for FRAME_END
``sweep_hold``                                                      closer to labeler          the sweep of the frame before the last has not ended
``sweep_parent_*``                                                  closer to labeler          parent table access, granted when the labeler leaves the port
``sweep_free_*``                                                    closer to labeler          free queue push, granted when no prefetch read is issued
``sweep_feat_*``                                                    closer to features         record read, granted when the operation queue is empty
=================================================================== ========================== ===============================================================

A core soft reset (``soft_clear``) and the end of every reset and of BIST
clear all three units and start the init walk. The walk writes every parent
entry 0, every free queue word with its own address and every label map word
0, one address a cycle over 512 cycles. ``init_busy`` is 1 until the walk has
ended and the label map reads are ahead again, and no entry is taken before.
The feature memories are not cleared, because ``INIT`` writes a record before
it is used.

Timing
======

Every memory output is used in the cycle after the wrapper captures it, and
every memory input is driven from flops through a short selection, except the
next parent address of a walk. Three paths are longer than the rest and should
be watched in the first synthesis:

* the lane chain of a RUN cycle, which compares P with R, U and the cache and
  passes R from lane to lane, after a 64-to-1 line buffer read,
* the next parent address in a walk, which compares the captured parent entry
  with the address just read and selects the next one,
* the 46-bit saturating adds of ``FLUSH`` and ``COMBINE``, which end in the
  result register.

None of these has been timed yet.

Verification
============

``tests/unit/labeling_check.sh`` writes scenes from the model into
``build/labeling/``, builds the unit testbench with Verilator for LANES = 1, 2
and 3 and compares every void word, BUBBLE word and FRAME_END word, including
``frame_cycles``, with the model. The bench inserts random gaps between
entries and random stalls on both outputs, so a pass also shows that
``frame_cycles`` does not depend on the sample timing.

============== ================================================================
Scene          Covers
============== ================================================================
``empty``      frame start, row end and FRAME_END without bubbles
``plates``     long merge-free runs over three frames, lookups of a new frame
``thin``       one-column stripes, run closes every other column, full queue
``dense``      random speckle with merges, unions, walks and exhaustion
``slug``       a slug over ten frames with a new rim label in every frame
``worst_row``  the worst row of the design review
``exhaustion`` 704 single crossings for 512 labels, flag [1], 512 records
``hold``       two blank frames after the exhaustion scene. Run again back to
               back with a slow record reader, its sweeps hold frames, and the
               bench accepts flag [4] with a higher ``frame_cycles`` there
============== ================================================================

The unit bench does not cover the soft reset in mid-frame, BIST, ADC overflow
and row flags, which come from other units and are left to the chip
testbench. It has no output unit either, so a hold against a sweep whose
records wait behind row packets is covered only by the chip testbench's
``exhaustion`` run.
