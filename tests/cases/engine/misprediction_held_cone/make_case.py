#!/usr/bin/env python3
"""Generates run/ of this case: the hand-timed paths in base/ plus 120 inverter paths that pass 0 swapped."""

import math
import os
import shutil

HERE = os.path.dirname(os.path.abspath(__file__))

PATHS = 120
MISSED = 10

# tiny7 INVx1 at the slow corner: delay = a + k * load + 0.1 * slew, slew = 10 + 8 * load
INVERTER = {"L": (10, 4), "R": (14, 5)}
LOAD = 2.0
SCALE = {"ss": 1.0, "ff": 0.5}
PORT_SLEW = {"ss": 20, "ff": 10}
START = {"ss": 101.0, "ff": 12.0}
SETUP = {"ss": 16, "ff": 8}
HOLD = {"ss": 6, "ff": 3}
PERIOD = 200
MASTER = "INVx1_ASAP7_75t_%s"
FLOP = "DFFHQNx1_ASAP7_75t_R"


def timer_error(k, corner, error_ps):
    """Arrival error of the check pass at path k against the pass 0 prediction, in ps."""
    if k <= MISSED:
        return error_ps if corner == "ss" else -error_ps
    if k <= 2 * MISSED:
        return -error_ps if corner == "ss" else error_ps
    return 0.0


