IR drop of both modes
=====================

The figures and pictures below come from the layout of sign-off run S6,
which was built from commit 697bf42. Release run R1 rebuilt that layout
and R3 rebuilt it again with the same figures, and the section on revision
1.1 gives its ECO layout's maps. Both modes are solved statically at the typical corner and 1.2 V,
with each rail fed at the five points of the core ring that face its supply
pads (``[power] sources`` in ``signoff/chip.toml``). Each feed point is a
20 um square on the ring layer given there.

==== ========== ==================== ==== ========== ====================
Rail Layer      Feed point (um)      Rail Layer      Feed point (um)
==== ========== ==================== ==== ========== ====================
VDD  TopMetal2  (406.0, 2614.18)     VSS  TopMetal2  (532.0, 2589.18)
VDD  TopMetal2  (2422.0, 2614.18)    VSS  TopMetal2  (2548.0, 2589.18)
VDD  TopMetal2  (910.0, 353.12)      VSS  TopMetal2  (1036.0, 378.12)
VDD  TopMetal2  (2422.0, 353.12)     VSS  TopMetal2  (2548.0, 378.12)
VDD  TopMetal1  (353.12, 532.0)      VSS  TopMetal1  (378.12, 406.0)
==== ========== ==================== ==== ========== ====================

Release run R11 (commit 7a56bd2) wrote the maps of release 1.0, revision
1.1, the spare base and revision 1.2 again, from their layouts with the
clock trunk repeater (``runs/fill-trunk.rst``), with the same worst drops to
0.01 mV as below; those of the grade and revision 1.3 came out byte for
byte.

The functional figures are the sign-off command's own, from its power and
ir checks on the dense 10 kHz workload simulated on the netlist. The shift
figures are those of ``checks/ir_shift.tcl`` (``make check-ir-shift``),
with every flop output toggling once in two 40 ns scan cycles. The pads'
own current does not pass the core grid and is left out of every drop.

Results
-------

=============== =========== ========== ========== ========== ========== ==========
Mode            Total power Core power VDD drop   VSS drop   Worse rail Limit
                                                             at 1.25 x
=============== =========== ========== ========== ========== ========== ==========
functional      59.91 mW    53.86 mW   4.44 mV    3.37 mV    5.55 mV    1.6% at
                                       (0.37%)    (0.28%)    (0.46%)    its power
random-fill     65.54 mW    52.24 mW   3.75 mV    3.03 mV    4.69 mV    2% at 1.25
shift                                  (0.31%)    (0.25%)    (0.39%)    times its
                                                                        power
=============== =========== ========== ========== ========== ========== ==========

The functional workload is the worse mode on both rails and sets the grid. It
draws more core power than random-fill shift, whose total is higher only
because of the pads (13.3 mW against 6.1 mW). Its VDD drop of 4.44 mV is
0.46% at 1.25 times its power, under a quarter of the 2% limit. On VSS the
functional drop is now also above the shift drop (3.37 against 3.03 mV),
where S3 had the shift drop slightly higher. The worst node of each rail lies
near the middle of the die, at (1866, 1455) um on VDD and (1794, 1437) um on
VSS, about 1,250 um from the nearest feed point.

The sign-off report of S6 gave these lines and items::

   PASS  ir           2 of 2 items passed, 763 s
   drop/VDD  0.36992 % (at most 1.6), 4.44 mV at rebuffer9376 (1866.21, 1455.47)
   drop/VSS  0.28075 % (at most 1.6), 3.37 mV at _46373_ (1794.24, 1436.69)
   total     59.91 mW on the run test=workload, mode func, corner typ_1p20V_25C

and the shift check on the same layout::

   ir-shift: VDD fed at 5 points, worst drop 3.75 mV (0.31%), 0.39% at 1.25 times the power
   ir-shift: VSS fed at 5 points, worst drop 3.03 mV (0.25%), 0.32% at 1.25 times the power
   ir-shift: PASS, 0.39% at 1.25 times the shift power (limit 2%)

Against the S3 layout the functional drop fell by 0.64 mV on VDD and
0.49 mV on VSS, although the core power rose by 0.44 mW. The worst VDD node
moved from a clock buffer to a rebuffer about 50 um further north. The shift
drop fell by 0.14 mV on VDD and by 0.93 mV on VSS. The VSS change already
showed in the shift check of the S4 layout (3.07 mV).

=========================== ============ ============
Figure                      S3 layout    S6 layout
=========================== ============ ============
functional core power       53.42 mW     53.86 mW
functional VDD drop         5.08 mV      4.44 mV
functional VSS drop         3.86 mV      3.37 mV
shift core power            51.33 mW     52.24 mW
shift VDD drop              3.89 mV      3.75 mV
shift VSS drop              3.96 mV      3.03 mV
worst, at 1.25 times power  0.53%        0.46%
=========================== ============ ============

