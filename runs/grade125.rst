125 MHz grade runs
==================

The 125 MHz grade is revision 1.1's RTL synthesized for ``core_clk`` at
8.0 ns and laid out again in release 1.0's outline and pad ring, with the
layout stages timing the design as sign-off does. Run G5 is the grade's
layout; its sign-off ended **SIGNOFF PASS** with 30 checks, and every
project check passed on it. The release run of all three configurations
from a clean checkout has not been made yet.

.. image:: routed_g125.png
   :width: 480

Runs
----

==== ========== ============================================ ============ ============ ===================================================
run  commit     what                                         setup (ns)   hold (ns)    outcome
==== ========== ============================================ ============ ============ ===================================================
G1   369216a    first grade layout, with the wire values     +0.253       -0.712       sign-off slack +0.230 / +0.035; the flow's finish
                that 955940d committed                                                 read the routed parasitics into the wrong scenes
G2   (tree)     the scenes mended, stopped at the GDS        +0.237       +0.042       built on release 1.0's placement (below)
G3   955940d    extraction in its own file                   +0.237       +0.042       views failed: every corner wrote the fast model
G4   efcde66    corner views kept per session                +0.237       +0.042       sign-off failed rtl, equiv and gatesim on the
                                                                                       REVISION bits
G5   05a3b26    placement input of the tree mended           +0.218       +0.038       SIGNOFF PASS, 30 checks, record written
==== ========== ============================================ ============ ============ ===================================================

G2 ran on the tree between 369216a and 955940d. Setup and hold of the G runs are the finish stage's own functional figures
at the slow and fast corner. Sign-off's figures of G5 are setup +0.230 ns
and hold +0.035 ns, over every mode and corner.

G1: parasitics in the wrong scenes
----------------------------------

The finish stage of G1 extracted as sign-off does and read the two scaled
SPEF files with ``read_spef -corner slow`` and ``-corner fast``. Those names
are the scenes that ``define_corners`` makes, not the mode scenes, so
``func_slow`` and ``func_fast`` were timed without any wire. The stage then
read a hold miss of 0.712 ns into the SRAM inputs at the slow corner, which
sign-off's slack check on the same layout did not show::

   PASS  slack        78 of 78 items passed, 94 s
   figures: period_ns=8 setup_slack_ns=0.23015 hold_slack_ns=0.034554

Each scene of a corner now reads that corner's SPEF (``flow/extract.tcl``).
With that, the same layout read +0.218 ns setup and +0.038 ns hold in the
flow, within 0.012 and 0.004 ns of sign-off.

G3: every corner's view was the fast one
----------------------------------------

The corner views moved into ``flow/liberty.tcl``, whose loop over the corners
left the global variable ``corner`` at ``fast``. The views session sets that
variable before it sources the views, so each of the three sessions wrote
``wmsp_chip_fast.lib``. The views step's own comparison of the three models
failed on it::

   views: link_clk to out_data[0], first table entry: slow  ns, typ  ns, fast 2.91564 ns
   views: FAIL, the corner models do not differ as the corners do

The loop now runs in a procedure. Release 1.0 rebuilt afterwards with R1's
netlist and final DEF checksums.

G2 to G4: the tree built on another placement
---------------------------------------------

The grade's stages run in a sub-make with the grade's folder. The clock
tree stage takes its placement from ``PLACE_DB``, which the parent make
exported with release 1.0's placement and the sub-make left as it was,
because the variable was only defaulted there. G2 to G4 therefore built the
tree and routes on release 1.0's placement, with release 1.0's netlist. The
sign-off of G4 found it::

   FAIL  equiv   2 of 8147 registers' next states differ from the synthesised netlist:
                 u_core.u_spi_regs.read_data_hold[0], u_core.u_spi_regs.read_data_hold[8]
   FAIL  gatesim final/test=reset_sweep,period_ns=8.0: BENCH ERROR: REVISION reads 0000, expected 0101
   FAIL  rtl     2 of 8136 registers' next states differ from the RTL (the same two)

An equivalence run showed the grade's own placed netlist equal to its RTL
and the netlist of its clock tree stage not equal, which located the fault.
``PLACE_DB`` is now set from the layout folder, and G5 was built with it.
G1 had its tree built again by a direct call with the right placement, so
its figures are the grade's.

G5: the grade's layout
----------------------

Synthesis of the copy at 8.0 ns gave 42,499 cells, with the clock met by
its estimate with 0.01 ns to spare. The stages read:

========== ================================ ===================== =============
stage      setup WNS, functional, slow      hold WNS, all scenes  area
========== ================================ ===================== =============
placement  +0.061 (ideal clocks)            -0.644 (ideal)        54.4%
clock tree +0.243                           +0.100                55%
global     -0.664 before repair, +0.216     +0.100                55%
finish     +0.218 (extracted)               +0.038                55.2%
sign-off   +0.230 (every mode and corner)   +0.035 (fast)         55.2%
========== ================================ ===================== =============

The clock tree stage estimated the core clock's insertion at 2.579 to
2.655 ns; the extraction after routing gave 2.586 to 2.722 ns, and the
project's clock tree check 2.674 ns with 0.122 ns of skew. With the
platform's wire values, the first grade trial had read 2.25 to 2.34 ns at
the tree stage against 2.55 to 2.95 ns after extraction with sign-off's
rules, a spread of 0.39 ns, because those values put the resistance of
wires and cuts at about half of sign-off's.