def text(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        value = round(value, 4)
        return str(int(value)) if value == int(value) else str(value)
    return str(value)


def append(path, rows):
    with open(path, "a") as out:
        for row in rows:
            out.write("\t".join(text(v) for v in row) + "\n")


def path_timing(k, corner, flavour, error):
    """Timing rows, arcs and endpoint rows of path k from port d<k> through v<k> to r<k>/D."""
    scale = SCALE[corner]
    slew = PORT_SLEW[corner]
    a, gain = INVERTER[flavour]
    wire_in = 1.0 * scale
    delay = scale * (a + gain * LOAD + 0.1 * slew) + error
    wire_out = 2.0 * scale
    out_slew = scale * (10 + 8 * LOAD)

    # arrivals forward, required times backward
    port = START[corner]
    arrival = {"d%d" % k: port, "v%d/A" % k: port + wire_in,
               "v%d/Y" % k: port + wire_in + delay, "r%d/D" % k: port + wire_in + delay + wire_out}
    back = {"r%d/D" % k: 0.0, "v%d/Y" % k: wire_out, "v%d/A" % k: wire_out + delay,
            "d%d" % k: wire_out + delay + wire_in}
    slews = {"d%d" % k: slew, "v%d/A" % k: slew, "v%d/Y" % k: out_slew, "r%d/D" % k: out_slew}
    setup_required = PERIOD - SETUP[corner]
    hold_required = HOLD[corner]
    timing = []
    for pin in ("d%d" % k, "v%d/A" % k, "v%d/Y" % k, "r%d/D" % k):
        timing.append([pin, slews[pin], slews[pin], arrival[pin], arrival[pin],
                       setup_required - back[pin], setup_required - back[pin],
                       arrival[pin], arrival[pin], hold_required - back[pin], hold_required - back[pin]])

    # flop output into an unconstrained port
    qn_delay = scale * (36 + 5 * 1.5 + 0.1 * PORT_SLEW[corner])
    qn_slew = scale * (10 + 8 * 1.5)
    timing.append(["r%d/CLK" % k, PORT_SLEW[corner], PORT_SLEW[corner], 0.0, 0.0, None, None, 0.0, 0.0, None, None])
    timing.append(["r%d/QN" % k, qn_slew, qn_slew, qn_delay, qn_delay, None, None, qn_delay, qn_delay, None, None])
    timing.append(["o%d" % k, qn_slew, qn_slew, qn_delay + scale, qn_delay + scale, None, None,
                   qn_delay + scale, qn_delay + scale, None, None])

    arcs = [["d%d" % k, "v%d/A" % k, "net", "positive", wire_in, wire_in],
            ["v%d/A" % k, "v%d/Y" % k, "cell", "negative", delay, delay],
            ["v%d/Y" % k, "r%d/D" % k, "net", "positive", wire_out, wire_out],
            ["clk", "r%d/CLK" % k, "net", "positive", 0, 0],
            ["r%d/CLK" % k, "r%d/QN" % k, "cell", "non_unate", qn_delay, qn_delay],
            ["r%d/QN" % k, "o%d" % k, "net", "positive", scale, scale]]

    end = arrival["r%d/D" % k]
    endpoints = [["r%d/D" % k, "setup", "clk", setup_required - end, setup_required, end],
                 ["r%d/D" % k, "hold", "clk", end - hold_required, hold_required, end]]
    return timing, arcs, endpoints


def add_paths(folder, flavour, error_ps):
    """Adds the paths to one snapshot folder."""
    paths = range(1, PATHS + 1)
    append(os.path.join(folder, "cells.tsv"),
           [row for k in paths for row in (["v%d" % k, MASTER % flavour, "PLACED", 0, "inverter"],
                                           ["r%d" % k, FLOP, "PLACED", 0, "flop"])])
    pins = []
    nets = []
    for k in paths:
        pins += [["d%d" % k, "-", "d%d" % k, "in", "nd%d" % k],
                 ["o%d" % k, "-", "o%d" % k, "out", "no%d" % k],
                 ["v%d/A" % k, "v%d" % k, "A", "in", "nd%d" % k],
                 ["v%d/Y" % k, "v%d" % k, "Y", "out", "nv%d" % k],
                 ["r%d/CLK" % k, "r%d" % k, "CLK", "in", "clk"],
                 ["r%d/D" % k, "r%d" % k, "D", "in", "nv%d" % k],
                 ["r%d/QN" % k, "r%d" % k, "QN", "out", "no%d" % k]]
        nets += [["nd%d" % k, "d%d" % k, 0, 0, 0.5, 0.5, 1],
                 ["nv%d" % k, "v%d/Y" % k, 0, 0, 1.5, 1.5, 1],
                 ["no%d" % k, "r%d/QN" % k, 0, 0, 1, 1, 1]]
    append(os.path.join(folder, "pins.tsv"), pins)
    grow_clock(os.path.join(folder, "nets.tsv"), 6, PATHS)
    append(os.path.join(folder, "nets.tsv"), nets)

    for corner in ("ss", "ff"):
        scene = os.path.join(folder, "scene_func_" + corner)
        timing = []
        arcs = []
        endpoints = []
        loads = []
        for k in paths:
            path_rows, path_arcs, path_endpoints = path_timing(k, corner, flavour,
                                                               timer_error(k, corner, error_ps))
            timing += path_rows
            arcs += path_arcs
            endpoints += path_endpoints
            loads += [["nd%d" % k, 1, None, 320, None], ["nv%d" % k, 2, 10, 320, None],
                      ["no%d" % k, 1.5, 8, 320, None]]
        append(os.path.join(scene, "timing.tsv"), timing)
        append(os.path.join(scene, "arcs.tsv"), arcs)
        append(os.path.join(scene, "endpoints.tsv"), endpoints)
        grow_clock(os.path.join(scene, "loads.tsv"), 1, 0.5 * PATHS)
        append(os.path.join(scene, "loads.tsv"), loads)


def grow_clock(path, column, amount):
    """Adds the new flops to the clk row of nets.tsv (fanout) or loads.tsv (total_cap)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "clk":
            fields[column] = text(float(fields[column]) + amount)
            lines[index] = "\t".join(fields)
    with open(path, "w") as out:
        out.write("\n".join(lines))


def nearest_rank(values, percentile):
    ordered = sorted(values)
    return ordered[max(1, math.ceil(percentile / 100.0 * len(ordered))) - 1]


def generate(case, base, error_ps, patch=None):
    """Writes case/run from base and the added paths, patch(run) being applied to the copy of base."""
    run = os.path.join(case, "run")
    if os.path.isdir(run):
        shutil.rmtree(run)
    shutil.copytree(base, run)
    if patch:
        patch(run)

    # start, check pass and pass 0 prediction
    add_paths(os.path.join(run, "snap", "0"), "L", 0.0)
    add_paths(os.path.join(run, "snap", "1"), "R", error_ps)
    predicted = {("func_" + corner, row[0], row[1]): row[3]
                 for corner in ("ss", "ff") for k in range(1, PATHS + 1)
                 for row in path_timing(k, corner, "R", 0.0)[2]}

    # pass 0 swapped every added inverter
    pass0 = os.path.join(run, "pass", "0")
    names = ["v%d" % k for k in range(1, PATHS + 1)]
    with open(os.path.join(pass0, "changes.txt"), "a") as out:
        for name in names:
            out.write("swap %s %s %s\n" % (name, MASTER % "L", MASTER % "R"))
    append(os.path.join(pass0, "moves.tsv"),
           [[name, "swap", MASTER % "L", MASTER % "R", 0.45, 6, 0] for name in names])
    append(os.path.join(pass0, "candidates.tsv"),
           [[name, MASTER % "L", "swap", MASTER % "R", "applied", "ok", 0.45] for name in names]
           + [["r%d" % k, FLOP, "-", "-", "-", "no_variant", 0] for k in range(1, PATHS + 1)])
    append(os.path.join(pass0, "predict.tsv"),
           [[scene, pin, check, slack] for (scene, pin, check), slack in sorted(predicted.items())])


def prediction_part(case, check, percentile=99):
    """Nearest-rank percentile of optimistic misses in run/, pooled over scenes and taken per scene."""
    run = os.path.join(case, "run")
    misses = {}
    with open(os.path.join(run, "pass", "0", "predict.tsv")) as handle:
        predicted = {tuple(line.split("\t")[:3]): float(line.split("\t")[3])
                     for line in handle.read().split("\n")[2:] if line}
    for scene in ("func_ss", "func_ff"):
        with open(os.path.join(run, "snap", "1", "scene_" + scene, "endpoints.tsv")) as handle:
            for line in handle.read().split("\n")[2:]:
                if not line:
                    continue
                pin, kind, _, slack = line.split("\t")[:4]
                if kind == check:
                    misses.setdefault(scene, []).append(max(0.0, predicted[(scene, pin, kind)] - float(slack)))
    pooled = nearest_rank(misses["func_ss"] + misses["func_ff"], percentile)
    each = [nearest_rank(values, percentile) for values in misses.values()]
    return pooled, each


if __name__ == "__main__":
    generate(HERE, os.path.join(HERE, "base"), 1.0)

    # the figures the expect file relies on
    for check in ("setup", "hold"):
        pooled, each = prediction_part(HERE, check)
        assert pooled == 1.0 and each == [1.0, 1.0], (check, pooled, each)
