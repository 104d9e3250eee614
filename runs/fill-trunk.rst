Fill space and clock trunk slew on every layout
===============================================

The layouts of commit c50d05e broke two rules that sign-off did not show.
On all six, fill squares stood closer than the kit's filler space rule
MnFil.b (0.42 um on Metal1 to Metal5). On release 1.0, revision 1.1, the
spare base and revision 1.2, the load of one clock trunk net had more slew
than the constraints' 0.25 ns clock path limit at the slow corner, in every
mode, with sign-off's own parasitics. This record gives the causes, the
mends (commits dab9807 and 7a56bd2), the checks that now hold each layout
to both rules, and the runs that measured them.

Fill space
----------

Sign-off's DRC runs the kit's main deck, which holds fill to the drawn
layers (MnFil.c) but not to other fill. The filler rules among fill stand in
the kit's maximal deck, which sign-off leaves out on a design of over 10,000
cells.

``flow/fill.py`` filled each metal in passes (4.2 um squares at a 5 um pitch,
then 2 um squares at 2.6 um, and on Metal1 bars between them) with KLayout's
``fill_region``, giving each square a footprint of its own size and the
pass's pitch as the step. The fill splits a large free polygon into parts
and lines its tiles up in each part alone. On release 1.0's Metal2 at
(1511.4, 1625.5) um, two 2 um squares at x 1509.190 to 1511.190 and 1511.595
to 1513.595 stood 0.405 um apart, and both came from one free polygon of
3,178 vertices (read by a one-off script on the GDS of commit c50d05e).
Over the whole layout a space check of the fill found 31 Metal2, 7 Metal3, 6
Metal4 and 7 Metal5 markers, none on Metal1 or the top metals, the closest
0.106 um on Metal5 at (1345.5, 2342.8) um. ``checks/fill_rules.py`` on the
125 MHz grade's GDS of that commit found 38 M2Fil.b, 7 M3Fil.b, 3 M4Fil.b
and 1 M5Fil.b markers, at the places that the grade's list of faults names.

Each metal pass now places footprints of the square with half the pass's
spacing on every side, in the free region grown by that margin, and each
later pass keeps out of the earlier footprints, so no two squares of a layer
stand closer than 0.6 um (3.2 um on the top metals) wherever parts meet.
Shrinking the footprint back to the square keeps the 0.45 um to the metal
and the spacing to the pads and macros. Release 1.0's densities moved by at
most 0.8 points: Metal2 42.1 to 42.0%, Metal3 53.2 to 53.1%, Metal5 55.8 to
55.0% and TopMetal2 46.5 to 45.9%, the rest unchanged (``density.txt`` of
the GDS stage at commits c50d05e and 7a56bd2).

Two checks hold each finished layout to the rules (``make checks``):

* ``check-fill-rules`` (``checks/fill_rules.py``) holds every fill shape to
  the filler rules of the maximal deck: minimum and maximum width, space,
  space to TRANS, Activ filler to the edges of PWell:block and the GatPoly
  end cap over Activ filler, 30 rules in about 20 s. The layouts hold no
  TRANS or PWell:block shapes, so the three rules against them find none,
  and the check's first line says so.
* ``check-drc-windows`` (``checks/drc_windows.py``) cuts a 30 um window
  out of the GDS at each place that ``checks/drc_windows.txt`` lists for the
  layout, which are the places of the list of faults, and runs the kit's DRC
  runner with its main and maximal decks on it, density left out. The cut
  breaks shapes at its edge, so only markers more than 2 um inside count. On
  the grade's GDS of commit c50d05e the window at (1184.800, 1377.930)
  showed M5Fil.b alone inside.

Each has a selftest on a generated layout with two Metal2 squares 0.40 um
apart and two Metal3 squares that meet at a corner: the fill check fails on
M2Fil.b and M3Fil.b, the decks on M2Fil.b, M3Fil.a1 and M3Fil.b.

