=======================
Rewarewa-WMSP interface
=======================

This page specifies what you see at the pins of ``wmsp_chip``: the pin-out,
the timing and protocol of every port, the registers, the packets on the
output port, and the outcome wherever two requests can meet on one address or
resource. The numbers here are the ones that a testbench checks.

Pins
====

The chip has 72 pads, 18 on each side. Positions run from south to north on
the west and east sides and from west to east on the north and south sides.
Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Core
supplies use ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, I/O supplies
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``, and the corners
``sg13g2_Corner``.

+-------+----------+---------------------------+-----------+--------------------------------------+
| Side  | Position | Pin                       | Direction | Function                             |
+=======+==========+===========================+===========+======================================+
| west  | 1, 2     | VSS, VDD                  | supply    | core supply pair                     |
+-------+----------+---------------------------+-----------+--------------------------------------+
| west  | 3, 4     | IOVSS, IOVDD              | supply    | I/O supply pair                      |
+-------+----------+---------------------------+-----------+--------------------------------------+
| west  | 5        | ``link_clk``              | in        | ADC port clock, 100 MHz, also times  |
|       |          |                           |           | the output port                      |
+-------+----------+---------------------------+-----------+--------------------------------------+
| west  | 6        | ``adc_valid``             | in        | sample valid                         |
+-------+----------+---------------------------+-----------+--------------------------------------+
| west  | 7 to 18  | ``adc_data[0]`` to        | in        | 12-bit sample                        |
|       |          | ``adc_data[11]``          |           |                                      |
+-------+----------+---------------------------+-----------+--------------------------------------+
| east  | 1        | ``out_clk``               | out       | forwarded output clock, one rising   |
|       |          |                           |           | edge per word                        |
+-------+----------+---------------------------+-----------+--------------------------------------+
| east  | 2 to 17  | ``out_data[0]`` to        | out       | output word                          |
|       |          | ``out_data[15]``          |           |                                      |
+-------+----------+---------------------------+-----------+--------------------------------------+
| east  | 18       | ``out_pause``             | in        | host pause request, asynchronous     |
+-------+----------+---------------------------+-----------+--------------------------------------+
| north | 1, 2     | VDD, VSS                  | supply    | core supply pair                     |
+-------+----------+---------------------------+-----------+--------------------------------------+
| north | 3 to 8   | ``tx_addr[0]`` to         | out       | transmitter address                  |
|       |          | ``tx_addr[5]``            |           |                                      |
+-------+----------+---------------------------+-----------+--------------------------------------+
| north | 9        | ``tx_drive``              | out       | transmitter drive enable             |
+-------+----------+---------------------------+-----------+--------------------------------------+
| north | 10       | ``tx_convert``            | out       | ADC convert strobe                   |
+-------+----------+---------------------------+-----------+--------------------------------------+
| north | 11, 12   | IOVDD, IOVSS              | supply    | I/O supply pair                      |
+-------+----------+---------------------------+-----------+--------------------------------------+
| north | 13       | ``spi_sclk``              | in        | SPI clock, 25 MHz, runs only inside  |
|       |          |                           |           | a transfer                           |
+-------+----------+---------------------------+-----------+--------------------------------------+
| north | 14       | ``spi_cs_n``              | in        | SPI chip select, active low          |
+-------+----------+---------------------------+-----------+--------------------------------------+
| north | 15       | ``spi_mosi``              | in        | SPI data in                          |
+-------+----------+---------------------------+-----------+--------------------------------------+
| north | 16       | ``spi_miso``              | out       | SPI data out                         |
+-------+----------+---------------------------+-----------+--------------------------------------+
| north | 17, 18   | VDD, VSS                  | supply    | core supply pair                     |
+-------+----------+---------------------------+-----------+--------------------------------------+
| south | 1        | ``core_clk``              | in        | core clock, 118 MHz, tester clock in |
|       |          |                           |           | test mode                            |
+-------+----------+---------------------------+-----------+--------------------------------------+
| south | 2        | ``rst_n``                 | in        | chip reset, asynchronous, active low |
+-------+----------+---------------------------+-----------+--------------------------------------+
| south | 3        | ``test_mode``             | in        | 1 selects shift and capture          |
+-------+----------+---------------------------+-----------+--------------------------------------+
| south | 4        | ``scan_en``               | in        | scan shift enable                    |
+-------+----------+---------------------------+-----------+--------------------------------------+
| south | 5, 6     | VDD, VSS                  | supply    | core supply pair                     |
+-------+----------+---------------------------+-----------+--------------------------------------+
| south | 7 to 10  | ``scan_in[0]`` to         | in        | chain inputs                         |
|       |          | ``scan_in[3]``            |           |                                      |
+-------+----------+---------------------------+-----------+--------------------------------------+
| south | 11, 12   | IOVDD, IOVSS              | supply    | I/O supply pair                      |
+-------+----------+---------------------------+-----------+--------------------------------------+
| south | 13 to 16 | ``scan_out[0]`` to        | out       | chain outputs, status levels in      |
|       |          | ``scan_out[3]``           |           | functional mode                      |
+-------+----------+---------------------------+-----------+--------------------------------------+
| south | 17, 18   | VDD, VSS                  | supply    | core supply pair                     |
+-------+----------+---------------------------+-----------+--------------------------------------+

