Flow against sign-off on hold: the clock trunk's wide wires
===========================================================

On the spare base, ``make spares-stage-paths`` found the routed stage up to
0.042 ns more optimistic than sign-off on hold (``u_core.u_feat1.u_macro``
``A_DIN[60]``: +0.108 ns in the flow, +0.066 ns at sign-off), inside the
0.05 ns bound. The earlier explanation in the plan, that the flow times both
corners in one session and sign-off one corner a session, was tested and is
wrong; the cause is sign-off's extraction of the clock trunk, which is drawn
twice as wide as the default wire. This record gives the trace and the hold
check that now stands beside sign-off for it.

All figures come from the development build of commit 523735e, whose
layouts have the final DEF checksums of release run R5 (spare base
``abcd47ee``, grade ``5ffe3c1d``), and from sign-off's own files of run SB1
and of the grade's run in that build.

The path in four sessions
-------------------------

``A_DIN[60]`` of ``u_feat1`` was timed for hold at the fast corner in the
flow's own session, with its views, once with the flow's parasitics
(``final_fast.spef``) and once with sign-off's
(``parasitics/fast_1p32V_m40C.spef``), each with the fast corner alone and
with both corners loaded as the layout stages load them:

============================== ================= =================
session                        flow's SPEF       sign-off's SPEF
============================== ================= =================
fast corner alone              +0.1084 ns        +0.0709 ns
slow and fast corners loaded   +0.1084 ns        +0.0709 ns
============================== ================= =================

The number of corners changes nothing; the parasitics make 0.038 ns of the
0.042 ns, and sign-off's own session the last 0.005 ns. The two other hold
endpoints that were probed (``u_ref3`` ``A_BIST_ADDR[7]``, ``u_mbist``
``group_q1[0]``) behave the same way (+0.0582 against +0.0475 ns and +0.0825
against +0.0654 ns).

Net by net, the data path agrees within 0.002 ns a stage. The difference
sits in the core clock's trunk above the core clock muxes. The launch clock
reaches the mux of ``u_core_mux1`` through ``clkbuf_leaf_1__00781_`` and
arrives 0.036 ns later with sign-off's parasitics. The capture clock of the
SRAM comes through ``u_core_mux2`` behind ``clkbuf_leaf_0__00781_``, a
longer stretch of trunk, and arrives 0.069 ns later. Two of the trunk nets,
extracted from the same final DEF:

============================ ======================= =======================
net                          flow's extraction       sign-off's extraction
============================ ======================= =======================
``clknet_2_0_0__00781_``     740 ohm, 0.241 pF       1,203 ohm, 0.205 pF
``clknet_4_0__f__00781_``    539 ohm, 0.133 pF       760 ohm, 0.116 pF
============================ ======================= =======================

(total resistance of the net's segments and total capacitance before the
corner scale, which both apply alike)

The cause
---------

The trunk nets carry the tree's non-default rule ``clock_trunk``: 0.4 um
wide on Metal2 to Metal5, twice the default width. The kit's extraction
rules give each metal one width; Metal5's is 0.2 um at 0.44 ohm/um.

* ``clknet_2_0_0__00781_`` has 1,519 um of Metal5 and 573 um of Metal4
  (read from the final DEF) and 14 cuts of 20 ohm. At 0.22 ohm/um, the 0.4 um
  wire, that is 460 + 280 = 740 ohm, the flow's figure exactly; at 0.44
  ohm/um, the 0.2 um wire, it is 920 + 280 = 1,200 ohm, sign-off's figure.
* The same rules, the same cut resistances and the same final DEF in an
  OpenROAD 26Q2 session (the extraction that sign-off runs, read from its
  ``parasitics`` script) gave 1,203 ohm. The router's extraction gave
  740 ohm both from the DEF and from the database, and both name the
  net's rule ``clock_trunk``.
* The technology LEF gives Metal5 0.103 ohm per square, 0.26 ohm/um at
  0.4 um, which is the wire as drawn and as the GDS holds it.

So sign-off extracts the wide trunk wires with the resistance (and the
capacitance) of a default-width wire: about 1.6 times the drawn resistance
on these nets. Hold then reads differently wherever the launch and the
capture clock run through different lengths of trunk, in either direction.
The default-width nets, which are almost all of the layout, extract alike in
both.

Every endpoint
--------------

``make spares-hold-compare``, ``make grade-hold-compare``,
``make rev12-hold-compare``, ``make release-hold-compare`` and
``make eco-hold-compare`` (``flow/hold_compare.tcl``, ``flow/hold_compare.py``) take every hold,
removal and output hold endpoint that sign-off timed at the fast corner in
each of the four modes, time each in one fast-corner session with the
flow's parasitics and the same mode constraints, and fail where an endpoint
misses hold at the drawn width or could not be timed
(``make hold-compare-selftest`` sees it fail on a table with one endpoint at
-0.003 ns).

