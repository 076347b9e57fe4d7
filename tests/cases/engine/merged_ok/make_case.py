#!/usr/bin/env python3
"""Writes run/ of every merged_* case."""

import hashlib
import math
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.dirname(HERE)
PERIOD = 1000.0
LN9 = math.log(9.0)

# Cell models at the slow corner, as the shared library and tiny7_big give them:
# delay = a + k * load + 0.1 * input_slew, output slew = 10 + m * load.
# The fast corner halves every time value, the typical one scales it by 0.75.
CELLS = {
    "INVx1_ASAP7_75t_R": dict(library="tiny7_R", a=14, k=5, m=8, pin=0.5, max_cap=10, width=0.162),
    "INVx2_ASAP7_75t_R": dict(library="tiny7_R", a=14, k=2.5, m=4, pin=1.0, max_cap=20, width=0.216),
    "BUFx2_ASAP7_75t_R": dict(library="tiny7_R", a=24, k=5, m=8, pin=0.5, max_cap=8, width=0.27),
    "BUFx4_ASAP7_75t_R": dict(library="tiny7_R", a=24, k=2.5, m=4, pin=1.0, max_cap=16, width=0.378),
    "DFFHQNx1_ASAP7_75t_R": dict(library="tiny7_R", a=36, k=5, m=8, pin=0.5, max_cap=8, width=1.08,
                                 setup=16, hold=6),
    "INVx11_ASAP7_75t_R": dict(library="tiny7_big", a=10, k=0.5, m=1, pin=2.0, max_cap=200, width=0.594,
                               area=0.16, leakage=300, function="!A"),
    "BUFx12f_ASAP7_75t_R": dict(library="tiny7_big", a=20, k=0.5, m=1, pin=2.0, max_cap=200, width=0.702,
                                area=0.19, leakage=600, function="A"),
}
FOOTPRINTS = {
    "INVx1_ASAP7_75t_R": "f9c68cbcddd3",
    "INVx2_ASAP7_75t_R": "8835be67a061",
    "BUFx2_ASAP7_75t_R": "40ad63efc6e9",
    "BUFx4_ASAP7_75t_R": "7d40882ffd6b",
    "DFFHQNx1_ASAP7_75t_R": "80caca94b2d9",
}
# Downsizing is off, so every driver and buffer keeps its limits and only removals are left.
SETTINGS = """setup_guard_ps      10
hold_guard_ps       10
model_tolerance_ps  3
start_tolerance_ps  1
spef_tolerance_pct  25
spef_mismatch_pct   1
probe_nets          2000
probe_percentile    99
max_passes          3
max_reroutes        2
scene_jobs          4
threads             4
remove_buffers      1
resize              0
vt_swap             1
"""
CORNERS = {"ss": ("slow", 1.0), "ff": ("fast", 0.5)}
FLOP = "DFFHQNx1_ASAP7_75t_R"
PORT_LOAD = 0.5

# A shape is an input port, a driver and a chain of buffers. A stage is (buffer master, or None for
# the driver's own net, wire cap in fF, wire resistance in kohm, flops on the net). The resistance
# only sets the wire delays and slews that the timer reports.
GROUP_A = dict(port="in_a", driver=("da", "INVx11_ASAP7_75t_R"), input_delay=200,
               stages=[(None, 6, 0.05, 28), ("BUFx12f_ASAP7_75t_R", 6, 0.05, 29),
                       ("BUFx12f_ASAP7_75t_R", 6, 0.05, 29), ("BUFx12f_ASAP7_75t_R", 6, 0.05, 31)],
               names=["na", "b", "fa"])
GROUP_B = dict(port="in_b", driver=("db", "INVx11_ASAP7_75t_R"), input_delay=200,
               stages=[(None, 2, 0.05, 13), ("BUFx12f_ASAP7_75t_R", 2, 0.05, 8),
                       ("BUFx12f_ASAP7_75t_R", 2, 0.05, 14)],
               names=["nb", "c", "fb"])
SLEW_LONG = dict(port="in_s", driver=("ds", "INVx1_ASAP7_75t_R"), input_delay=50,
                 stages=[(None, 2, 15, 0), ("BUFx2_ASAP7_75t_R", 2, 0.5, 4)],
                 names=["ns", "bs", "fs"])
SLEW_SHORT = dict(port="in_t", driver=("dt", "INVx1_ASAP7_75t_R"), input_delay=50,
                  stages=[(None, 2, 0.5, 0), ("BUFx2_ASAP7_75t_R", 2, 0.5, 4)],
                  names=["nt", "bt", "ft"])