In functional mode the board must tie ``test_mode``, ``scan_en`` and
``scan_in[3:0]`` low. ``scan_out[3:0]`` then carry four status levels, each
registered on the core clock and held for at least three core cycles. A
change that comes sooner waits until the level has lasted three cycles, so a
pin can follow its status bit up to two cycles late, a pulse shorter than
three cycles is shown for three, and a level that changes and changes back
within the hold is not shown.

=============== =====================================
Pin             Level
=============== =====================================
``scan_out[0]`` frame active (``STATUS[0]``)
``scan_out[1]`` BIST done (``STATUS[3]``)
``scan_out[2]`` BIST failed (``STATUS[4]``)
``scan_out[3]`` any error flag set (OR of ``ERRORS``)
=============== =====================================

Port timing
===========

All budgets are at the pins. A rising edge of a clock means its rising edge
at the chip pin.

+--------------------------+-----------+--------------+-------------------------------------------+
| Port                     | Direction | Reference    | Budget                                    |
+==========================+===========+==============+===========================================+
| ``adc_data``,            | in        | rising       | change from 1.0 ns to 4.5 ns after the    |
| ``adc_valid``            |           | ``link_clk`` | edge, sampled at the next edge            |
+--------------------------+-----------+--------------+-------------------------------------------+
| ``out_data``             | out       | rising       | valid 4.0 ns before the edge that samples |
|                          |           | ``out_clk``  | it, held until the edge                   |
+--------------------------+-----------+--------------+-------------------------------------------+
| ``spi_mosi``,            | in        | rising       | change from 0 ns to 18 ns after an edge,  |
| ``spi_cs_n``             |           | ``spi_sclk`` | sampled at the next edge                  |
+--------------------------+-----------+--------------+-------------------------------------------+
| ``spi_miso``             | out       | rising       | changes after an edge, valid 20 ns after  |
|                          |           | ``spi_sclk`` | it                                        |
+--------------------------+-----------+--------------+-------------------------------------------+
| ``tx_addr``,             | out       | rising       | valid 12 ns after the edge that launches  |
| ``tx_drive``,            |           | ``core_clk`` | the value                                 |
| ``tx_convert``           |           |              |                                           |
+--------------------------+-----------+--------------+-------------------------------------------+
| ``scan_out``             | out       | rising       | as the sequencer outputs                  |
| (functional)             |           | ``core_clk`` |                                           |
+--------------------------+-----------+--------------+-------------------------------------------+

