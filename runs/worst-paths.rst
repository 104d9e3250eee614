Worst paths of the signed-off layout
====================================

This record lists the worst setup and hold path of each mode on the layout of
sign-off run S6, which was built from commit 697bf42. The inputs are that
run's ``final.def`` and ``final_core.spef``. The report will be made again on
the next layout, so you should compare its figures with the ones below rather
than copy them.

You make the report from the project's root, after ``make signoff`` has built
the layout in ``build/flow``. The stages rebuild the layout of S6 exactly
(release run R1 of commit e63a77a gave the same netlist, placed DEF and final
DEF), so that is enough:

.. code-block:: sh

   make worst-paths

A layout in another build folder is named by its folder relative to the
project, with the reports in a folder of their own, for example
``make worst-paths FLOW_BUILD=build/trial/s6/flow REPORT_BUILD=build/reports-s6``.

The target comes from ``flow/reports.mk`` and runs ``flow/worst_paths.tcl``
once for every corner on 4 threads. The slow corner (1.08 V, 125 C) gives
setup and hold, and the typical and fast corners give hold. Each session reads
the Liberty files of its own corner alone and loads the four modes as scenes
of their own. The constraints add the 5% derate. The log of each corner is
``worst_paths_<corner>.log`` in the report folder, the full path reports are
in its ``worst_paths/`` and the summary is ``worst_paths.txt``.

Results
-------

Setup is the worst of the setup, recovery and output checks, as in sign-off's
setup figure. Hold was worst at the fast corner in every mode. The slow and
typical corners have other hold paths, with 0.206 ns (``u_labeler.u_map``
``.lmap1_b_bm[23]`` to ``u_lmap1`` pin ``B_BM[23]``) and 0.130 ns
(``u_features.result[148]`` to ``u_feat2`` pin ``A_DIN[21]``). All names below
are under ``u_core``, and the ``$_DFFE_PN0P_`` and ``$_DFF_PN0_`` suffixes of
the register names are left out.

======= ===== ====== ========= ======== ======================================= =================================
Mode    Type  Corner Slack     Check    Start (clock)                           End (clock)
======= ===== ====== ========= ======== ======================================= =================================
func    setup slow   0.505 ns  setup    ``u_adc_rx.read_bin[3]``                ``u_adc_rx.read_gray[3]``
                                        (core_clk)                              (core_clk)
mbist   setup slow   0.505 ns  setup    as func                                 as func
shift   setup slow   1.521 ns  setup    ``u_adc_rx.gen_pointer_sync[7]``        ``u_adc_rx.spill_entry[3]``
                                        ``.u_sync_read_gray.q`` (scan_clk3)     (scan_clk0)
capture setup slow   1.521 ns  setup    as shift                                as shift
func    hold  fast   0.067 ns  hold     ``u_labeler.u_free.write_ptr[6]``       ``u_free.u_macro/A_ADDR[6]``
                                        (core_clk)                              (core_clk)
mbist   hold  fast   0.067 ns  hold     as func                                 as func
shift   hold  fast   0.067 ns  hold     ``u_labeler.u_free.write_ptr[6]``       ``u_free.u_macro/A_ADDR[6]``
                                        (scan_clk2)                             (scan_clk2)
capture hold  fast   0.067 ns  hold     as shift                                as shift
======= ===== ====== ========= ======== ======================================= =================================

The mbist constraints differ from func only in the clock of the output FIFO's
read port, and capture differs from shift only in the timing of ``scan_en``,
so each pair shares its worst paths.

ADC FIFO read pointer (func and mbist setup)
  The core side of the ADC FIFO selects its head entry from the FIFO's flops
  with ``read_bin``, compares the head's row with the expected row and, on a
  pop, loads the next pointer into ``read_gray``. The pointer drives the
  select tree through two ``sg13g2_buf_2`` rebuffers. Two weak cells of the
  tree then drive long nets, an ``sg13g2_o21ai_1`` into 0.054 pF (slew
  0.83 ns) and an ``sg13g2_nand4_1`` into 0.066 pF (slew 1.23 ns). These two
  stages take 2.10 of the 6.85 ns from the pointer's output to the capture
  flop. The launch clock arrives
  0.351 ns after the capture clock, and common path pessimism gives back
  0.319 ns of that. ::

       2.627   clock network delay (propagated)
       3.121   cell 0.494  u_core.u_adc_rx.read_bin[3]/Q (sg13g2_sdfrbpq_2), fanout 8
               3 stages, 0.967 ns, rebuffer11994 (sg13g2_buf_2) last
       4.585   cell 0.490  rebuffer11153/X (sg13g2_buf_2), fanout 4, 0.125 pF
               4 small stages, 1.031 ns
       6.392   cell 0.776  _41194_/Y (sg13g2_o21ai_1), 0.054 pF, slew 0.831
       7.717   cell 1.322  _41195_/Y (sg13g2_nand4_1), 0.066 pF, slew 1.229
               10 small stages, 2.249 ns
       9.966   u_core.u_adc_rx.read_gray[3]/D (sg13g2_sdfrbpq_1)
      10.750   clock network delay (propagated), capture
      -0.255   clock uncertainty
       0.319   clock reconvergence pessimism
      -0.343   library setup time
       0.505   slack (MET)

