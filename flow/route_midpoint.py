"""Half-way point along the routed wire of a net, from its driver to its load

Usage: python3 flow/route_midpoint.py LAYOUT.def LIST OUT

LIST holds lines 'net driver_instance load_instance/pin'. OUT receives
'net x y length' for each, in database units, where x y lies on the wire
half-way along the path from the driver to the load. The route of a clock
trunk net can wind round the SRAMs, so the half-way point of the wire, and not
the point between the two cells, is where a repeater splits its delay and
slew in two.
"""

import heapq
import re
import sys


def read_def(path, wanted_nets, wanted_insts):
    """Return the placed location of each wanted instance and the wiring of each wanted net."""
    locations = {}
    wiring = {}
    section = None
    entry = []
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                entry = [stripped]
            else:
                entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            name = text.split()[1]
            if section == "components" and name in wanted_insts:
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                if place:
                    locations[name] = (int(place.group(1)), int(place.group(2)))
            elif section == "nets" and name in wanted_nets:
                wiring[name] = text
            entry = []
    return locations, wiring


def wire_graph(text):
    """Edges between the points of each routed segment, with their lengths."""
    edges = {}
    routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", text)
    for part in routed[1:]:
        part = part.split(" + ")[0].rstrip(" ;")
        # Drop patches, which carry no wire between points
        part = re.sub(r"RECT \( [^)]* \)", "", part)
        previous = None
        for token in re.finditer(r"(VIRTUAL )?\( (\S+) (\S+)(?: \S+)? \)", part):
            x_text, y_text = token.group(2), token.group(3)
            if previous is None:
                point = (int(x_text), int(y_text))
            else:
                point = (previous[0] if x_text == "*" else int(x_text),
                         previous[1] if y_text == "*" else int(y_text))
                if not token.group(1) and point != previous:
                    length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    edges.setdefault(previous, []).append((point, length))
                    edges.setdefault(point, []).append((previous, length))
            edges.setdefault(point, [])
            previous = point
    return edges


def nearest(edges, location):
    return min(edges, key=lambda point: abs(point[0] - location[0]) + abs(point[1] - location[1]))


def half_way(edges, start, end):
    """The point half-way along the shortest wire path from start to end, and the path's length."""
    distance = {start: 0}
    before = {}
    queue = [(0, start)]
    while queue:
        length, point = heapq.heappop(queue)
        if point == end:
            break
        if length > distance[point]:
            continue
        for other, step in edges[point]:
            if length + step < distance.get(other, float("inf")):
                distance[other] = length + step
                before[other] = point
                heapq.heappush(queue, (length + step, other))
    if end not in distance:
        raise SystemExit("route-midpoint: FAIL, the wire does not join the driver to the load")
    path = [end]
    while path[-1] != start:
        path.append(before[path[-1]])
    path.reverse()
    total = distance[end]
    walked = 0
    for first, second in zip(path, path[1:]):
        step = abs(second[0] - first[0]) + abs(second[1] - first[1])
        if walked + step >= total / 2:
            share = (total / 2 - walked) / step
            return (round(first[0] + share * (second[0] - first[0])),
                    round(first[1] + share * (second[1] - first[1]))), total
        walked += step
    return end, total


def main():
    if len(sys.argv) != 4:
        raise SystemExit("route-midpoint: FAIL, usage: route_midpoint.py LAYOUT.def LIST OUT")
    items = []
    with open(sys.argv[2]) as listing:
        for line in listing:
            if line.strip():
                net, driver, load = line.split()
                items.append((net, driver, load.rsplit("/", 1)[0]))
    locations, wiring = read_def(sys.argv[1], {item[0] for item in items},
                                 {item[1] for item in items} | {item[2] for item in items})
    with open(sys.argv[3], "w") as out:
        for net, driver, load in items:
            if net not in wiring or driver not in locations or load not in locations:
                raise SystemExit(f"route-midpoint: FAIL, {net}, {driver} or {load} is not in {sys.argv[1]}")
            edges = wire_graph(wiring[net])
            if not edges:
                raise SystemExit(f"route-midpoint: FAIL, {net} has no routed wire")
            point, total = half_way(edges, nearest(edges, locations[driver]), nearest(edges, locations[load]))
            out.write(f"{net} {point[0]} {point[1]} {total}\n")
            print(f"route-midpoint: {net} {total / 1000:.1f} um of wire from {driver} to {load}, "
                  f"half-way at ({point[0] / 1000:.3f}, {point[1] / 1000:.3f}) um")


if __name__ == "__main__":
    main()
