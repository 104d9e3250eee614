==============
Datapath units
==============

The datapath carries samples from the ADC port to the labeler and words from
the labeler and closer to the output port. It has four units: ``sequencer``
steps the transmitters, ``adc_rx`` builds rows of samples and moves them into
the core clock domain, ``calib`` turns samples into void fractions, and
``out_tx`` moves packets into the link clock domain and drives the output
port. This page gives the timing at their ports that the chip-level
description in *Rewarewa-WMSP interface* does not fix. You need it to connect
the units, to write constraints for their crossings, and to predict what a
testbench sees.

Sequencer
=========

The sequencer runs on the core clock and drives ``tx_addr``, ``tx_drive`` and
``tx_convert`` straight from flops. Each pad output holds every value for at
least three cycles. In normal operation this follows from the 8-cycle minimum
step. A soft clear can ask for an earlier change, and the change is then
delayed until the value has been held for three cycles.

Two events go to ``adc_rx``, both registered in the same cycle as the pads:

================= ====================================================================================
Event             Cycle
================= ====================================================================================
``convert_event`` the cycle in which ``tx_convert`` rises, with the step number on ``convert_row``
``row_end_event`` one step period after the ``convert_event`` of step 63
================= ====================================================================================

A frame whose first strobe comes before or in the same cycle as the row end
of the previous frame cancels that row end, because the strobe closes row 63
itself. With ``FRAME_PERIOD`` at or below 64 x ``STEP_PERIOD`` the row end is
therefore sent only after the last frame.

ADC receiver
============

Row assembly
------------

The link side captures ``adc_data`` and ``adc_valid`` in flops next to the
west pads. The convert and row-end events cross into the link domain as
toggles through two-flop synchronizers, and the row number crosses as data
that is held from one strobe to the next. A sample belongs to the row of the
last strobe seen in the link domain:

* The ADC must send no sample of a step earlier than 50 ns after
  ``tx_convert`` rises at the pin, and must send the last sample of a step
  before the next strobe rises. Samples captured 18 ns to 50 ns after a
  strobe can fall into either row, because the strobe crosses two clock
  domains.
* Every strobe opens a row, so a step that returns no sample gives a row of
  zeros flagged short.
* Samples before the first strobe after a reset are dropped without a flag.

Samples are packed into entries of ``LANES`` samples, lane 0 first. A row
ends with the entry that holds its 64th sample. This entry is held in the
link domain until the next strobe or row end, so that samples beyond the 64th
can set its ``row_long`` flag. A row still short at that point is closed by
an entry that holds the samples received so far, padded with zeros, and the
core side pads the rest of the row.

=========== ============ ================== ======================================
``LANES``   FIFO entries Entries in one row Last entry
=========== ============ ================== ======================================
1           128          64                 column 63
2           64           32                 columns 62 and 63
3           64           22                 column 63, lanes 1 and 2 are padding
=========== ============ ================== ======================================

Each entry also carries the row number, a last flag and the two row flags.
The FIFO uses Gray pointers that move one entry at a time.

Core side
---------

The core side passes entries to ``calib`` through a register with a
valid and ready handshake. It counts the columns itself and expects rows in
sequence. When the row number at the FIFO head differs from the expected
row, it pads the expected row to its end with zero samples. Rows lost in an
overflow therefore come out as padded rows, and every later row keeps its
number.

The core side also counts the rows that the sequencer has started. A FIFO
clear empties the FIFO, and the core side then pads every row started
before the clear to its end without waiting for a later entry, so the last
frame before a stop ends after a link soft reset too. A strobe that comes
while the clear lasts is not passed to the link side, because the board's
first samples could arrive before the clear ends and its row would then
open late, with its samples in the wrong columns. The row is lost whole,
and the core side pads it with the rows started before the clear and flags
it short.

Overflow
--------

When the FIFO is full, an entry waits in a one-entry spill register. The
spill also takes the second entry when a strobe closes a row in the same
cycle as a sample completes an entry. A sample entry that finds both full is
dropped, ``adc_overflow`` pulses once for that row, and the rest of the row
is dropped. The core side pads the row from the first lost entry on and
flags it short. A row end that finds both full pulses ``adc_overflow`` and
keeps its row number in a register, which is written before any later sample
as soon as there is room.
A newer row end replaces a waiting one, and the core side pads every row up
to the row number that it sees.

Status
------

=================== ====== ==============================================================
Output              Domain Meaning
=================== ====== ==============================================================
``adc_overflow``    core   one pulse for each row that lost samples
``row_short_pulse`` core   one pulse when a row flagged short is passed on
``row_long_pulse``  core   one pulse when a row flagged long is passed on
``adc_idle``        core   FIFO empty, no entry offered and no row open on the core side
=================== ====== ==============================================================