Limiters at 8.0 ns
------------------

The worst setup paths are now the SRAM reads of the label maps, captured in
the cycle after the macro's edge. On the worst, the macro's clock to data
takes 6.96 ns at the slow corner with the 5% derate, and the capture logic
0.27 ns::

   2.6161 ^ u_core.u_lmap2.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   9.5749 ^ u_core.u_lmap2.u_macro/B_DOUT[3] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   9.8408 ^ u_core.u_lmap2.b_rdata[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
   slack 0.230

The capture flops stand at their macros (the tree stage moved none, since
none lay over 150 um away), and the SRAM clocks arrive within 0.068 ns of
their capture flops. No further fix was made: the paths meet the period,
and clocking the macros earlier would shift hold margin from the macro
inputs, whose worst is +0.035 ns at the fast corner, to the read data.

The ADC FIFO's read pointer into ``read_gray``, the limiter of release 1.0
at +0.244 ns with 8.474 ns, reads +1.279 ns at 8.0 ns. The stages sized its
gates against sign-off's cell views and wire values, so it no longer ranks
among the worst paths.

======================================  ==========================  ==========================
path                                    release 1.0, 8.474 ns (R3)  grade, 8.0 ns (G5)
======================================  ==========================  ==========================
ADC FIFO ``read_bin`` to ``read_gray``  +0.244                      +1.279
SRAM read to capture flop, worst        +0.70                       +0.230
hold, worst (fast corner)               +0.063                      +0.035
======================================  ==========================  ==========================

Flow against sign-off
---------------------

``make grade-stage-paths`` times sign-off's ten worst functional setup
endpoints (slow corner) and ten worst hold endpoints (fast corner) on the
database of each stage, as that stage timed it, and compares the routed
stage with sign-off. On G5 the routed stage was within 0.029 ns of sign-off
on all twenty (bound 0.05 ns). The full table is in
`signoff-G5.txt <signoff-G5.txt>`_; its first rows::

   check  endpoint                                  place     cts     grt   route sign-off    diff
   setup  u_core.u_lmap2.b_rdata[3]$_DFFE_PN0P_/D   0.188   0.259   0.219   0.218    0.230  -0.012
   setup  u_core.u_lmap1.a_rdata[7]$_DFFE_PN0P_/D   0.143   0.243   0.219   0.231    0.231  -0.000
   hold   u_core.u_lmap1.u_macro/B_BM[31]           0.079   0.130   0.144   0.038    0.035  +0.003
   hold   u_core.u_mbist.addr_q2[1]$_DFF_PN0_/D     0.185   0.099   0.100   0.101    0.072  +0.029

Still differing: three hold endpoints on the BIST paths (the BIST address
pipeline, ``u_ofifo`` port A and a BIST address pin of ``u_ref3``) read
0.027 to 0.029 ns more slack in the flow than in sign-off. The flow times
both corners in one session and sign-off one corner a session, which on
generated and muxed clocks can mix the corners' latencies; this was not
traced further. The placement column times ideal clocks and is no forecast
of hold.

Sign-off and project checks of G5
---------------------------------

``make grade-signoff SIGNOFF_FLAGS=--record`` on the G5 layout ended::

   SIGNOFF PASS wmsp_125: 30 passed; not applicable: rebuilt, levels, faults, record

The record check was not applicable because this run wrote the grade's
figures to ``signoff.csv``; the next run compares against them. The run was
not made with ``--release``.

============================  ===============================================
check                         G5
============================  ===============================================
scan shift                    4 chains of 2035, 2037, 2108 and 1959 flops
scan capture                  every group captured once, 8,139 flops
BIST, reset (RTL, netlist)    pass
utilization                   54.4% placed, 55.2% routed
clock tree                    2.674 ns insertion, 0.122 ns skew, SRAM 0.068 ns
hold buffers                  1.86% of cell area
shift groups                  24.1% to 25.9%
shift IR at 1.25 x power      0.38%
clock slew                    pass in every mode and corner
signal layers                 Metal1 to Metal5
functional power, 125 MHz     63.15 mW (sign-off)
IR drop, functional           VDD 4.33 mV (0.36%), VSS 3.83 mV (0.32%)
IR drop, random-fill shift    VDD 3.68 mV (0.31%), VSS 3.06 mV (0.26%)
============================  ===============================================

The IR maps of both modes are ``ir_g125_*.png`` in this folder.

Release run R4
--------------

Release run R4 was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit c7a6a97 with ``build/`` linked to an empty folder. It
rebuilt release 1.0 with R1's netlist and final DEF checksums and wrote its
views, then ran release 1.0 with the revision 1.1 ECO in one part and the
grade in another, side by side. The grade's layout came out with G5's final
DEF checksum, and its configuration ended at the release bars::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wmsp_125: 31 passed; not applicable: rebuilt, levels, faults

Its figures, project checks, views, IR maps and stage comparison were those
of G5 above; the views step read the first ``link_clk`` to ``out_data[0]``
entries as 6.71 ns slow, 4.13 ns typical and 2.83 ns fast. The excerpt of
all three configurations is in `signoff-R4.txt <signoff-R4.txt>`_.
