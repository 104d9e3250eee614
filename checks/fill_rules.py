"""Filler rules of a finished layout

Holds every fill shape of a GDS to the kit's rules for filler among itself:
the minimum and maximum width and the minimum space of each filler layer, its
space to TRANS, the space of Activ filler to the edges of PWell:block and the
end cap of GatPoly filler over Activ filler. The kit's main deck, which
sign-off runs, holds fill to the drawn layers; these rules stand in its
maximal deck alone, which sign-off leaves out on a design of this size. The
values are those of the kit's layout rules, sections Activ:filler,
GatPoly:filler, Metal(n):filler and TopMetal(n):filler.

Usage: python3 checks/fill_rules.py LAYOUT.gds [MARKERS.txt]

Prints one line for each rule with its count of markers and the first places,
and ends with 'fill-rules: PASS' or 'fill-rules: FAIL'. A layer with no fill
at all fails, since its rules would then judge nothing.
"""

import sys
import time

import klayout.db as db

FILLER = 22

# Filler layers: name, GDS layer, minimum width, maximum width (None: no
# limit), minimum space, space to TRANS (None: no rule) and the rule names
LAYERS = [
    ("Activ", 1, 1.0, 5.0, 0.42, None, "AFil"),
    ("GatPoly", 5, 0.7, 5.0, 0.80, 1.1, "GFil"),
    ("Metal1", 8, 1.0, None, 0.42, 1.0, "M1Fil"),
    ("Metal2", 10, 1.0, None, 0.42, 1.0, "M2Fil"),
    ("Metal3", 30, 1.0, None, 0.42, 1.0, "M3Fil"),
    ("Metal4", 50, 1.0, None, 0.42, 1.0, "M4Fil"),
    ("Metal5", 67, 1.0, None, 0.42, 1.0, "M5Fil"),
    ("TopMetal1", 126, 5.0, None, 3.0, 4.9, "TM1Fil"),
    ("TopMetal2", 134, 5.0, None, 3.0, 4.9, "TM2Fil"),
]

# Rule letters, which differ between the layer families
RULE_NAMES = {
    "AFil": {"min_width": "a1", "max_width": "a", "space": "b"},
    "GFil": {"min_width": "b", "max_width": "a", "space": "c", "trans": "f"},
    "TM1Fil": {"min_width": "a", "space": "b", "trans": "d"},
    "TM2Fil": {"min_width": "a", "space": "b", "trans": "d"},
}
METAL_NAMES = {"min_width": "a1", "space": "b", "trans": "d"}

TRANS = (26, 0)
PWELL_BLOCK = (46, 21)
ACTIV_PWELL_BLOCK_SPACE = 1.5
GATPOLY_END_CAP = 0.18

started = time.time()


def say(message):
    print(f"fill-rules: {message}", flush=True)


def region_of(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.min_coherence = True
    return region


def places(markers, layout, count=3):
    found = []
    for item in markers.each():
        box = item.bbox()
        found.append(f"({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f})")
        if len(found) >= count:
            break
    return ", ".join(found)


def main():
    if len(sys.argv) not in (2, 3):
        say("FAIL, usage: fill_rules.py LAYOUT.gds [MARKERS.txt]")
        return 1
    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except RuntimeError as error:
        say(f"FAIL, cannot read {sys.argv[1]}: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        say(f"FAIL, {len(tops)} top cells in {sys.argv[1]}")
        return 1
    top = tops[0]
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    trans = region_of(layout, top, *TRANS)
    pwell_block = region_of(layout, top, *PWELL_BLOCK)
    say(f"{sys.argv[1]}, top cell {top.name}; TRANS {trans.count()} shapes, PWell:block {pwell_block.count()} shapes")

    results = []
    empty = []
    fillers = {}
    for name, layer, min_width, max_width, space, trans_space, family in LAYERS:
        names = RULE_NAMES.get(family, METAL_NAMES)
        filler = region_of(layout, top, layer, FILLER)
        fillers[name] = filler
        if filler.is_empty():
            empty.append(name)
            continue
        say(f"{name}:filler, {filler.count()} shapes")
        results.append((f"{family}.{names['min_width']}", f"{name}:filler width below {min_width:g} um",
                        filler.width_check(um(min_width))))
        if max_width is not None:
            wide = filler.sized(-um(max_width / 2)).sized(um(max_width / 2))
            results.append((f"{family}.{names['max_width']}", f"{name}:filler width above {max_width:g} um", wide))
        results.append((f"{family}.{names['space']}", f"{name}:filler space below {space:g} um",
                        filler.space_check(um(space))))
        if trans_space is not None:
            results.append((f"{family}.{names['trans']}", f"{name}:filler space to TRANS below {trans_space:g} um",
                            filler.separation_check(trans, um(trans_space))))

    # Activ filler against the edges of PWell:block, and GatPoly filler's end
    # cap where it crosses Activ filler
    activ = fillers["Activ"]
    results.append(("AFil.i", f"Activ:filler space to PWell:block edges below {ACTIV_PWELL_BLOCK_SPACE:g} um",
                    (activ - pwell_block).separation_check(pwell_block, um(ACTIV_PWELL_BLOCK_SPACE))))
    results.append(("GFil.j", f"GatPoly:filler end cap over Activ:filler below {GATPOLY_END_CAP:g} um",
                    (activ & fillers["GatPoly"]).enclosed_check(fillers["GatPoly"], um(GATPOLY_END_CAP))))

    failed = 0
    report = open(sys.argv[2], "w") if len(sys.argv) == 3 else None
    for rule, text, markers in results:
        count = markers.count()
        line = f"  {rule:<9} {count:>6}  {text}"
        if count:
            line += f"; at {places(markers, layout)}"
            failed += 1
        say(line)
        if report:
            for item in markers.each():
                box = item.bbox()
                report.write(f"{rule} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
    if report:
        report.close()
    say(f"{len(results)} rules in {time.time() - started:.0f} s")
    if empty:
        say(f"FAIL, no fill on {', '.join(empty)}")
        return 1
    if failed:
        say(f"FAIL, {failed} rules broken")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
