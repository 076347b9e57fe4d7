#!/usr/bin/env python3
"""Writes run/ of the four settle_room_* cases: one snapshot on a library where no two masters share a footprint."""

import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.dirname(HERE)
sys.path.insert(0, CASES)

from chains import (Chain, Net, SETTINGS, apply_moves, rerouted, slacks, solve_arrival,  # noqa: E402
                    solve_arrival_min, with_resistance, write_run)

# every master its own footprint, so a faster or slower flavour is a size, never a swap
MASTERS = [["INVx1_ASAP7_75t_L", "tiny7_L", 0.162, 0.27, "10e4f858ae76"],
           ["INVx1_ASAP7_75t_R", "tiny7_R", 0.189, 0.27, "6b3f5f7f86fc"],
           ["INVx2_ASAP7_75t_L", "tiny7_L", 0.216, 0.27, "f83b85e5af9e"],
           ["INVx2_ASAP7_75t_R", "tiny7_R", 0.243, 0.27, "2e59ee4180d2"],
           ["BUFx2_ASAP7_75t_L", "tiny7_L", 0.27, 0.27, "4d802614504b"],
           ["DFFHQNx1_ASAP7_75t_L", "tiny7_L", 1.08, 0.27, "9fd69db493f6"]]
PROBE = [["setup", 4, 180], ["hold", 2, 180]]
ANTENNA = "net\tpin\tviolations\n"


def buffered(k, driver):
    """Port, one inverter, one buffer the pass removed, flop."""
    return Chain("f%d" % k, "in%d" % k, Net("a%d" % k, 0.5, 1.0),
                 [("u%d" % k, driver, Net("e%d" % k, 0.5, 0.5)), ("b%d" % k, "BUFx2_L", Net("o%d" % k, 1.0, 1.0))])


def chains():
    """Every path with its pass moves, the wires reroute 0 gave its merged or resized nets, and its settle figure."""
    paths = {}
    # f1 fails beyond the noise, f2 is within it, f3 is clear of it
    paths["f1"] = (buffered(1, "INVx1_R"), {"b1": None}, {"e1": (5.5, 16.0)}, ("setup", -7.0))
    paths["f2"] = (buffered(2, "INVx1_R"), {"b2": None}, {"e2": (5.5, 12.0)}, ("setup", -1.5))
    paths["f3"] = (buffered(3, "INVx1_R"), {"b3": None}, {"e3": (3.5, 4.0)}, ("setup", 15.0))

    # hold buffer with a detour; the reroute joins its load to u4 on a short wire
    f4 = Chain("f4", "in4", Net("a4", 0.5, 1.0),
               [("u4", "INVx1_L", Net("e4", 0.5, 0.5)), ("h4", "BUFx2_L", Net("o4", 5.5, 5.0))])
    paths["f4"] = (f4, {"h4": None}, {"e4": (0.5, 0.5)}, ("hold", 1.0))

    # downsized inverter whose pins moved
    f5 = Chain("f5", "in5", Net("a5", 0.5, 1.0),
               [("u50", "INVx1_R", Net("e5", 0.5, 1.0)), ("u5", "INVx2_R", Net("o5", 2.5, 1.0))])
    paths["f5"] = (f5, {"u5": "INVx1_R"}, {"e5": (0.5, 1.0), "o5": (4.5, 3.4)}, ("setup", -2.0))

    # failing at the start by 10 ps, cleared by the removal
    for k in (6, 7, 8):
        paths["f%d" % k] = (buffered(k, "INVx1_R"), {"b%d" % k: None}, {"e%d" % k: (1.5, 2.0)}, ("setup", 12.3))

    for start, moves, wires, (check, slack) in paths.values():
        with_resistance(start)
        settled = rerouted(apply_moves(start, moves), wires)
        if check == "setup":
            start.arrival = start.arrival_min = solve_arrival(settled, slack)
        else:
            start.arrival = solve_arrival(settled, 60.0)
            start.arrival_min = solve_arrival_min(settled, slack)
    return paths


def build(case, flops, max_reroutes):
    paths = chains()
    chosen = [paths[flop] for flop in flops]
    start = [path[0] for path in chosen]
    moves = {}
    wires = {}
    for _, path_moves, path_wires, _ in chosen:
        moves.update(path_moves)
        wires.update(path_wires)
    settle = [rerouted(apply_moves(chain, moves), wires) for chain in start]

    run = os.path.join(CASES, case, "run")
    if os.path.isdir(run):
        shutil.rmtree(run)
    write_run(run, start, moves, settle, MASTERS, SETTINGS % max_reroutes, PROBE, ANTENNA, list(wires))
    return slacks(start), slacks(settle), {chain.flop: (chain.arrival, chain.arrival_min) for chain in start}


MAIN = ["f1", "f2", "f3", "f4", "f6", "f7", "f8"]
start, settled, arrivals = build("settle_room_one_footprint", MAIN, 2)
build("settle_room_after_last_reroute", MAIN, 1)
build("settle_room_not_last", MAIN, 3)
resized_start, resized, resized_arrivals = build("settle_room_resized_cell", ["f1", "f5", "f6", "f7", "f8"], 2)

# the figures the expect files rely on
start.update(resized_start)
settled.update(resized)
arrivals.update(resized_arrivals)
assert arrivals == {"f1": (134.0, 134.0), "f2": (132.5, 132.5), "f3": (134.0, 134.0), "f4": (112.5, -5.25),
                    "f5": (124.8, 124.8), "f6": (148.7, 148.7), "f7": (148.7, 148.7),
                    "f8": (148.7, 148.7)}, arrivals
expected_start = {"f1": 4.7, "f2": 6.2, "f3": 4.7, "f5": 15.0, "f6": -10.0, "f7": -10.0, "f8": -10.0}
expected_settle = {"f1": -7.0, "f2": -1.5, "f3": 15.0, "f5": -2.0, "f6": 12.3, "f7": 12.3, "f8": 12.3}
for flop, value in expected_start.items():
    assert abs(start[("func_ss", flop + "/D", "setup")] - value) < 1e-9, (flop, start[("func_ss", flop + "/D", "setup")])
for flop, value in expected_settle.items():
    assert abs(settled[("func_ss", flop + "/D", "setup")] - value) < 1e-9, flop
assert abs(start[("func_ff", "f4/D", "hold")] - 25.95) < 1e-9, start[("func_ff", "f4/D", "hold")]
assert abs(settled[("func_ff", "f4/D", "hold")] - 1.0) < 1e-9
assert abs(settled[("func_ss", "f4/D", "hold")] - 8.25) < 1e-9, settled[("func_ss", "f4/D", "hold")]
assert abs(settled[("func_ss", "f4/D", "setup")] - 60.0) < 1e-9
near = sorted(key for key, slack in settled.items() if slack < 9 and key[2] != "setup")
assert near == [("func_ff", "f4/D", "hold"), ("func_ss", "f4/D", "hold")], near
