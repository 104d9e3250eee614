=========================
Rewarewa-WMSP design plan
=========================

Design
======

Rewarewa-WMSP is the readout chip of a 64 x 64 wire-mesh sensor. It steps the
64 transmitter wires, takes the 64 receiver samples of every step from external
ADCs, turns every crossing into an 8-bit void fraction, labels connected
bubbles in three dimensions and sends the void fractions and one record for
every closed bubble to a host. The chip is one flat level (``wmsp_chip``) with
a 72-pad ring around the logic (``wmsp_core``) and 13 SRAM macros, built in
IHP SG13G2 with the PDK's standard cells, SRAMs and I/O cells.

A crossing passes these stages in order:

1. The ADC port captures the sample on ``link_clk`` next to the west pads, and
   the ADC FIFO carries it into the core clock domain.
2. Calibration reads the reference word of the crossing, computes the void
   fraction and compares it with the threshold.
3. The labeler reads the previous-frame label map a row ahead, looks
   up the roots of the neighbour labels in the parent table and decides
   between a new label, a continued label and a merge.
4. The labeler writes the label map, the parent table and the line buffer,
   and the features unit adds the crossing to the accumulators of the open
   run.
5. After each frame the closer sweeps the 512 labels, emits the record of
   every bubble that has ended and frees its labels.
6. The output unit packs void-fraction rows and bubble records into packets,
   which the output FIFO carries into the link clock domain and the output
   port sends to the host.

The pins, registers and packets are specified in *Rewarewa-WMSP interface*.
The exact labeling rules and the cycle cost of each case are specified in the
labeling specification, *Labeling pipeline*, and the port timing of the
sequencer, ADC receiver, calibration and output units in *Datapath units*.

Units
=====

Every unit is one SystemVerilog module in ``rtl/``. SRAMs, clock gates, clock
muxes and synchronizers stand behind wrappers. The scan group is the first
assignment and the flow can move flops between groups by location.

=============== ================== =================================================== =====
Unit            Clock              Function                                            Group
=============== ================== =================================================== =====
``adc_rx``      link_clk, core_clk Input capture, row alignment, ADC FIFO              0
``calib``       core_clk           Reference read, void fraction, threshold            0
``sequencer``   core_clk           Transmitter address, drive and convert strobe       3
``labeler``     core_clk           Union-find labeling, label map, parent table        1
``features``    core_clk           Run accumulators, feature RAM update, merge combine 2
``closer``      core_clk           Frame-end sweep, bubble records, label freeing      2
``out_tx``      core_clk, link_clk Packet writer, output FIFO, formatter, out_clk gate 3
``spi_regs``    spi_clk, core_clk  SPI slave, register file, reference access          3
``mbist``       core_clk           March C- controller for all 13 macros               0
``clock_reset`` all                Scan phases, group clock muxes, resets, soft resets 0
=============== ================== =================================================== =====

The sizing parameter ``LANES`` of ``wmsp_core`` sets the number of crossings
that the pipeline takes per cycle. It was planned at 2 and is set to 1 after
trial synthesis (see Throughput). Every unit compiles and simulates for 1, 2
and 3.

Memories
========

All 13 macros are instantiated in ``wmsp_core`` through their wrappers. Each
wrapper ties ``A_DLY`` and ``B_DLY`` to 1 and captures the read data in a flop
placed at the macro pins, so a read started in cycle *k* is usable in cycle
*k* + 2.

============== =============================== ======== ============================================
Instance       Macro                           Size     Content
============== =============================== ======== ============================================
``u_ref0..3``  RM_IHPSG13_1P_512x64_c2_bm_bist 512 x 64 Calibration references, two crossings a word
``u_lmap0..2`` RM_IHPSG13_2P_512x32_c2_bm_bist 512 x 32 Label map, three 10-bit entries a word
``u_parent``   RM_IHPSG13_1P_512x16_c2_bm_bist 512 x 16 Parent table, one entry a label
``u_free``     RM_IHPSG13_1P_512x16_c2_bm_bist 512 x 16 Free-label queue
``u_feat0..2`` RM_IHPSG13_1P_512x64_c2_bm_bist 512 x 64 Bubble features, 192 bits a label
``u_ofifo``    RM_IHPSG13_2P_256x32_c2_bm_bist 256 x 32 Output FIFO, core clock in, link clock out
============== =============================== ======== ============================================

The reference words interleave over the four reference macros so that
LANES = 3 can read two macros in one cycle. The label map is read on port A
(frame *t* - 1) and written on port B (frame *t*) at the same addresses, with
the read ahead of the write. The parent and feature macros are single-port, so
they give one access a cycle, and the labeler has priority over the closer on
every port.

After every reset and after BIST an init walk fills the free-label queue,
clears the parent table and clears the valid bits of the label map before the
first frame is accepted. ``STATUS[1]`` (init busy) is set while it runs. The
reference macros are never cleared by the design. Their content is undefined
after power-up and after BIST, so you must load the references before you
start the sequencer.

Throughput
==========

A frame has 4096 crossings. The labeling pipeline takes one entry of LANES
crossings a cycle unless a lookup, an allocation, a union or a full operation
queue stops it. The cost of every case and the exact definition of
``frame_cycles`` are given in the labeling specification (*Labeling
pipeline*, section Cycle timing). The chip reports ``frame_cycles`` in every
FRAME_END packet and the testbench compares it exactly with the reference
model.

The figures below are the largest frame of each bench scene, in core cycles,
as the reference model gives them (``python3 model/budget.py``). The worst row
is given for LANES = 1, 2 and 3.

======================================== ========= ========= ========= ===============
Scene                                    LANES = 1 LANES = 2 LANES = 3 Worst row
======================================== ========= ========= ========= ===============
Empty frame                              4,163     2,115     1,475     65 / 33 / 23
Merge-free full-width runs               4,259     2,211     1,571     68 / 36 / 26
Dense workload, at least 1,024 merges    4,473     2,435     1,793     77 / 47 / 37
Long slug                                4,208     2,160     1,520     71 / 39 / 29
One-column stripes in every other column 8,218     8,216     8,216     161 / 155 / 155
Worst row of the design review           4,497     2,513     1,893     309 / 309 / 309
Label exhaustion (640 single crossings)  5,805     4,333     3,873     161 / 161 / 161
======================================== ========= ========= ========= ===============

Every scene stays within the 11,800 cycles of a 10 kHz frame at every LANES.
The slowest is the stripe scene, in which a run closes on every second
crossing and the feature memories set the pace at one run flush every four
cycles, whatever the number of lanes. The dense workload costs far less than
its merge count suggests, because a merge whose labels already share a root
makes no union.

LANES was chosen by trial synthesis. The rule is to take the value nearest
the 30,000 cells of the requirements that keeps margin on the frame budget:

===== ====== ================== ============= ======
LANES Cells  Standard-cell area Slowest scene Margin
===== ====== ================== ============= ======
1     42,396 0.710 mm2          8,218         30%
2     46,059 0.729 mm2          8,216         30%
3     53,330 0.846 mm2          8,216         30%
===== ====== ================== ============= ======

All three are above 30,000, mainly because of the hold multiplexers in front
of the flops (see Size), which LANES hardly changes. LANES = 1 comes nearest
and loses no margin on the slowest
scene, so it is used. The dense workload then takes up to 4,473 cycles a
frame, and merge-free rows take one crossing a cycle.

A row is also budgeted on its own, because a slow row must not overflow the
ADC FIFO. The FIFO holds two rows, so one row may take up to two steps
(352 cycles at the default ``STEP_PERIOD`` of 176) while the rows around it
take their normal time. The worst row takes 309 cycles at every LANES, and its
scene fills at most 76 of the 128 FIFO entries at LANES = 1. The idle gap
after step 63 (11,800 - 64 x 176 = 536 cycles) lets the pipeline catch up
before the next frame. The frame-end sweep runs beside the next frame and
has until the frame after it, and its budget is given with the labeling
budgets (*Labeling pipeline*, section Budgets).

Size
====

The requirements plan about 30,000 cell instances. The synthesized netlist at
LANES = 1, from which sign-off run S3 was built, holds 42,638 standard cells,
13 macros and 72 pads (42,723 instances). The table gives them by unit, with
their area in the kit's slow Liberty (1.08 V, 125 C). You get it with
``make unit-cells``, which runs ``flow/unit_cells.py`` on
``build/synth/wmsp_chip.v``.

A flop, or a cell that synthesis keeps by name, belongs to the unit in its
instance name (``u_core.u_<unit>``). The flat netlist gives its logic no unit
names, so each logic cell goes to the unit whose registers it feeds, or to the
one it feeds most. The read capture flops and port logic of the 13 SRAM
wrappers share one row. Buffers are the ``sg13g2_buf`` cells, and the two tie
cells count as logic. One of them is left without a unit.

============== ===== ======== ====== ========= ======= ========== ====== =========
Unit           Flops Flop um2 Logic  Logic um2 Buffers Buffer um2 Cells  Area um2
============== ===== ======== ====== ========= ======= ========== ====== =========
adc_rx         2,903  142,214  8,886    76,783   1,033      9,767 12,822   228,764
calib            492   24,102  2,075    19,052     198      1,851  2,765    45,006
sequencer        147    7,201    682     6,258       6         58    835    13,517
labeler        1,807   88,523  8,170    75,297     598      5,452 10,575   169,272
features         792   38,799  4,398    38,922     255      2,497  5,445    80,217
closer           390   19,106  1,096     9,177     115      1,065  1,601    29,347
out_tx           294   14,403  1,319    12,166      70        633  1,683    27,202
spi_regs         245   12,002  1,055     9,248      96        816  1,396    22,067
mbist            298   14,599  2,359    26,004     139      1,310  2,796    41,913
clock_reset       25    1,225     46       571       0          0     71     1,796
SRAM wrappers    753   36,889  1,642    13,399     253      2,272  2,648    52,559
no unit            0        0      1         7       0          0      1         7
standard cells 8,146  399,063 31,729   286,885   2,763     25,721 42,638   711,668
macros                                                                13 1,689,552
pads                                                                  72 1,036,800
============== ===== ======== ====== ========= ======= ========== ====== =========