Voltage maps
------------

``make ir-maps`` draws the drop over Metal1, where the cells take their
current, for each rail and mode (``flow/ir_maps.tcl``). It takes the
functional power of every instance from the sign-off run's power table of
the same layout, and the shift power from ``flow/shift_power.tcl`` with the
activity of the shift check. Each picture has its own colour scale from 0 to
its worst drop. ``make signoff`` draws them after the checks and copies them
into ``runs/``, which is how the pictures below were made for S6. The maps
reproduce the figures above to the hundredth of a millivolt::

   ir-maps: func power 53.86 mW in the core
   ir-maps: func VDD worst drop 4.44 mV (0.370% of 1.2 V)
   ir-maps: func VSS worst drop 3.37 mV (0.281% of 1.2 V)
   ir-maps: shift power 52.24 mW in the core
   ir-maps: shift VDD worst drop 3.75 mV (0.313% of 1.2 V)
   ir-maps: shift VSS worst drop 3.03 mV (0.252% of 1.2 V)

To draw them for a layout that you do not want to rebuild, point the maps at
that layout and the flow at another folder::

   make ir-maps FLOW_BUILD=build/ir HANDOFF_LAYOUT=build/flow IR_MAPS_DIR=build/ir/ir_maps

.. list-table::
   :header-rows: 1

   * - Functional, VDD
     - Functional, VSS
   * - .. image:: ir_func_VDD.png
     - .. image:: ir_func_VSS.png
   * - Shift, VDD
     - Shift, VSS
   * - .. image:: ir_shift_VDD.png
     - .. image:: ir_shift_VSS.png

Revision 1.1
------------

The ECO layout of release run R3 (commit b6c690e) gave the same drops as
S6 and R1. Its six added gates raise the workload power by 0.0002 mW
(59.9125 against 59.9123 mW), and sign-off's
ir check read::

   drop/VDD  0.36992 % (at most 1.6), 4.44 mV at rebuffer9376 (1866.21, 1455.47)
   drop/VSS  0.28075 % (at most 1.6), 3.37 mV at _46373_ (1794.24, 1436.69)

The shift check on the same layout read 0.39% at 1.25 times the power,
and ``make signoff`` drew the maps of revision 1.1 with the figures of the
table above::

   ir-maps: func VDD worst drop 4.44 mV (0.370% of 1.2 V)
   ir-maps: shift VDD worst drop 3.75 mV (0.313% of 1.2 V)

.. list-table::
   :header-rows: 1

   * - Functional, VDD
     - Functional, VSS
   * - .. image:: ir_rev11_func_VDD.png
     - .. image:: ir_rev11_func_VSS.png
   * - Shift, VDD
     - Shift, VSS
   * - .. image:: ir_rev11_shift_VDD.png
     - .. image:: ir_rev11_shift_VSS.png

125 MHz grade
-------------

The grade's layout G5 (commit 05a3b26) has its own placement and tree in the
same grid and feed points. At 125 MHz the functional workload takes
63.15 mW by sign-off's power check, 3.24 mW more than the 118 MHz layouts.
Sign-off's ir check read::

   drop/VDD  0.3605 % (at most 1.6), 4.33 mV at u_core.u_calib.queue[132]$_DFFE_PN0P_ (1873.97, 1523.83)
   drop/VSS  0.31933 % (at most 1.6), 3.83 mV at clkbuf_2_1_0__00759_ (1794.96, 1376.31)

The shift check read VDD 3.68 mV and VSS 3.06 mV at its power, 0.38% at
1.25 times it, so the functional workload is again the worse mode.
``make grade-ir-maps`` drew the maps::

   ir-maps: func VDD worst drop 4.33 mV (0.361% of 1.2 V)
   ir-maps: shift VDD worst drop 3.64 mV (0.303% of 1.2 V)

.. list-table::
   :header-rows: 1

   * - Functional, VDD
     - Functional, VSS
   * - .. image:: ir_g125_func_VDD.png
     - .. image:: ir_g125_func_VSS.png
   * - Shift, VDD
     - Shift, VSS
   * - .. image:: ir_g125_shift_VDD.png
     - .. image:: ir_g125_shift_VSS.png

Spare base and revision 1.2
---------------------------

