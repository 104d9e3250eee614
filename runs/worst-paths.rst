Worst paths of the signed-off layout
====================================

This record lists the worst setup and hold path of each mode on the layout of
sign-off run S3, which was built from commit 2db838f. The inputs are that
run's ``final.def`` and ``final_core.spef`` in ``build/flow``. The report will
be made again on the next layout, so you should compare its figures with the
ones below rather than copy them.

You make the report from the project's root with:

.. code-block:: sh

   make worst-paths

The target comes from ``flow/reports.mk`` and runs ``flow/worst_paths.tcl``
once for every corner on 4 threads. The slow corner (1.08 V, 125 C) gives
setup and hold, and the typical and fast corners give hold. Each session reads
the Liberty files of its own corner alone and loads the four modes as scenes
of their own. The constraints add the 5% derate. A session took about 6 s.
The log of each corner is ``build/reports/worst_paths_<corner>.log``, the full
path reports are in ``build/reports/worst_paths/`` and the summary is
``build/reports/worst_paths.txt``.

Results
-------

Setup is the worst of the setup, recovery and output checks, as in sign-off's
setup figure. Hold was worst at the fast corner in every mode. The same path
was the worst at all three corners, with 0.167 ns at the slow corner and
0.097 ns at the typical corner. All names below are under ``u_core``, and the
``$_DFFE_PN0P_`` suffix of the register names is left out.

======= ===== ====== ========= ======== ================================= =================================
Mode    Type  Corner Slack     Check    Start (clock)                     End (clock)
======= ===== ====== ========= ======== ================================= =================================
func    setup slow   0.698 ns  setup    ``u_lmap0.u_macro/A_DOUT[3]``     ``u_lmap0.a_rdata[3]/D``
                                        (core_clk)                        (core_clk)
mbist   setup slow   0.698 ns  setup    as func                           as func
shift   setup slow   2.062 ns  recovery port ``rst_n``                    ``u_lmap0.a_rdata[31]/RESET_B``
                                                                          (scan_clk2)
capture setup slow   2.062 ns  recovery as shift                          as shift
func    hold  fast   0.059 ns  hold     ``u_features.result[13]``         ``u_feat0.u_macro/A_DIN[13]``
                                        (core_clk)                        (core_clk)
mbist   hold  fast   0.059 ns  hold     as func                           as func
shift   hold  fast   0.059 ns  hold     ``u_features.result[13]``         ``u_feat0.u_macro/A_DIN[13]``
                                        (scan_clk1)                       (scan_clk1)
capture hold  fast   0.059 ns  hold     as shift                          as shift
======= ===== ====== ========= ======== ================================= =================================

The mbist constraints differ from func only in the clock of the output FIFO's
read port, and capture differs from shift only in the timing of ``scan_en``,
so each pair shares its worst paths. In shift and capture the worst data path
has 2.508 ns (``u_parent.rdata[1]`` to ``u_labeler.u_map.stored[3]``).

Label map read (func and mbist setup)
  The read leaves the macro 6.942 ns after its clock, and two NAND stages
  (0.149 ns) of the capture flop's hold multiplexer follow. The macro's clock
  arrives 0.344 ns after the capture flop's, and 0.233 ns of that is common
  path pessimism, so 0.111 ns of skew works against the read. The capture
  flop's setup time is 0.318 ns. ::

       2.344   clock network delay (propagated)
       9.286   cell 6.942  u_core.u_lmap0.u_macro/A_DOUT[3] (RM_IHPSG13_2P_512x32_c2_bm_bist)
               2 small stages, 0.149 ns
       9.436   u_core.u_lmap0.a_rdata[3]/D (sg13g2_sdfrbpq_1)
      10.474   clock network delay (propagated), capture
      -0.255   clock uncertainty
       0.233   clock reconvergence pessimism
      -0.318   library setup time
       0.698   slack (MET)