The sequencer outputs and the ``scan_out`` levels hold every value for at
least three core cycles, so the board may sample them up to 12 ns after the
launching edge. The drivers and
loads assumed for timing are a ``sg13g2_buf_4`` driver on every input and a
5 pF load on every output.

Sequencer outputs
=================

The sequencer runs while ``CTRL.seq_run`` is 1. A frame starts at cycle 0 of
the frame counter and has 64 steps, numbered 0 to 63. Step *s* starts at
cycle *s* x ``STEP_PERIOD``. During step *s*:

* ``tx_addr`` is *s*,
* ``tx_drive`` is 1 except for the last 4 cycles of the step,
* ``tx_convert`` is 1 for exactly 4 cycles, starting ``SETTLE`` cycles after
  the step starts.

A step starts in the cycle in which ``tx_addr`` changes and ``tx_drive``
rises.

A write that sets ``seq_run`` while the sequencer is stopped starts a frame.
Step 0 starts within 6 core cycles after edge 32 of the write. While the
sequencer is stopped, ``tx_drive`` and ``tx_convert`` are 0 and ``tx_addr``
keeps its last value (0 after ``rst_n``).

After step 63, ``tx_drive`` stays 0 and ``tx_addr`` keeps 63 until
``FRAME_PERIOD`` cycles have passed since the frame started. The next frame
then starts at once if ``seq_run`` is still 1. Clearing ``seq_run`` lets the
current frame finish. A ``FRAME_PERIOD`` below 64 x ``STEP_PERIOD`` gives
frames back to back.

``STEP_PERIOD``, ``SETTLE`` and ``FRAME_PERIOD`` are taken at the start of
each frame, so a write during a frame takes effect at the next frame. A
``STEP_PERIOD`` below 8 is taken as 8, and a ``SETTLE`` of ``STEP_PERIOD`` or
more is taken as ``STEP_PERIOD`` - 1.

ADC port
========

After each ``tx_convert`` pulse the ADC board returns the 64 receiver samples
of that step, one per ``link_clk`` cycle in which ``adc_valid`` is 1, in
receiver order 0 to 63. Gaps with ``adc_valid`` at 0 are allowed anywhere in a
row, and ``adc_data`` is ignored in them.

The chip passes the convert strobe to the link domain through a synchronizer,
so the row boundary at the pins has a window of uncertainty. Samples of a
step must therefore keep clear of the strobe edges:

* The first sample of a step must come no earlier than 50 ns after
  ``tx_convert`` rises at the pin. Samples captured from 18 ns to 50 ns after
  the strobe can fall into either row.
* The last sample of a step must come before the next ``tx_convert`` rises
  at the pin, and for step 63 within one ``STEP_PERIOD`` of its own strobe.
* Samples before the first strobe after a reset are dropped without a flag.

The chip builds each row from the samples themselves and never counts across
a strobe. A row starts at the first valid sample after each strobe and
always reaches calibration with exactly 64 samples:

* A row that is short when the next strobe arrives is padded with samples of
  value 0 at its end, and ``row_short`` is flagged.
* Samples beyond the 64th are dropped until the next strobe, and ``row_long``
  is flagged.
* The last row of a frame has no next strobe. The sequencer sends a row-end
  event one ``STEP_PERIOD`` after the strobe of step 63, also when it stops,
  and a short last row is padded then.
* A step that returns no sample gives a row of zeros flagged short. A row
  lost or cut by a link soft reset is padded in the same way. Frames stay
  whole and rows keep their numbers.

The ADC FIFO holds 64 entries of LANES samples (128 entries at LANES = 1),
which is two rows at LANES = 1 and 2. When it is full an arriving sample is
dropped and ``adc_fifo_overflow`` is flagged once for that row. The row that
lost the sample is then short and is padded as above. A row end that finds
the FIFO full waits for room and is flagged in the same way.

An overflow that loses 64 rows or more in a row loses whole frames without a
mark, because the core side sees only row numbers. A frame can then hold
rows of two sensor frames, and frame numbers count the frames labeled. Such
frames carry flags [0] and [2].

