#!/usr/bin/env python3
"""Writes run/ of chain_merge_refused, chain_merge_allowed and chain_merge_check_pass."""

import math
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.dirname(HERE)
sys.path.insert(0, CASES)
from tables import write_table as write  # noqa: E402
PERIOD = 1000.0
INPUT_DELAY = 200.0
LN9 = math.log(9.0)

# Cells at the slow corner as the shared library gives them:
# delay = a + k * load + 0.1 * input_slew, output slew = 10 + m * load.
CELLS = {
    "INVx2_ASAP7_75t_R": dict(a=14, k=2.5, m=4, pin=1.0, sense="negative", kind="inverter"),
    "BUFx4_ASAP7_75t_R": dict(a=24, k=2.5, m=4, pin=1.0, sense="positive", kind="buffer"),
    "DFFHQNx1_ASAP7_75t_R": dict(pin=0.5, setup=16, hold=6, kind="flop"),
}
MASTERS = [("INVx2_ASAP7_75t_R", 0.216, "8835be67a061"), ("BUFx4_ASAP7_75t_R", 0.378, "7d40882ffd6b"),
           ("DFFHQNx1_ASAP7_75t_R", 1.08, "80caca94b2d9")]
CORNERS = {"ss": ("slow", 1.0), "ff": ("fast", 0.5)}

# A chain is an input port, an INVx2 driver and two BUFx4 in a row. Each of its three nets is a
# uniform wire (cap in fF, resistance in kohm at the slow corner) with its pins at the far end,
# and the flops that the net drives. The fast corner halves every time, wire delays included.
CHAINS = {
    "s": dict(nets=[(2, 3.0, 0), (2, 3.0, 2), (2, 3.0, 4)]),
    "c": dict(nets=[(3, 0.3, 0), (3, 0.3, 2), (1, 0.3, 4)]),
    "f": dict(nets=[(1, 0.1, 20), (1, 0.1, 12), (1, 0.1, 12)]),
    "o": dict(nets=[(1, 0.5, 1), (1, 0.5, 1), (1, 0.5, 1)]),
}

# Limits the timer reports for each chain's nets: (max_cap, driver_max_slew, max_fanout)
TIGHT = {"s": (20, 90, None), "c": (10, 320, None), "f": (40, 320, 32), "o": (20, 320, None)}
LOOSE = {"s": (20, 200, None), "c": (14, 320, None), "f": (40, 320, 48), "o": (20, 320, None)}

# The run files other than the snapshots follow vt_swap_accept_refuse, which uses the
# default guards and every move kind.
SOURCE = os.path.join(CASES, "vt_swap_accept_refuse", "run")