Calibration
===========

``calib`` accepts one entry a cycle and delivers it to the labeler six cycles
later. The entry reads its reference words in the cycle after acceptance
(two macros at ``LANES`` = 3, one otherwise), the difference ``L - S`` is
formed when the read data arrives, the product is registered one cycle later,
and the shift, clamp and threshold write an 8-entry output queue. ``adc_ready``
is asserted while fewer than 8 entries are between acceptance and the
labeler, so ``cal_ready`` never has to stop the pipeline and the reads stop
with the credits.

Reference access
----------------

The register file asks for a reference access by holding ``ref_req`` with
``ref_write``, ``ref_fill``, ``ref_addr`` and ``ref_wdata`` stable until
``calib`` pulses ``ref_ack``. The access uses the first cycle without a
calibration read.

========== =========================================== ===============================================
Access     Done                                        Result
========== =========================================== ===============================================
write      ``ref_ack`` one cycle after the write       word *w* in ``u_ref``\ (*w* mod 4) at *w* div 4
readback   ``ref_ack`` three cycles after the read     word on ``ref_rdata`` with ``ref_ack``
fill       ``ref_ack`` after 512 free cycles           ``ref_wdata`` in all 2048 words, four at a time
========== =========================================== ===============================================

``ref_busy`` is 1 while a request waits, a readback is in flight or a fill
runs. ``ref_req`` must fall after ``ref_ack`` before the next request. An
idle pipeline fills the memories in 516 cycles.

Output port
===========

Write side
----------

``out_tx`` writes one 16-bit word into each 32-bit entry of ``u_ofifo``. The
first void word of a row is written with the row start marker (bit 16), the
row number (bits 22 to 17) and the low byte of the frame number ``vf_frame``
(bits 30 to 23). The link side expands this entry into the header 0x1021, the
row and frame word, and the first void word, so a row packet takes 32 entries
and the writer never stalls the labeler to insert its header. Record packets
from ``rec_word`` are stored as they arrive, header first.

The first void word of a row reserves the row's 32 entries, and its later
words fill them. Record words taken while the row is open are written after
the reserved entries, and the write pointer is published only up to the
first entry still unwritten, so neither packet is split in the FIFO. A row
starts only between records and only with 32 entries free, and a record word
is taken only while 33 entries stay free after it. The FIFO therefore never
overflows, and a sweep held back by the link never keeps a row start
waiting. When both wait in one cycle, the void word is taken.

Link side
---------

The reader keeps a 4-entry prefetch queue filled through the two-cycle read
of port B and sends one word in each ``link_clk`` cycle while words are
available and the port is not paused. After ``rst_n`` and every FIFO clear it
first sends 34 NULL words.

Each word is launched from a flop on a rising edge of ``link_clk``, together
with the enable of the ``out_clk`` clock gate. The gate passes the next
rising edge of ``link_clk``, so the host samples the word on the ``out_clk``
rising edge that follows its launch. ``out_clk`` has exactly one rising edge
for each word.

``out_pause`` passes a two-flop synchronizer on ``link_clk``. The port sends
at most 3 words after the first ``link_clk`` edge that samples ``out_pause``
high, and at most 4 words after ``out_pause`` rises at the pin. It resumes 3
to 4 cycles after ``out_pause`` falls.

Clears
------

A FIFO clear empties both sides. With the pipeline kept (a link soft reset),
the writer drops the void words of a row packet cut by the clear until the
next row start, and the words of a cut record packet up to ``rec_last``, so
every packet after the NULL run is whole. With a pipeline clear the sources
restart and nothing is dropped. While the clear lasts the writer takes no
word and raises no ``out_stall``, and it counts all 256 entries as free from
the first cycle after it.

``out_idle`` is 1 when the writer holds no open packet, every entry has been
read, and the link side has had no read in flight for two synchronized
samples.

Unit checks
===========

``tests/unit/run.sh`` builds and runs one self-checking testbench for each
unit, for ``LANES`` 1 to 3 where the unit has lanes. The calibration and
output checks use the kit's SRAM models behind the project's wrappers.

================== =================================================================================================================
Check              Covers
================== =================================================================================================================
``sequencer_tb``   strobe spacing, row numbers, 4-cycle strobes, drive gaps, row ends, clamps, three-cycle holds through soft clears
``calib_tb``       every crossing of two frames against a reference computation under back-pressure, fill, writes, readbacks in traffic
``adc_rx_tb``      short, long and empty rows, stray samples, frames back to back, overflow, a FIFO clear in mid-row
``out_tx_tb``      every word against the words handed over, NULL run, random and long pauses, full FIFO, clears with and without the pipeline
================== =================================================================================================================