Calibration
===========

Each crossing *n* = row x 64 + column has a 32-bit reference. Two references
share a 64-bit reference word *w* = *n* div 2, with crossing 2\ *w* in bits
[31:0] and crossing 2\ *w* + 1 in bits [63:32].

===================== ====================================================================
Bits of the half word Field
===================== ====================================================================
[11:0]                liquid reference L, unsigned
[27:12]               gain G, unsigned
[28]                  disable, forces the crossing to background with a void fraction of 0
[31:29]               reserved, write 0
===================== ====================================================================

For a sample S the void fraction is

  vf = clamp(((L - S) x G) >>> 12, 0, 255)

with L - S taken as a signed 13-bit value, a signed product and an
arithmetic shift. A crossing is foreground when vf >= ``THRESH`` and its
disable bit is 0.

SPI port
========

The SPI port is a slave for one host. A transfer is framed by ``spi_cs_n`` low
and has exactly 32 rising edges of ``spi_sclk``, numbered 1 to 32. The host
drives ``spi_mosi`` MSB first and the chip samples it on each rising edge.
``spi_sclk`` must be low when ``spi_cs_n`` falls.

======================= ==================================== ============================
Edge                    Bit sampled from ``spi_mosi``        ``spi_miso`` after this edge
======================= ==================================== ============================
1                       [31]: 1 write, 0 read                0
2 to 8                  [30:24]: register address, MSB first 0
9 to 15                 [23:17]: ignored                     0
16                      [16]: ignored                        read data bit 15
16 + *i*, *i* = 1 to 15 [16 - *i*]: write data bit 16 - *i*  read data bit 15 - *i*
32                      [0]: write data bit 0                0
======================= ==================================== ============================

The chip changes ``spi_miso`` just after a rising edge, and the host samples
it at the next rising edge, so read data bit 15 - *i* is sampled at edge
17 + *i*. ``spi_miso`` is 0 outside the read data and during a write.

A write takes effect in the core within 4 core cycles after edge 32. A
transfer that ends before edge 32 writes nothing. Reads have no side effects.
The read address crosses into the core after edge 8, and the core returns the
value before edge 16. The value read is the register content at one core
cycle between edges 8 and 16.

While ``spi_cs_n`` is high the SPI bit counter and shift register are held
clear, so every transfer starts from bit 31. ``spi_cs_n`` must stay high for at
least one ``spi_sclk`` period (40 ns) between transfers, and for at least 1 us
after ``rst_n`` rises. ``spi_sclk`` is high for at least 20 ns and low for at
least 20 ns.

Registers
=========

Registers are 16 bits wide at 7-bit addresses. Reads of an unlisted address
return 0 and writes to it are ignored. Writes to read-only registers are
ignored. Reset values are set by ``rst_n``. Bits outside a register's fields
read 0, and writes to them are ignored. ``REF_CMD`` reads 0. Unless noted, a
soft reset keeps the registers.

