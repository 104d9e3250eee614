#!/usr/bin/env python3
# Wire RC for the 125 MHz grade

import os
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Routing on release 1.0's layout (final DEF, 2.98 mm2 of rows)
# Pitch is the spacing of the tracks that the router used, which on Metal4
# is 0.415 um rather than the technology's 0.48 um. Next and second are the
# shares of a layer's wire length that run beside a wire one or two tracks
# away, on each side. Cover is the share of the area under metal, which
# sets the odds of a crossing wire above or below. Metal1 is the cells' own
# metal, and Metal5 and the top metals include the power grid.
PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.415,
         "Metal5": 0.42, "TopMetal1": 2.28, "TopMetal2": 4.0}
NEXT = {"Metal1": 0.35, "Metal2": 0.18, "Metal3": 0.27, "Metal4": 0.19,
        "Metal5": 0.17, "TopMetal1": 0.14, "TopMetal2": 0.14}
SECOND = {"Metal1": 0.35, "Metal2": 0.23, "Metal3": 0.39, "Metal4": 0.38,
          "Metal5": 0.36, "TopMetal1": 0.14, "TopMetal2": 0.14}
COVER = {"Metal1": 0.35, "Metal2": 0.05, "Metal3": 0.08, "Metal4": 0.07,
         "Metal5": 0.19, "TopMetal1": 0.14, "TopMetal2": 0.14}

# Cut resistance in ohm that the sign-off extraction sets
CUTS = [("Cont", 22.0), ("Via1", 20.0), ("Via2", 20.0), ("Via3", 20.0),
        ("Via4", 20.0), ("TopVia1", 4.0), ("TopVia2", 2.2)]

# Capacitance scale of each corner's SPEF; resistance is not scaled
SCALE = {"slow": 1.12, "fast": 0.88}

# Signal wire length per layer on release 1.0, in mm, to weight the
# layer-free estimates
LENGTH = {"Metal2": 752, "Metal3": 1238, "Metal4": 983, "Metal5": 1015}
SIGNAL = ["Metal2", "Metal3", "Metal4", "Metal5"]
CLOCK = ["Metal4", "Metal5"]


def read_rules(path):
    tables = {}
    widths = {}
    key = None
    rows = None
    with open(path) as rules:
        for line in rules:
            words = line.split()
            if not words:
                continue
            if words[0] == "Metal" and len(words) > 3:
                key = (int(words[1]),) + tuple(words[2:])
            elif words[0] == "DIST":
                rows = []
                widths.setdefault(key[0], float(words[-1]))
            elif words[0] == "END" and words[1:2] == ["DIST"]:
                if rows:
                    tables[key] = rows
                rows = None
            elif rows is not None:
                rows.append([float(word) for word in words])
    return tables, widths


def table_for(tables, level, below, above):
    if below and above:
        key = (level, "OVER", str(below), "UNDER", str(above))
    elif above:
        key = (level, "UNDER", str(above))
    else:
        key = (level, "OVER", str(below))
    if key in tables:
        return tables[key]
    if above and (level, "OVER", str(below)) in tables:
        return tables[(level, "OVER", str(below))]
    return tables[(level, "OVER", "0")]


def side_cap(rows, spacing):
    # coupling plus fringe of one side, linear between the table's spacings
    rows = sorted(rows)
    if spacing is None or spacing >= rows[-1][0]:
        return rows[-1][1] + rows[-1][2]
    if spacing <= rows[0][0]:
        return rows[0][1] + rows[0][2]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return (low[1] + low[2]) * (1 - share) + (high[1] + high[2]) * share


def odds(levels):
    # nearest covered layer in the given order, else none (0)
    result = []
    clear = 1.0
    for level in levels:
        cover = COVER[LAYERS[level - 1]]
        result.append((level, clear * cover))
        clear *= 1 - cover
    result.append((0, clear))
    return result


def derive(tables, widths, level):
    name = LAYERS[level - 1]
    width = widths[level]
    near = PITCH[name] - width
    next_near = 2 * PITCH[name] - width
    resistance = tables[(level, "RESOVER", "0")][0][3]
    next_share = NEXT[name]
    second_share = SECOND[name]
    below = odds(range(level - 1, 0, -1))
    above = odds(range(level + 1, len(LAYERS) + 1))
    capacitance = 0.0
    for under_level, p_below in below:
        for over_level, p_above in above:
            rows = table_for(tables, level, under_level, over_level)
            side = (next_share * side_cap(rows, near)
                    + (1 - next_share) * second_share * side_cap(rows, next_near)
                    + (1 - next_share) * (1 - second_share) * side_cap(rows, None))
            capacitance += p_below * p_above * 2 * side
    return resistance, capacitance


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rc_rules.py RULES_FILE")
    path = sys.argv[1]
    tables, widths = read_rules(path)
    values = {}
    for level, name in enumerate(LAYERS, 1):
        values[name] = derive(tables, widths, level)
        print(f"rc_rules: {name} width {widths[level]} um "
              f"R {values[name][0] * 1e3:.4f} ohm/um C {values[name][1] * 1e3:.5f} fF/um",
              file=sys.stderr)
    write_tcl(path, values)