Flops are 19% of the standard cells and 56% of their area. The count is set
by the logic, and most of that logic serves state that the design keeps in
flops:

* The kit has no flop with an enable, so every register that holds its value
  gets a multiplexer of one or two cells in front of its D input. 7,657 of the
  8,146 flops have one, and these multiplexers take 14,987 cells, 35% of all
  standard cells.
* The ADC FIFO holds 128 entries of 21 bits (the 12-bit sample, the 6-bit row,
  the row end and the two row flags) in 2,688 flops. With their hold
  multiplexers and the read multiplexer they give ``adc_rx`` 30% of the cells.
* The labeler keeps the line buffer (64 labels of 9 bits and their valid
  bits, 640 flops) in flops, and a union compares and relabels all 64 entries
  in one cycle. The labeler has 25% of the cells.
* The SRAM wrappers capture every read at the macro pins in their 753 flops,
  which the read timing needs (see SRAM read margins).

The planned 30,000 cells left out the hold multiplexers. Without them the
netlist would have about 27,650 cells, near the planned figure. The corrected
estimate is therefore about 43,000 cells after synthesis at LANES = 1. The
layout adds the clock trees, hold buffers, repair buffers and tie cells, and
the routed netlist of run S3 (``build/flow/final.v``, counted by the same
script) has 53,293 standard cells with 925,676 um2. The core is sized from the
cell area and not from the count (see Core size), so the corrected count
changes no other figure of this plan.

Clocks and modes
================

The three functional clocks are asynchronous to one another. Setup uncertainty
is 3% of each period and hold uncertainty is 50 ps.

+------------------+--------------+-------------+-------------------------------------------------------+
| Clock            | Source       | Period      | Contents                                              |
+==================+==============+=============+=======================================================+
| ``core_clk``     | pad core_clk | 8.474 ns    | Everything not listed below                           |
|                  |              | (118 MHz)   |                                                       |
+------------------+--------------+-------------+-------------------------------------------------------+
| ``link_clk``     | pad link_clk | 10 ns       | ADC capture and FIFO write side, output FIFO read     |
|                  |              |             | side, output register, out_clk gate                   |
+------------------+--------------+-------------+-------------------------------------------------------+
| ``spi_clk``      | pad spi_sclk | 40 ns       | SPI shift register, bit counter, command holding      |
|                  |              |             | registers                                             |
+------------------+--------------+-------------+-------------------------------------------------------+
| ``out_clk``      | generated    | 10 ns       | link_clk through ``u_out_clk_gate``, forwarded on     |
|                  |              |             | port out_clk                                          |
+------------------+--------------+-------------+-------------------------------------------------------+
| ``scan_clk0..3`` | clock_reset  | 40 ns       | Test mode only, rising at 0, 10, 20 and 30 ns         |
+------------------+--------------+-------------+-------------------------------------------------------+

In test mode the tester drives a 10 ns clock on the core_clk pad, and a 2-bit
Johnson counter (``phase_q``) divides it into the four scan phases. Each group
clock mux (``u_core_mux0..3``) passes core_clk when ``test_mode`` is 0 and its
scan phase when it is 1. The link clock has a mux for each group as well
(``u_link_mux0..3``), which passes link_clk or the phase of its group, and
``u_spi_mux`` passes spi_sclk or phase 3. In functional mode the four core
group clocks are therefore one domain, and so are the four link group
clocks.

======= ==================================== =======================================
Mode    Clocks                               Held by case analysis
======= ==================================== =======================================
func    core_clk, link_clk, spi_clk, out_clk test_mode = 0, scan_en = 0, scan_in = 0
mbist   as func, BIST running on core_clk    as func, ``u_ofifo_clk_mux`` select = 1
shift   tester clock, scan_clk0..3           test_mode = 1, scan_en = 1
capture tester clock, scan_clk0..3           test_mode = 1, scan_en left free
======= ==================================== =======================================

Every crossing between the functional clocks goes through a wrapped two-flop
synchronizer, a Gray-coded FIFO pointer or a handshake that is qualified by a
synchronized toggle. Each crossing carries a ``set_max_delay`` of at most
8.0 ns.

Resets
======

All flops have an asynchronous active-low reset. Each unit gets a reset that
is asserted asynchronously and released synchronously to its own clock.

+---------------+---------------------------------+-----------------------------------------------+
| Reset         | Minimum length                  | Clears                                        |
+===============+=================================+===============================================+
| ``rst_n`` pad | 40 ns (4 cycles of core_clk and | every flop of every domain                    |
|               | of link_clk), with both clocks  |                                               |
|               | running                         |                                               |
+---------------+---------------------------------+-----------------------------------------------+
| Core soft     | set by the handshake: 9 to 11   | the core pipeline, both sides of both FIFOs,  |
| reset         | core_clk cycles and 3 to 4      | ``seq_run`` and ``FRAME_COUNT``, followed by  |
| (``CTRL[1]``) | link_clk cycles                 | the init walk                                 |
+---------------+---------------------------------+-----------------------------------------------+
| Link soft     | as for the core soft reset      | the link domain logic and both sides of both  |
| reset         |                                 | FIFOs                                         |
| (``CTRL[2]``) |                                 |                                               |
+---------------+---------------------------------+-----------------------------------------------+
| ``spi_cs_n``  | one spi_sclk period (40 ns)     | the SPI bit counter and shift register        |
| high          |                                 |                                               |
+---------------+---------------------------------+-----------------------------------------------+

A reset of one domain reaches the other only through the FIFOs. A core soft
reset clears the link side of both FIFOs, so the output port restarts with
NULL words, and it leaves the registers and the SPI side as they are. A link
soft reset clears the core side of both FIFOs and leaves the labels and frame
state of the pipeline as they are. ``rst_n`` resets every domain together.

``rst_n`` is asynchronous at the pad. The core and link resets are released on
the second rising edge of their own clock after ``rst_n`` rises. Both clocks
must run while ``rst_n`` is low so that the latch of the ``out_clk`` gate
takes the cleared enable and ``out_clk`` stops. spi_sclk runs only while
``spi_cs_n`` is low, so a reset synchronizer on the SPI clock would hold the
slave in reset into the first transfer. The SPI bit counter and shift register
are therefore cleared asynchronously while ``spi_cs_n`` is high, and the SPI
holding registers take ``rst_n`` directly. You must keep ``spi_cs_n`` high for
at least 1 us after ``rst_n`` rises.

A soft reset is a request from the register file (or from BIST when it ends)
to ``clock_reset``. The core side raises its clears at once and sends a request
into the link domain through a two-flop synchronizer. The link side clears its
side of both FIFOs while the request is high and returns it as the
acknowledge. The core side drops the request after the acknowledge and ends
when the acknowledge falls. Both sides of both FIFOs are therefore in clear
together for at least two cycles of each clock, which is long enough for
every pointer synchronizer to settle on zero. The register bit reads 1 until
the handshake ends, and a second request that arrives meanwhile joins it.

After ``rst_n`` and after a core soft reset the labeler runs its init walk
(512 core cycles), with ``STATUS[1]`` set, and takes no entry until it ends.

No port accepts a transfer while the logic behind it is in reset. The ADC
port drops samples while the link domain is in reset or clear. The output
port sends no word while the link domain is in reset or clear, and after every
reset it sends 34 NULL words before any other packet. The SPI port takes no
transfer while ``rst_n`` is low. It keeps working during a soft reset,
because the register file is not cleared by it. The sequencer outputs return
to idle during a core soft reset, still holding each value for three cycles.

In shift and capture the reset synchronizers are bypassed and the tester
drives ``rst_n`` directly.

Scan
====

Every flop is a scan flop (``sg13g2_sdfrbp_1`` or a size variant), except the
seven test control flops of ``clock_reset`` listed below. There are four chain
groups with one chain each, from ``scan_in[g]`` to ``scan_out[g]``. Group *g*
is clocked in test mode by ``scan_clk<g>``, which rises *g* quarter periods
after ``scan_clk0``. Staggering the groups spreads the shift current over four
edges instead of one, because the tester supply and the bond wires see the
shift peaks.

These rules hold for every chain:

* A chain never leaves its group, so no chain needs a lockup latch.
* No group holds more than 30% of the scan flops.
* Chains are stitched by location after a first global placement.
* No chain ends on the first stage of a synchronizer.
* Clock gates (``sg13g2_slgcp_1``) take the group scan enable on ``SCE``.
* Link domain flops take the link clock mux of their group. In the RTL the
  ADC side is on ``u_link_mux0`` and the whole output side (``out_clk`` gate,
  output register, port B of the output FIFO) on ``u_link_mux3``, so that the
  forwarded clock and its data share one tree. The layout moves ADC FIFO
  flops to the link clock mux of their region.
* The SPI domain flops are clocked by phase 3 and belong to group 3.

The first full netlist had one link clock mux on phase 0, and its 2,904
link-clock flops put 35.5% of the 8,176 scan flops into group 0. The link
clock mux for each group was added for this reason (finding C1 of the design
review), and the chain stitch now moves link flops to the mux of their region
as it does core flops.

