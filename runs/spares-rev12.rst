Spare base and revision 1.2 runs
================================

The spare base is the 125 MHz grade's netlist laid out again with 59 groups
of spare cells and with decap cells in the fill. Revision 1.2 is a
metal-only ECO on it that adds the output stall flag ``ERRORS[4]`` and reads
``REVISION`` 0x0102. The plan is in ``doc/plan.rst`` (Spare base, Revision
1.2 ECO). Runs SB1 and M1 to M3 were made in a working tree on top of the
commits named; the release run of all five configurations is R7.

Runs
----

==== ========== ============================================ ============ ============ ===================================================
run  commit     what                                         setup (ns)   hold (ns)    outcome
==== ========== ============================================ ============ ============ ===================================================
SB1  5712287    spare base, sign-off with --record           +0.199       +0.047       SIGNOFF PASS, 30 checks; every project check passed
M1   0735324    revision 1.2, first route in the layout      +0.199       +0.047       stopped: 47 nets differed from the base, 33 planned
M2   8e68c25    changed nets routed with the others held     +0.199       +0.047       sign-off with --record: 29 passed, goals failed on
                                                                                       cells_removed 1; 33 nets rerouted as planned
M3   309b424    the emptied tie net kept on its tie cell     --           --           frozen and goals only: 0 cells removed, 33 nets
R5   ebab9bf    release run of all five configurations       +0.199       +0.047       four SIGNOFF PASS; the spare base's sign-off was
                                                                                       killed for memory (below)
R5b  ebab9bf    spare base sign-off on R5's layout           +0.199       +0.047       SIGNOFF PASS at the release bars, 31 checks
R6   523735e    release run of all five configurations       --           --           stopped when the machine was shut down (below)
R7   e9cd957    release run of all five configurations       +0.199       +0.047       SIGNOFF PASS on all five; every project check
                                                                                       passed on all five layouts (below)
==== ========== ============================================ ============ ============ ===================================================

Setup and hold are sign-off's worst over every mode and corner for SB1,
M2, R5 (revision 1.2), R5b and R7 (revision 1.2), and the ECO timing
round's for M1.

SB1: the spare base
-------------------

The spare fabric took 59 groups of 26 cells: 1,534 cells and 17,984 um2, or
1.9% of the standard-cell area of the grade (run G5, 933,639 um2). Each group
holds two ``inv_2``, ``buf_2``, ``buf_4``, ``dlygate4sd3_1``, ``nand2``,
``nor2``, ``nand3``, ``nor3``, ``nand4``, ``nor4``, ``and2``, ``or2``,
``a21o``, ``a21oi``, ``o21ai``, ``xor2``, ``mux2`` and ``sdfrbpq_1``, with six
``tielo`` and one ``tiehi``. ``make spares-report`` put every cell of every
unit within 366 um of a group (``u_feat2``), and half of each unit's cells
within 170 um. Sign-off's structure check found nothing in the spare cells,
since their outputs are open, so nothing is listed under ``[[allow]]``.
The first run listed one entry for constant outputs of ``spare_*`` and
failed on it as matching nothing.

The route stage placed 158,228 decap cells (1,951,276 um2) before the
detailed route, which ended with no violation. The final DEF holds 158,222
(147,501 ``decap_8`` and 10,721 ``decap_4``, 1,951,189 um2): the same stage's
antenna repair put 13 diodes into the placed rows after the decap cells,
which accounts for the six fewer (counted in the final DEF of run R7; the
cells that gave way were not traced one by one). Sign-off's DRC passed on the whole die, so no Metal1 spacing
fault stands next to a decap cell (``runs/decap.rst`` has the trial that
tested the old reason for leaving them out).

====================================== ================ ================
figure                                 G5 (grade)       SB1 (spare base)
====================================== ================ ================
setup, worst of every mode and corner  +0.230 ns        +0.199 ns
hold, worst of every mode and corner   +0.035 ns        +0.047 ns
functional power at 125 MHz            63.15 mW         62.64 mW
static IR drop, functional             0.36%            0.40% (4.86 mV)
static IR drop, shift at 1.25 times    0.38%            0.42%
cell area (no fill, decap or tap)      933,639 um2      955,282 um2
utilization, placed and routed         54.4%, 55.2%     54.7%, 55.6%
core_clk insertion and skew            2.674, 0.122 ns  2.945, 0.188 ns
SRAM to capture flop skew              0.068 ns         0.072 ns
hold buffers                           1.86%            1.93%
chain lengths, chains 0 to 3           2035 ... 1959    the same
wire length                            4,056,662 um     4,092,584 um
====================================== ================ ================

