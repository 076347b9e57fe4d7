#!/usr/bin/env python3
"""Writes run/ of settle_margin_noise_reroute, settle_margin_noise_in_place and settle_probe_missing."""

import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.dirname(HERE)
sys.path.insert(0, CASES)

from chains import (Chain, Net, SETTINGS, apply_moves, rerouted, slacks, solve_arrival,  # noqa: E402
                    with_resistance, write_run)

MASTERS = [["INVx1_ASAP7_75t_L", "tiny7_L", 0.162, 0.27, "f9c68cbcddd3"],
           ["INVx1_ASAP7_75t_R", "tiny7_R", 0.162, 0.27, "f9c68cbcddd3"],
           ["INVx2_ASAP7_75t_L", "tiny7_L", 0.216, 0.27, "8835be67a061"],
           ["INVx2_ASAP7_75t_R", "tiny7_R", 0.216, 0.27, "8835be67a061"],
           ["BUFx2_ASAP7_75t_L", "tiny7_L", 0.27, 0.27, "40ad63efc6e9"],
           ["DFFHQNx1_ASAP7_75t_L", "tiny7_L", 1.08, 0.27, "80caca94b2d9"]]
PROBE = [["setup", 4, 180], ["hold", 2, 180]]
ANTENNA = "rules\nnone\n"

MOVES = {"u1": "INVx2_R", "u2": "INVx1_R", "b1": None,
         "b2": None,
         "u5": "INVx1_R", "u6": "INVx2_R", "b3": None}

# merged nets after reroute 0, (wire cap, wire delay); p1 differs between the two cases
WIRES_F1_F3 = {"n3": (5.5, 4.0), "m2": (3.5, 22.0)}
WIRE_P1_FAILING = (5.5, 22.0)
WIRE_P1_MET = (1.5, 2.0)


def start_chains():
    f1 = Chain("f1", "in1", Net("a1", 0.5, 1.0),
               [("u1", "INVx2_L", Net("n1", 7.5, 2.0)), ("u2", "INVx1_L", Net("n2", 0.5, 1.0)),
                ("u3", "INVx1_R", Net("n3", 0.5, 0.5)), ("b1", "BUFx2_L", Net("n4", 1.0, 1.0))])
    f2 = Chain("f2", "in2", Net("p0", 0.5, 1.0),
               [("c2", "BUFx2_L", Net("p1", 0.5, 0.5)), ("b2", "BUFx2_L", Net("p2", 1.0, 1.0))],
               kinds={"c2": "port_buffer"})
    f3 = Chain("f3", "in3", Net("m0", 0.5, 1.0),
               [("u5", "INVx1_L", Net("m1", 2.0, 1.0)), ("u6", "INVx2_L", Net("m2", 0.5, 0.5)),
                ("b3", "BUFx2_L", Net("m3", 1.0, 1.0))])
    return [with_resistance(chain) for chain in (f1, f2, f3)]


def settle_chains(start, wire_p1):
    wires = dict(WIRES_F1_F3, p1=wire_p1)
    return [rerouted(apply_moves(chain, MOVES), wires) for chain in start]


def build(case, wire_p1, probe, max_reroutes=2):
    start = start_chains()

    # port arrivals from the failing reroute's figures, the same SDC in every case
    targets = {"f1": -6.0, "f2": -7.0, "f3": -6.0}
    reference = settle_chains(start_chains(), WIRE_P1_FAILING)
    for chain, settled in zip(start, reference):
        chain.arrival = chain.arrival_min = solve_arrival(settled, targets[chain.flop])
    settle = settle_chains(start, wire_p1)

    run = os.path.join(CASES, case, "run")
    if os.path.isdir(run):
        shutil.rmtree(run)
    write_run(run, start, MOVES, settle, MASTERS, SETTINGS % max_reroutes, probe, ANTENNA,
              ["n3", "p1", "m2"], reasons={"c2": "port_buffer"})
    return slacks(start), slacks(settle), {chain.flop: chain.arrival for chain in start}


start, failing, arrivals = build("settle_margin_noise_reroute", WIRE_P1_FAILING, PROBE)
_, met, _ = build("settle_margin_noise_in_place", WIRE_P1_MET, PROBE)
build("settle_probe_missing", WIRE_P1_FAILING, None)

# the figures the expect files rely on
assert arrivals == {"f1": 83.0, "f2": 128.0, "f3": 113.6}, arrivals
for key, value in ((("func_ss", "f1/D", "setup"), 6.7), (("func_ss", "f2/D", "setup"), 5.7),
                   (("func_ss", "f3/D", "setup"), 6.1)):
    assert abs(start[key] - value) < 1e-9, (key, start[key])
for key, value in ((("func_ss", "f1/D", "setup"), -6.0), (("func_ss", "f2/D", "setup"), -7.0),
                   (("func_ss", "f3/D", "setup"), -6.0)):
    assert abs(failing[key] - value) < 1e-9, (key, failing[key])
assert abs(met[("func_ss", "f2/D", "setup")] - 29.0) < 1e-9, met[("func_ss", "f2/D", "setup")]
for table in (failing, met):
    others = [slack for (scene, pin, check), slack in table.items()
              if not (scene == "func_ss" and check == "setup" and pin in ("f1/D", "f2/D", "f3/D"))]
    assert min(others) > 14, min(others)
