Decap cells and Metal1 spacing
==============================

The finish stage fills the free sites with plain fill cells only, because
the kit's decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) were held to
break the Metal1 spacing rule M1.b next to some neighbours. This trial put
that to the test on the routed layout of the 125 MHz grade. Decap was placed
once after detailed routing, as a filler step would place it, and once
before detailed routing. Both layouts were merged into GDS and checked with
the kit's KLayout DRC deck. Neither shows an M1.b marker, on a clip of the
core or on the whole die.

How the layouts were made
-------------------------

In both cases the free sites were filled with
``filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}``
followed by ``global_connect`` and ``check_placement``. The placer fills
each gap with the widest cell that fits, whatever the order of the list, so
``sg13g2_fill_8`` and ``sg13g2_fill_4`` were left out. With them in the
list, ``sg13g2_fill_8`` took most of the room and only 12,701 decap cells
were placed. A list of the two decap cells alone stops with an error at
the first gap narrower than ``sg13g2_decap_4`` (here one of three sites,
1.44 um), which you will meet if you place decap before routing and plain
fill after it. The narrow gaps therefore took ``sg13g2_fill_2`` and
``sg13g2_fill_1`` in the same call, and the plain fill placed after routing
found no room left.

* After routing. The detail-routed database of the grade was filled and
  written as DEF.
* Before routing. The globally routed database was filled, then routed with
  ``detailed_route`` at 4 threads with the route stage's own options
  (Metal2 to Metal5, vias in pins on Metal1). The route ended with no
  violations. Its antenna repair added 14 diodes, which took the room of a
  few spacer cells.

Each DEF was merged with the cell layouts as the flow's GDS step does,
without the seal ring and the density fill. A window of 300 x 300 um
(x 1750 to 2050 um, y 1950 to 2250 um) was clipped from each GDS with
KLayout's Python. It was chosen for its mix of decap and logic cells and
holds no SRAM or pad. The kit's ``run_drc.py`` then ran on each clip with
``--table=metal1 --mp=2``, and once more with the main deck and
``--no_density``. The Metal1 table also ran on each whole die.

=============================== ================= ==================
figure                          after routing     before routing
=============================== ================= ==================
``sg13g2_decap_8``              149,266           149,272
``sg13g2_decap_4``              10,885            10,879
decap cells                     160,151           160,151
decap area                      1,974,797 um2     1,974,829 um2
``sg13g2_fill_2``               12,320            12,316
``sg13g2_fill_1``               13,105            13,104
decap_8 and decap_4 in clip     2,626 and 583     2,626 and 583
Metal1 table, clip              48 M1.a           48 M1.a
M1.b in the clip                0                 0
main deck, clip                 1,486             1,486
Metal1 table, whole die         0                 0
=============================== ================= ==================

Before routing, the first fill placed 160,157 decap cells with an area of
1,974,916 um2. The counts in the table are those of the finished layout.

Results
-------

Every marker on the clips lies within 3 um of the clip's border, where
the cut leaves slivers of cell and wire shapes. Those markers were ignored.
The 48 M1.a markers sit on the cut itself, for example::

   M1.a border cell wmsp_clip (1750.000, 2247.525) (1750.045, 2249.034) gap 0.00 um
   M1.a border cell wmsp_clip (1750.000, 2210.080) (1750.110, 2211.196) gap 0.00 um

The main deck gave 1,486 markers on each clip, at the same coordinates in
both, and none of them further than 3 um from the border. The Metal1 table
on the whole die read about 10.1 million Metal1 polygons and passed in both
cases::

   KLayout DRC run for tables 'metal1' completed in 426.5 seconds
   KLayout DRC Check Passed: No DRC violations detected in the layout.

No M1.b line could therefore be traced to a decap instance and its
neighbour. To see that the deck finds such a fault on these clips, a Metal1
box was drawn 0.10 um beside the VSS strip of one ``sg13g2_decap_8`` in a
copy of the first clip. The Metal1 table reported exactly one M1.b marker
there, at (1900.170, 2191.050) to (1900.270, 2191.950).

The margins were measured on the clips as well. The router leaves no Metal1
wire, only the Metal1 pads of its Via1 cuts (12,494 in the window, at the
same places in both cases). Away from the shared rails, no routed pad and no
neighbour cell's Metal1 comes within 0.25 um of a decap cell's Metal1. The
only spacings under 0.25 um that touch decap Metal1 are 586 within single
decap cells. The closest of them is 0.210 um, between the VSS and VDD shapes
of ``sg13g2_decap_4``, against the 0.18 um of M1.b.

Cause
-----

On this layout decap placed after routing is as clean as decap placed
before it. A fault of the kind that the finish stage names needs routed
Metal1 in a site that is free during routing. This route keeps its Via1
pads on or close to the cells' pins, and in the window none comes within
0.25 um of where decap Metal1 lands. The fault was not reproduced, so its cause on other layouts is
not known from this trial. Placing decap before detailed routing remains
the safer order, because the router then sees the decap Metal1.

What was not checked
--------------------

* The main deck ran on the clip only. Outside the window only the Metal1
  table ran, so spacing on other layers next to decap is unchecked there.
* Markers within 3 um of the clip's border were not traced.
* The density rules, the seal ring and the metal fill were left out of the
  GDS, and neither layout went through LVS, antenna checks or sign-off.
* Timing and IR drop with the decap cells in place were not measured.