A single ``scan_en`` pad cannot switch four groups whose edges are 10 ns apart
within the tester input window. ``scan_en`` is therefore registered on
``scan_clk0`` (``scan_en_stage``) and then once more for each group on that
group's own phase (``scan_en_group[3:0]``). Each group enable changes just
after its own edge and is stable for a whole scan period before the next one.
Scan cycle *n* starts at the ``scan_clk0`` edge. When the tester changes
``scan_en`` during cycle *n*, ``scan_en_stage`` takes it at the start of cycle
*n* + 1. Groups 1, 2 and 3 then first shift or capture with the new value at
their edges in cycle *n* + 2, and group 0 in cycle *n* + 3. Every group sees
the same number of edges with each value, only later, and the pattern
generator must model this latency. In functional mode the staged enables are
forced to 0 by ``test_mode``.

Seven flops stay plain and out of the chains, because they make the scan
clocks and enables themselves. The pattern generator must treat them as fixed
test logic.

===================== ============== ==========================================
Flop                  Clock          Reason
===================== ============== ==========================================
``phase_q[1:0]``      tester clock   They divide the tester clock into the
                                     four scan phases. Shifting data through
                                     them would stop the scan clocks.
``scan_en_stage``     ``scan_clk0``  It stages ``scan_en`` for every group. In
                                     a chain it would shift data into the
                                     enables while they are in use.
``scan_en_group0..3`` own phase      Each drives the scan enable of its group.
===================== ============== ==========================================

Groups are formed after a first global placement. The flops on the core and
link clocks are split by region at flop counts rather than at fixed
coordinates. The cut between south and north lies where groups 0 and 3,
together with the flops that they keep, hold half of all scan flops, and each
half is cut west and east in the same way (group 0 south-west, 1 north-west,
2 north-east, 3 south-east). Every flop's clock pin then moves to the core or
link clock mux of its group. Some flops keep the group of their RTL clock
instead:

================================== ===== =====================================
Flops                              Group Reason
================================== ===== =====================================
SPI clock flops                    3     ``u_spi_mux`` is the only SPI clock
                                         mux.
Output side of the link clock      3     It stays on ``u_link_mux3`` with the
                                         ``out_clk`` gate.
ADC input registers (``sample_q``) 0     The ADC port is timed against
                                         ``scan_clk0`` in test mode.
Sequencer output registers         3     The sequencer outputs are timed
                                         against ``scan_clk3`` in test mode.
================================== ===== =====================================

The layout finds the port registers as the flops that take data straight from
an input pad or drive an output pad, through buffers at most. With the
current netlist (LANES = 1) the chains hold 1,944, 1,944, 1,943 and 1,944 of
the 7,775 scan flops (25.0% each), as they did at LANES = 2.

Memory BIST
===========

One March C- controller (``mbist``) tests all 13 macros through their BIST
ports. Identical macros form a group that is tested in parallel with common
address and data, and the read data of each macro is compared on its own. The
groups run one after the other:

===== ============================= ===== ======
Group Macros                        Words Cycles
===== ============================= ===== ======
0     ``u_ref0..3``, ``u_feat0..2`` 512   5,120
1     ``u_lmap0..2``                512   5,120
2     ``u_parent``, ``u_free``      512   5,120
3     ``u_ofifo``                   256   2,560
===== ============================= ===== ======

Each group runs the six March C- elements with solid backgrounds (all zeros
and all ones):

1. up, write 0
2. up, read 0 and write 1
3. up, read 1 and write 0
4. down, read 0 and write 1
5. down, read 1 and write 0
6. up, read 0

The two-port macros are written and read through port A, and the last element
reads them through port B. With the clock switches before and after and the
final resets, a run takes the length given in *Rewarewa-WMSP interface*,
Where requests meet.

The controller logs the first failing macro and address. It also keeps a
16-bit signature of the read data of every macro, a shift register with
feedback polynomial x^16 + x^12 + x^5 + 1 that takes one step for every
16-bit slice of every read and starts from zero. A fault can be injected from
``BIST_CTRL``. It flips bit 0 of every read at one address of one macro, as a
stuck cell would, before the compare and the signature, so a testbench sees
the failure and a changed signature through the registers alone.

BIST starts only when the pipeline is idle: the sequencer stopped, no frame
in flight, every unit and both FIFOs empty, and no reference access or soft
reset running. A request at any other time is refused and flagged in
``ERRORS``. Before the test, ``u_ofifo_clk_mux`` switches port B of the output
FIFO to the core clock, because the macro must not see its clock change
between two unrelated clocks during a read. After it, the mux switches back,
a core and a link soft reset run, the init walk follows and the output port
sends its NULL words. The memories then hold the last March pattern, so you
must reload the references.

Floorplan
=========

Core size
---------

The core is square and its size follows from 53% utilization, taken as the
standard-cell area plus the macro area over the core area. The macro area
comes from the LEF sizes:

=============================== ===== =============== ==========
Macro                           Count Size (um)       Area (um2)
=============================== ===== =============== ==========
RM_IHPSG13_1P_512x64_c2_bm_bist 7     784.48 x 191.34 1,050,717
RM_IHPSG13_2P_512x32_c2_bm_bist 3     685.49 x 219.77 451,950
RM_IHPSG13_1P_512x16_c2_bm_bist 2     236.80 x 191.34 90,619
RM_IHPSG13_2P_256x32_c2_bm_bist 1     702.83 x 136.97 96,267
Total                           13                    1,689,552
=============================== ===== =============== ==========

The core side is

  side = sqrt((1,689,552 um2 + A_cell) / 0.53)

where A_cell is the standard-cell area of the synthesized netlist, with every
flop counted at the size of its scan twin. The table shows how the core
follows the cell area.

============ ========= ==============================
A_cell (mm2) Core side Widest channel in middle row A
============ ========= ==============================
0.60         2,078 um  45 um
0.70         2,123 um  60 um
0.80         2,167 um  75 um
0.90         2,210 um  89 um
============ ========= ==============================

The outline was frozen with the RTL at commit 5535a9c. Its netlist
(LANES = 1, 42,694 cells) has A_cell = 830,268 um2, which gives a side of
2,180.45 um. Rounded up to whole sites (0.48 um) and rows (3.78 um), the core
is 2,180.64 x 2,181.06 um. ``flow/floorplan.tcl`` holds these two figures as
constants, so every later netlist is placed in the same outline. Its
utilization is reported against the 53% target by the floorplan check, at
the netlist's cell area, and by the utilization check, after placement and
on the routed layout.

The die adds 393.12 um on each side: the seal ring offset (70 um), the bond
pads (70 um), the pad cells (180 um) and 73.12 um for the core power ring and
its spacing, rounded to whole sites and rows, so the die is
2,966.88 x 2,967.30 um (8,803,623 um2). The 18 pads of a side (80 um each) and the two corner cells
(180 um) need 1,800 um, so the die is core-limited and the pads of a side are
spread evenly.

Macro placement
---------------

Macros are placed flush with the core edges, with 40 to 60 um channels between
neighbours and their pin edges facing the logic that uses them. Every macro
has all its signal pins on one long edge. Two 784 um macros fit side by side
in a row with a channel, but three do not, so the seven 784 um macros take
four rows and the label-map macros partly stand on end.

+--------------+-------------+---------------------------------------------------------------------+
| Place        | Pins facing | Contents                                                            |
+==============+=============+=====================================================================+
| North row    | south       | ``u_feat0``, ``u_feat1`` at the west. The north-east gap holds the  |
|              |             | SPI and sequencer logic where the north pads enter                  |
+--------------+-------------+---------------------------------------------------------------------+
| Upper band   | inward      | Labeler, closer and feature logic. ``u_lmap1`` and ``u_lmap2``      |
|              |             | turned 90 degrees at its west and east ends                         |
+--------------+-------------+---------------------------------------------------------------------+
| Middle row A | north       | ``u_feat2``, ``u_parent``, ``u_free``, ``u_lmap0``. Parent and      |
|              |             | free-queue macros sit under the labeler                             |
+--------------+-------------+---------------------------------------------------------------------+
| Middle row B | south       | ``u_ref0``, ``u_ref1`` at the west, back to back with row A. The    |
|              |             | gap to the east carries calibrated crossings up and records down    |
+--------------+-------------+---------------------------------------------------------------------+
| Lower band   | north       | ADC FIFO at the west, calibration in the centre, ``u_ofifo`` lying  |
|              |             | flat and the formatter at the east                                  |
+--------------+-------------+---------------------------------------------------------------------+
| South row    | north       | ``u_ref2``, ``u_ref3`` at the east. The south-west corner holds the |
|              |             | clock root, scan-phase divider, reset synchronizers and BIST        |
+--------------+-------------+---------------------------------------------------------------------+

Middle row A is the widest row. Its macros are 784.48 + 2 x 236.80 + 685.49 =
1,943.57 um wide and it has three channels, so it needs a core side of 2,063.6
um with 40 um channels, 2,093.6 um with 50 um and 2,123.6 um with 60 um. The
53% core fits 50 um channels once the cell area reaches 0.63 mm2 and 40 um
channels from 0.57 mm2. The current netlist gives 0.84 mm2, so the row fits
with 50 um channels and room to spare. If a later netlist gives less than 0.57
mm2, the smallest square core that fits 40 um channels (2,063.6 um) is used
and the utilization miss is reported with that cause. The other rows are
narrower (north and south rows 1,568.96 um plus one channel, upper band 439.54
um of macros on end).