+--------------+----------------+--------+--------+----------------------------------------------------+
| Address      | Name           | Access | Reset  | Fields                                             |
+==============+================+========+========+====================================================+
| 0x00         | ID             | RO     | 0x574D | chip identifier                                    |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x01         | CTRL           | RW     | 0x0000 | [0] ``seq_run``, [1] core soft reset, [2] link     |
|              |                |        |        | soft reset, [3] BIST start                         |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x02         | STATUS         | RO     | none   | [0] frame active, [1] init busy, [2] BIST busy,    |
|              |                |        |        | [3] BIST done, [4] BIST failed, [5] pipeline idle, |
|              |                |        |        | [6] reference access busy                          |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x03         | ERRORS         | RW1C   | 0x0000 | [0] ADC FIFO overflow, [1] label exhausted, [2]    |
|              |                |        |        | row short, [3] row long, [4] output stall          |
|              |                |        |        | (``out_stall``), [5] BIST refused                  |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x04         | THRESH         | RW     | 0x0080 | [7:0] void-fraction threshold                      |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x05         | STEP_PERIOD    | RW     | 0x00B0 | core cycles per step (176)                         |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x06         | FRAME_PERIOD   | RW     | 0x2E18 | core cycles per frame (11,800)                     |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x07         | SETTLE         | RW     | 0x0020 | [7:0] cycles from step start to the convert strobe |
|              |                |        |        | (32)                                               |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x08         | REF_ADDR       | RW     | 0x0000 | [10:0] reference word address *w*                  |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x09 to 0x0C | REF_DATA0 to   | RW     | 0x0000 | 16-bit slices of the reference word, REF_DATA0 =   |
|              | REF_DATA3      |        |        | bits [15:0]                                        |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x0D         | REF_CMD        | WO     | none   | [0] read the word at REF_ADDR, [1] fill all 2048   |
|              |                |        |        | words with REF_DATA                                |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x0E         | FRAME_COUNT    | RO     | 0x0000 | frames labeled since reset, wraps at 65,536        |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x0F         | REVISION       | RO     | 0x0103 | [15:8] major and [7:0] minor revision, from        |
|              |                |        |        | revision 1.1 on                                    |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x10         | BIST_CTRL      | RW     | 0x0000 | [0] inject a fault, [4:1] macro to inject (0 to    |
|              |                |        |        | 12), [13:5] address to inject                      |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x11         | BIST_FAIL      | RO     | 0x0000 | [3:0] first failing macro, [15] valid              |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x12         | BIST_FAIL_ADDR | RO     | 0x0000 | [8:0] first failing address                        |
+--------------+----------------+--------+--------+----------------------------------------------------+
| 0x20 to 0x2C | BIST_SIG0 to   | RO     | 0x0000 | 16-bit signature of macro 0 to 12                  |
|              | BIST_SIG12     |        |        |                                                    |
+--------------+----------------+--------+--------+----------------------------------------------------+

``STATUS[0]`` (frame active) is 1 while the sequencer is in a frame, from
the start of step 0 until max(``FRAME_PERIOD``, 64 x ``STEP_PERIOD``) cycles
have passed, with no break between back-to-back frames.

Macros are numbered in this order for ``BIST_CTRL``, ``BIST_FAIL`` and the
signatures: 0 to 3 ``u_ref0`` to ``u_ref3``, 4 to 6 ``u_lmap0`` to
``u_lmap2``, 7 ``u_parent``, 8 ``u_free``, 9 to 11 ``u_feat0`` to
``u_feat2``, 12 ``u_ofifo``.

``REVISION`` is a constant that was added in revision 1.1. Release 1.0 has no
register at 0x0F, so it returns 0x0000 there, as at any unlisted address. You
can therefore read address 0x0F to tell the revisions apart:

================================== ==================
Revision                           Read at 0x0F
================================== ==================
release 1.0                        0x0000
revision 1.1 and the 125 MHz grade 0x0101
revision 1.2                       0x0102
revision 1.3                       0x0103
================================== ==================

Revision 1.2 adds the output stall flag ``ERRORS[4]``, which the earlier
revisions keep reserved and read as 0. Apart from these two registers, every
revision behaves as this page describes.

Side effects
------------

CTRL
  A write sets ``seq_run`` to bit 0, and a write with bit 1 set leaves
  ``seq_run`` at 0. Writing 1 to bit 1 or bit 2 starts a core or link soft
  reset. The bit reads 1 until the reset has finished and then clears itself.
  A core soft reset also clears ``seq_run`` and ``FRAME_COUNT``, so you must
  set ``seq_run`` again afterwards. Writing 1 to bit 3 requests BIST, and the
  bit reads 0. ``STATUS[2]`` shows the test running.