Read pointer crossing of the ADC receiver (shift and capture setup)
  The link side turns the synchronized read pointer back into binary through
  a chain of seven ``sg13g2_xnor2_1`` (1.57 ns), tests the FIFO for full and
  steers the spill entry. In functional mode both ends are on ``link_clk``.
  The layout put the synchronizer in shift group 3 and the spill register in
  group 0, so in test mode the path runs from ``scan_clk3`` to the next edge
  of ``scan_clk0``, 10 ns later, with 1.2 ns of uncertainty. The launch
  clock arrives 1.890 ns after the capture clock. ::

      35.923   clock network delay (propagated), scan_clk3 edge at 30 ns
      36.356   cell 0.434  u_core.u_adc_rx.gen_pointer_sync[7].u_sync_read_gray.q/Q (sg13g2_sdfrbpq_2)
               15 small stages, 2.796 ns
      39.554   cell 0.402  _35612_/Y (sg13g2_nor2_1), fanout 8
               12 small stages, 1.769 ns
      41.326   u_core.u_adc_rx.spill_entry[3]/D (sg13g2_sdfrbpq_1)
      44.033   clock network delay (propagated), scan_clk0 edge at 40 ns
      -1.200   clock uncertainty
       0.322   clock reconvergence pessimism
      -0.308   library setup time
       1.521   slack (MET)

Free-list address (hold in every mode)
  The free-list macro asks for 0.283 ns of hold on its address at the fast
  corner, and its clock arrives 0.135 ns after the launching flop's. The
  router put one ``hold`` buffer on this bit. In shift the same path is timed
  on ``scan_clk2`` with the same margin, because the pointer and the macro
  lie in the same group. ::

       1.003   clock network delay (propagated)
       1.160   cell 0.157  u_core.u_labeler.u_free.write_ptr[6]/Q (sg13g2_sdfrbpq_1)
               2 small stages, 0.121 ns
       1.353   cell 0.071  hold19594/X (sg13g2_buf_4)
       1.425   cell 0.072  rebuffer7625/X (sg13g2_buf_1)
       1.138   clock network delay (propagated), capture
       0.050   clock uncertainty
      -0.112   clock reconvergence pessimism
       0.283   library hold time
       0.067   slack (MET)

SRAM reads
----------

Every SRAM read is captured in the cycle after the macro's clock edge. The
report's family list for func names five read ports among its first twelve
families, and sign-off's timing table gives the worst read of every port. The
macros were not the worst path of S6, but they stay within 0.4 ns of it.

============== ========================= ============================
Read port      Family in this report     Sign-off, func, slow corner
============== ========================= ============================
``u_lmap2`` A  0.685 ns                  0.700 ns
``u_lmap0`` B  0.730 ns                  0.744 ns
``u_lmap2`` B  0.739 ns                  0.749 ns
``u_ref2``     0.744 ns                  0.752 ns
``u_ref3``     0.747 ns                  0.759 ns
``u_lmap1`` A  not listed                0.771 ns
``u_feat1``    not listed                0.776 ns
``u_lmap0`` A  not listed                0.783 ns
``u_lmap1`` B  not listed                0.790 ns
``u_feat2``    not listed                0.792 ns
``u_ref1``     not listed                0.811 ns
``u_ref0``     not listed                0.826 ns
``u_feat0``    not listed                0.877 ns
``u_parent``   not listed                0.940 ns
``u_free``     not listed                1.045 ns
``u_ofifo`` A  not listed                1.560 ns
``u_ofifo`` B  not listed                3.415 ns (1.934 ns in mbist)
============== ========================= ============================

