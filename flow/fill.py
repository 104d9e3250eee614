"""Density fill"""

import klayout.db as db

# Layer numbers of the kit: drawing, pin and filler datatypes
DRAWING = 0
PIN = 2
FILLER = 22
ACTIV = 1
GATPOLY = 5

# Metal fill: layer, spacing to other metal, and the passes of the fill as
# box width, height and pitch in x and y, in um. Squares go first. On Metal1
# bars of 2 um then fill the 2.44 um left between the rails above the fill
# cells, and small squares what is left, because squares alone left windows of
# 800 um over the sparse upper band at 22 to 24% against the 25% local
# minimum. The other metals take squares and small squares, which also reach
# between the signal wires of the upper band, where squares alone left Metal2
# to Metal5 at 21 to 24%. The spacing to other metal is 0.45 um, just over the
# 0.42 um of rule MFil.c.
SQUARE = (4.2, 4.2, 5.0, 5.0)
BAR = (5.0, 2.0, 5.6, 2.8)
SMALL = (2.0, 2.0, 2.6, 2.6)
METALS = [
    ("Metal1", 8, 0.45, [SQUARE, BAR, SMALL]),
    ("Metal2", 10, 0.45, [SQUARE, SMALL]),
    ("Metal3", 30, 0.45, [SQUARE, SMALL]),
    ("Metal4", 50, 0.45, [SQUARE, SMALL]),
    ("Metal5", 67, 0.45, [SQUARE, SMALL]),
    ("TopMetal1", 126, 3.2, [(8.0, 8.0, 11.2, 11.2)]),
    ("TopMetal2", 134, 3.2, [(8.0, 8.0, 11.2, 11.2)]),
]

# The SRAMs have no Metal5 and block only Metal1 to Metal4, so Metal5 and the
# top metals are filled over them
OVER_MACROS = {"Metal5", "TopMetal1", "TopMetal2"}

# Keep fill this far inside the die edge, clear of the seal ring (36.4 um)
# by more than its 4.9 um spacing rule
EDGE_MARGIN = 45.0

# Keep front-end fill this far from every cell outline, which covers the
# spacing to Activ (0.42), NWell (1.0) and GatPoly or Cont (1.1)
CELL_MARGIN = 1.1


def um(value, layout):
    return int(round(value / layout.dbu))


def fill_cell(layout, name, shapes, pitch_x, pitch_y):
    """A cell with the given boxes (layer, datatype, x0, y0, x1, y1 in um) and its footprint."""
    cell = layout.create_cell(name)
    for number, datatype, x0, y0, x1, y1 in shapes:
        box = db.Box(um(x0, layout), um(y0, layout), um(x1, layout), um(y1, layout))
        cell.shapes(layout.layer(number, datatype)).insert(box)
    return cell, db.Box(0, 0, um(pitch_x, layout), um(pitch_y, layout))


def shifted(shapes, dy):
    return [(number, datatype, x0, y0 + dy, x1, y1 + dy) for number, datatype, x0, y0, x1, y1 in shapes]


def place_fill(layout, top, region, cell, footprint):
    """Fill a region with a cell and move the result into the top cell as plain shapes.

    Tiles repeat at the footprint's size, and each footprint lies inside the
    region. The fill splits a large polygon into parts and lines its tiles up
    in each part alone, so two footprints can meet where parts meet, but they
    never overlap.
    """
    holder = layout.create_cell(cell.name + "_PLACED")
    holder.fill_region(region, cell.cell_index(), footprint,
                       db.Vector(footprint.width(), 0), db.Vector(0, footprint.height()),
                       None, None, db.Vector(), None, db.Box())
    holder.flatten(True)
    for layer_index in layout.layer_indexes():
        top.shapes(layer_index).insert(holder.shapes(layer_index))
    placed = [(layer_index, db.Region(holder.shapes(layer_index))) for layer_index in layout.layer_indexes()]
    holder.delete()
    return placed


def layer_region(layout, top, number, datatypes):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region