ERRORS
  Writing 1 to a bit clears it. A flag raised in the same cycle as the clear
  stays set.

  ``out_stall`` (bit 4) is set in every core cycle in which a word waits for
  room in the output FIFO: a record word from the closer while the FIFO is
  full, or the first void-fraction word of a row while the FIFO has fewer
  than the row's 32 free words. When you see an ADC FIFO
  overflow (bit 0), bit 4 tells you whether the output side held the
  pipeline, through ``out_pause`` or the link rate.

REF_ADDR, REF_DATA0 to REF_DATA3, REF_CMD
  Writing REF_DATA3 commits the 64-bit word in REF_DATA0 to REF_DATA3 to
  address REF_ADDR. Writing REF_CMD with bit 0 reads the word at REF_ADDR into
  REF_DATA0 to REF_DATA3. Both increment REF_ADDR when they are done. Writing
  REF_CMD with bit 1 writes the word in REF_DATA0 to REF_DATA3 into all 2048
  words and leaves REF_ADDR unchanged. ``STATUS[6]`` is 1 from the request
  until the access is done. Writes to these five registers while ``STATUS[6]``
  is 1 or while BIST runs are ignored, so you must poll ``STATUS[6]`` after a
  fill or a readback before the next reference access. A word address *w* lies
  in macro ``u_ref``\ (*w* mod 4) at address *w* div 4.

BIST_CTRL
  The injection flips bit 0 of the read data at one address of one macro,
  as a stuck cell would, before the compare and the signature. Every read of
  that address then fails, which a testbench can see through ``BIST_FAIL``,
  ``BIST_FAIL_ADDR`` and a signature of that macro that differs from the
  passing one, without a real fault. An injection at a macro above 12, or
  at an address beyond the macro's words, injects nothing.

BIST_FAIL, BIST_FAIL_ADDR, BIST_SIG0 to BIST_SIG12
  These registers and ``STATUS[4]`` are cleared when BIST starts and valid
  once ``STATUS[3]`` is 1. Each signature
  is a 16-bit shift register with feedback polynomial x^16 + x^12 + x^5 + 1,
  started at 0, that takes one step for every 16-bit slice of every read of
  its macro, low slice first, with the slice XORed into the shifted value. A
  passing run leaves 0x9C59 for the 512 x 64 macros (0 to 3 and 9 to 11),
  0x3933 for the label-map macros (4 to 6) and 0xAC59 for the 512 x 16 macros
  (7, 8) and the output FIFO (12).

Output port
===========

The output port sends 16-bit words on ``out_data``. ``out_clk`` is
``link_clk`` forwarded through a clock gate and rises once for every word, so
the port needs no valid line. Each word is launched by a rising ``link_clk``
edge together with the gate enable and is carried by the ``out_clk`` rising
edge one ``link_clk`` period later. The host samples ``out_data`` on that
rising edge, and ``out_data`` changes to the next word just after it. Between
words ``out_clk`` stays low. Words form packets, and the host finds packet
boundaries by counting words from the header.

Every packet starts with a header word:

======= =======================
Bits    Field
======= =======================
[15:12] packet type
[11:0]  payload length in words
======= =======================

==== ========= =============
Type Name      Payload words
==== ========= =============
0    NULL      0
1    VOID_ROW  33
2    BUBBLE    14
3    FRAME_END 6
==== ========= =============

NULL
  A header alone (0x0000). After every reset (``rst_n``, core soft reset, link
  soft reset, and the resets that end BIST) the port sends 34 NULL words
  before any other packet. NULL words appear only there. The longest packet
  has 34 words, so a host that has lost its place finds a boundary again after
  a run of 34 NULL headers.

VOID_ROW
  One packet for each row of each frame, header 0x1021. Payload word 0 holds
  the row number in [5:0] and the low byte of the frame number in [15:8].
  Payload words 1 to 32 each hold two void fractions: column 2\ *k* in
  [7:0] and column 2\ *k* + 1 in [15:8] for word *k* + 1.