The worst setup path is again an SRAM read of the label maps
(``u_lmap1.a_rdata[7]``). The hold-buffer check counts the cells that hold
repair named ``hold<N>`` (1,338 cells, 18,440 um2), so the 59 spare delay
cells are not among them; an earlier version of this record said otherwise.
The check now also reports the 1,534 spare cells it leaves out. The flow's routed
stage was within 0.042 ns of sign-off on its ten worst setup and ten worst
hold endpoints (``make spares-stage-paths``; setup within 0.013 ns). The
hold difference comes from sign-off's extraction of the clock trunk's wide
wires (``runs/extraction.rst``).

M1: the router moved other nets
-------------------------------

The first version of ``flow/eco12.tcl`` joined the spares, destroyed the
wires of the changed nets and ran the incremental global route and the
detailed route on the whole layout, as revision 1.1's ECO does. The route
ended clean, but the finished DEF differed from the spare base's in 47
nets against the 33 planned. The 14 others, among them the clock net
``clknet_6_2__f__00759_``, had been ripped up and rerouted where the new
wires crossed them. An earlier trial of the same version had loaded the
FIFO full net directly from a gate 630 um away, which put 0.094 pF on a
``nand4_1`` and left the output FIFO's write data at -0.299 ns; each of the
three nets read is now tapped by a spare ``buf_4`` beside its driver.

M2: changed nets routed alone
-----------------------------

The ECO now writes the edited netlist with the changed nets unrouted, and a
second session reads that DEF, turns the other 54,923 routed nets into
special wires (926,567 shapes), which the router keeps as they are, and
routes the 32 nets (``flow/eco12_route.tcl``). Their entries are spliced
into the edited DEF. The route ended with no violation and the antenna
check found none. The finished DEF differs from the spare base's in exactly
33 nets, on Metal1 to Metal5 and Via1 to Via4.

Sign-off of M2 passed every check but the goals, with the frozen check's
base layers unchanged and 33 nets rerouted against the 33 planned::

   FAIL  goals        6 of 7 items passed, 0 s
           fail cells_removed: 1 (at most 0)

The one cell was ``spare_22_tie_low_3``. Its net lost every load and was
removed with its wire, which left the tie cell in place but with no
connection, and sign-off counts such a cell as removed. The ECO now keeps
that net on its tie cell without a wire, so the count of changed nets
stays 33 and no cell is left unconnected.

