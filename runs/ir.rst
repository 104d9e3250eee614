IR drop of both modes
=====================

The figures and pictures below come from the layout of sign-off run S3,
which was built from commit 2db838f. They will be taken again on a newer
layout. Both modes are solved statically at the typical corner and 1.2 V,
with each rail fed at the five points of the core ring that face its supply
pads (``[power] sources`` in ``signoff/wmsp.toml``). Each feed point is a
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
functional      59.48 mW    53.42 mW   5.08 mV    3.86 mV    6.35 mV    1.6% at
                                       (0.42%)    (0.32%)    (0.53%)    its power
random-fill     64.64 mW    51.33 mW   3.89 mV    3.96 mV    4.95 mV    2% at 1.25
shift                                  (0.32%)    (0.33%)    (0.41%)    times its
                                                                        power
=============== =========== ========== ========== ========== ========== ==========

The functional workload is the worse mode and sets the grid. It draws more
core power than random-fill shift, whose total is higher only because of the
pads (13.3 mW against 6.1 mW). Its VDD drop of 5.08 mV is 0.53% at 1.25 times
its power, a quarter of the 2% limit. On VSS the shift drop is slightly above
the functional one (3.96 against 3.86 mV). The worst node of each rail lies
near the middle of the die, at (1878, 1403) um on VDD and (1759, 1376) um on
VSS, about 1,200 um from the nearest feed point.

The sign-off report of S3 gave these lines and items::

   PASS  ir           2 of 2 items passed, 622 s
   drop/VDD  0.42342 % (at most 1.6), 5.08 mV at clkbuf_2_1_0__00759_ (1878, 1402.89)
   drop/VSS  0.32167 % (at most 1.6), 3.86 mV at _69738_ (1758.77, 1376.25)
   total     59.48 mW on the run test=workload, mode func, corner typ_1p20V_25C

and the shift check on the same layout::

   ir-shift: VDD fed at 5 points, worst drop 3.89 mV (0.32%), 0.40% at 1.25 times the power
   ir-shift: VSS fed at 5 points, worst drop 3.96 mV (0.33%), 0.41% at 1.25 times the power
   ir-shift: PASS, 0.41% at 1.25 times the shift power (limit 2%)

Voltage maps
------------

``make ir-maps`` draws the drop over Metal1, where the cells take their
current, for each rail and mode (``flow/ir_maps.tcl``). It takes the
functional power of every instance from the sign-off run's power table of
the same layout, and the shift power from ``flow/shift_power.tcl`` with the
activity of the shift check. Each picture has its own colour scale from 0 to
its worst drop. The maps reproduce the figures above to the hundredth of a
millivolt. Run it from the project's root, here on the S3 layout without
rebuilding it::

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

Changes to the shift check
--------------------------

The shift check used to feed each rail at its supply pads, 30 um inside the
inner edge of each pad cell, while sign-off feeds the core ring at the
points listed above. The two modes were therefore not compared on the same
feeds. The check now reads the feed points from the sign-off configuration.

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
resistance, still fails as it should::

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
no sign-off run of its own. The description of the shift check in
``checks/README.rst`` still speaks of feeding at the pads.