FRAME_END
  One packet after the frame-end sweep of each frame, header 0x3006. Frame
  numbers count from 0 after ``rst_n`` and after every core soft reset.

  ============ ============================
  Payload word Content
  ============ ============================
  0            frame number, low 16 bits
  1            ``frame_cycles`` [15:0]
  2            ``frame_cycles`` [31:16]
  3            flags
  4            bubbles closed by this sweep
  5            live labels after this sweep
  ============ ============================

  ======== =====================================================================================
  Flag bit Set in the FRAME_END of frame *t* when
  ======== =====================================================================================
  [0]      the ADC FIFO was full when a sample or a row end came, after the end of frame *t* - 1
  [1]      a crossing of frame *t* was left unlabelled for lack of labels
  [2]      a row of frame *t* was short and padded
  [3]      a row of frame *t* was long and cut
  [4]      the first entry of frame *t* waited for the sweep of frame *t* - 2
  ======== =====================================================================================

  The same events set ``ERRORS[0]`` to ``ERRORS[3]``.

BUBBLE
  One packet for each closed bubble, header 0x200E. The fields are defined in
  the labeling specification, *Labeling pipeline*, section Feature record.

  ============ =========================================
  Payload word Content
  ============ =========================================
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
  ============ =========================================

Packet order follows these rules:

* VOID_ROW packets come in row order, frame by frame.
* The BUBBLE packets of frame *t*'s sweep come in label order, followed by
  frame *t*'s FRAME_END.
* VOID_ROW packets of frame *t* + 1 may come between those record packets.
  The order between the two kinds is free, and a testbench must compare each
  kind in order on its own.
* A packet is never split by a packet of the other kind.

Pause
-----

``out_pause`` is asynchronous and is synchronized to ``link_clk``. After
``out_pause`` rises at the pin, ``out_clk`` rises at most 4 more times. After
it falls, the port resumes within 4 ``link_clk`` cycles. A pause may split a
packet, and the host keeps counting words across it. The output FIFO holds the
words that arrive meanwhile and the pipeline stalls when it is full, so no
word is lost.

Where requests meet
===================

