#!/usr/bin/env python3
"""Signal wires on Metal1 and Metal2 near the ECO's gates.

Prints, from the routed DEF of the start layout, one box a line (x1 y1 x2
y2 in DEF units and the net) for every Metal1 or Metal2 segment, via landing
and patch of a signal net within a window. The ECO places its gates off these boxes,
so that their pins are reached without moving another net's wire.

usage: eco_wires.py DEF X1 Y1 X2 Y2
"""
import re
import sys

LAYERS = ("Metal1", "Metal2")
HALF_WIDTH = 150      # half a wire's width with its spacing, in DEF units
VIA_HALF = 250        # half a via landing with its spacing
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def boxes(path, window):
    x1, y1, x2, y2 = window
    found = []
    inside = False
    layer = None
    last = None
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s*(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            if layer not in LAYERS and not layer.startswith("Via"):
                continue
            points = []
            for px, py in POINT.findall(rest):
                x = last[0] if px == "*" else int(px)
                y = last[1] if py == "*" else int(py)
                last = (x, y)
                points.append(last)
            if not points:
                continue
            tail = rest[rest.rfind(")") + 1:].split()
            shapes = []
            if len(points) == 2 and layer in LAYERS:
                (ax, ay), (bx, by) = points
                shapes.append((min(ax, bx) - HALF_WIDTH, min(ay, by) - HALF_WIDTH,
                               max(ax, bx) + HALF_WIDTH, max(ay, by) + HALF_WIDTH))
            if len(points) == 1:
                x, y = points[0]
                if "RECT" in rest:
                    numbers = [int(value) for value in re.findall(r"-?\d+", rest.split("RECT", 1)[1])][:4]
                    if layer in LAYERS and len(numbers) == 4:
                        shapes.append((x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))
                elif tail and re.match(r"Via[12]", tail[0]) and layer in ("Metal1", "Metal2"):
                    shapes.append((x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF))
            for box in shapes:
                if box[2] >= x1 and box[0] <= x2 and box[3] >= y1 and box[1] <= y2:
                    found.append(box + (net,))
    return found


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: eco_wires.py DEF X1 Y1 X2 Y2")
    window = [int(value) for value in sys.argv[2:]]
    for box in boxes(sys.argv[1], window):
        print(*box)


if __name__ == "__main__":
    main()