The ``B`` ports of the label maps are read by the BIST controller only. In
shift and capture every read in sign-off's table is captured in its macro's
own group with more than 31 ns. The capture flops of ``u_lmap1``, ``u_feat1``
and ``u_ref1`` are listed there under their wrapper's read flag
(``read_q``) instead, whose least margin is 4.007 ns (``u_feat1.rdata[61]``),
the lowest of any SRAM capture flop in test mode.

Comparison with S3 and S5
-------------------------

======================== ================================ ================================
Figure                   S3 layout (commit 2db838f)       S6 layout (commit 697bf42)
======================== ================================ ================================
setup, func and mbist    0.698 ns, ``u_lmap0`` read       0.505 ns, ADC FIFO read pointer
setup, shift and capture 2.062 ns, ``rst_n`` recovery     1.521 ns, read pointer crossing
worst SRAM read, func    0.698 ns, ``u_lmap0`` A          0.685 ns, ``u_lmap2`` A
hold, fast               0.059 ns, ``u_feat0`` data       0.067 ns, ``u_free`` address
======================== ================================ ================================

Run S5 failed setup in shift and capture at -0.091 ns on a read of
``u_ref1``, because the region split ran between the macro and its capture
flops. The read was launched by ``scan_clk2`` and captured by ``scan_clk3``,
one scan phase later. Capture flops now stay in the scan group of their
macro (commit 0471b9c), and every S6 read in test mode is captured in its own
group. The reset tree of S6 also gives ``rst_n`` more margin in test mode,
with 2.767 ns of recovery slack at sign-off against 1.950 ns in S3.

Comparison with sign-off
------------------------

The sign-off command times the same files with a timer of its own and finds
the same worst paths. Hold agrees within 0.02 ns, but the func setup slack
of sign-off is 0.261 ns lower than this report's.

============================ =============================== ===============================
Figure                       This report                     Sign-off report of run S6
============================ =============================== ===============================
setup, func and mbist, slow  0.505 ns, ``read_gray[3]``      0.244 ns, same path
setup, shift and capture     1.521 ns, ``spill_entry[3]``    1.595 ns, ``spill_entry[7]``,
                                                             same start
hold, slow                   0.206 ns, ``u_lmap1`` ``B_BM``  0.229 ns, same path
hold, typical                0.130 ns, ``u_feat2`` ``A_DIN`` 0.148 ns, same path
hold, fast                   0.067 ns, ``u_free`` ``A_ADDR`` 0.063 ns, same path
============================ =============================== ===============================

The clocks of the func path agree within 0.01 ns in both reports, once the
common path pessimism is taken off. The difference lies in the data path,
which takes 7.115 ns from the pointer's output at sign-off against 6.845 ns
here, and 0.190 ns of it comes from the two weak cells. Sign-off gives their
nets 0.060 and 0.073 pF where this report has 0.054 and 0.066 pF, because its
slow corner takes the extracted capacitance times 1.12. Slews of 0.8 to
1.2 ns make these two stages far more sensitive to load than the rest of the
path, so the gap of S3 (0.011 ns) grew to a quarter of a nanosecond.

What limits the design next
---------------------------

The ADC FIFO read pointer sets the clock, with 0.244 ns at sign-off (2.9% of
the 8.474 ns period). The family of eight ``read_gray`` bits starts at
0.505 ns in this report, and ``read_bin`` itself follows at 0.583 ns. The path is long mainly
because two cells of minimum drive carry long nets. Upsizing them or
buffering their nets would give back most of the 2.1 ns they take, needs
no RTL change and can be done in the router's repair. The next limit is then
the SRAM reads, with 0.685 ns in this report and 0.700 ns at sign-off. The
macro access alone is about 6.9 ns of the period, so margin on the reads can
come from the clock and the capture flop but not from the macro.

Hold has 67 ps at the fast corner on the free-list address (63 ps at
sign-off), which the router's hold margin can raise at the cost of a few more
delay cells. Test mode has 1.5 ns on the read pointer crossing. That path
only exists because the layout places the link-side FIFO logic in two scan
groups, and keeping it in one group would remove the 1.9 ns of clock skew
between the groups.

Not checked
-----------

The report gives each mode's worst path and the first twelve path families
only, so the read slack of most macros above is sign-off's figure. Setup at
the typical and fast corners was not run, and sign-off gives at least
3.22 ns there. Pulse width checks are not reported. The 56 nets between the
ports and the pad cells have no parasitics in ``final_core.spef``. The port
nets carry the board load of 5 pF, which the constraints set.