SLEW_LIBERTY = dict(port="in_u", driver=("du", "INVx1_ASAP7_75t_R"), input_delay=50,
                    stages=[(None, 2, 50, 0), ("BUFx2_ASAP7_75t_R", 2, 0.5, 4)],
                    names=["nu", "bu", "fu"], unreported=True)
CAP_SDC = dict(port="in_c1", driver=("dc1", "INVx2_ASAP7_75t_R"), input_delay=50,
               stages=[(None, 3.5, 0.05, 0), ("BUFx4_ASAP7_75t_R", 4.5, 0.05, 8)],
               names=["nc1_", "bc1", "fc1_"])
CAP_BOTH = dict(port="in_c2", driver=("dc2", "INVx1_ASAP7_75t_R"), input_delay=50,
                stages=[(None, 3.5, 0.05, 0), ("BUFx4_ASAP7_75t_R", 4.5, 0.05, 8)],
                names=["nc2_", "bc2", "fc2_"])
CAP_SMALL = dict(port="in_c3", driver=("dc3", "INVx2_ASAP7_75t_R"), input_delay=50,
                 stages=[(None, 1, 0.05, 0), ("BUFx4_ASAP7_75t_R", 2, 0.05, 4)],
                 names=["nc3_", "bc3", "fc3_"])
CAP_LIBERTY = dict(port="in_c4", driver=("dc4", "INVx1_ASAP7_75t_R"), input_delay=50,
                   stages=[(None, 3.5, 0.05, 0), ("BUFx4_ASAP7_75t_R", 4.5, 0.05, 8)],
                   names=["nc4_", "bc4", "fc4_"], unreported=True)

# loads.tsv carries the limits the timer reports, the SDC's or else Liberty's. The nets of an
# unreported shape carry none there, so only the engine's own reading of Liberty can stop a merge.
CASE_SHAPES = {
    "merged_fanout": ([GROUP_A, GROUP_B], dict(max_fanout=32)),
    "merged_slew": ([SLEW_LONG, SLEW_SHORT], dict(max_slew=90)),
    "merged_cap": ([CAP_SDC, CAP_BOTH, CAP_SMALL], dict(max_cap=10)),
    "merged_liberty": ([SLEW_LIBERTY, CAP_LIBERTY], dict()),
    "merged_ok": ([GROUP_A, GROUP_B, SLEW_LONG, CAP_SDC], dict()),
}