def average(values, layers, column):
    total = sum(LENGTH[name] for name in layers)
    return sum(values[name][column] * LENGTH[name] for name in layers) / total


def kit_path(path):
    # Name the kit root as $PDK_ROOT, so the recorded command holds on any machine
    root = (os.environ.get("PDK_ROOT") or "/opt/pdk").rstrip("/")
    if root and (path == root or path.startswith(root + "/")):
        return "$PDK_ROOT" + path[len(root):]
    return path


def write_tcl(path, values):
    lines = [
        "# Wire RC for the 125 MHz grade",
        "# Generated by flow/rc_rules.py from the sign-off extraction rules; do not edit.",
        f"#   python3 flow/rc_rules.py {kit_path(path)} > flow/grade_rc.tcl",
        "",
        "# Representative wire: minimum width on a track, neighbours and crossing",
        "# wires at the odds of release 1.0's routing; units kohm/um and pF/um,",
        "# vias kohm per cut, capacitance scaled to each corner as its SPEF is",
        "",
        "# Layer values at the typical extraction",
        "set grade_rc_wires {",
    ]
    for name in LAYERS:
        resistance, capacitance = values[name]
        lines.append(f"  {name:<9} {resistance:.5e} {capacitance:.5e}")
    lines += ["}", "set grade_rc_cuts {"]
    for name, ohms in CUTS:
        lines.append(f"  {name:<7} {ohms / 1000:.4e}")
    lines += ["}",
              f"set grade_rc_signal [list {average(values, SIGNAL, 0):.5e} {average(values, SIGNAL, 1):.5e}]",
              f"set grade_rc_clock [list {average(values, CLOCK, 0):.5e} {average(values, CLOCK, 1):.5e}]",
              f"set grade_rc_scale [dict create slow {SCALE['slow']} fast {SCALE['fast']}]",
              ""]
    lines += TCL_BODY.strip("\n").splitlines()
    print("\n".join(lines))


TCL_BODY = r"""
# Set every layer and via for one scene, or for all scenes without one
proc grade_rc_set {corner scene} {
  set scale [dict get $::grade_rc_scale $corner]
  set where {}
  if {$scene ne ""} {
    set where [list -corner $scene]
  }
  foreach {layer resistance capacitance} $::grade_rc_wires {
    set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}] {*}$where
  }
  foreach {via resistance} $::grade_rc_cuts {
    if {$via ne "Cont"} {
      set_layer_rc -via $via -resistance $resistance {*}$where
    }
  }
  lassign $::grade_rc_signal resistance capacitance
  set_wire_rc -signal -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}] {*}$where
  lassign $::grade_rc_clock resistance capacitance
  set_wire_rc -clock -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}] {*}$where
}

# Give each scene the values of its corner
# A scene that has no values makes the estimator drop every scene, and a
# scene defined after the first -corner values needs a value for all scenes
# first, so the slow values go to all of them before each gets its own.
proc grade_rc_names {} {
  set names {}
  foreach scene [get_scenes *] {
    # some OpenROAD builds list scenes as objects and others as plain names
    if {[catch {$scene name} name]} {
      set name $scene
    }
    lappend names $name
  }
  return $names
}

proc grade_rc_scenes {} {
  grade_rc_set slow ""
  set names [grade_rc_names]
  foreach name $names {
    if {[string match *fast $name]} {
      grade_rc_set fast $name
    } elseif {[string match *slow $name]} {
      grade_rc_set slow $name
    }
  }
  set ::grade_rc_done $names
}

# Cover scenes defined later, such as the shift mode's, before each estimate
# OpenROAD 26Q2 stops on an assertion at any RC command or estimate once a
# scene is defined after the first RC command, so in that build the file
# must be sourced again after the last define_scene.
proc grade_rc_check {args} {
  if {[grade_rc_names] ne $::grade_rc_done} {
    grade_rc_scenes
  }
}

grade_rc_scenes
trace remove execution estimate_parasitics enter grade_rc_check
trace add execution estimate_parasitics enter grade_rc_check
"""

if __name__ == "__main__":
    main()