The spare base has its own placement in the same grid and feed points, with
decap cells in the fill. Release run R5 (commit ebab9bf) gave these maps,
and release run R7 (commit e9cd957) wrote them again byte for byte;
sign-off's ir check read 0.40% (VDD 4.86 mV) on the spare base and 0.41% on
revision 1.2 in R7 (as in runs R5b and R5), whose metal-only change leaves
the drops as they were::

   ir-maps: func VDD worst drop 4.86 mV (0.405% of 1.2 V)
   ir-maps: func VSS worst drop 3.34 mV (0.278% of 1.2 V)
   ir-maps: shift VDD worst drop 3.93 mV (0.328% of 1.2 V)
   ir-maps: shift VSS worst drop 2.86 mV (0.238% of 1.2 V)

The shift check read 0.42% at 1.25 times the shift power on both layouts.

.. list-table::
   :header-rows: 1

   * - Spare base, functional VDD
     - Revision 1.2, functional VDD
   * - .. image:: ir_spares_func_VDD.png
     - .. image:: ir_rev12_func_VDD.png
   * - Spare base, shift VDD
     - Revision 1.2, shift VDD
   * - .. image:: ir_spares_shift_VDD.png
     - .. image:: ir_rev12_shift_VDD.png

The VSS maps are ``ir_spares_func_VSS.png``, ``ir_spares_shift_VSS.png``,
``ir_rev12_func_VSS.png`` and ``ir_rev12_shift_VSS.png``.

Revision 1.3
------------

Revision 1.3 is laid out anew in the same grid and feed points, with decap
cells in the fill, and its clock gates cut the functional power to a third.
Sign-off run Q3 (commit cecf3e0) read 0.12% (VDD 1.49 mV) in its ir check,
and ``make rev13-ir-maps`` on the same layout gave::

   ir-maps: func power 14.31 mW in the core
   ir-maps: func VDD worst drop 1.49 mV (0.124% of 1.2 V)
   ir-maps: func VSS worst drop 1.32 mV (0.110% of 1.2 V)
   ir-maps: shift power 45.82 mW in the core
   ir-maps: shift VDD worst drop 3.04 mV (0.253% of 1.2 V)
   ir-maps: shift VSS worst drop 2.83 mV (0.236% of 1.2 V)

Random-fill shift, in which every gate passes its clock, is now the worse
mode on both rails. The shift check read 0.32% at 1.25 times the shift
power. The functional figures rest on sign-off's power table, which
undercounts the reference memories' reads (``runs/power-rev13.rst``).

.. list-table::
   :header-rows: 1

   * - Revision 1.3, functional VDD
     - Revision 1.3, shift VDD
   * - .. image:: ir_rev13_func_VDD.png
     - .. image:: ir_rev13_shift_VDD.png

The VSS maps are ``ir_rev13_func_VSS.png`` and ``ir_rev13_shift_VSS.png``.

Changes to the shift check
--------------------------

These changes were made and measured on the S3 layout. The shift check used
to feed each rail at its supply pads, 30 um inside the inner edge of each
pad cell, while sign-off feeds the core ring at the points listed above. The
two modes were therefore not compared on the same feeds. The check now reads
the feed points from the sign-off configuration.

The first maps, drawn in the same session as the timing views, showed
11.51 mV on VDD for the functional workload where sign-off reported
5.08 mV. A solve with every instance's power set to zero still gave
6.80 mV, so the grid solver adds each cell's own estimate to a power set for
it while timing views are loaded. The maps are now solved without timing
views, from a table of instance power. The shift check needs the views for
its power, and its attempt to leave out the pads by setting their power to
zero had kept the pads' current in the solve (4.21 mV on VDD, which a map
with the pads' power included reproduced exactly). The check now quiets the
pads' pins instead.

============================================ ============ ============
Shift check, S3 layout                       VDD          VSS
============================================ ============ ============
fed at the pads, pads' current kept in       6.60 mV      6.21 mV
fed at the ring points, pads' current kept   4.21 mV      4.24 mV
fed at the ring points, pads quiet           3.89 mV      3.96 mV
at 1.25 times the power, as checked          0.40%        0.41%
============================================ ============ ============

The check's selftest, with TopMetal1 and TopMetal2 at twenty times their
resistance, failed as it should on the S3 layout::

   ir-shift: VDD fed at 5 points, worst drop 33.72 mV (2.81%), 3.51% at 1.25 times the power
   ir-shift: VSS fed at 5 points, worst drop 25.59 mV (2.13%), 2.67% at 1.25 times the power
   ir-shift: FAIL, 3.51% is over 2%

What was not checked
--------------------

Only the static drop was solved. Dynamic drop, the current peaks of the four
shift edges, the bond wires and the package were not analysed, and no
electromigration limit was applied. The shift activity is a random-fill
model, not a set of real test patterns. The functional maps depend on the
sign-off run's power table, so ``make ir-maps`` fails on a layout that has
no sign-off run of its own. ``make signoff`` runs the checks but not their
selftests, so the thin-grid selftest was not run on the S6 layout.