def text(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        return "%g" % round(value, 3)
    return str(value)


def write(path, columns, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write("# recoup snapshot 1 %s\n" % os.path.basename(path))
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(text(v) for v in row) + "\n")


class Design:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.nets = {}
        self.ports_in = {}
        self.ports_out = []
        self.flops = []

    def cell(self, name, master, kind):
        self.cells[name] = (master, kind)

    def pin(self, name, instance, lib_pin, direction, net):
        self.pins[name] = (instance, lib_pin, direction, net)

    def net(self, name, driver, wire, resistance, loads, unreported=False):
        self.nets[name] = dict(driver=driver, wire=wire, resistance=resistance, loads=loads,
                               unreported=unreported)

    def flop(self, name, net):
        self.cell(name, FLOP, "flop")
        self.pin(name + "/CLK", name, "CLK", "in", "clk")
        self.pin(name + "/D", name, "D", "in", net)
        self.pin(name + "/QN", name, "QN", "out", "q_" + name)
        self.pin("q_" + name, "-", "q_" + name, "out", "q_" + name)
        self.net("q_" + name, name + "/QN", 1.0, 1.0, ["q_" + name])
        self.ports_out.append("q_" + name)
        self.flops.append(name)
        return name + "/D"

    def shape(self, shape):
        net_prefix, buffer_prefix, flop_prefix = shape["names"]
        driver, master = shape["driver"]
        port = shape["port"]
        self.ports_in[port] = shape["input_delay"]
        self.pin(port, "-", port, "in", port)
        self.cell(driver, master, "inverter")
        self.pin(driver + "/A", driver, "A", "in", port)
        self.pin(driver + "/Y", driver, "Y", "out", net_prefix + "0")
        unreported = shape.get("unreported", False)
        self.net(port, port, 0.5, 1.0, [driver + "/A"], unreported)

        source = driver + "/Y"
        stages = shape["stages"]
        for index, (_, wire, resistance, flops) in enumerate(stages):
            net = "%s%d" % (net_prefix, index)
            loads = [self.flop("%s%d_%d" % (flop_prefix, index, k), net) for k in range(flops)]
            buffer = None
            if index + 1 < len(stages):
                buffer = buffer_prefix if len(stages) == 2 else "%s%d" % (buffer_prefix, index + 1)
                self.cell(buffer, stages[index + 1][0], "buffer")
                self.pin(buffer + "/A", buffer, "A", "in", net)
                self.pin(buffer + "/Y", buffer, "Y", "out", "%s%d" % (net_prefix, index + 1))
                loads.append(buffer + "/A")
            self.net(net, source, wire, resistance, loads, unreported)
            if buffer:
                source = buffer + "/Y"

    def pin_cap(self, pin):
        instance = self.pins[pin][0]
        if instance == "-":
            return PORT_LOAD
        return CELLS[self.cells[instance][0]]["pin"]

    def total_cap(self, net):
        data = self.nets[net]
        return data["wire"] + sum(self.pin_cap(load) for load in data["loads"])

    def time(self, scale):
        """Arrival, slew and the arcs of one corner: lumped load for the cell, Elmore for the wire."""
        arrival = {"clk": 0.0}
        slew = {"clk": 20 * scale}
        arcs = []
        for port, delay in self.ports_in.items():
            arrival[port] = delay * scale
            slew[port] = 20 * scale

        pending = list(self.nets)
        while pending:
            waiting = len(pending)
            for net in list(pending):
                data = self.nets[net]
                driver = data["driver"]
                instance = self.pins[driver][0]
                if instance != "-":
                    master = self.cells[instance][0]
                    model = CELLS[master]
                    source = instance + ("/CLK" if master == FLOP else "/A")
                    if source not in arrival:
                        continue
                    load = self.total_cap(net)
                    delay = scale * (model["a"] + model["k"] * load + 0.1 * slew[source])
                    sense = {"flop": "non_unate", "inverter": "negative", "buffer": "positive"}[
                        self.cells[instance][1]]
                    arcs.append((source, driver, "cell", sense, delay))
                    arrival[driver] = arrival[source] + delay
                    slew[driver] = scale * (10 + model["m"] * load)
                elif driver not in arrival:
                    continue
                pins = sum(self.pin_cap(load) for load in data["loads"])
                wire_delay = scale * data["resistance"] * (data["wire"] / 2 + pins)
                for load in data["loads"]:
                    arcs.append((driver, load, "net", "positive", wire_delay))
                    arrival[load] = arrival[driver] + wire_delay
                    slew[load] = math.hypot(slew[driver], LN9 * wire_delay)
                pending.remove(net)
            if len(pending) == waiting:
                sys.exit("nets without a timed driver: %s" % " ".join(pending))
        return arrival, slew, arcs

    def required(self, arcs, scale):
        late, early = {}, {}
        for flop in self.flops:
            late[flop + "/D"] = PERIOD - scale * CELLS[FLOP]["setup"]
            early[flop + "/D"] = scale * CELLS[FLOP]["hold"]
        for port in self.ports_out:
            late[port] = PERIOD
            early[port] = 0.0
        changed = True
        while changed:
            changed = False
            for source, sink, _, _, delay in arcs:
                if sink not in late or source == "clk" or source.endswith("/CLK"):
                    continue
                candidate_late = late[sink] - delay
                candidate_early = early[sink] - delay
                if source not in late or candidate_late < late[source] - 1e-9:
                    late[source] = candidate_late
                    changed = True
                if source not in early or candidate_early > early[source] + 1e-9:
                    early[source] = candidate_early
                    changed = True
        return late, early


def limits_of(design, net, sdc):
    """Liberty's limits of the net's driver, and those the timer would report with the SDC's."""
    data = design.nets[net]
    instance = design.pins[data["driver"]][0]
    liberty_cap = CELLS[design.cells[instance][0]]["max_cap"] if instance != "-" else None
    liberty = (liberty_cap, 320, None)
    caps = [value for value in (sdc.get("max_cap"), liberty_cap) if value is not None]
    reported = (min(caps) if caps else None, min(sdc.get("max_slew", 320), 320), sdc.get("max_fanout"))
    return liberty, (None, None, None) if data["unreported"] else reported


def liberty(corner, scale, leakage_scale):
    lines = ["/* Strong inverter and buffer for the merged-net cases, %s corner */" % corner,
             "library (tiny7_big_%s) {" % corner,
             "  delay_model : table_lookup;",
             '  time_unit : "1ps";',
             "  capacitive_load_unit (1, ff);",
             '  voltage_unit : "1V";',
             '  current_unit : "1mA";',
             '  pulling_resistance_unit : "1kohm";',
             '  leakage_power_unit : "1pW";',
             "  nom_voltage : %s;" % {"ss": "0.63", "tt": "0.7", "ff": "0.77"}[corner],
             "  nom_temperature : %s;" % {"ss": "100", "tt": "25", "ff": "0"}[corner],
             "  nom_process : 1;",
             "  default_max_transition : 320;",
             "  input_threshold_pct_rise : 50;",
             "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;",
             "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 10;",
             "  slew_lower_threshold_pct_fall : 10;",
             "  slew_upper_threshold_pct_rise : 90;",
             "  slew_upper_threshold_pct_fall : 90;",
             "",
             "  lu_table_template (delay_wide) {",
             "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;",
             '    index_1 ("5, 80");',
             '    index_2 ("1, 100");',
             "  }"]
    for master in ("INVx11_ASAP7_75t_R", "BUFx12f_ASAP7_75t_R"):
        model = CELLS[master]

        def table(values):
            return ['          values ("%s, %s", \\' % (text(values(5, 1)), text(values(5, 100))),
                    '                  "%s, %s");' % (text(values(80, 1)), text(values(80, 100)))]

        delay = table(lambda s, c: float(scale * (model["a"] + model["k"] * c + 0.1 * s)))
        transition = table(lambda s, c: float(scale * (10 + model["m"] * c)))
        sense = "negative_unate" if model["function"] == "!A" else "positive_unate"
        lines += ["", "  cell (%s) {" % master,
                  "    area : %s;" % model["area"],
                  "    cell_leakage_power : %s;" % text(float(model["leakage"] * leakage_scale)),
                  "    pin (A) {", "      direction : input;", "      capacitance : %s;" % model["pin"], "    }",
                  "    pin (Y) {", "      direction : output;", '      function : "%s";' % model["function"],
                  "      max_capacitance : %s;" % model["max_cap"],
                  "      timing () {", '        related_pin : "A";', "        timing_sense : %s;" % sense]
        for group, values in (("cell_rise", delay), ("cell_fall", delay),
                              ("rise_transition", transition), ("fall_transition", transition)):
            lines += ["        %s (delay_wide) {" % group] + values + ["        }"]
        lines += ["      }", "    }", "  }"]
    lines.append("}")
    return "\n".join(lines) + "\n"


def build(case, shapes, sdc):
    run = os.path.join(CASES, case, "run")
    if os.path.isdir(run):
        shutil.rmtree(run)
    os.makedirs(run)

    design = Design()
    for shape in shapes:
        design.shape(shape)
    design.net("clk", "clk", 0.1 * len(design.flops), 0.0, [flop + "/CLK" for flop in design.flops])
    design.pins = dict([("clk", ("-", "clk", "in", "clk"))] + list(design.pins.items()))
    masters = sorted({master for master, _ in design.cells.values()})
    big = any(CELLS[master]["library"] == "tiny7_big" for master in masters)

    # run files
    corner_files = {}
    for corner in ("ss", "tt", "ff"):
        corner_files[corner] = ["lib/tiny7_R_%s.lib" % corner] + (["tiny7_big_%s.lib" % corner] if big else [])
    with open(os.path.join(run, "inputs.tcl"), "w") as out:
        out.write("design tiny_top\nodb start.odb\nnetlist start.v\nmode func func.sdc\n")
        for corner, role in (("ss", "slow"), ("tt", "typical"), ("ff", "fast")):
            out.write("corner %s %s %s\n" % (corner, role, " ".join(corner_files[corner])))
        out.write("rcx ss rules_ss.rules\nrcx ff rules_ff.rules\n")
    write(os.path.join(run, "libs.tsv"), ["corner", "role", "file"],
          [(corner, role, file) for corner, role in (("ss", "slow"), ("tt", "typical"), ("ff", "fast"))
           for file in corner_files[corner]])
    write(os.path.join(run, "masters.tsv"), ["master", "library", "width", "height", "footprint"],
          [(master, CELLS[master]["library"], CELLS[master]["width"], 0.27,
            FOOTPRINTS.get(master) or hashlib.sha256(master.encode()).hexdigest()[:12]) for master in masters])
    if big:
        for corner, scale, leakage_scale in (("ss", 1.0, 0.5), ("tt", 0.75, 1.0), ("ff", 0.5, 4.0)):
            with open(os.path.join(run, "tiny7_big_%s.lib" % corner), "w") as out:
                out.write(liberty(corner, scale, leakage_scale))
    with open(os.path.join(run, "settings"), "w") as out:
        out.write(SETTINGS)

    # netlist
    snap = os.path.join(run, "snap", "0")
    write(os.path.join(snap, "cells.tsv"), ["instance", "master", "status", "dont_touch", "class"],
          [(name, master, "PLACED", 0, kind) for name, (master, kind) in design.cells.items()])
    write(os.path.join(snap, "pins.tsv"), ["pin", "instance", "lib_pin", "direction", "net"],
          [(name,) + fields for name, fields in design.pins.items()])
    nets = [("clk", "clk", 0, 1, design.nets["clk"]["wire"], design.nets["clk"]["wire"],
             len(design.nets["clk"]["loads"]))]
    nets += [(name, data["driver"], 0, 0, float(data["wire"]), float(data["wire"]), len(data["loads"]))
             for name, data in design.nets.items() if name != "clk"]
    write(os.path.join(snap, "nets.tsv"),
          ["net", "driver", "dont_touch", "clock", "wire_cap_slow", "wire_cap_fast", "fanout"], nets)

    # scenes
    for corner, (role, scale) in CORNERS.items():
        scene = os.path.join(snap, "scene_func_" + corner)
        write(os.path.join(scene, "scene.tsv"), ["mode", "corner", "role"], [("func", corner, role)])
        arrival, slew, arcs = design.time(scale)
        late, early = design.required(arcs, scale)
        write(os.path.join(scene, "arcs.tsv"), ["from", "to", "kind", "sense", "delay_rise", "delay_fall"],
              [(source, sink, kind, sense, delay, delay) for source, sink, kind, sense, delay in arcs])

        timing = []
        for pin in design.pins:
            required_late = None if pin == "clk" or pin.endswith("/CLK") else late.get(pin)
            required_early = None if pin == "clk" or pin.endswith("/CLK") else early.get(pin)
            timing.append((pin, slew[pin], slew[pin], arrival[pin], arrival[pin], required_late, required_late,
                           arrival[pin], arrival[pin], required_early, required_early))
        write(os.path.join(scene, "timing.tsv"),
              ["pin", "slew_rise", "slew_fall", "arrival_max_rise", "arrival_max_fall",
               "required_max_rise", "required_max_fall", "arrival_min_rise", "arrival_min_fall",
               "required_min_rise", "required_min_fall"], timing)

        loads = [("clk", design.total_cap("clk"), None, min(sdc.get("max_slew", 320), 320), None)]
        for net in design.nets:
            if net == "clk":
                continue
            liberty_limits, reported = limits_of(design, net, sdc)
            total = design.total_cap(net)
            loads.append((net, total) + reported)

            # the start must be clean against every limit
            data = design.nets[net]
            worst_slew = max(slew[pin] for pin in [data["driver"]] + data["loads"])
            for max_cap, max_slew, max_fanout in (liberty_limits, reported):
                if ((max_cap is not None and total > max_cap)
                        or (max_slew is not None and worst_slew > max_slew)
                        or (max_fanout is not None and len(data["loads"]) > max_fanout)):
                    sys.exit("%s: net %s breaks a limit at the start" % (case, net))
        write(os.path.join(scene, "loads.tsv"), ["net", "total_cap", "max_cap", "driver_max_slew", "max_fanout"],
              loads)

        endpoints = []
        for flop in design.flops:
            pin = flop + "/D"
            endpoints.append((pin, "setup", "clk", late[pin] - arrival[pin], late[pin], arrival[pin]))
            endpoints.append((pin, "hold", "clk", arrival[pin] - early[pin], early[pin], arrival[pin]))
        for port in design.ports_out:
            endpoints.append((port, "output_setup", "clk", late[port] - arrival[port], late[port], arrival[port]))
            endpoints.append((port, "output_hold", "clk", arrival[port] - early[port], early[port], arrival[port]))
        write(os.path.join(scene, "endpoints.tsv"), ["pin", "check", "clock", "slack", "required", "arrival"],
              endpoints)
        write(os.path.join(scene, "latches.tsv"), ["instance", "d", "q", "borrow", "max_borrow"], [])
        write(os.path.join(scene, "violations.tsv"), ["pin", "kind", "value", "limit"], [])


for case, (shapes, sdc) in CASE_SHAPES.items():
    build(case, shapes, sdc)
