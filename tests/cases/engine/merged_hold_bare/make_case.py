#!/usr/bin/env python3
"""Writes run/ of merged_hold_bare and merged_hold_check_pass."""

import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.dirname(HERE)
sys.path.insert(0, CASES)

from chains import (DELAY, HOLD, INPUTS, LIBS, PORT_SLEW, SCALE, SETTINGS, SLEW_GAIN, START_LINE,  # noqa: E402
                    Chain, Net, apply_moves, full, size_of, slacks, solve_arrival, solve_arrival_min,
                    with_resistance, write, write_snapshot)

MASTERS = [["INVx1_ASAP7_75t_R", "tiny7_R", 0.162, 0.27, "f9c68cbcddd3"],
           ["BUFx2_ASAP7_75t_R", "tiny7_R", 0.27, 0.27, "40ad63efc6e9"],
           ["DFFHQNx1_ASAP7_75t_L", "tiny7_L", 1.08, 0.27, "80caca94b2d9"]]
ANTENNA = "rules\nnone\n"
SETUP_SLACK = 100.0


def chain(flop, buffers, nets):
    """An RVT inverter, then hold buffers placed off the line to the flop. Every net is a 2 fF
    wire of 2 ps at the slow corner."""
    wires = [Net(name, 2.0, 2.0) for name in nets]
    cells = [("u" + flop[1:], "INVx1_R", wires[0])]
    cells += [(buffer, "BUFx2_R", net) for buffer, net in zip(buffers, wires[1:])]
    built = with_resistance(Chain(flop, "in" + flop[1:], Net("a" + flop[1:], 0.5, 1.0), cells))
    built.arrival = solve_arrival(built, SETUP_SLACK)
    return built


def bare_hold(built, merged, corner):
    """Hold slack at D when the merged nets carry no wire on the early side: no wire delay, and
    their driver's early delay at the load of its pins alone."""
    scale = SCALE[corner]
    nets = built.nets()
    slew = PORT_SLEW[corner]
    early = built.arrival_min + scale * nets[0].early
    for index, (_, master, net) in enumerate(built.cells):
        a, k = DELAY[master]
        load = built.total_cap(index + 1)
        pins = built.sink_cap(index + 1)
        early += scale * (a + k * (pins if net.name in merged else load) + 0.1 * slew)
        slew = scale * (10 + SLEW_GAIN[size_of(master)] * load)
        early += 0.0 if net.name in merged else scale * net.early
    return early - scale * HOLD["L"]


def common(run, passes):
    if os.path.isdir(run):
        shutil.rmtree(run)
    os.makedirs(run)
    with open(os.path.join(run, "inputs.tcl"), "w") as out:
        out.write(INPUTS)
    with open(os.path.join(run, "settings"), "w") as out:
        out.write((SETTINGS % 2).replace("max_passes          1", "max_passes          %d" % passes))
    write(os.path.join(run, "libs.tsv"), ["corner", "role", "file"], LIBS)
    write(os.path.join(run, "masters.tsv"), ["master", "library", "width", "height", "footprint"], MASTERS)


def close(value, wanted):
    return abs(value - wanted) < 1e-9


# Pass 0: h1 in front of f1 with 30 ps of hold, h2 in front of f2 with 45 ps
f1 = chain("f1", ["h1"], ["n1", "n2"])
f1.arrival_min = solve_arrival_min(f1, 30.0)
f2 = chain("f2", ["h2"], ["m1", "m2"])
f2.arrival_min = solve_arrival_min(f2, 45.0)
common(os.path.join(HERE, "run"), 1)
write_snapshot(os.path.join(HERE, "run", "snap", "0"), [f1, f2], ANTENNA)

# the joined wires keep both above the 10 ps guard, their bare early side only f2
joined = slacks([apply_moves(c, {"h1": None, "h2": None}) for c in (f1, f2)])
assert close(joined[("func_ff", "f1/D", "hold")], 16.0), joined
assert close(joined[("func_ff", "f2/D", "hold")], 31.0), joined
assert close(bare_hold(apply_moves(f1, {"h1": None}), {"n1"}, "ff"), 4.0)
assert close(bare_hold(apply_moves(f2, {"h2": None}), {"m1"}, "ff"), 19.0)
assert bare_hold(apply_moves(f2, {"h2": None}), {"m1"}, "ss") >= 10.0

# Pass 1: pass 0 removed h3 of u3, h3, u4, h4 in front of f3, and snap/1 is the check pass on
# the joined wires of k1 and k2
wires = {name: Net(name, 2.0, 2.0) for name in ("k1", "k2", "k3", "k4")}
f3 = with_resistance(Chain("f3", "in3", Net("a3", 0.5, 1.0),
                           [("u3", "INVx1_R", wires["k1"]), ("h3", "BUFx2_R", wires["k2"]),
                            ("u4", "INVx1_R", wires["k3"]), ("h4", "BUFx2_R", wires["k4"])]))
f3.arrival = solve_arrival(f3, SETUP_SLACK)
f3.arrival_min = solve_arrival_min(f3, 55.6)
timed = apply_moves(f3, {"h3": None})
run = os.path.join(CASES, "merged_hold_check_pass", "run")
common(run, 3)
write_snapshot(os.path.join(run, "snap", "0"), [f3], ANTENNA)
write_snapshot(os.path.join(run, "snap", "1"), [timed], ANTENNA)
timer = slacks([timed])
assert close(timer[("func_ff", "f3/D", "hold")], 42.0), timer
assert close(bare_hold(timed, {"k1"}, "ff"), 30.0)

# h4 on top: 28 ps on the timer's joined wires, 16 ps with only k3 bare, 4 ps with k1 bare too
joined = slacks([apply_moves(timed, {"h4": None})])
assert close(joined[("func_ff", "f3/D", "hold")], 28.0), joined
def both(bare):
    nets = [Net(name, 4.0, 4.0) for name in ("k1", "k3")]
    return bare_hold(Chain("f3", "in3", f3.port_net, [("u3", "INVx1_R", nets[0]), ("u4", "INVx1_R", nets[1])],
                           f3.arrival, f3.arrival_min), bare, "ff")
assert close(both({"k3"}), 16.0)
assert close(both({"k1", "k3"}), 4.0)

folder = os.path.join(run, "pass", "0")
os.makedirs(folder)
with open(os.path.join(folder, "changes.txt"), "w") as out:
    out.write("# recoup change list 1\n%s\nremove h3 %s\n" % (START_LINE, full("BUFx2_R")))
write(os.path.join(folder, "moves.tsv"),
      ["instance", "kind", "old_master", "new_master", "saved_nw", "slack_used_ps", "pass"],
      [["h3", "remove", full("BUFx2_R"), "-", 0.08, 25.6, 0]])

# pass 0's own prediction: the joined wires on the late side, none on the early side
predicted = dict(timer)
for corner in ("ss", "ff"):
    predicted[("func_" + corner, "f3/D", "hold")] = bare_hold(timed, {"k1"}, corner)
write(os.path.join(folder, "predict.tsv"), ["scene", "pin", "check", "slack"],
      [[scene, pin, check, slack] for (scene, pin, check), slack in sorted(predicted.items())])