The height is checked on the stack of rows and bands: three 191.34 um rows
(north, middle B and south), a label-map macro on end in the upper band
(685.49 um), middle row A (219.77 um), the 10 um gap between the back-to-back
rows, ``u_ofifo`` in the lower band (136.97 um) and four 40 um channels. The
stack is 1,786.3 um, so the width of middle row A sets the smallest core. The
upper band is at least 765.5 um high, a label-map macro on end and a channel
above and below it.

The floorplan check of the current placement passes. It finds every macro in
its row and orientation, with pins facing the logic, 50 um or more between
neighbours and 10 um between the back-to-back rows. The spare width of middle
row A is left between ``u_free`` and ``u_lmap0`` (142.4 um).

Clock tree
==========

The core_clk pad is the one nearest the south-west corner. Its tree runs as a
buffered trunk on Metal4 and Metal5 with a non-default rule (double width and
spacing) towards the die centre, to the four group clock muxes. Each mux
drives a balanced subtree over its group's region. The scan-phase divider and
the reset synchronizers sit in the south-west corner next to the pad, so the
tester clock takes the same trunk in test mode. The targets at the slow corner
are:

* insertion delay at most 3.5 ns from the pad,
* skew at most 0.6 ns over all core_clk sinks,
* skew at most 0.2 ns between each macro and its read capture flops.

Each macro is clocked from the same leaf branch as its capture flops, behind
its group's mux, so that the macro also takes its group's phase in test mode.
The tree builder is bounded to 0.2 ns of skew, so that it does not spend skew
on timing.

The link_clk tree serves two ends of the die. The ADC capture and FIFO write
side sit at the west, while the output FIFO read port, the output register and
the ``out_clk`` gate sit at the east. The spi_clk tree is small and sits at the
north.

The first clock trees meet the targets with margin. The first was built on an
early placement (LANES = 2) and timed with placement parasitics. The second
is that of the first routed layout, measured by the project's clock tree
check. Both predate the link clock mux of every scan group.

=============================== ======================== =============
Figure                          Early placement          Routed layout
=============================== ======================== =============
core_clk insertion              2.10 to 2.20 ns          2.42 ns
core_clk skew                   0.10 ns                  0.12 ns
link_clk insertion and skew     1.90 to 1.93 ns, 0.03 ns not measured
spi_clk insertion               1.48 ns                  not measured
worst SRAM to capture flop skew 0.073 ns                 0.079 ns
=============================== ======================== =============

These figures must be measured again on the current netlist, at both corners.

Clock slew limit
----------------

Every mode limits the slew on its clock paths to 0.25 ns with
``set_max_transition 0.25 -clock_path [all_clocks]``, and the limit holds at
every corner. At 0.25 ns the scan flop's clock-to-Q is 0.10 ns later than
with a sharp edge, a sixth of the 0.6 ns skew budget, while its setup and hold
times move by less. The limit lies above the 0.21 ns that the clock pad cells
(``sg13g2_IOPadIn``) give at their core pin at the slow corner even at their
smallest load, and well inside the range of the tables, which ends at 0.595 ns
for the SRAM clock pins and has its last flop setup and hold point at
0.516 ns.

The moves below are read from the kit's slow Liberty (1.08 V, 125 C) between
the first index of each table (0.019 ns for the flops, 0.008 ns for the SRAMs)
and 0.25 ns, with 0.1 ns data slew on the constraint tables.

=================================== ========== ========= =========
Table                               Sharp edge 0.25 ns   Move
=================================== ========== ========= =========
Flop clock-to-Q, 10 fF load         0.327 ns   0.430 ns  +0.103 ns
Flop setup, worst pin               0.378 ns   0.307 ns  -0.071 ns
Flop hold, worst pin                -0.257 ns  -0.189 ns +0.068 ns
SRAM access (1P 512 x 64), 5 fF     6.432 ns   6.494 ns  +0.062 ns
SRAM input setup, worst pin         0.531 ns   0.307 ns  -0.224 ns
SRAM input hold (1P 512 x 16)       0.762 ns   0.981 ns  +0.219 ns
=================================== ========== ========= =========

The flop rows are those of ``sg13g2_sdfrbpq_1``. The size variant
``sg13g2_sdfrbpq_2`` and the plain ``sg13g2_dfrbpq_1`` of the netlist move by
the same 0.10 ns. The SRAM tables move further, most of all the input hold
time. A macro shares its leaf branch with its capture flops, so both see
nearly the same slew, and the hold repair works with the slews of the built
tree. The routed tree keeps every macro clock pin at 0.08 ns or less at the
slow corner (0.114 ns in sign-off run S3).

The tree builder takes its slew aim from the clock path limit, so the clock
tree stage sets 0.15 ns before it builds the trees and reads the constraints
again afterwards. Built for the full 0.25 ns, the estimated tree had 0.20 ns
of core_clk skew and 0.13 ns between the SRAMs and their capture flops,
against 0.08 and 0.05 ns when built for 0.15 ns.

The only pins over the limit in sign-off run S3 were on the forwarded
clock. The output clock gate sits with the formatter and drove the 0.9 mm
wire to the out_clk pad by itself. A ``sg13g2_buf_16`` placed beside the gate
now drives that wire. The table gives the worst clock tree pin of each
layout. The scan modes have no spi_sclk pad pin in their trees.

======= ============== ====================== ===============================
Corner  Modes          Sign-off run S3        Clock tree built for 0.15 ns
======= ============== ====================== ===============================
slow    func, mbist    0.931 ns, out_clk pad  0.215 ns, spi_sclk pad
slow    shift, capture 0.931 ns, out_clk pad  0.203 ns, core_clk pad
typical func, mbist    0.613 ns, out_clk pad  0.138 ns, spi_sclk pad
typical shift, capture 0.613 ns, out_clk pad  0.130 ns, core_clk pad
fast    func, mbist    0.405 ns, out_clk pad  0.125 ns, ``u_spi_mux`` input
fast    shift, capture 0.405 ns, out_clk pad  0.089 ns, tree buffer input
======= ============== ====================== ===============================

At the slow corner the worst buffer, inverter or mux pin is now 0.161 ns and
the worst register or macro clock pin 0.126 ns, so the pad cells set the
margin to the limit. The out_clk pad pin went from 0.931 ns to 0.106 ns. The
routed layout of this tree passed the sign-off timing checks (constraints,
clocks, slew and load, slack) in all four modes, with 0.599 ns of setup slack
at the slow corner and 0.061 ns of hold slack at the fast corner, and the
project's clock tree check gives 2.53 ns insertion, 0.107 ns core_clk skew and
0.069 ns between each SRAM and its capture flops. This layout was rebuilt from
the placement of sign-off run S3 and was not taken to GDS, so the
routing, DRC, LVS and IR checks were not run on it.

The timer leaves a ``-clock_path`` limit out of its own slew check once the
clocks are propagated, so sign-off does not hold the tree to it. The
project's clock slew check (``make check-clock-slew``) does. It reads the slew
at every pin of the clock trees (the core pins of the clock pads, buffers,
inverters, muxes, gates and the clock pins of registers and macros) in every
mode at the slow, typical and fast corners. It fails where a pin is over its
mode's limit and where a mode sets no limit, and ``make signoff`` fails with
it.

Sign-off extracts the layout from its DEF as the installed OpenROAD reads
it, which gives the core clock trunk's double-width wires the resistance and
capacitance of the default width. On release 1.0 and the spare base the
trunk net from the second to the third tree level winds 2.1 mm round the
SRAMs, and sign-off's parasitics put 0.297 and 0.265 ns at its load at the
slow corner, where the flow's gave 0.192 ns. The route stage of every layout
therefore checks the clock slew as sign-off extracts the layout, and puts a
``sg13g2_buf_16`` half-way along each trunk net within 0.02 ns of the limit
(one on each of those two layouts, ``flow/README.rst``). The repeater delays
every core clock sink alike, by 0.10 ns on release 1.0. The clock slew check
reads the parasitics of the layout's own sign-off run as well as the flow's.

Power grid
==========

VDD and VSS enter through five pad pairs (two north, two south, one west) into
a core ring on TopMetal1 and TopMetal2. The grid covers the whole core with
TopMetal1 straps running vertically and TopMetal2 straps running
horizontally. Metal1 followpins carry the supply along the cell rows, and
Metal5 straps over each SRAM connect its Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) to the TopMetal1 straps above. Signals are kept to
Metal1 through Metal5.

Static IR drop must stay within 2% per rail at 1.25 times the worse of the
dense-bubble workload and random-fill shift. Static drop scales with current,
so the grid is sized for 1.6% at the workload's own power, which is 19.2 mV at
1.2 V.

The power is an estimate until the workload has been simulated on the
netlist. It counts the 8,145 flops and 34,500 other cells of the current
netlist at an activity of 0.1 in the workload and 0.5 in shift, and the
SRAM accesses of a dense frame with the energies of the kit's typical Liberty
(about 69 pJ for a 512 x 64 read). The link-clock flops of the ADC FIFO take
about a third of the clock power, because they are clocked in every cycle
whether or not their entry is written.

========================== ============ =================
Part (estimate)            Dense 10 kHz Random-fill shift
========================== ============ =================
Clock tree and flop clocks 32 mW        7 mW
Logic and flop data        10 mW        10 mW
SRAM accesses              12 mW        8 mW
Leakage                    < 0.1 mW     < 0.1 mW
Total                      54 mW        25 mW
========================== ============ =================