class Block:
    """The chains with some buffers removed, timed as the timer would time the joined wires."""

    def __init__(self, removed):
        self.removed = set(removed)
        self.cells = {}   # instance: master
        self.pins = {}    # pin: (instance, lib_pin, direction, net)
        self.nets = {}    # net: dict(driver, loads, segments, chain)
        self.flops = []
        self.pins["clk"] = ("-", "clk", "in", "clk")
        for chain, shape in CHAINS.items():
            self.chain(chain, shape["nets"])
        self.nets["clk"] = dict(driver="clk", loads=[f + "/CLK" for f in self.flops], segments=[],
                                chain=None)

    def chain(self, chain, nets):
        port, driver = "in_" + chain, "d" + chain
        self.pins[port] = ("-", port, "in", port)
        self.cells[driver] = "INVx2_ASAP7_75t_R"
        self.pins[driver + "/A"] = (driver, "A", "in", port)
        self.nets[port] = dict(driver=port, loads=[driver + "/A"], segments=[(0.5, 0.1, [driver + "/A"])],
                               chain=chain)
        source = driver + "/Y"
        net = "n%s0" % chain
        self.pins[source] = (driver, "Y", "out", net)
        self.nets[net] = dict(driver=source, loads=[], segments=[], chain=chain)
        for index, (wire, resistance, flops) in enumerate(nets):
            pins = []
            for k in range(flops):
                flop = "f%s%d_%d" % (chain, index, k)
                self.cells[flop] = "DFFHQNx1_ASAP7_75t_R"
                self.pins[flop + "/CLK"] = (flop, "CLK", "in", "clk")
                self.pins[flop + "/D"] = (flop, "D", "in", net)
                self.pins[flop + "/QN"] = (flop, "QN", "out", "-")
                self.flops.append(flop)
                pins.append(flop + "/D")
            buffer = "b%s%d" % (chain, index + 1)
            if index + 1 < len(nets) and buffer not in self.removed:
                self.cells[buffer] = "BUFx4_ASAP7_75t_R"
                self.pins[buffer + "/A"] = (buffer, "A", "in", net)
                pins.append(buffer + "/A")
            self.nets[net]["segments"].append((wire, resistance, pins))
            self.nets[net]["loads"] += pins
            if index + 1 < len(nets) and buffer not in self.removed:
                net = "n%s%d" % (chain, index + 1)
                self.pins[buffer + "/Y"] = (buffer, "Y", "out", net)
                self.nets[net] = dict(driver=buffer + "/Y", loads=[], segments=[], chain=chain)

    def pin_cap(self, pin):
        instance = self.pins[pin][0]
        return 0.5 if instance == "-" else CELLS[self.cells[instance]]["pin"]

    def total_cap(self, net):
        return sum(wire + sum(self.pin_cap(p) for p in pins) for wire, _, pins in self.nets[net]["segments"])

    def wire_cap(self, net):
        return sum(wire for wire, _, _ in self.nets[net]["segments"])

    def elmore(self, net):
        """Path resistance and Elmore delay at the far end of each segment, in order."""
        segments = self.nets[net]["segments"]
        result = []
        resistance = delay = 0.0
        for i, (wire, r, _) in enumerate(segments):
            beyond = sum(w + sum(self.pin_cap(p) for p in ps) for w, _, ps in segments[i + 1:])
            here = wire / 2 + sum(self.pin_cap(p) for p in segments[i][2])
            resistance += r
            delay += r * (here + beyond)
            result.append((resistance, delay))
        return result

    def time(self, scale):
        arrival, slew, arcs, wires = {"clk": 0.0}, {"clk": 20 * scale}, [], {}
        for pin, (instance, _, direction, net) in self.pins.items():
            if instance == "-" and direction == "in" and pin != "clk":
                arrival[pin] = INPUT_DELAY * scale
                slew[pin] = 20 * scale
        for flop in self.flops:
            arcs.append(("clk", flop + "/CLK", "net", "positive", 0.0, None))
            arrival[flop + "/CLK"] = 0.0
            slew[flop + "/CLK"] = 20 * scale
        pending = [n for n in self.nets if n != "clk"]
        while pending:
            for net in list(pending):
                data = self.nets[net]
                driver = data["driver"]
                instance = self.pins[driver][0]
                if instance != "-":
                    source = instance + "/A"
                    if source not in arrival:
                        continue
                    model = CELLS[self.cells[instance]]
                    load = self.total_cap(net)
                    delay = scale * (model["a"] + model["k"] * load + 0.1 * slew[source])
                    arcs.append((source, driver, "cell", model["sense"], delay, None))
                    arrival[driver] = arrival[source] + delay
                    slew[driver] = scale * (10 + model["m"] * load)
                for (resistance, delay), (_, _, pins) in zip(self.elmore(net), data["segments"]):
                    for pin in pins:
                        arcs.append((driver, pin, "net", "positive", scale * delay, scale * resistance))
                        arrival[pin] = arrival[driver] + scale * delay
                        slew[pin] = math.hypot(slew[driver], LN9 * scale * delay)
                pending.remove(net)
        return arrival, slew, arcs

    def required(self, arcs, scale):
        late, early = {}, {}
        for flop in self.flops:
            late[flop + "/D"] = PERIOD - scale * CELLS["DFFHQNx1_ASAP7_75t_R"]["setup"]
            early[flop + "/D"] = scale * CELLS["DFFHQNx1_ASAP7_75t_R"]["hold"]
        changed = True
        while changed:
            changed = False
            for source, sink, _, _, delay, _ in arcs:
                if sink not in late or source == "clk":
                    continue
                if source not in late or late[sink] - delay < late[source] - 1e-9:
                    late[source] = late[sink] - delay
                    changed = True
                if source not in early or early[sink] - delay > early[source] + 1e-9:
                    early[source] = early[sink] - delay
                    changed = True
        return late, early

    def write_snapshot(self, snap, limits, resistance=True):
        write(os.path.join(snap, "cells.tsv"), ["instance", "master", "status", "dont_touch", "class"],
              [(name, master, "PLACED", 0, CELLS[master]["kind"]) for name, master in self.cells.items()])
        write(os.path.join(snap, "pins.tsv"), ["pin", "instance", "lib_pin", "direction", "net"],
              [(name,) + fields for name, fields in self.pins.items()])
        write(os.path.join(snap, "nets.tsv"),
              ["net", "driver", "dont_touch", "clock", "wire_cap_slow", "wire_cap_fast", "fanout"],
              [(net, data["driver"], 0, 1 if net == "clk" else 0, self.wire_cap(net), self.wire_cap(net),
                len(data["loads"])) for net, data in self.nets.items()])
        scenes = {}
        for corner, (role, scale) in CORNERS.items():
            scene = os.path.join(snap, "scene_func_" + corner)
            arrival, slew, arcs = self.time(scale)
            late, early = self.required(arcs, scale)
            scenes[corner] = (arrival, late, early)
            write(os.path.join(scene, "scene.tsv"), ["mode", "corner", "role"], [("func", corner, role)])
            columns = ["from", "to", "kind", "sense", "delay_rise", "delay_fall", "early_rise", "early_fall"]
            write(os.path.join(scene, "arcs.tsv"), columns + (["resistance"] if resistance else []),
                  [(a, b, kind, sense, delay, delay, delay, delay) + ((ohms,) if resistance else ())
                   for a, b, kind, sense, delay, ohms in arcs])
            timing = []
            for pin in self.pins:
                if self.pins[pin][3] == "-":
                    continue
                required_late = late.get(pin)
                required_early = early.get(pin)
                timing.append((pin, slew[pin], slew[pin], arrival[pin], arrival[pin], required_late,
                               required_late, arrival[pin], arrival[pin], required_early, required_early))
            write(os.path.join(scene, "timing.tsv"),
                  ["pin", "slew_rise", "slew_fall", "arrival_max_rise", "arrival_max_fall",
                   "required_max_rise", "required_max_fall", "arrival_min_rise", "arrival_min_fall",
                   "required_min_rise", "required_min_fall"], timing)
            loads, violations = [], []
            for net, data in self.nets.items():
                max_cap, max_slew, max_fanout = (None, 320, None) if net == "clk" else limits[data["chain"]]
                total = self.total_cap(net)
                loads.append((net, total, max_cap, max_slew, max_fanout))
                for pin in [data["driver"]] + data["loads"]:
                    if slew[pin] > max_slew:
                        violations.append((pin, "slew", slew[pin], max_slew))
                if max_cap is not None and total > max_cap:
                    violations.append((data["driver"], "cap", total, max_cap))
                if max_fanout is not None and len(data["loads"]) > max_fanout:
                    violations.append((data["driver"], "fanout", len(data["loads"]), max_fanout))
            write(os.path.join(scene, "loads.tsv"),
                  ["net", "total_cap", "max_cap", "driver_max_slew", "max_fanout"], loads)
            write(os.path.join(scene, "violations.tsv"), ["pin", "kind", "value", "limit"], violations)
            endpoints = []
            for flop in self.flops:
                pin = flop + "/D"
                endpoints.append((pin, "setup", "clk", late[pin] - arrival[pin], late[pin], arrival[pin]))
                endpoints.append((pin, "hold", "clk", arrival[pin] - early[pin], early[pin], arrival[pin]))
            write(os.path.join(scene, "endpoints.tsv"), ["pin", "check", "clock", "slack", "required", "arrival"],
                  endpoints)
            write(os.path.join(scene, "latches.tsv"), ["instance", "d", "q", "borrow", "max_borrow"], [])
        return scenes