Clock trunk slew
----------------

Sign-off reads each layout's DEF into a new database with the installed
OpenROAD. Its DEF reader gives the clock trunk's double-width wires the
default width, so its extraction gives them the default width's resistance
and capacitance. On release 1.0 the trunk net from the second to the third
level of the core clock tree, ``clknet_2_0_0__00781_``, runs 2,123 um round
the SRAMs from ``clkbuf_2_0_0__00781_`` to ``clkbuf_3_0_0__00781_``, both
``sg13g2_buf_16``. Sign-off's slow SPEF gave it 1,256 ohm and 0.195 pF; the
same rules in the flow's database gave 787 ohm and 0.241 pF, and the flow's
nominal extraction, which the 118 MHz layouts' project checks read, 499 ohm.
Sign-off's electrical check passed (run F1), since it holds the Liberty
limit at that pin, and the project's clock slew check passed with the
flow's parasitics (0.192 ns there). With sign-off's parasitics the pin had
0.297 ns at the slow corner, in every mode, and on the spare base 0.265 ns.

After the detailed route of every layout, ``flow/clock_slew_pins.tcl`` now
writes the DEF, reads it in that same OpenROAD, extracts it with sign-off's
rules, cut resistances and slow-corner capacitance scale, and lists each
clock pin within 0.02 ns of the constraints' clock path limit. It read
0.2968 ns at ``clkbuf_3_0_0__00781_/A`` of release 1.0. For each listed net,
which must run from a buffer to one load, ``flow/route_midpoint.py`` finds
the point half-way along its routed wire and ``flow/clock_slew_eco.tcl``
places an ``sg13g2_buf_16`` (``clkrep_clknet_2_0_0__00781_``) on the free
sites or spacer cells nearest it, gives the new net the trunk's rule and
routes both halves again. The check then runs again, and a pin still listed
stops the stage.

============ ============ ============================== ================ =============================
layout       before (ns)  repeater                       wire (um)        worst clock pin after (ns)
============ ============ ============================== ================ =============================
release 1.0  0.2968       (410.400, 1580.040) um, 312 um 2,123 to 1,161   0.2082,
                          from the half-way point, the   and 1,418        ``clkbuf_5_24__f__00779_/A``
                          nearest free sites beside the
                          SRAMs
spare base   0.2653       (393.120, 1583.820) um, 29 um  2,092            0.1757,
                          from the half-way point                         ``clkbuf_leaf_73__00761_/A``
grade        0.1662       none                           --               --
revision 1.3 0.1745       none                           --               --
============ ============ ============================== ================ =============================

Revision 1.1 takes release 1.0's layout and revision 1.2 the spare base's,
so both carry the repeater. The grade's and revision 1.3's final DEFs keep
their checksums (``5ffe3c1d``, ``110e8c4f``).

Every core clock sink lies behind that net, so the repeater delays them all
alike. On release 1.0 at sign-off's extraction the five leaf buffers of the
root tree moved from 1.437, 1.433, 1.433, 2.146 and 2.622 ns to 1.538,
1.533, 1.534, 2.247 and 2.723 ns (+0.100 to +0.101 ns), and sign-off's
setup and hold slack stayed at +0.244 and +0.063 ns (run S7).

``check-clock-slew`` now measures every corner and mode twice, with the
flow's parasitics and with those of the layout's own sign-off run
(``CHECK_SIGNOFF_RUN``). On release 1.0's layout of commit c50d05e, with the
parasitics of F1, it failed at ``clkbuf_3_0_0__00781_/A``, 0.297 ns; on the
layout of commit 7a56bd2 with those of S7 it passed, worst 0.219 ns slow
(``u_pad_spi_sclk/p2c``), 0.172 ns typical and 0.146 ns fast.

Runs
----