def add_fill(layout, top, note):
    die = top.bbox()
    inner = db.Region(die.enlarged(-um(EDGE_MARGIN, layout), -um(EDGE_MARGIN, layout)))

    # Collect cell outlines, and the macros, pads and bond pads that metal
    # fill keeps away from
    outlines = db.Region()
    blocks = db.Region()
    macros = db.Region()
    band = db.Region()
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if cell.name.startswith("VIA"):
            continue
        outlines.insert(inst.bbox())
        if cell.name.startswith("RM_IHPSG13"):
            macros.insert(inst.bbox())
        elif cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner")):
            blocks.insert(inst.bbox())
        if cell.name == "bondpad_70x70":
            blocks.insert(inst.bbox().enlarged(um(5.0, layout), um(5.0, layout)))
            band.insert(inst.bbox())
    note(f"{outlines.count()} cell outlines")

    # Fill Activ and GatPoly outside every cell
    # Both layers need fill and they must stay 1.1 um apart, so every tile
    # holds both. The band of the bond pads takes one Activ square to two
    # GatPoly bars, so that it adds GatPoly where few cells stand, and the
    # rest takes two squares to two bars for the Activ share of the 800 um
    # windows around the core.
    free = (inner - outlines.sized(um(CELL_MARGIN, layout))).merged()
    band_box = band.bbox().enlarged(um(2.0, layout), um(2.0, layout))
    ring = db.Region(band_box) - db.Region(band_box.enlarged(-um(74.0, layout), -um(74.0, layout)))
    outer = free & ring
    rest = free - ring
    bars = [(GATPOLY, FILLER, 0.5, 0.0, 4.5, 1.7), (GATPOLY, FILLER, 0.5, 2.5, 4.5, 4.2)]
    band_tile, band_box = fill_cell(layout, "FILL_FRONT_BAND", [
        (ACTIV, FILLER, 0.5, 0.5, 4.5, 4.5)] + shifted(bars, 5.6), 5.0, 11.1)
    place_fill(layout, top, outer, band_tile, band_box)
    note("Activ and GatPoly fill in the bond pad band")
    core_tile, core_box = fill_cell(layout, "FILL_FRONT", [
        (ACTIV, FILLER, 0.5, 0.5, 4.5, 4.5),
        (ACTIV, FILLER, 0.5, 5.5, 4.5, 9.5)] + shifted(bars, 10.6), 5.0, 16.1)
    place_fill(layout, top, rest, core_tile, core_box)
    note("Activ and GatPoly fill around the core")

    # Fill each metal clear of its own shapes, the pads and, below Metal5,
    # the macros
    # A tile's footprint is the tile with half its pass's spacing on every
    # side, and the footprints of a layer's passes never overlap, so no two
    # tiles stand closer than their two margins together, wherever the fill's
    # parts meet: 0.6 um on Metal1 to Metal5 against the 0.42 um of the filler
    # space rule MnFil.b, and 3.2 um on the top metals against 3.0 um.
    # Shrinking the footprint back to the tile keeps the spacing to the metal,
    # pads and macros.
    for name, number, spacing, passes in METALS:
        metal = layer_region(layout, top, number, (DRAWING, PIN))
        keepout = blocks if name in OVER_MACROS else blocks + macros
        taken = db.Region()
        for width, height, pitch_x, pitch_y in passes:
            margin_x = (pitch_x - width) / 2
            margin_y = (pitch_y - height) / 2
            dx, dy = um(margin_x, layout), um(margin_y, layout)
            free = (inner.sized(dx, dy, 2) - keepout.sized(-dx, -dy, 2)
                    - metal.sized(um(spacing - margin_x, layout), um(spacing - margin_y, layout), 2) - taken).merged()
            cell, box = fill_cell(layout, f"FILL_{name}_{width:g}x{height:g}",
                                  [(number, FILLER, margin_x, margin_y, margin_x + width, margin_y + height)],
                                  pitch_x, pitch_y)
            for layer_index, tiles in place_fill(layout, top, free, cell, box):
                if layout.get_info(layer_index).layer == number:
                    taken += tiles.sized(dx, dy, 2)
            taken.merge()
            note(f"{name} fill with boxes of {width:g} x {height:g} um")

    # Remove the fill cells, whose shapes now stand in the top cell
    for cell in list(layout.each_cell()):
        if cell.name.startswith("FILL_") and cell.cell_index() != top.cell_index():
            cell.delete()