def run_files(run):
    if os.path.isdir(run):
        shutil.rmtree(run)
    os.makedirs(run)
    with open(os.path.join(run, "inputs.tcl"), "w") as out:
        out.write("design tiny_top\nodb start.odb\nnetlist start.v\nmode func func.sdc\n"
                  "corner ss slow lib/tiny7_R_ss.lib\ncorner tt typical lib/tiny7_R_tt.lib\n"
                  "corner ff fast lib/tiny7_R_ff.lib\nrcx ss rules_ss.rules\nrcx ff rules_ff.rules\n")
    write(os.path.join(run, "libs.tsv"), ["corner", "role", "file"],
          [("ss", "slow", "lib/tiny7_R_ss.lib"), ("tt", "typical", "lib/tiny7_R_tt.lib"),
           ("ff", "fast", "lib/tiny7_R_ff.lib")])
    write(os.path.join(run, "masters.tsv"), ["master", "library", "width", "height", "footprint"],
          [(master, "tiny7_R", width, 0.27, footprint) for master, width, footprint in MASTERS])
    shutil.copy(os.path.join(SOURCE, "settings"), run)


# Without the resistance column the engine reads each first wire back as a uniform line, which
# is exact for these wires.
def pass_zero(case, limits, resistance):
    run = os.path.join(CASES, case, "run")
    run_files(run)
    Block([]).write_snapshot(os.path.join(run, "snap", "0"), limits, resistance)


# The check pass: an earlier list removed every buffer, and the timer now sees the joined wires.
def check_pass(case, limits):
    run = os.path.join(CASES, case, "run")
    run_files(run)
    start = Block([])
    start.write_snapshot(os.path.join(run, "snap", "0"), limits)
    removed = sorted(name for name, master in start.cells.items() if master == "BUFx4_ASAP7_75t_R")
    after = Block(removed)
    scenes = after.write_snapshot(os.path.join(run, "snap", "1"), limits)

    folder = os.path.join(run, "pass", "0")
    os.makedirs(folder)
    with open(os.path.join(folder, "changes.txt"), "w") as out:
        out.write("# recoup change list 1\n# start tiny_top -\n")
        for name in removed:
            out.write("remove %s BUFx4_ASAP7_75t_R\n" % name)
    write(os.path.join(folder, "moves.tsv"),
          ["instance", "kind", "old_master", "new_master", "saved_nw", "slack_used_ps", "pass"],
          [(name, "remove", "BUFx4_ASAP7_75t_R", None, 0.16, 0, 0) for name in removed])
    predict = []
    for corner, (arrival, late, early) in scenes.items():
        for flop in after.flops:
            pin = flop + "/D"
            predict.append(("func_" + corner, pin, "setup", late[pin] - arrival[pin]))
            predict.append(("func_" + corner, pin, "hold", arrival[pin] - early[pin]))
    write(os.path.join(folder, "predict.tsv"), ["scene", "pin", "check", "slack"], predict)


pass_zero("chain_merge_refused", TIGHT, True)
pass_zero("chain_merge_allowed", LOOSE, False)
check_pass("chain_merge_check_pass", TIGHT)