The first analysis of shift with its own activity (random fill, on the first
routed layout) gave 56.6 mW, more than twice the estimate, so shift may well
be the worse workload, as the requirements warn. The grid is sized for 60 mW
(50 mA per rail at 1.2 V), which covers both figures. The drop is split
into three parts, each computed with the sheet resistances of the technology
LEF (TopMetal1 0.021 ohm/sq, TopMetal2 0.0145 ohm/sq, Metal1 0.135 ohm/sq).

Ring
  Every side of the ring is fed from pads near both of its ends. A side
  carries a quarter of the current over L = 2,190 um, so its peak drop is
  (I / 4) x 0.021 x L / (8 x w_ring). A 20 um ring gives 3.6 mV.

Mesh
  A square mesh fed at all four edges with a uniform load has its peak drop
  at the centre, 0.0737 x I x R_eff, where R_eff = R_sheet x p / w for straps
  of width w at pitch p. Taking TopMetal1 for both directions is
  conservative. Straps of 4 um at 100 um pitch give 1.9 mV, whatever the
  core size.

Rails
  Metal1 followpins (0.44 um) between two straps of one net carry the current
  of a 3.78 um row, and their peak drop is J x 3.78 x (0.135 / 0.44) x p^2 / 8.
  With five times the mean current density at a hot spot (the label-map
  macros reach about that) they add 0.1 mV at 100 um pitch.

With 4 um straps the three parts reach the 19.2 mV budget at a pitch of about
650 um, so the IR budget alone would allow a sparse grid. The pitch is set by
the macros instead: every macro must have at least two straps of each net
across it, and the narrowest (``u_parent`` and ``u_free``, 236.8 um) needs a
pitch under 118 um. The grid therefore uses 4 um straps at 100 um pitch on
TopMetal1 and TopMetal2 and a 20 um ring. The estimated peak is 5.6 mV
(0.47%), which leaves a factor of three for the power estimate and for local
peaks that the uniform model does not show.

The router's grid analysis of the first placement (``make ir-estimate``)
spreads the same 60 mW, 28% over the SRAMs and the rest over the cells, and
feeds each rail at its own supply pads. It gives a worst drop of 8.0 mV on
VDD and 7.8 mV on VSS (0.67%), higher than the hand estimate because the SRAM
current is concentrated, and well within the 19.2 mV budget. The project's
shift IR check on the first routed layout gave 0.76% on VDD at 1.25 times
56.6 mW, within the 2% limit. It was run with the shift constraints from
before the link clock muxes of every group and must be run again.

SRAM read margins
=================

A read captures the macro output in the wrapper flop at the end of the next
cycle, so the access time, the capture setup and the skew between the macro
and its capture flop share one 8.474 ns period. The access times below are
read from the kit's slow Liberty (1.08 V, 125 C) at 0.19 ns clock slew and
5 fF load. The margin takes 5% late derate on the access, 0.255 ns setup
uncertainty, 0.35 ns capture setup and 0.05 ns of wire, before skew.

=================== ============ =========== ================= =============
Macro               Access       Derated     Margin before     Margin with
                                             skew              0.2 ns skew
=================== ============ =========== ================= =============
1P 512 x 64         6.48 ns      6.81 ns     1.01 ns           0.81 ns
1P 512 x 16         6.31 ns      6.63 ns     1.19 ns           0.99 ns
2P 512 x 32         6.62 ns      6.95 ns     0.87 ns           0.67 ns
2P 256 x 32         5.33 ns      5.60 ns     2.22 ns           2.02 ns
=================== ============ =========== ================= =============

A macro-to-capture skew of 0.6 ns, the global limit, would leave 0.27 ns on
the label-map read, which is not enough for the placement of the capture flop
and the clock OCV on the last tree branch. This is why each macro shares a leaf
branch with its capture flops and the skew between them is held to 0.2 ns.
The capture flop output is used only in the cycle after capture. An extra
parent read therefore costs two cycles.

The macro inputs need hold time. At the slow corner the data and bit-mask
pins ask for up to 1.05 ns and the address pins for 0.85 ns, and at the fast
corner about 0.4 ns. The router adds hold buffers on these pins, and hold
buffers must stay under 10% of the cell area. The first routed layout needed
1,364 hold buffers, 1.99% of the cell area.

Port budgets
============

All port budgets are at the pins, at the slow corner, with the drivers and
loads of the sign-off limits.

+-----------------------------------+------------------------------------+------------------------+
| Port                              | Budget                             | Reference              |
+===================================+====================================+========================+
| ``adc_data``, ``adc_valid``       | input 4.5 ns max, 1.0 ns min       | rising link_clk at the |
|                                   |                                    | pin                    |
+-----------------------------------+------------------------------------+------------------------+
| ``out_data``                      | output 4.0 ns                      | forwarded out_clk at   |
|                                   |                                    | the pin                |
+-----------------------------------+------------------------------------+------------------------+
| ``spi_mosi``, ``spi_cs_n``        | input 18 ns                        | rising spi_sclk at the |
|                                   |                                    | pin                    |
+-----------------------------------+------------------------------------+------------------------+
| ``spi_miso``                      | output 20 ns                       | rising spi_sclk at the |
|                                   |                                    | pin                    |
+-----------------------------------+------------------------------------+------------------------+
| ``tx_addr``, ``tx_drive``,        | 12 ns clock-to-out over a three-   | core_clk               |
| ``tx_convert``                    | cycle path                         |                        |
+-----------------------------------+------------------------------------+------------------------+

The sequencer outputs change at most once in three core cycles (the convert
strobe is four cycles wide), so they are timed as a three-cycle path against
an output delay of 13.43 ns, which is three periods less the 12 ns
clock-to-out, rounded up. The testbench asserts the three-cycle rule on every
run. In shift and capture every port is timed
against the phase of its group, with the tester input window 5 to 15 ns after
that phase.

Verification
============

The self-checking testbench drives ``wmsp_chip`` through its pins only and
compares every output word with the scene files of the reference model. Each
run is selected by a plusarg. The sequencer check (every output holds each
value for three cycles, the strobe is four cycles wide) is armed in every run.

+-----------------------+---------------------------------------------------------------------------------+
| Run                   | Covers                                                                          |
+=======================+=================================================================================+
| ``+test=workload``    | dense 10 kHz workload over six frames, every word checked, prints ``FIGURE      |
|                       | frame_cycles`` (largest frame, 4,473 at LANES = 1)                              |
+-----------------------+---------------------------------------------------------------------------------+
| ``+test=merge_free``  | LANES crossings a cycle without merges, exact ``frame_cycles``                  |
+-----------------------+---------------------------------------------------------------------------------+
| ``+test=thin``        | one-column stripes, a run closing on every second crossing                      |
+-----------------------+---------------------------------------------------------------------------------+
| ``+test=slug``        | a slug over eight frames that gains a label every frame                         |
+-----------------------+---------------------------------------------------------------------------------+
| ``+test=worst_row``   | the worst row at 10 kHz without ADC FIFO overflow                               |
+-----------------------+---------------------------------------------------------------------------------+
| ``+test=exhaustion``  | label exhaustion flag and outcome                                               |
+-----------------------+---------------------------------------------------------------------------------+
| ``+test=row_errors``  | missing and extra samples, padded short rows, the last row finished after the   |
|                       | sequencer stops                                                                 |
+-----------------------+---------------------------------------------------------------------------------+
| ``+test=resets``      | each reset alone in mid-traffic, an access in the first cycle after each, cut   |
|                       | SPI frames                                                                      |
+-----------------------+---------------------------------------------------------------------------------+
| ``+test=reset_sweep`` | resets at their minimum length, alone and together, swept over the cycles of a  |
|                       | crossing                                                                        |
+-----------------------+---------------------------------------------------------------------------------+
| ``+test=bist``        | BIST pass, injected faults, a frame after the reference reload, a refused       |
|                       | request                                                                         |
+-----------------------+---------------------------------------------------------------------------------+
| ``+test=pause``       | long pauses on ``out_pause`` during a scene                                     |
+-----------------------+---------------------------------------------------------------------------------+
| ``+test=overflow``    | ADC FIFO overflow at a short step                                               |
+-----------------------+---------------------------------------------------------------------------------+

The netlist simulations run the same bench from a random and an all-ones start
state. A scan shift simulation drives every chain end to end, and a short
four-state simulation shows that no control output is unknown after reset.

Sign-off proves the final netlist equal to the RTL register by register and
pairs the flops of the two by name. Synthesis therefore names the bits of an
unpacked array as the check's reader does, counted over the whole array with
element 0 at the high end (``lb_valid[63]`` is the flag of column 0). No
register is listed as moved by synthesis. The few wide sums and products
whose proof stays undecided rest on the check's random runs.

Revision 1.1 ECO
================

Revision 1.1 adds the read-only ``REVISION`` register at SPI address 0x0F
(0x0101, major and minor revision). It is made as a functional ECO on the
routed database of release 1.0, so the RTL of release 1.0 stays frozen and
keeps signing off. The RTL and bench changes are patches in ``eco/`` that
make applies to a copy under ``build/eco/src``. That copy is synthesized
for the equivalence check and is the RTL that sign-off of revision 1.1
reads.

Change
------

At address 0x0F the read mux of release 1.0 gives 0. The ECO sets bits 0 and
8 of ``read_data_hold`` when the read strobe loads it with that address, and
leaves every other address as it was. Six gates are added:

====================== ======================== ============================================================
Instance               Cell                     Function
====================== ======================== ============================================================
``eco_rev_addr_low``   ``sg13g2_nand4_1``       ``cmd_addr[3:0]`` all ones
``eco_rev_addr_match`` ``sg13g2_nor4_1``        and ``cmd_addr[6:4]`` all zeros
``eco_rev_addr_delay`` ``sg13g2_dlygate4sd1_1`` hold delay of the decoded address
``eco_rev_strobe``     ``sg13g2_xor2_1``        read strobe, synchronized request against ``read_seen``
``eco_rev_bit_0``      ``sg13g2_a21o_1``        bit 0 of ``read_data_hold``, old input or address and strobe
``eco_rev_bit_8``      ``sg13g2_a21o_1``        bit 8, the same
====================== ======================== ============================================================