The timing round (sign-off's parasitics of SB1, the changed nets extracted
with the kit's rules) read::

   eco-timing: func slow setup 0.199 ns hold 0.228 ns
   eco-timing: func fast setup 4.098 ns hold 0.047 ns
   eco-timing: shift slow setup 1.403 ns hold 0.228 ns
   eco-timing: shift fast setup 5.787 ns hold 0.048 ns

mbist and capture read as func and shift. The new read path from
``cmd_addr[2]`` to ``read_data_hold[1]`` has 0.047 ns of hold at the fast
corner in shift mode, as revision 1.1's did before its delay cell; no delay
cell was needed, since nothing failed.

The out_stall flop
------------------

The plan for a new flag was a spare scan flop stitched into the nearest
chain by metal. The grade's synthesis keeps every register of the
RTL, and in revision 1.1 ``errors[4]`` is a scanned flop that only clears
(``u_core.u_spi_regs.errors[4]``, position 921 of chain 3, after
``bist_ctrl[6]``). The
change therefore joins the stall to that flop's data input, and the chain map
of revision 1.2 equals the spare base's (``make rev12-chain-map``). No spare
flop was stitched, so that step of the fabric's use is not exercised by this
revision.

Release run R5
--------------

Release run R5 was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of ebab9bf with ``build/`` linked to an empty folder. It took 157
minutes and ended with make's exit status 2 (``signoff-R5.txt``).

* Release 1.0, revision 1.1 and the 125 MHz grade rebuilt with the final DEF
  checksums of R1, R3 and R4 and ended **SIGNOFF PASS** with their records,
  every project check passing, as in R4.
* The spare base rebuilt with the final DEF of SB1 (sha256 abcd47ee). Every
  project check passed on it, with its IR maps and the stage comparison
  (within 0.042 ns). Its sign-off passed 23 checks and was then killed::

     PASS  gatesim      24 of 24 items passed, 1152 s
     make[3]: *** [grade/spares.mk:33: spares-signoff-run] Killed

  The kernel log names the sign-off's own process (11.3 GB resident), killed
  when three sign-offs, those of release 1.0, the grade and the spare base,
  ran at once on the machine's 47 GB. The spare base's decap cells make its
  database the largest of the five.
* Revision 1.2 was made on the rebuilt spare base with the same final DEF as
  M3 and ended **SIGNOFF PASS** at the release bars, 31 checks, with the
  frozen base layers, goals 7 of 7 (0 cells added, removed, moved or
  resized, 33 nets rerouted of at most 33) and its record of 17 figures. Its
  timing round agreed with sign-off within 0.008 ns on the ten worst setup
  endpoints, its chain map equals the spare base's, and every project check
  passed on it.

Run R5b then ran the spare base's sign-off alone in the same clone, on the
layout that R5 had built, with ``--release``: **SIGNOFF PASS**, 31 checks,
record 17 of 17, in 35 minutes. ``make signoff`` now runs the grade, the
spare base and revision 1.2 one after the other beside release 1.0 and
revision 1.1 (commit b181e64), so that no more than two sign-offs run at
once.

Release runs R6 and R7
----------------------

Release run R6 was started in a clean clone of 523735e with ``build/``
linked to an empty folder. Release 1.0, revision 1.1, the grade and the
spare base had ended **SIGNOFF PASS**, and revision 1.2's sign-off and
project checks were running, when the machine was shut down; make did not
end, and its logs went with the machine, so R6 decides nothing.

Release run R7 was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of e9cd957 with ``build/`` linked to an empty folder, on a new
machine. It took 206 minutes (13.1 GB largest process) and ended with
make's exit status 0 (``signoff-R7.txt``).

* All five configurations ended **SIGNOFF PASS** at the release bars:
  release 1.0 with 30 checks, revision 1.1, the grade, the spare base and
  revision 1.2 with 31 each; every record passed 17 of 17 figures, and
  revision 1.1's and revision 1.2's goals 7 of 7 (revision 1.2: 0 cells
  added, removed, moved or resized, 33 nets rerouted of at most 33).
* Every project check passed on all five layouts: scan shift through every
  chain, scan capture, BIST, the reset check on RTL and netlist,
  utilization, clock tree, hold buffers, shift groups, shift IR, clock slew
  and signal layers; the spare report on the spare base; the stage
  comparison on the grade (0.029 ns) and the spare base (0.042 ns); the ECO
  timing round against sign-off on revision 1.1 (0.001 ns) and revision 1.2
  (0.008 ns); the chain maps of revision 1.1 and revision 1.2 equal those of
  their bases.
* The final DEFs have the sha256 of the earlier builds: release 1.0
  ``511b2b7b``, the grade ``5ffe3c1d``, the spare base ``abcd47ee`` (SB1, R5)
  and revision 1.2 ``856f34d7`` (M3, R5); revision 1.1's is ``acb312cf``.
  The IR maps and pictures that make wrote are byte-identical to the
  committed ones.
* Sign-off's figures equal R5's and R5b's: setup +0.199 ns and hold
  +0.047 ns on the spare base and revision 1.2 (+0.230 and +0.035 ns on the
  grade, +0.244 and +0.063 ns on release 1.0 and revision 1.1).

====================================== ================ ================ ==================
figure                                 G5 (grade)       spare base (R7)  revision 1.2 (R7)
====================================== ================ ================ ==================
setup, worst of every mode and corner  +0.230 ns        +0.199 ns        +0.199 ns
hold, worst of every mode and corner   +0.035 ns        +0.047 ns        +0.047 ns
functional power at 125 MHz            63.15 mW         62.64 mW         62.65 mW
static IR drop, functional (VDD)       0.36%            0.40%            0.41%
coverage, lines and branches           99.25, 97.64%    99.25, 97.64%    99.25, 97.76%
====================================== ================ ================ ==================
