#!/usr/bin/env python3
"""Generates run/ of this case: 200 inverter paths after pass 0, one of them 40 ps off in the timer."""

import math
import os
import shutil

HERE = os.path.dirname(os.path.abspath(__file__))
RUN = os.path.join(HERE, "run")
SOURCE = os.path.join(HERE, "..", "misprediction_held_cone", "run")

PATHS = 200
OUTLIER = 100
CLOSE = 150
NEAR_TOLERANCE = 50
TWO_STAGE = 200

# tiny7 INVx1 at the slow corner: delay = a + k * load + 0.1 * slew, slew = 10 + 8 * load
INVERTER = {"L": (10, 4), "R": (14, 5)}
SCALE = {"ss": 1.0, "ff": 0.5}
PORT_SLEW = {"ss": 20, "ff": 10}
SETUP = {"ss": 16, "ff": 8}
HOLD = {"ss": 6, "ff": 3}
PERIOD = 200
ROLE = {"ss": "slow", "ff": "fast"}
MASTER = "INVx1_ASAP7_75t_%s"
FLOP = "DFFHQNx1_ASAP7_75t_R"

SETTINGS = """\
# first-pass guards
setup_guard_ps      10
hold_guard_ps       10

# agreement with the timer
model_tolerance_ps  3
start_tolerance_ps  1

# owner's SPEF check
spef_tolerance_pct  25
spef_mismatch_pct   1

# noise probe
probe_nets          200
probe_percentile    99

# passes and reroutes
max_passes          3
max_reroutes        2

# sessions
scene_jobs          4
threads             4

# move kinds
remove_buffers      1
resize              1
vt_swap             1
"""


def timer_error(k):
    """Late-arrival error of the timer against pass 0's prediction at the slow corner, in ps."""
    if k == OUTLIER:
        return 40.0
    if k == TWO_STAGE:
        return -2.5
    if k == CLOSE:
        return 1.0
    if k == NEAR_TOLERANCE:
        return 2.0
    return (0.0, 0.25, -0.5, 0.75, -0.25, 0.5)[k % 6]


def stages(k):
    """Inverters of path k from input port to flop, with the wire cap they drive."""
    if k == TWO_STAGE:
        return [("u0", 1.0), ("u%d" % k, 1.5)]
    return [("u%d" % k, 1.5)]


def start_arrival(k, corner):
    if corner == "ff":
        return 12.0
    # slow-corner setup slack 60 ps on a plain path, 20.5 ps on the two-stage one
    return 120.3 if k == TWO_STAGE else 101.0


def path_timing(k, corner, flavour, errors):
    """Timing rows, arcs and endpoint rows of one path, as the timer would report them."""
    scale = SCALE[corner]
    pins = []
    arcs = []

    # arrivals and slews forward
    slew = PORT_SLEW[corner]
    arrival = start_arrival(k, corner)
    pins.append(["in%d" % k, slew, arrival])
    wire = 1.0 * scale
    previous = "in%d" % k
    for name, wire_cap in stages(k):
        arrival += wire
        arcs.append([previous, name + "/A", "net", "positive", wire])
        pins.append([name + "/A", slew, arrival])
        a, gain = INVERTER[flavour.get(name, "L")]
        load = wire_cap + 0.5
        delay = scale * (a + gain * load + 0.1 * slew)
        delay += errors.get(name, 0.0)
        arrival += delay
        slew = scale * (10 + 8 * load)
        arcs.append([name + "/A", name + "/Y", "cell", "negative", round(delay, 4)])
        pins.append([name + "/Y", slew, arrival])
        previous = name + "/Y"
        wire = 2.0 * scale
    arrival += wire
    arcs.append([previous, "f%d/D" % k, "net", "positive", wire])
    pins.append(["f%d/D" % k, slew, arrival])

    # required times backward
    required_max = PERIOD - SETUP[corner]
    required_min = HOLD[corner]
    delays = {arc[1]: arc[4] for arc in arcs}
    timed = []
    for pin, pin_slew, pin_arrival in reversed(pins):
        timed.append([pin, pin_slew, pin_arrival, required_max, required_min])
        required_max -= delays.get(pin, 0.0)
        required_min -= delays.get(pin, 0.0)
    timed.reverse()

    # flop output into an unconstrained port
    qn_delay = scale * (36 + 5 * 1.5 + 0.1 * PORT_SLEW[corner])
    qn_slew = scale * (10 + 8 * 1.5)
    timed.append(["f%d/CLK" % k, PORT_SLEW[corner], 0.0, None, None])
    timed.append(["f%d/QN" % k, qn_slew, qn_delay, None, None])
    timed.append(["q%d" % k, qn_slew, qn_delay + scale, None, None])
    arcs.append(["clk", "f%d/CLK" % k, "net", "positive", 0])
    arcs.append(["f%d/CLK" % k, "f%d/QN" % k, "cell", "non_unate", qn_delay])
    arcs.append(["f%d/QN" % k, "q%d" % k, "net", "positive", scale])

    setup = PERIOD - SETUP[corner] - arrival
    hold = arrival - HOLD[corner]
    endpoints = [["f%d/D" % k, "setup", "clk", setup, PERIOD - SETUP[corner], arrival],
                 ["f%d/D" % k, "hold", "clk", hold, HOLD[corner], arrival]]
    return timed, arcs, endpoints