The address flops are clocked by the SPI tree and ``read_data_hold`` by the
core tree, which in shift and capture belong to different scan phases.
Through the three decode and join gates alone, the new path kept 0.037 ns of
hold at the fast corner, under the 0.063 ns of release 1.0, so the decoded
address passes the shortest delay cell. In functional mode the path is a
crossing bounded at 8 ns and loses about 0.3 ns of its 1.2 ns of slack.

Targets
-------

The ECO's own targets stand as goals of its sign-off configuration
(``signoff/wmsp_rev11.toml``). No start cell moves and none is removed but
fill. At most twice the planned 6 cells may be added. The change touches 17
nets: the 6 new gate outputs, the 2 former inputs of the joined bits, and
the 9 nets that gain a load (7 address bits, the synchronized request and
``read_seen``). Setup and hold at sign-off must be no worse than release
1.0's +0.244 ns and +0.063 ns.

Timing round
------------

The release stages time with the platform's stock RC and extract with the
platform's rules, while sign-off extracts with the kit's rules and scales
capacitance by 1.12 at the slow corner and 0.88 at the fast one. Sign-off
also reads the open flow platform's cell Liberty, an older revision than the
kit's. On release 1.0 the worst functional path read +0.505 ns in the flow
against +0.244 ns in sign-off. The ECO's timing round therefore reads
sign-off's own parasitics of the release 1.0 layout, the nets that the ECO
changed extracted with the kit's rules and scaled as sign-off scales them,
and sign-off's Liberty, one mode and corner per session. With these the
round gave the same +0.244 ns as sign-off on the start layout.


125 MHz grade
=============

The 125 MHz speed grade is revision 1.1's function laid out again with
``core_clk`` at 8.0 ns. It keeps release 1.0's ports, pad ring, pad order and
outline (die 2966.88 x 2967.30 um), so it drops into the same board, and its
RTL is the revision 1.1 copy, so it reads ``REVISION`` 0x0101. Macro
places, the power grid and the clock tree are built by the release scripts
as they are, because no path or IR report of the grade gave a reason to
change them. The make rules are in ``grade/`` and the constraints in
``constraints/grade125``.

Budgets at 8.0 ns
-----------------

Setup uncertainty is 3% of the period, 0.24 ns. The sequencer and status
outputs keep their three-cycle paths, so their budget outside the chip is
3 x 8.0 - 12 = 12.0 ns. The crossings and asynchronous inputs keep their
8.0 ns bound, which is now one core period. Every other limit is release
1.0's, the die area included.

At 8.474 ns the two classes of path nearest the limit were the ADC FIFO's
read pointer into ``read_gray`` (+0.244 ns at sign-off, through an
``sg13g2_o21ai_1`` into 54 fF and an ``sg13g2_nand4_1`` into 66 fF) and the
SRAM reads captured one cycle after the macro's edge (0.70 to 1.05 ns). Cut
by 0.474 ns of period and 0.015 ns of uncertainty, both would have been
near or below 0.25 ns. The first class came from the flow's repairs, which
sized those gates against platform wire values that put the resistance at
half of the extraction's and a cell view that is faster than sign-off's.
The grade therefore times every stage as sign-off times the layout.

Flow timing
-----------

The grade's stages read the timing views that sign-off reads: the open flow
platform's cell views at each corner, its 512x64 SRAM view (a run-time copy
with one quoted pin limit written as a number), and the kit's pad and other
SRAM views. The estimates at placement, clock tree and global route use the
per-layer values below, and the finish stage extracts as sign-off does. It
sets the cut resistances, extracts once with the kit's rules, leaves out the
port nets and reads the result into each scene with the capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast one.

Each SPEF belongs to one scene. ``define_corners slow fast`` makes scenes
named ``slow`` and ``fast`` besides the mode scenes, so a SPEF read with
``-corner slow`` left ``func_slow`` without wires. The first grade layout
showed a hold miss of 0.71 ns into the SRAM inputs that way, which sign-off
did not see. Every scene of a corner now reads that corner's file.

Wire parasitics
---------------

The layout stages of the 125 MHz grade estimate wire parasitics with the
values in ``flow/grade_rc.tcl``, so that placement, the clock tree and global
route forecast what the sign-off extraction gives. The file is generated by
``flow/rc_rules.py`` from the extraction rules that sign-off uses
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules`` in the PDK), with the
cut resistances that sign-off sets (Cont 22, Via1 to Via4 20, TopVia1 4 and
TopVia2 2.2 ohm per cut). You regenerate it with::

   python3 flow/rc_rules.py $PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules > flow/grade_rc.tcl

Representative wire
^^^^^^^^^^^^^^^^^^^

Every layer is taken at its minimum width, which is how the router draws
signal wires. The neighbours and crossing wires are taken at the odds seen on
release 1.0's routed layout, which has the same outline, rows and routing
layers as the grade:

* On each side, a wire runs beside another wire on the next track for the
  measured share of its length (Metal2 0.18, Metal3 0.27, Metal4 0.19,
  Metal5 0.17), beside one two tracks away for the next share (0.23, 0.39,
  0.38, 0.36), and is otherwise alone. Note that the router used a 0.415 um
  track spacing on Metal4, not the 0.48 um pitch of the technology LEF.
* Below and above, the nearest metal is the layer whose area cover makes
  it most likely: the cells' own Metal1 covers 35% of the rows, the signal
  wires of Metal2 to Metal4 cover 5% to 8%, and Metal5 and the top metals
  carry the power grid (14% to 19%).

The capacitance is the average of the rules' pattern tables over these odds,
and the resistance is the rules' own sheet value, which does not depend on
the neighbours. The typical values are scaled as the corners' SPEF files
are (1.12 at slow_1p08V_125C, 0.88 at fast_1p32V_m40C). Resistance is not
scaled.

.. list-table:: Per-layer values (per micron; vias per cut)
   :header-rows: 1

   * - layer
     - width (um)
     - R (ohm)
     - C typical (fF)
     - C slow (fF)
     - C fast (fF)
   * - Metal1
     - 0.16
     - 0.688
     - 0.143
     - 0.160
     - 0.126
   * - Metal2
     - 0.20
     - 0.440
     - 0.129
     - 0.144
     - 0.114
   * - Metal3
     - 0.20
     - 0.440
     - 0.147
     - 0.165
     - 0.130
   * - Metal4
     - 0.20
     - 0.440
     - 0.136
     - 0.152
     - 0.120
   * - Metal5
     - 0.20
     - 0.440
     - 0.128
     - 0.143
     - 0.112
   * - TopMetal1
     - 1.64
     - 0.011
     - 0.127
     - 0.142
     - 0.112
   * - TopMetal2
     - 2.00
     - 0.0055
     - 0.088
     - 0.098
     - 0.077
   * - Via1 to Via4
     -
     - 20
     -
     -
     -
   * - TopVia1, TopVia2
     -
     - 4, 2.2
     -
     -
     -

The layer-free values for placement (``set_wire_rc``) are the averages over
the signal layers Metal2 to Metal5, weighted by release 1.0's wire length on
each (0.136 fF/um typical), and over Metal4 and Metal5 for the clock
(0.132 fF/um).

Corners and scenes
^^^^^^^^^^^^^^^^^^

``set_layer_rc -corner`` and ``set_wire_rc -corner`` take a scene name.
``define_corners slow fast`` makes scenes of its own named ``slow`` and
``fast``, beside ``func_slow`` and ``func_fast``, and values given for
``slow`` never reach ``func_slow``. A scene left without values makes the
estimator warn (EST-0018) and give no wire parasitics in any scene. The file
therefore sets the slow values for all scenes first, then the slow or fast
values for each scene by the end of its name, and again before any estimate
when scenes were added since (the shift scenes). In the placement session,
which has one scene, the slow values apply.

Note that in a stock OpenROAD 26Q2 session an RC command or estimate after
a ``define_scene`` that follows the first RC command stops on an assertion,
so there the file must be sourced after the last ``define_scene``. The
router of the flow takes the later scenes.

Validation on release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^

The global-route database of release 1.0 (``5_1_grt.odb``) was estimated
with ``estimate_parasitics -global_routing`` and compared net by net with
sign-off's slow extraction of the routed layout of the same release (16,320
nets longer than 50 um). The ratio is the estimate over the extraction.

.. list-table:: Slow corner, nets over 50 um
   :header-rows: 1

   * - values
     - C ratio p10 / median / p90
     - R ratio p10 / median / p90
     - total C, estimate / extraction
   * - platform ``setRC.tcl``
     - 0.64 / 0.91 / 1.15
     - 0.38 / 0.55 / 0.96
     - 453 / 539 pF
   * - ``grade_rc.tcl``
     - 0.74 / 0.90 / 1.09
     - 0.95 / 1.14 / 1.45
     - 493 / 539 pF

The spread of capacitance narrows and the resistance, which the platform's
values put at about half of the extraction, is centred near the extracted
value. A least-squares fit of the extracted typical capacitance to the
routed length of each layer and the via count of each net gives Metal2 0.110,
Metal3 0.163, Metal4 0.119 and Metal5 0.120 fF/um (0.120, 0.178, 0.135 and
0.128 fF/um without via terms). The extracted resistance fits 0.44 ohm/um on
every layer and 20 ohm per cut exactly, as derived.

