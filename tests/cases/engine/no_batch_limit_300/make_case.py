#!/usr/bin/env python3
"""Generates run/ of this case: 300 independent inverter paths, all with slack for a Vt swap."""

import os
import shutil

PATHS = 300
HERE = os.path.dirname(os.path.abspath(__file__))
RUN = os.path.join(HERE, "run")
SOURCE = os.path.join(HERE, "..", "vt_swap_accept_refuse", "run")

# One hand-timed path: input port, INVx1 LVT at 2 fF, DFFHQNx1 RVT.
# Setup slack 60 ps at the slow corner, hold slack 20 ps at the fast corner.
TIMING = {
    "ss": {
        "in": (20, 101, 161, 101, -17),
        "u/A": (20, 102, 162, 102, -16),
        "u/Y": (26, 122, 182, 122, 4),
        "f/CLK": (20, 0, None, 0, None),
        "f/D": (26, 124, 184, 124, 6),
        "f/QN": (22, 45.5, 199, 45.5, -1),
        "q": (22, 46.5, 200, 46.5, 0),
    },
    "ff": {
        "in": (10, 12, 181, 12, -8),
        "u/A": (10, 12.5, 181.5, 12.5, -7.5),
        "u/Y": (13, 22, 191, 22, 2),
        "f/CLK": (10, 0, None, 0, None),
        "f/D": (13, 23, 192, 23, 3),
        "f/QN": (11, 22.25, 199.5, 22.25, -0.5),
        "q": (11, 22.75, 200, 22.75, 0),
    },
}
ARCS = {
    "ss": [("in", "u/A", "net", "positive", 1), ("clk", "f/CLK", "net", "positive", 0),
           ("u/A", "u/Y", "cell", "negative", 20), ("f/CLK", "f/QN", "cell", "non_unate", 45.5),
           ("u/Y", "f/D", "net", "positive", 2), ("f/QN", "q", "net", "positive", 1)],
    "ff": [("in", "u/A", "net", "positive", 0.5), ("clk", "f/CLK", "net", "positive", 0),
           ("u/A", "u/Y", "cell", "negative", 9.5), ("f/CLK", "f/QN", "cell", "non_unate", 22.25),
           ("u/Y", "f/D", "net", "positive", 1), ("f/QN", "q", "net", "positive", 0.5)],
}
ENDPOINTS = {
    "ss": [("f/D", "setup", 60, 184, 124), ("f/D", "hold", 118, 6, 124),
           ("q", "output_setup", 153.5, 200, 46.5), ("q", "output_hold", 46.5, 0, 46.5)],
    "ff": [("f/D", "setup", 169, 192, 23), ("f/D", "hold", 20, 3, 23),
           ("q", "output_setup", 177.25, 200, 22.75), ("q", "output_hold", 22.75, 0, 22.75)],
}
ROLE = {"ss": "slow", "ff": "fast"}


def name(pin, k):
    if pin == "clk":
        return "clk"
    if pin in ("in", "q"):
        return "%s%d" % (pin, k)
    return "%s%d/%s" % (pin[0], k, pin[2:])


def text(value):
    return "-" if value is None else str(value)


def write(path, columns, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write("# recoup snapshot 1 %s\n" % os.path.basename(path))
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(text(v) for v in row) + "\n")


if os.path.isdir(RUN):
    shutil.rmtree(RUN)
os.makedirs(RUN)

# common run files
for file in ("inputs.tcl", "settings", "libs.tsv", "masters.tsv"):
    shutil.copy(os.path.join(SOURCE, file), RUN)

# netlist
snap = os.path.join(RUN, "snap", "0")
indices = range(1, PATHS + 1)
write(os.path.join(snap, "cells.tsv"), ["instance", "master", "status", "dont_touch", "class"],
      [row for k in indices for row in (("u%d" % k, "INVx1_ASAP7_75t_L", "PLACED", 0, "inverter"),
                                        ("f%d" % k, "DFFHQNx1_ASAP7_75t_R", "PLACED", 0, "flop"))])

pins = [("clk", "-", "clk", "in", "clk")]
for k in indices:
    pins += [("in%d" % k, "-", "in%d" % k, "in", "a%d" % k),
             ("q%d" % k, "-", "q%d" % k, "out", "q%d" % k),
             ("u%d/A" % k, "u%d" % k, "A", "in", "a%d" % k),
             ("u%d/Y" % k, "u%d" % k, "Y", "out", "y%d" % k),
             ("f%d/CLK" % k, "f%d" % k, "CLK", "in", "clk"),
             ("f%d/D" % k, "f%d" % k, "D", "in", "y%d" % k),
             ("f%d/QN" % k, "f%d" % k, "QN", "out", "q%d" % k)]
write(os.path.join(snap, "pins.tsv"), ["pin", "instance", "lib_pin", "direction", "net"], pins)

nets = [("clk", "clk", 0, 1, 30, 30, PATHS)]
for k in indices:
    nets += [("a%d" % k, "in%d" % k, 0, 0, 0.5, 0.5, 1),
             ("y%d" % k, "u%d/Y" % k, 0, 0, 1.5, 1.5, 1),
             ("q%d" % k, "f%d/QN" % k, 0, 0, 1, 1, 1)]
write(os.path.join(snap, "nets.tsv"),
      ["net", "driver", "dont_touch", "clock", "wire_cap_slow", "wire_cap_fast", "fanout"], nets)

# scenes
for corner in ("ss", "ff"):
    scene = os.path.join(snap, "scene_func_" + corner)
    write(os.path.join(scene, "scene.tsv"), ["mode", "corner", "role"], [("func", corner, ROLE[corner])])

    clock = TIMING[corner]["f/CLK"]
    timing = [("clk", clock[0], clock[0], 0, 0, None, None, 0, 0, None, None)]
    for k in indices:
        for pin, (slew, late, required, early, hold_required) in TIMING[corner].items():
            timing.append((name(pin, k), slew, slew, late, late, required, required,
                           early, early, hold_required, hold_required))
    write(os.path.join(scene, "timing.tsv"),
          ["pin", "slew_rise", "slew_fall", "arrival_max_rise", "arrival_max_fall",
           "required_max_rise", "required_max_fall", "arrival_min_rise", "arrival_min_fall",
           "required_min_rise", "required_min_fall"], timing)

    write(os.path.join(scene, "arcs.tsv"), ["from", "to", "kind", "sense", "delay_rise", "delay_fall"],
          [(name(a, k), name(b, k), kind, sense, delay, delay)
           for k in indices for (a, b, kind, sense, delay) in ARCS[corner]])

    loads = [("clk", 30 + 0.5 * PATHS, None, 320, None)]
    for k in indices:
        loads += [("a%d" % k, 1, None, 320, None), ("y%d" % k, 2, 10, 320, None),
                  ("q%d" % k, 1.5, 8, 320, None)]
    write(os.path.join(scene, "loads.tsv"),
          ["net", "total_cap", "max_cap", "driver_max_slew", "max_fanout"], loads)

    write(os.path.join(scene, "endpoints.tsv"), ["pin", "check", "clock", "slack", "required", "arrival"],
          [(name(pin, k), check, "clk", slack, required, arrival)
           for k in indices for (pin, check, slack, required, arrival) in ENDPOINTS[corner]])
    write(os.path.join(scene, "latches.tsv"), ["instance", "d", "q", "borrow", "max_borrow"], [])
    write(os.path.join(scene, "violations.tsv"), ["pin", "kind", "value", "limit"], [])
