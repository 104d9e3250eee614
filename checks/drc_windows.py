"""The kit's full DRC on windows of a finished layout

Usage: python3 checks/drc_windows.py LAYOUT.gds WINDOWS NAME OUT_DIR [WORKERS]

WINDOWS lists places as lines 'name x y' in um; the lines of NAME are taken.
Each place is cut out of the GDS as a square of 30 um, and the kit's DRC
runner checks the cut with its main and its maximal rule decks (density left
out, since a window that small has no density). Sign-off runs the main deck
on the whole layout and leaves the maximal one out on a design of this size,
so these windows are where the maximal deck is seen on the layout.

The cut breaks shapes at its edges, which the decks flag, so only markers
that lie wholly more than 2 um inside the window count. A window with such a
marker fails, and so does one whose run or report is missing.
"""

import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

HALF = 15.0
EDGE = 2.0
DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")


def say(message):
    print(f"drc-windows: {message}", flush=True)


def cut(layout, top, x, y, path):
    box = db.DBox(x - HALF, y - HALF, x + HALF, y + HALF)
    index = layout.clip(top.cell_index(), box)
    window = layout.cell(index)
    window.name = "window"
    options = db.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(path, options)


def markers(run_dir, x, y):
    """Count each rule's markers inside the window's inner square, and outside it."""
    reports = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
    if len(reports) != 1:
        return None
    inner = (x - HALF + EDGE, y - HALF + EDGE, x + HALF - EDGE, y + HALF - EDGE)
    counts = {}
    items = ElementTree.parse(reports[0]).getroot().find("items")
    for item in items.findall("item") if items is not None else []:
        rule = item.find("category").text.strip("'")
        text = " ".join(value.text or "" for value in item.find("values").findall("value"))
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[-1])]
        xs, ys = numbers[0::2], numbers[1::2]
        inside = bool(xs) and all(inner[0] <= px <= inner[2] for px in xs) and all(inner[1] <= py <= inner[3] for py in ys)
        counts.setdefault(rule, [0, 0])[0 if inside else 1] += 1
    return counts


def check(task):
    label, gds, run_dir, x, y = task
    log = os.path.join(run_dir + ".log")
    # The runner gives each deck as many threads as the machine has cores
    # unless told; two a window keep four windows on eight cores
    command = [sys.executable, os.path.join(DECKS, "run_drc.py"), f"--path={gds}", "--topcell=window",
               f"--run_dir={run_dir}", "--no_density", "--density_thr=2"]
    with open(log, "w") as out:
        subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    maximal = glob.glob(os.path.join(run_dir, "*_sg13g2_maximal.log"))
    counts = markers(run_dir, x, y)
    return label, x, y, counts, bool(maximal)


def main():
    if len(sys.argv) not in (5, 6):
        say("FAIL, usage: drc_windows.py LAYOUT.gds WINDOWS NAME OUT_DIR [WORKERS]")
        return 1
    source, listing, name, out_dir = sys.argv[1:5]
    workers = int(sys.argv[5]) if len(sys.argv) == 6 else 4
    places = []
    with open(listing) as windows:
        for line in windows:
            fields = line.split("#", 1)[0].split()
            if len(fields) == 3 and fields[0] == name:
                places.append((float(fields[1]), float(fields[2])))
    if not places:
        say(f"FAIL, no window of {name} in {listing}")
        return 1
    os.makedirs(out_dir, exist_ok=True)
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    tasks = []
    for number, (x, y) in enumerate(places):
        gds = os.path.join(out_dir, f"window_{number}.gds")
        cut(layout, top, x, y, gds)
        tasks.append((f"window {number}", gds, os.path.join(out_dir, f"window_{number}"), x, y))
    say(f"{source}: {len(tasks)} windows of {2 * HALF:g} um, main and maximal decks, {workers} at a time")

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for label, x, y, counts, maximal in pool.map(check, tasks):
            if counts is None or not maximal:
                say(f"  {label} at ({x:.3f}, {y:.3f}): FAIL, the decks' run or report is missing")
                failed += 1
                continue
            inside = {rule: pair[0] for rule, pair in counts.items() if pair[0]}
            edge = sum(pair[1] for pair in counts.values())
            if inside:
                failed += 1
                rules = ", ".join(f"{rule} {count}" for rule, count in sorted(inside.items()))
                say(f"  {label} at ({x:.3f}, {y:.3f}): FAIL, {rules} ({edge} markers at the cut's edge left out)")
            else:
                say(f"  {label} at ({x:.3f}, {y:.3f}): clean inside ({edge} markers at the cut's edge left out)")
    if failed:
        say(f"FAIL, {failed} of {len(tasks)} windows")
        return 1
    say(f"PASS, {len(tasks)} windows clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