What the estimates still miss
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Metal3 is 10% to 17% below the fit. Its wires run parallel to the Metal1
  rails and pins of the rows, and in bundles, so they see more metal below
  and beside them than the layer averages give. Metal2 is 7% to 17% above
  the fit for the opposite reason.
* The estimate has about 9% less capacitance in total. Global-route wires
  are Steiner trees through the guides, shorter than the detailed routes,
  and the estimate has no coupling between nets.
* The estimated resistance is 14% high at the median. On the few nets that
  were looked at, the global-route estimate counted more via cuts than the
  detailed router made; the rest was not traced.
* Only the slow extraction was compared; the fast values follow from the
  same SPEF scale, which sign-off uses as well.

Flow against sign-off
---------------------

``make grade-stage-paths`` takes sign-off's ten worst functional setup
endpoints at the slow corner and ten worst hold endpoints at the fast
corner, times each on the database of every stage as that stage timed it,
and fails where the routed stage differs from sign-off by more than
0.05 ns. On the grade's layout G5 the routed stage was within 0.029 ns on
all twenty, and within 0.012 ns on the ten setup endpoints
(``runs/grade125.rst``).

The clock tree and global route stages predicted the setup slack of those
endpoints within 0.05 ns of sign-off (0.043 ns at most at the tree and
0.049 ns at global route). They read hold 0.03 to 0.13 ns better than
sign-off, because their repairs aim at a 0.1 ns margin on
estimated wires and the routed clock tree spreads further than its
estimate. That margin is what leaves hold positive after routing. What
still differs after routing is on three hold endpoints of the BIST paths,
by 0.027 to 0.029 ns. It comes from the clock trunk, whose 0.4 um wires
sign-off extracts with the resistance of the rules' 0.2 um width, about 1.6
times the drawn value; the number of corners in a session changes nothing
(``runs/extraction.rst``). ``make grade-hold-compare`` times every hold
endpoint of the four modes with the flow's parasitics and fails on one
below zero.


Spare base
==========

The spare base is the 125 MHz grade's netlist laid out again with a fabric
of spare cells and with decap cells in the fill, so that a later revision
changes only the metal and via masks. It keeps release 1.0's ports, pins, pad
order and outline and the grade's stage settings, and is built by
``make spares`` into ``build/g125s``.

Spare fabric
------------

The mix follows what metal fixes of this chip have needed. Revision 1.1's
ECO used a 4-input NAND and NOR for an address decode, an exclusive OR for
the read strobe, AND-OR gates to join register inputs and a delay cell for
hold. Revision 1.2 needs the same decode, a NAND, an AND, an AND-OR-invert
and an OR. Long new wires need buffers and inverters, hold fixes need delay
cells, and a change of state needs a scan flop with a reset. Each group
therefore holds these 19 cells:

========================================= =====================================================
Cells                                     Use
========================================= =====================================================
``inv_2`` (two), ``buf_2``, ``buf_4``     polarity, long wires, taps of loaded nets
``dlygate4sd3_1``                         hold delay
``nand2``, ``nor2``, ``nand3``, ``nor3``  decodes and enables
``nand4``, ``nor4``                       address decodes
``and2``, ``or2``, ``a21o``, ``a21oi``,   joins on a register's data input
``o21ai``
``xor2``                                  strobes and parity
``mux2``                                  2:1 select
``sdfrbpq_1``                             new state, stitched into a chain by metal
========================================= =====================================================