F1, commit c50d05e (layouts rebuilt from it in a new build folder, final
DEFs of release 1.0 and the spare base ``511b2b7b`` and ``abcd47ee``):
``signoff run signoff/wmsp.toml --only electrical`` and the same for the
spare base, each with its own ``--out``. Both passed; their parasitics gave
the slews above.

S7, commit 7a56bd2: ``make signoff-run`` on release 1.0's layout with the
repeater and the new fill (final DEF ``a1926bde``). SIGNOFF PASS, 30
passed: setup +0.244 ns, hold +0.063 ns, power 59.94 mW, DRC, LVS and
density clean. ``check-fill-rules`` passed on the GDS of release 1.0, the
grade and the spare base of that commit, and ``check-drc-windows`` found all
12, 9 and 9 windows clean.

R11, commit 7a56bd2: one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone with ``build/`` linked to an empty folder
(``runs/signoff-R11.txt``), 256 minutes, make's exit status 2. Release 1.0 (30 checks), the 125 MHz grade, the
spare base and revision 1.2 (31 checks each) ended SIGNOFF PASS, and revision
1.3 SIGNOFF FAIL with 30 checks passed and its mutation bar alone failed (25
of 30), its final DEF ``110e8c4f`` and its figures those of Q13. Revision
1.1's sign-off was stopped by the kernel's out-of-memory killer after 17
checks had passed (ir the last), because a run of the kit's maximal deck on
the whole of release 1.0's GDS had been started beside the release run; that
run was stopped too, after 1 h 45 min and 7.7 GB, without a result. R11's
project checks on revision 1.1 ran on the parasitics and power that its
stopped sign-off had written, and passed. Every project check passed on the
six layouts, but for window 3 of the spare base's DRC windows, at (657.035,
824.330) um, whose maximal deck run ended with exit status 11 while two
sign-offs shared the machine; the check failed it for want of its report.
Run again on R11's GDS with two threads a deck (commit a76ec93), all nine
windows were clean inside, window 3 with 295 markers at the cut's edge.

============ ========== ============================ ============== ============= ====================== =====================
layout       final DEF  sign-off                     setup, hold    power         clock slew, slow,      insertion, skew
                                                     (ns)                         sign-off's parasitics
============ ========== ============================ ============== ============= ====================== =====================
release 1.0  a1926bde   PASS, 30 checks              +0.244, +0.063 59.94 mW      0.219 ns               2.957 ns, 0.159 ns
revision 1.1 a74e08c7   PASS, 31 checks (R11b)       +0.244, +0.063 59.94 mW      0.219 ns               2.957 ns, 0.159 ns
grade        5ffe3c1d   PASS, 31 checks              +0.230, +0.035 63.15 mW      0.219 ns               2.761 ns, 0.137 ns
spare base   3f8056db   PASS, 31 checks              +0.199, +0.047 62.66 mW      0.219 ns               3.138 ns, 0.215 ns
revision 1.2 ae8b18b3   PASS, 31 checks              +0.199, +0.047 62.67 mW      0.219 ns               3.142 ns, 0.218 ns
revision 1.3 110e8c4f   FAIL, 30 passed, mutants     +0.488, +0.084 21.19 mW      0.219 ns               2.953 ns, 0.240 ns
                        25 of 30
============ ========== ============================ ============== ============= ====================== =====================

The worst clock pin at the slow corner is ``u_pad_spi_sclk/p2c`` on every
layout, the pad cell's own output, with sign-off's parasitics as with the
flow's. ``check-fill-rules`` passed and ``check-drc-windows`` found every
window clean inside on all six layouts (the spare base's after the run
again above).

R11b, commit 7a56bd2, on R11's build: ``make eco-signoff-run
SIGNOFF_FLAGS=--release`` for revision 1.1, beside R11's sign-off of revision
1.2, 32 minutes: SIGNOFF PASS, 31 checks passed (frozen 6 of 6, goals 7 of 7,
record 17 of 17, DRC and LVS clean), setup +0.244 ns, hold +0.063 ns, power
59.94 mW.