+-----------------------+-------------------------------------------------------------------------+
| Case                  | Outcome                                                                 |
+=======================+=========================================================================+
| SPI write to          | The new threshold applies from the crossing that calibration finishes   |
| ``THRESH`` during a   | after the write arrives. Which crossing of the frame in flight is the   |
| frame                 | first is free                                                           |
+-----------------------+-------------------------------------------------------------------------+
| SPI write to          | Takes effect at the next frame start                                    |
| ``STEP_PERIOD``,      |                                                                         |
| ``SETTLE`` or         |                                                                         |
| ``FRAME_PERIOD``      |                                                                         |
| during a frame        |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
| Reference write or    | Calibration reads come first and the access waits for a free cycle.     |
| readback during a     | Whether a crossing of the frame in flight uses the old or the new word  |
| frame                 | is free. A testbench loads references before it starts the sequencer    |
+-----------------------+-------------------------------------------------------------------------+
| Reference access      | The write to ``REF_ADDR``, ``REF_DATA0`` to ``REF_DATA3`` or            |
| while ``STATUS[6]``   | ``REF_CMD`` is ignored                                                  |
| is 1 or during BIST   |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
| BIST requested while  | Refused, ``ERRORS[5]`` set, traffic continues unchanged                 |
| the pipeline is not   |                                                                         |
| idle                  |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
| BIST requested while  | Ignored. The running test continues, and ``ERRORS[5]`` stays clear      |
| BIST runs             |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
| ``CTRL`` write of bit | Forbidden. The host must wait for ``STATUS[3]`` before it requests a    |
| 1 or bit 2 while      | soft reset                                                              |
| BIST runs             |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
| ``REF_CMD`` write     | The fill is done, and the word is not read                              |
| with bits 0 and 1     |                                                                         |
| both set              |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
| BIST requested while  | Runs, then resets both domains. ``STATUS[3]`` is 1 from 17,962 to       |
| idle                  | 17,964 core cycles after edge 32 of the ``CTRL`` write, and             |
|                       | ``scan_out[1]`` rises one core cycle later. References must be reloaded |
+-----------------------+-------------------------------------------------------------------------+
| Pause during a packet | The packet continues after the pause without a lost or repeated word    |
+-----------------------+-------------------------------------------------------------------------+
| Merge during a label  | The labeler forwards the new root to every lookup in flight, so the     |
| lookup                | labels equal those of processing the crossings one at a time            |
+-----------------------+-------------------------------------------------------------------------+
| No free label for a   | The crossing is left unlabelled, its void fraction is still sent, and   |
| new bubble            | ``ERRORS[1]`` and flag [1] are set. The next foreground crossing tries  |
|                       | again. Labels freed by the sweep of frame *t* become available at the   |
|                       | start of frame *t* + 2                                                  |
+-----------------------+-------------------------------------------------------------------------+
| ADC FIFO full         | The sample is dropped, ``ERRORS[0]`` and flag [0] are set, and the row  |
|                       | is padded and flagged short. A row end that finds it full waits and     |
|                       | sets them too                                                           |
+-----------------------+-------------------------------------------------------------------------+
| Output FIFO full      | The labeler takes no new entry and the pipeline behind it stalls. The   |
|                       | ADC FIFO can then overflow, but the output FIFO never does.             |
|                       | ``frame_cycles`` counts only cycles in which the labeler holds an       |
|                       | entry, so it does not change. ``ERRORS[4]`` is set in every cycle in    |
|                       | which a word waits for room, as ``ERRORS`` describes                    |
+-----------------------+-------------------------------------------------------------------------+
| Sweep of frame *t*    | The first entry of frame *t* + 2 waits until the sweep has ended, and   |
| still running when    | no void word of that frame is sent before the sweep's last record. Flag |
| frame *t* + 2 starts  | [4] is set and ``frame_cycles`` includes the waiting cycles. A wait of  |
|                       | more than two rows overflows the ADC FIFO, so flags [0] and [2] and     |
|                       | ``ERRORS[0]`` and ``ERRORS[2]`` are set too                             |
+-----------------------+-------------------------------------------------------------------------+
| ``rst_n`` or a soft   | The packet is cut. 34 NULL words follow before the next packet, which   |
| reset during a packet | is whole                                                                |
+-----------------------+-------------------------------------------------------------------------+
| Sequencer stopped     | The row-end event pads the row one ``STEP_PERIOD`` after the strobe of  |
| after a short last    | step 63                                                                 |
| row                   |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
| Link soft reset in    | Samples in the ADC FIFO and words in the output FIFO are lost, and the  |
| mid-traffic           | rest of a packet cut by the clear is dropped. Rows in progress are      |
|                       | padded and flagged. The core pipeline keeps its labels, so a lost       |
|                       | FRAME_END or BUBBLE packet is not sent again                            |
+-----------------------+-------------------------------------------------------------------------+
| Core soft reset in    | The pipeline, both FIFOs and the labels are cleared, the init walk      |
| mid-traffic           | runs, frame numbers restart at 0, and the sequencer stops until you set |
|                       | ``seq_run``                                                             |
+-----------------------+-------------------------------------------------------------------------+
| ``spi_cs_n`` rises    | Nothing is written. A read needs no completion                          |
| before edge 32        |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
| Write to ``CTRL``     | A new soft-reset request joins the running handshake                    |
| during a soft reset   |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
| Flag raised in the    | The flag stays set                                                      |
| cycle of an           |                                                                         |
| ``ERRORS`` clear      |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
| Output stall in the   | ``out_stall`` stays set, as any other flag does                         |
| cycle of an           |                                                                         |
| ``ERRORS`` clear of   |                                                                         |
| bit 4                 |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
| Core or link soft     | The flag stays set. Only ``rst_n`` or a write of 1 to bit 4 clears it   |
| reset with            |                                                                         |
| ``out_stall`` set     |                                                                         |
+-----------------------+-------------------------------------------------------------------------+