Every input is tied, low through ``sg13g2_tielo`` cells that each take at
most eight pins (the cell library's fanout limit) and the flop's reset high
through ``sg13g2_tiehi``, so a group has 26 cells and 304.8 um2. Outputs are
left open. The flop's clock pin sits on a tie net, so the clock tree never
reaches it, and its scan pins stay out of the chains until a change needs it.
Cell names say what the cell is (``spare_22_nand4``, ``spare_22_scan_flop``,
``spare_22_tie_low_3``).

``flow/spares.tcl`` places the groups after the timing-driven global
placement and before repair and the clock tree. It lays an 8 x 8 grid over
the core (272.6 um pitch), moves each point that falls within 30 um of a
macro to the nearest free point, and drops a point within 150 um of a group
already taken. That gives 59 groups, 1,534 cells and 17,984 um2, 1.9% of the
grade's 933,639 um2 of standard cells. The logic cells and ties are marked
don't-touch so that repair leaves them alone; the flops are not, because the
tree builder stops on a don't-touch flop. ``make spares-report`` lists the
fabric and each unit's distance to its nearest group, and fails above
400 um: on the spare base every cell of every unit lies within 366 um of a
group, and half of each unit's cells within 170 um.

Decap cells
-----------

The release layouts fill the rows after detailed routing with plain fill,
because decap cells were held to break the Metal1 spacing rule M1.b there.
A trial on the grade's layout found no such fault with decap placed either
before or after the detailed route, on the whole die, and saw the deck find
a spacing fault drawn beside a decap cell (``runs/decap.rst``). The release
layouts keep plain fill so that they rebuild as signed off. The spare base
places ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in every free gap of four
sites or more before the detailed route, so that the router sees their
Metal1, and ``sg13g2_fill_2`` and ``sg13g2_fill_1`` in the narrower gaps:
158,228 decap cells and 1,951,276 um2 as placed, of which 158,222 and
1,951,189 um2 remain in the final layout once the route stage's antenna
repair has placed its diodes.


Revision 1.2 ECO
================

Revision 1.2 sets ``ERRORS[4]`` (``out_stall``) in every core cycle in which
the output FIFO is full while a void-fraction or record word waits for it,
and reads ``REVISION`` 0x0102 (the interface specification, sections
``ERRORS`` and ``REVISION``). It is a metal-only change of the spare base:
``flow/eco12.tcl`` joins spare cells that the base placed, adds, moves,
removes and resizes no cell, leaves the fill as it is, and reroutes only the
nets whose pins changed. The RTL and bench changes are patches in ``eco/``
applied on top of revision 1.1's, in ``build/r12/src``.

The grade's synthesis keeps every register of the RTL, ``errors[4]``
included: in revision 1.1 it is a scanned flop that only clears. Revision 1.2
therefore needs no new flop. The change joins the stall to that flop's data
input, and the chain map stays the spare base's. The spare scan flops stay
unused.

Nets read
---------

The change reads the FIFO full flag, ``vf_valid`` and ``rec_valid``, which
synthesis merged into gates without names. ``flow/eco_nets.py`` finds the
nets that compute them in the base's netlist: for each candidate whose cone
reads only the function's registers, it evaluates the cone over every value
of those registers, so a match is exact. On the spare base it found the
complement of FIFO full on the output of a ``nand4`` (18 registers), the
complement of ``vf_valid`` on a ``nor3`` and of ``rec_valid`` on an
``a21oi``, and the read strobe on a buffered inverter. No net decodes
address 0x0F, so the spares decode it.

Plan
----

``make rev12-plan`` lists the spares and nets without editing the layout.
Each gate takes the nearest unused spare of its kind:

======================== =============== ==========================================================
Spare                    Cell            Function
======================== =============== ==========================================================
``spare_22_nand4``       ``nand4_1``     ``cmd_addr[3:0]`` all ones
``spare_22_nor4``        ``nor4_1``      and ``cmd_addr[6:4]`` all zeros: address 0x0F
``spare_22_nand2``       ``nand2_1``     not (read strobe and address 0x0F)
``spare_22_and2``        ``and2_1``      bit 0 of ``read_data_hold``: old input, cleared at 0x0F
``spare_22_ao21``        ``a21o_1``      bit 1: old input, set at 0x0F
``spare_23_buf_4``       ``buf_4``       tap of the FIFO full net beside its driver
``spare_32_buf_4``       ``buf_4``       tap of ``vf_valid``
``spare_39_buf_4``       ``buf_4``       tap of ``rec_valid``
``spare_21_aoi21``       ``a21oi_1``     stall: FIFO full and a word waiting
``spare_21_or2``         ``or2_1``       data input of ``errors[4]``: old input or stall
======================== =============== ==========================================================

A first version loaded the three nets directly from a gate 0.5 to 0.9 mm
away. That slowed the FIFO full net, a ``nand4_1``, by 0.5 ns and left the
output FIFO's write data at -0.299 ns, so each net is tapped by a spare
buffer beside its driver.

The change touches 33 nets: the 10 outputs of the new gates and taps, the
3 former data inputs of the joined flops, the 11 nets that gain a load (7
address bits, the read strobe and the three tapped nets), and the 9 tie
nets that lose pins. One tie net loses all of them and keeps only its tie
cell, without a wire, because sign-off counts a cell left with no
connection as removed. These are the goals of ``signoff/wmsp_125_rev12.toml``: no
cell added, removed, moved or resized, and at most 33 nets rerouted.

Routing
-------

Rerouted in the layout that holds them, the changed nets drew 14 other nets
(a clock net among them) out of their way, because the router rips up
whatever a new wire meets, fixed or don't-touch. ``flow/eco12.tcl``
therefore only edits the netlist and writes it with the changed nets
unrouted. ``flow/eco12_route.tcl`` reads that DEF in a session of its own,
turns every other routed net into special wires, which the router keeps as
they are, and routes the changed nets. ``flow/def_splice.py`` copies their
entries into the edited DEF, after checking that their connections match,
and ``flow/eco12_load.tcl`` reads the result back, checks antennas and
extracts the changed nets. The finished DEF then differs from the spare
base's in exactly the 33 planned nets.

Timing round
------------

As for revision 1.1, the round times every mode at the slow and fast corner
with sign-off's parasitics of the spare base and the changed nets extracted
with the kit's rules and scaled as sign-off scales them, one mode and corner
per session. A miss is fixed with spare buffers, inverters or delay cells
only.

Revision 1.3 clock gating
=========================

Revision 1.3 has revision 1.2's registers, and its function apart from the
mends that *Integration notes*, Revisions and ECOs, lists. It reads
``REVISION`` 0x0103 and is a new layout with new masks. It recovers power by
stopping the clock of every register bank in the cycles in which the bank does
not load. Sign-off puts revision 1.2 at 62.65 mW on the dense 10 kHz workload
at 125 MHz (run R7), and revision 1.3 must reach 50 mW, a fifth less, with
every other target of the grade held (``signoff/wmsp_125_rev13.limits.toml``).
The RTL and bench changes are patches in ``eco/`` applied on top of revision
1.2's, in ``build/r13/src``.

Where the power goes
--------------------

``runs/power-rev13.rst`` sums revision 1.2's power by unit and cell group.
The 8,146 functional flops draw 35.6 mW and the clock tree 15.2 mW, 81% of
the chip. A flop's power is nearly all its clock pin's: the BIST signature
flops, which never load on the workload, draw 5.36 uW each, and the average
core-clock flop draws 4.83 uW. The pipeline works 4,473 of every 11,800
cycles, and most banks load far less often than that, so nearly all of this
power is paid for nothing.

Cost of a gate
--------------

Every gate is the RTL's ``clock_gate`` wrapper around ``sg13g2_slgcp_1``, a
latch-based gate with a test enable (30.8 um2). Idle, it draws about 2.8 uW
at 125 MHz: 0.0152 pJ of internal energy a cycle and a 5.0 fF clock pin in
the typical Liberty. A flop behind it saves its 4.83 uW and about 1.5 uW of
tree (15.2 mW of tree over 8,146 flops and the SRAM clock pins) in every
cycle that the gate is closed. A bank of N flops that loads in a share d of
the cycles therefore saves N x 6.3 x (1 - d) - 2.8 uW. A single flop at a
load share of a half already pays for its gate in power. In area the gate
costs as much as two or three of the hold multiplexers (10 to 18 um2) that it
removes from its flops' data inputs. The smallest bank is set at four flops,
where both power and area come out ahead with room to spare, and banks that
load in nearly every cycle (free-running counters, pipeline stages that
shift in every cycle) stay ungated.

Banks
-----

Every bank has one gate, in the unit that owns it, with the bank's own load
condition as its enable. Where that condition is late in the cycle (it reads
an SRAM's data, a wide compare or a long sum), the gate takes an earlier
condition that covers it, and the bank keeps its hold multiplexer for the
rest: the label map's position and write banks, the labeler's event, run and
line-buffer banks, the closer's sweep state, the ADC read side's alignment
state, the sequencer's configuration, and the BIST state. The latch of the
gate needs its enable before the clock edge at the gate, which lies ahead of
the flops' edge by the gated branch of the tree.

A gate whose bank resets to a value other than zero, and every gate of
``adc_rx``, ``calib``, ``out_tx`` and ``sequencer``, is also enabled while
its domain's synchronized reset is low. A reset that is low from power-up
gives a flop no falling edge in a two-state simulation, so such a flop would
keep its start value until the gate opened. In the chip the term changes
nothing, because the flops are held in reset.

The term serves the simulator only: in the chip an asynchronous reset clears
the flops without a clock. It is on 166 of the 282 gates: all 135 of
``adc_rx``, the 11 of ``calib``, the 10 of ``out_tx``, the 4 of
``sequencer``, 4 of the 10 of ``spi_regs`` and 2 of the 4 of
``labeler_free``. ``make rev13-reset-term-cost`` synthesizes the copy again
without it (``eco/rev13_reset_term_study.patch``, used by no layout) beside
the copy's own synthesis. On the RTL of commit 4478b84 the two differ by
115 standard cells and 621 um2, 0.10% of the 615,636 um2 of standard cells.
The copy with the term has 148 more buffers and 33 fewer logic cells, so
the figure is a net one and holds the spread between two syntheses. After
the reset the term is constant, so on the workload its cells switch only
with the enables that they pass on. At the average of the logic cells
without a unit name in sign-off's instance power of revision 1.3 (0.685 mW
over 20,096 cells, ``make rev13-power-units`` in run Q13) that is about
0.004 mW of the 21.2 mW, an estimate and not a measurement. While a domain's reset is low
the gated banks are clocked in every cycle, as ungated flops would be. The
term is kept for this release, because removing it would change the RTL,
the mutation draw and the layout; it is a candidate for the next revision of
the RTL, which would also need a bench start that does not depend on it.

``make rev13-gate-duty`` counts, for every gate, the cycles of the bench
workload in which its enable is high (the RTL of the copy, at 8.0 ns), and
``make rev13-gate-plan`` joins the counts to each gate's bank in the
synthesized netlist and sums the saving by the formula above
(``runs/gate-plan-rev13.txt``, written by it, lists every gate and then
every gate of the RTL once with its copies, flops, loads and enable). By
unit:

============== ===== ====== ======================================== ==========
Unit           Gates Flops  Banks                                    Saving
============== ===== ====== ======================================== ==========
``adc_rx``     135   2,790  128 FIFO entries of 21 bits (0.30% of    13.79 mW
                            link cycles each), row, hold, spill,
                            waiting row end and read-side state
``labeler``    68    1,705  line buffer in 32 pairs of columns,      9.98 mW
                            entry and void slots, map words and
                            write ports, frame, counters
``features``   8     781    four queue entries, result, loser        4.84 mW
                            record, accumulators
SRAM wrappers  17    736    read capture of each port, loaded one    4.37 mW
                            cycle after a read
``closer``     4     386    finished records, record fields, sweep   2.42 mW
                            state, counters
``calib``      11    319    eight queue entries, first stage,        1.88 mW
                            reference readback
``mbist``      15    298    sequencer, the signature of each macro   1.84 mW
                            and the fail registers, idle outside
                            BIST
``spi_regs``   10    164    configuration, control, errors,          1.01 mW
                            reference address and data
``out_tx``     10    194    four queue entries, pointers, void       0.93 mW
                            counter and address
``sequencer``  4     93     configuration, step, tail, row           0.56 mW
All            282   7,466                                           41.6 mW
============== ===== ====== ======================================== ==========

Units that idle between steps or frames are gated whole by their banks'
gates rather than by one gate in front of them: the BIST controller's 298
flops stop outside BIST, and 386 of the closer's 390 flops stop between its
sweeps and records. A unit gate would add a second gate in every clock path
of the unit, and a second level of tree balancing, to save only the few
ungated flops that the bank gates leave running.

The formula is an upper bound, because it counts the whole tree share of
every stopped flop, while the tree above the gates keeps running. The goal
of 50 mW asks for 12.7 mW, so even half of the estimate leaves 8 mW of
margin. The banks left ungated hold 728 of the 8,194 flops: the
synchronizers and the clock block with its status level ages, the port
flops, pipeline stages and counters that load in nearly every cycle, the
ADC write pointer, the calibration queue's pointers and the output writer's
room flags and read pointer copy, which load in about half the cycles of a
frame or more, and single-bit state.

SRAM enables
------------

Every macro is enabled only in cycles with a read or a write: a monitor on
all 13 wrappers counted no enabled cycle without an access on every bench
run, and sign-off's activity of revision 1.2 shows the same. The reference
memories held ``A_REN`` high while disabled, which the macro's power view
charges 0.35 pJ a cycle (44 uW each). Their read enables now follow their
macro enables.

Scan
----

Every gate takes its shift group's staged scan enable on its test-enable
pin, so shift clocks every flop of the bank, and in the capture cycle the
gate's own enable decides, as it does in the chip. The scan stitch moves
each gate to the group of its region, or of the macro whose read data it
clocks, with its whole bank behind it, and joins its test enable to that
group's enable. The regions are split by weight, each gate counting once at
its place with the flops behind it, so that the four chains stay near a
quarter each. A port flop behind a gate stops the stitch. Revision 1.3's
layout also counts a flop one logic cell behind an input pad as a port flop
(``SCAN_PORT_LEVELS = 1``), because a trial layout that moved the ADC valid
flop to another group missed its shift-mode input budget by 7.1 ns.

The scan capture check samples a gated flop at its gate's clock: the flop
takes its data input where the gate is open and keeps its value where it is
closed.

Layout
------

Revision 1.3 is laid out like the spare base (``make rev13``, in
``build/r13``): release 1.0's outline, pins and pad order, the grade's stage
settings, the same spare fabric derivation and decap cells. The placer puts
a gate by its enable logic, which left the ADC FIFO's 128 gates together
by their write decode, so after each global placement every gate that
clocks flops is moved to the median place of its flops. The tree is then
built through the gates, each branch behind a gate spanning its own bank.
The project's clock tree check counts the sinks behind the gates, reports
the gates' own clock pins apart from the skew, and reports how far the
farthest sink lies from its gate.

The outline is release 1.0's, kept so that revision 1.3 stays pin for pin
compatible with the earlier releases (same die, pads and pad order). The
gates removed about 86,000 um2 of hold multiplexers, so placed utilization
is 52.53%, 0.03 points above the utilization check's floor of 52.5%
(53.9% routed). At 53%, with the same placed cell and macro area
(2,498,400 um2 in the core of 2,180.64 x 2,181.06 um), the core would be
about 4,714,000 um2, a square of about 2,171 um, some 9.5 um less on each
side.