================= ========= ============== ============== ===================== ============================
layout            endpoints sign-off worst flow worst     flow minus sign-off   where sign-off reads 0.02 ns
                                                                                or more above the flow
================= ========= ============== ============== ===================== ============================
spare base        104,170   +0.0472 ns     +0.0582 ns     -0.103 to +0.052 ns   3,248 endpoints, the lowest
                                                                                at +0.097 ns in the flow
grade             104,170   +0.0346 ns     +0.0376 ns     -0.128 to +0.039 ns   2,908 endpoints, the lowest
                                                                                at +0.086 ns in the flow
revision 1.2      104,170   +0.0473 ns     +0.0583 ns     -0.103 to +0.052 ns   3,248 endpoints, the lowest
                                                                                at +0.069 ns in the flow
release 1.0       104,124   +0.0631 ns     +0.0424 ns     -0.423 to +0.010 ns   33,081 endpoints, the lowest
                                                                                at +0.042 ns in the flow
revision 1.1      104,124   +0.0631 ns     +0.0424 ns     -0.423 to +0.010 ns   33,085 endpoints, the lowest
                                                                                at +0.042 ns in the flow
================= ========= ============== ============== ===================== ============================

All three passed. The spare base's and the grade's rows were made on the
build of 523735e and made again with the same figures on the layouts of
release run R7 (commit e9cd957); revision 1.2's row is from R7's layout,
whose finish stage writes the whole layout's parasitics with the flow's
extraction. On the 140 endpoints of the spare base that sign-off reads
below 0.1 ns, the flow reads 0.001 to 0.052 ns more; so sign-off's worst
hold endpoints are its pessimistic ones, and where it is optimistic by up to
0.103 ns (a scan input of ``u_mbist`` in shift mode) the slack is large.
In the functional mode two endpoints of the spare base differ by just over
the stage comparison's 0.05 ns bound: ``u_feat1`` ``A_DIN[52]`` (+0.052 ns,
sign-off +0.086 ns), which is not among sign-off's ten worst, and the output
``tx_drive`` (-0.051 ns, with 2.6 ns of slack).

Release 1.0 and revision 1.1 keep the platform's extraction in their stages,
so that they rebuild with their signed-off checksums, and write no corner
parasitics. ``release-hold-compare`` and ``eco-hold-compare`` first extract
the final database in a session of its own (``flow/hold_extract.tcl``: the
kit's rules, sign-off's cut resistances and corner scales, as the 125 MHz
stages extract) into the comparison's folder, writing no database, and then
compare. Both rows were made on the development build whose final DEFs have
release run R8's checksums (release 1.0 ``511b2b7b``, revision 1.1
``acb312cf``), against that build's sign-off timing tables, at commit
439570f. Both passed, and the two layouts read alike, since revision 1.1
changed no clock net.

The 118 MHz layouts lean the other way from the 125 MHz ones: at the drawn
width the flow reads at least 0.02 ns less hold slack than sign-off on
33,081 endpoints, about a third, and on all 134 endpoints that sign-off reads below 0.1 ns it
reads 0.0003 to 0.021 ns less. The worst endpoint is the same in both,
``u_free`` ``A_ADDR[6]`` (sign-off +0.0631 ns, flow +0.0424 ns), so
release 1.0's hold margin at the drawn width is 0.021 ns smaller than
sign-off shows, and still positive everywhere. The largest differences
(-0.42 ns on ``u_spi_regs.core_soft_req`` in shift mode, -0.13 ns on ADC
FIFO scan enables) lie on endpoints with 1.1 to 4.9 ns of slack.
``make hold-extract HOLD_COMPARE_FLOW=/tmp/nolayout`` stops with
"hold-extract: FAIL, missing input /tmp/nolayout/final.odb".

What stands and what is open
----------------------------

* Sign-off's timing is what is signed off. No sign-off check fails on this,
  so there is no pending row; the hold check at the drawn width stands
  beside it for the 125 MHz layouts.
* Setup was not compared endpoint by endpoint. The flow's final report of
  the spare base reads a worst setup slack of +0.201 ns over every mode,
  sign-off +0.199 ns, and the ten worst setup endpoints agree within
  0.013 ns (``make spares-stage-paths``).
* Release 1.0 and revision 1.1 were compared after extracting their final
  databases apart (above); on them sign-off's worst hold is 0.021 ns more
  optimistic than the drawn width, which still holds +0.042 ns.
* Revision 1.2 differs from the spare base in 33 nets, none of them a clock
  trunk net. Its worst slacks differ from the spare base's by 0.0001 ns. Its
  lowest flow slack among the endpoints that sign-off reads 0.02 ns or more
  above the flow is the D pin of ``u_spi_regs.read_data_hold[1]`` in the
  shift and capture modes, whose input cone the ECO changed (the net
  ``eco12_revision_data1`` of ``REVISION``): sign-off +0.128 ns, flow
  +0.069 ns, against +0.246 and +0.208 ns on the spare base. The cause of
  that 0.059 ns difference was not traced.