def text(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        value = round(value, 4)
        return str(int(value)) if value == int(value) else str(value)
    return str(value)


def write(path, columns, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write("# recoup snapshot 1 %s\n" % os.path.basename(path))
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(text(v) for v in row) + "\n")


def write_snapshot(folder, flavour, errors):
    """One snapshot of all paths; returns {(scene, pin, check): slack}."""
    indices = range(1, PATHS + 1)
    cells = []
    for k in indices:
        for name, _ in stages(k):
            cells.append([name, MASTER % flavour.get(name, "L"), "PLACED", 0, "inverter"])
        cells.append(["f%d" % k, FLOP, "PLACED", 0, "flop"])
    write(os.path.join(folder, "cells.tsv"), ["instance", "master", "status", "dont_touch", "class"], cells)

    pins = [["clk", "-", "clk", "in", "clk"]]
    nets = [["clk", "clk", 0, 1, 30, 30, PATHS]]
    for k in indices:
        pins.append(["in%d" % k, "-", "in%d" % k, "in", "a%d" % k])
        pins.append(["q%d" % k, "-", "q%d" % k, "out", "q%d" % k])
        nets.append(["a%d" % k, "in%d" % k, 0, 0, 0.5, 0.5, 1])
        net_in = "a%d" % k
        chain = stages(k)
        for index, (name, wire_cap) in enumerate(chain):
            net_out = "y%d" % k if index == len(chain) - 1 else "m%d" % k
            pins.append([name + "/A", name, "A", "in", net_in])
            pins.append([name + "/Y", name, "Y", "out", net_out])
            nets.append([net_out, name + "/Y", 0, 0, wire_cap, wire_cap, 1])
            net_in = net_out
        pins.append(["f%d/CLK" % k, "f%d" % k, "CLK", "in", "clk"])
        pins.append(["f%d/D" % k, "f%d" % k, "D", "in", "y%d" % k])
        pins.append(["f%d/QN" % k, "f%d" % k, "QN", "out", "q%d" % k])
        nets.append(["q%d" % k, "f%d/QN" % k, 0, 0, 1, 1, 1])
    write(os.path.join(folder, "pins.tsv"), ["pin", "instance", "lib_pin", "direction", "net"], pins)
    write(os.path.join(folder, "nets.tsv"),
          ["net", "driver", "dont_touch", "clock", "wire_cap_slow", "wire_cap_fast", "fanout"], nets)

    slacks = {}
    for corner in ("ss", "ff"):
        scene = os.path.join(folder, "scene_func_" + corner)
        write(os.path.join(scene, "scene.tsv"), ["mode", "corner", "role"], [["func", corner, ROLE[corner]]])

        timing = [["clk", PORT_SLEW[corner], PORT_SLEW[corner], 0, 0, None, None, 0, 0, None, None]]
        arcs = []
        endpoints = []
        loads = [["clk", 30 + 0.5 * PATHS, None, 320, None]]
        for k in indices:
            scaled = {name: error * SCALE[corner] for name, error in errors.get(k, {}).items()}
            timed, path_arcs, path_endpoints = path_timing(k, corner, flavour, scaled)
            for pin, slew, arrival, required_max, required_min in timed:
                timing.append([pin, slew, slew, arrival, arrival, required_max, required_max,
                               arrival, arrival, required_min, required_min])
            arcs += [[a, b, kind, sense, delay, delay] for a, b, kind, sense, delay in path_arcs]
            endpoints += path_endpoints
            for row in path_endpoints:
                slacks[("func_" + corner, row[0], row[1])] = row[3]
            loads.append(["a%d" % k, 1, None, 320, None])
            if len(stages(k)) > 1:
                loads.append(["m%d" % k, 1.5, 10, 320, None])
            loads.append(["y%d" % k, 2, 10, 320, None])
            loads.append(["q%d" % k, 1.5, 8, 320, None])

        write(os.path.join(scene, "timing.tsv"),
              ["pin", "slew_rise", "slew_fall", "arrival_max_rise", "arrival_max_fall",
               "required_max_rise", "required_max_fall", "arrival_min_rise", "arrival_min_fall",
               "required_min_rise", "required_min_fall"], timing)
        write(os.path.join(scene, "arcs.tsv"), ["from", "to", "kind", "sense", "delay_rise", "delay_fall"], arcs)
        write(os.path.join(scene, "loads.tsv"), ["net", "total_cap", "max_cap", "driver_max_slew", "max_fanout"],
              loads)
        write(os.path.join(scene, "endpoints.tsv"), ["pin", "check", "clock", "slack", "required", "arrival"],
              endpoints)
        write(os.path.join(scene, "latches.tsv"), ["instance", "d", "q", "borrow", "max_borrow"], [])
        write(os.path.join(scene, "violations.tsv"), ["pin", "kind", "value", "limit"], [])
    return slacks


def nearest_rank(values, percentile):
    ordered = sorted(values)
    return ordered[max(1, math.ceil(percentile / 100.0 * len(ordered))) - 1]


if os.path.isdir(RUN):
    shutil.rmtree(RUN)
os.makedirs(RUN)

# common run files
for file in ("inputs.tcl", "libs.tsv", "masters.tsv"):
    shutil.copy(os.path.join(SOURCE, file), RUN)
with open(os.path.join(RUN, "settings"), "w") as out:
    out.write(SETTINGS)
write(os.path.join(RUN, "probe", "guards.tsv"), ["check", "noise_ps", "endpoints"],
      [["setup", 10, 180], ["hold", 3, 180]])

# start
start = write_snapshot(os.path.join(RUN, "snap", "0"), {}, {})

# pass 0 swapped every plain inverter and u0, and refused u200 at 20.5 - 5.5 - 6 = 9 ps
swapped = ["u%d" % k for k in range(1, PATHS)] + ["u0"]
flavour = {name: "R" for name in swapped}
os.makedirs(os.path.join(RUN, "pass", "0"))
with open(os.path.join(RUN, "pass", "0", "changes.txt"), "w") as out:
    out.write("# recoup change list 1\n")
    out.write("# start tiny_top 3f9a0c17d25b8e41a6c09f7e2b4d18c5e0a97f3362d1b8c4f5e6a7b8c9d0e1f2\n")
    for name in swapped:
        out.write("swap %s %s %s\n" % (name, MASTER % "L", MASTER % "R"))
write(os.path.join(RUN, "pass", "0", "moves.tsv"),
      ["instance", "kind", "old_master", "new_master", "saved_nw", "slack_used_ps", "pass"],
      [[name, "swap", MASTER % "L", MASTER % "R", 0.45, 5.5 if name == "u0" else 6, 0] for name in swapped])
candidates = [["f%d" % k, FLOP, "-", "-", "-", "no_variant", 0] for k in range(1, PATHS + 1)]
candidates += [[name, MASTER % "L", "swap", MASTER % "R", "applied", "ok", 0.45] for name in swapped]
candidates.append(["u%d" % TWO_STAGE, MASTER % "L", "swap", MASTER % "R", "rejected", "setup", 0.45])
write(os.path.join(RUN, "pass", "0", "candidates.tsv"),
      ["instance", "master", "kind", "target", "action", "reason", "saved_nw"], sorted(candidates))
write(os.path.join(RUN, "pass", "0", "guards.tsv"),
      ["check", "first_pass_ps", "noise_ps", "prediction_ps", "guard_ps"],
      [["setup", 10, None, None, 10], ["hold", 10, None, None, 10]])

# pass 0 prediction, from a scratch snapshot without timer error
scratch = os.path.join(RUN, "predicted")
predicted = write_snapshot(scratch, flavour, {})
shutil.rmtree(scratch)
write(os.path.join(RUN, "pass", "0", "predict.tsv"), ["scene", "pin", "check", "slack"],
      [[scene, pin, check, slack] for (scene, pin, check), slack in sorted(predicted.items())])
# check pass, with the error on the inverter that pass 0 swapped first
errors = {k: {stages(k)[0][0]: timer_error(k)} for k in range(1, PATHS + 1)}
timed = write_snapshot(os.path.join(RUN, "snap", "1"), flavour, errors)

# the figures the expect file relies on
for check, expected in (("setup", 1.0), ("hold", 0.5)):
    misses = {scene: [max(0.0, predicted[key] - timed[key]) for key in timed
                      if key[0] == scene and key[2] == check] for scene in ("func_ss", "func_ff")}
    pooled = nearest_rank(misses["func_ss"] + misses["func_ff"], 99)
    each = max(nearest_rank(values, 99) for values in misses.values())
    assert abs(pooled - expected) < 1e-9 and abs(each - expected) < 1e-9, (check, pooled, each)
beyond = sorted(key for key in timed if predicted[key] - timed[key] > 3)
assert beyond == [("func_ff", "f100/D", "setup"), ("func_ss", "f100/D", "setup")], beyond
assert abs(start[("func_ss", "f200/D", "setup")] - 20.5) < 1e-9
assert abs(predicted[("func_ss", "f200/D", "setup")] - 15.0) < 1e-9
assert abs(timed[("func_ss", "f200/D", "setup")] - 17.5) < 1e-9
assert abs(timed[("func_ss", "f100/D", "setup")] - 14.0) < 1e-9