Reset release in test mode (shift and capture setup)
  In test mode ``rst_n`` bypasses the synchronizers, so it reaches every flop
  through the reset tree within the 8.0 ns bound of the constraints. The tree
  ends in ten small buffers in series (nine ``sg13g2_buf_1`` and one
  ``sg13g2_buf_2``) with fanouts of four to eight and slews up to 0.34 ns,
  which take 3.3 of the 5.6 ns. ::

       0.297   cell 0.297  rst_n (in), 0.244 pF
               15 small stages, 2.242 ns
       2.830   cell 0.290  rebuffer9569/X (sg13g2_buf_1), fanout 7
       3.386   cell 0.282  rebuffer9619/X (sg13g2_buf_1), fanout 6
               +6 more sg13g2_buf_1, 2.242 ns
       5.630   u_core.u_lmap0.a_rdata[31]/RESET_B (sg13g2_sdfrbpq_1)
      -0.308   library recovery time
       2.062   slack (MET)

Feature write data (hold in every mode)
  The feature macro's data inputs ask for 0.329 ns of hold at the fast
  corner, and its clock arrives 0.126 ns after the launching flop's. The
  router put one delay cell on this bit. In shift the same path is timed on
  ``scan_clk1`` with the same margin, because the features unit, its
  macros and their capture flops share one group. ::

       0.874   clock network delay (propagated)
       1.015   cell 0.141  u_core.u_features.result[13]/Q (sg13g2_sdfrbpq_1)
       1.144   cell 0.094  _35870_/Y (sg13g2_nor2_1), 0.049 pF
       1.275   cell 0.125  hold19972/X (sg13g2_dlygate4sd1_1)
       1.332   cell 0.057  rebuffer16437/X (sg13g2_buf_1)
       1.000   clock network delay (propagated), capture
      -0.106   clock reconvergence pessimism
       0.329   library hold time
       0.059   slack (MET)

Comparison with sign-off
------------------------

The sign-off command times the same files with a timer of its own. Both find
the same setup paths, and the figures differ by up to 0.11 ns:

============================ ============================ =================================
Figure                       This report                  Sign-off report of run S3
============================ ============================ =================================
setup, func and mbist, slow  0.698 ns                     0.709 ns, same path
setup, shift and capture     2.062 ns, rst_n recovery     1.950 ns, same path
hold, slow                   0.167 ns, ``result[13]``     0.217 ns, ``u_labeler.u_map``
                             to ``u_feat0``               ``.write_bm[60]`` to ``u_lmap1``
hold, fast                   0.059 ns, ``result[13]``     0.053 ns, ``result[16]``
============================ ============================ =================================

What limits the design next
---------------------------

The SRAM reads set the clock. The report's family list for func has the read
ports of 12 of the 13 macros (all but the output FIFO) within 0.27 ns of the
worst. The three label-map
macros and ``u_feat1`` are at 0.698 to 0.782 ns, the reference and other
feature macros at 0.776 to 0.876 ns, and the parent and free-list macros at
0.96 ns. The macro access alone is 6.9 ns of the 8.474 ns period, so the
design has about 0.7 ns (8% of the period) before the first read fails. The
first logic path is the calibration multiply (``u_calib.s3_diff`` to
``s4_product``) at 0.728 ns, with 36 levels of logic in one stage, and the
feature record update (``u_features.queue_head`` to ``run_sum_y`` and
``result``) follows at 1.03 ns.

Margin on the reads can come from the clock and the capture flop but not
from the macro. Clocking each capture flop slightly after its macro would
turn the 0.111 ns of skew into useful skew, within the 0.2 ns bound of the
plan, and needs only the clock tree. Capturing the read data in every cycle
would remove the hold multiplexer and its 0.15 ns, and a second pipeline
stage in the multiply would take that path off the list. Both of these
change the RTL, which is frozen. Hold has 59 ps at the fast corner on the
feature macro inputs, which the router's hold margin can raise at the cost of
a few more delay cells. Test mode has over 2 ns on every path, and larger
buffers at the end of the reset tree would add to that.

Not checked
-----------

The report gives each mode's worst path only. Setup at the typical and fast
corners was not run, and sign-off gives at least 2.9 ns there. Pulse width
checks are not reported. The nets between the ports and the pad cells have
no parasitics in ``final_core.spef``, and neither has the output of one clock
mux (``u_clock_reset.u_link_mux2``), 83 drivers in all. The port nets carry
the board load of 5 pF, which the constraints set.
