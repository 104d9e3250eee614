"""Write a small layout whose fill breaks the filler space rule

Usage: python3 tests/cases/checks/fill_close.py OUT.gds

Every filler layer gets one legal tile, so that only the faults below show:
two Metal2 filler squares 0.40 um apart, and two Metal3 filler squares that
meet at a corner. The fill check must fail on M2Fil.b and M3Fil.b.
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_close")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 22)).insert(db.DBox(x0, y0, x1, y1))


# One legal tile on each filler layer
for layer, size in [(1, 4.0), (5, 1.7), (8, 4.2), (10, 4.2), (30, 4.2), (50, 4.2), (67, 4.2), (126, 8.0), (134, 8.0)]:
    box(layer, 0.0, 10.0 * layer, size, 10.0 * layer + size)

# Two Metal2 squares 0.40 um apart
box(10, 20.0, 0.0, 22.0, 2.0)
box(10, 22.4, 0.0, 24.4, 2.0)

# Two Metal3 squares that touch at one corner
box(30, 20.0, 0.0, 22.0, 2.0)
box(30, 22.0, 2.0, 24.0, 4.0)

layout.write(sys.argv[1])
