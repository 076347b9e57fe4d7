#!/usr/bin/env python3
"""Cells, constraints and known answers of the greedy fixture, from measured timing."""

import argparse
import csv
import json
import os
import re
import sys

SLOW, FAST = "WC", "BC"

# Margins of the planted situations (ps, fF)
FAILING_SETUP_PS = -5.0
FAILING_HOLD_PS = -2.0
SLOW_ROOM_PS = 10.0
HOLD_ROOM_PS = 15.0
MIN_BUFFER_DELAY_PS = 4.0
CAP_GAP_FF = 4.0
SLEW_GAP_PS = 8.0


class PlanError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def sdc_name(name):
    return re.sub(r"([\[\]])", r"\\\1", plain(name))


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


class Corner:
    def __init__(self, folder):
        self.cells = {plain(row["instance"]): row for row in read_table(os.path.join(folder, "cells.tsv"))}
        self.nets = {plain(row["net"]): row for row in read_table(os.path.join(folder, "nets.tsv"))}
        self.paths = {}
        for row in read_table(os.path.join(folder, "paths.tsv")):
            self.paths[(plain(row["instance"]), row["side"])] = row
        self.slews = {plain(row["instance"]): row for row in read_table(os.path.join(folder, "slews.tsv"))}
        rows = read_table(os.path.join(folder, "chain.tsv"))
        self.chain = [plain(row["instance"]) for row in rows]
        self.chain_masters = [(row["instance"], row["master"]) for row in rows]

    def path(self, instance, side):
        row = self.paths.get((instance, side))
        if row is None:
            return None
        with open(row["file"]) as handle:
            checks = json.load(handle)["checks"]
        if not checks:
            return None
        check = checks[0]
        pins = [(point["pin"], plain(point.get("net", "")), point["arrival"] * 1e12)
                for point in check["source_path"]]
        return {
            "endpoint": plain(check["endpoint"]),
            "through": plain(row["through"]),
            "slack": check["slack"] * 1e12,
            "pins": pins,
            "instances": [pin.rsplit("/", 1)[0] for pin, _, _ in pins if "/" in pin],
            "nets": sorted({net for _, net, _ in pins if net}),
        }


def cell_delay(path, instance):
    """Arrival at the cell's output minus arrival at its input along the path."""
    arrivals = [(pin, arrival) for pin, _, arrival in path["pins"] if pin.rsplit("/", 1)[0] == instance]
    if len(arrivals) != 2:
        raise PlanError(f"{instance} is not on the path to {path['endpoint']} once")
    return arrivals[1][1] - arrivals[0][1]


class Planner:
    def __init__(self, slow, fast, period):
        self.slow = slow
        self.fast = fast
        self.period = period
        self.used = set()
        # Cells kept in place in each run, so that no other move shifts a planted margin
        self.frozen = {run: set() for run in ("clean", "setup", "hold")}
        self.run_used = {run: set() for run in ("clean", "setup", "hold")}
        self.protected = set()
        self.cases = []
        # Extra SDC lines of each run's modes: the clean start, the start failing setup, the start
        # failing hold, and the start failing a min-delay bound
        self.sdc = {name: [] for name in ("func_clean", "test_clean", "func_setup", "func_hold", "func_delay")}
        self.edits = []
        self.dont_touch = []
        self.keep = []
        self.facts = {}

        # Instances on each net, for the neighbourhood of a path
        self.on_net = {}
        for name, cell in slow.cells.items():
            for net in (cell["inputs"] + "," + cell["outputs"]).split(","):
                if net:
                    self.on_net.setdefault(plain(net), set()).add(name)

    def movable(self, name):
        cell = self.slow.cells.get(name)
        if cell is None:
            return False
        if cell["kind"] == "buffer":
            return self.plain_buffer(name)
        return cell["kind"] in ("comb", "inverter") and cell["smaller"] != "-"

    def around(self, name, sides=("inputs", "outputs")):
        """Movable cells sharing a net with the cell."""
        cell = self.slow.cells[name]
        names = set()
        for net in ",".join(cell[side] for side in sides).split(","):
            for other in self.on_net.get(plain(net), ()):
                if other != name and self.movable(other):
                    names.add(other)
        return names

    def plain_buffer(self, name):
        cell = self.slow.cells[name]
        if cell["kind"] != "buffer" or cell["status"] != "PLACED":
            return False
        for net in (cell["inputs"] + "," + cell["outputs"]).split(","):
            row = self.slow.nets.get(plain(net))
            if row is None or row["port"] == "1" or row["clock"] == "1":
                return False
        return True

    def loads(self, net):
        return int(self.slow.nets[plain(net)]["loads"])

    def neighbourhood(self, path, keep_out):
        """Movable cells with a pin on a net of the path, less the case's own."""
        names = set()
        for net in path["nets"]:
            for name in self.on_net.get(net, ()):
                if name not in keep_out and self.movable(name):
                    names.add(name)
        return names

    def free(self, names, run="clean"):
        return not (set(names) & (self.used | self.frozen[run]))

    def take(self, names, freeze=(), run="clean"):
        self.used.update(names)
        self.run_used[run].update(names)
        self.frozen[run].update(freeze)

    def add(self, case):
        if case["case"] == "protected":
            self.protected.add(case["instance"])
        runs = {"failing_hold": "hold", "failing_setup_size": "setup", "failing_setup_removal": "setup"}
        case.setdefault("run", runs.get(case["case"], "clean"))
        self.cases.append(case)

    # Chain of buffers under a hold bound that takes exactly one removal
    def plan_order(self):
        chain = self.fast.chain
        if chain != self.slow.chain or len(chain) < 3:
            raise PlanError(f"no chain of three buffers or more in both corners ({chain})")
        middle = len(chain) // 2
        fast_path = self.fast.path(chain[0], "min")
        slow_path = self.slow.path(chain[0], "min")
        if fast_path is None or slow_path is None or fast_path["endpoint"] != slow_path["endpoint"]:
            raise PlanError("the chain has no common hold endpoint in both corners")
        fast_delays = [cell_delay(fast_path, name) for name in chain]
        slow_delays = [cell_delay(slow_path, name) for name in chain]
        leaky = fast_delays[middle]
        others = [delay for index, delay in enumerate(fast_delays) if index != middle]
        room = max(others) + 0.5 * leaky
        if max(others) - min(others) > 0.25 * leaky:
            raise PlanError(f"chain delays too uneven for a one-removal bound: {fast_delays}")
        bound = fast_path["slack"] - room
        if slow_path["slack"] - bound - slow_delays[middle] < SLOW_ROOM_PS:
            raise PlanError("the chain's slow corner has no room for one removal")
        freeze = self.neighbourhood(fast_path, set(chain))
        self.take(chain, freeze)
        self.edits.extend(("master", name, master) for name, master in self.fast.chain_masters)
        self.sdc["test_clean"].append(f"set_min_delay {bound:.3f} -through [get_nets {{{sdc_name(fast_path['through'])}}}]"
                         f" -to [get_pins {{{sdc_name(fast_path['endpoint'])}}}]")
        self.add({"case": "order", "kind": "remove", "instance": chain[middle], "expect": "applied"})
        for index, name in enumerate(chain):
            if index != middle:
                self.add({"case": "order", "kind": "remove", "instance": name, "expect": "rejected",
                          "reasons": ["hold"]})
        self.facts["order"] = {"chain": chain, "leaky": chain[middle], "fast_delays_ps": fast_delays,
                               "room_ps": room, "endpoint": fast_path["endpoint"]}
        self.facts.setdefault("bounds", []).append(
            {"mode": "test", "side": "min", "endpoint": fast_path["endpoint"], "corner": FAST,
             "slack_ps": room, "run": "clean"})

    # The sizable driver whose loads gain most slew one size down
    def plan_slew(self):
        top_start = max(float(row["max_slew_ps"]) for row in self.slow.nets.values())
        best = None
        for name, row in self.slow.slews.items():
            if not self.free([name]) or self.slow.cells[name]["status"] != "PLACED":
                continue
            after = float(row["smaller_slew_ps"])
            if after - top_start >= SLEW_GAP_PS and (best is None or after > best[1]):
                best = (name, after)
        if best is None:
            raise PlanError("no driver whose smaller size takes a slew beyond the block's worst")
        name, after = best
        limit = 0.5 * (top_start + after)
        # The loads set its slew, so they keep their masters
        self.take([name], self.around(name, ("outputs",)))
        self.sdc["test_clean"].append(f"set_max_transition {limit:.3f} [current_design]")
        self.add({"case": "slew", "kind": "size", "instance": name, "expect": "rejected", "reasons": ["slew"]})
        self.facts["slew"] = {"instance": name, "limit_ps": limit, "start_worst_ps": top_start, "after_ps": after}

    def merged(self, name, corner):
        cell = corner.cells[name]
        kept, gone = plain(cell["inputs"]), plain(cell["outputs"])
        loads = self.loads(kept) - 1 + self.loads(gone)
        cap = float(corner.nets[kept]["cap_ff"]) + float(corner.nets[gone]["cap_ff"])
        return loads, cap

    # The removal that joins the most capacitance, against a limit above every start net
    def plan_cap(self):
        top_start = max(float(row["cap_ff"]) for corner in (self.slow, self.fast) for row in corner.nets.values())
        best = None
        for name in sorted(self.slow.cells):
            if not self.plain_buffer(name) or not self.free([name]):
                continue
            cap = max(self.merged(name, self.slow)[1], self.merged(name, self.fast)[1])
            if best is None or cap > best[1]:
                best = (name, cap)
        # The joined figure counts the buffer's input pin too, about 0.5 fF
        if best is None or best[1] - top_start < CAP_GAP_FF + 1.0:
            raise PlanError(f"no removal joins {CAP_GAP_FF} fF more than the block's largest net")
        name, cap = best
        limit = 0.5 * (top_start + cap)
        self.take([name], self.around(name) - self.run_used["clean"])
        self.sdc["func_clean"].append(f"set_max_capacitance {limit:.3f} [current_design]")
        self.add({"case": "cap", "kind": "remove", "instance": name, "expect": "rejected", "reasons": ["cap"]})
        self.facts["cap"] = {"instance": name, "limit_ff": limit, "start_largest_ff": top_start, "joined_ff": cap}
        self.cap_limit = limit

    def hold_room(self, name):
        """Hold slack at the fast corner less the buffer's own delay, on its worst hold path."""
        path = self.fast.path(name, "min")
        if path is None or name not in path["instances"]:
            return None
        return path["slack"] - cell_delay(path, name)

    # Two removals that take a net past the fanout limit, one by two loads or more and one by
    # exactly one, with light loads so that nothing else breaks
    def plan_fanout(self):
        candidates = []
        for name in sorted(self.slow.cells):
            if not self.plain_buffer(name) or not self.free([name]):
                continue
            cell = self.slow.cells[name]
            loads, cap = self.merged(name, self.fast)
            room = self.hold_room(name)
            if self.loads(cell["outputs"]) < 2 or loads > 10 or cap > self.cap_limit - CAP_GAP_FF \
                    or room is None or room < HOLD_ROOM_PS:
                continue
            candidates.append((loads, name))
        candidates.sort(reverse=True)
        if not candidates:
            raise PlanError("no light buffer with two loads or more for the fanout case")
        over_loads, over = candidates[0]
        below = [entry for entry in candidates if entry[0] < over_loads and entry[1] not in self.around(over)]
        if not below:
            raise PlanError("no second light buffer joining fewer loads for the fanout case")
        one_loads, one = below[0]
        limit = one_loads - 1
        self.take([over, one], (self.around(over) | self.around(one)) - self.run_used["clean"] - {over, one})
        self.sdc["test_clean"].append(f"set_max_fanout {limit} [current_design]")
        self.add({"case": "fanout", "kind": "remove", "instance": over, "expect": "rejected",
                  "reasons": ["fanout"]})
        self.add({"case": "fanout_by_one", "kind": "remove", "instance": one, "expect": "rejected",
                  "reasons": ["fanout"]})
        self.facts["fanout"] = {"instance": over, "limit": limit, "joined_loads": over_loads}
        self.facts["fanout_by_one"] = {"instance": one, "limit": limit, "joined_loads": one_loads}

    def light_buffers(self, max_loads=1, run="clean"):
        for name in sorted(self.slow.cells):
            if self.plain_buffer(name) and self.free([name], run) and self.loads(self.slow.cells[name]["outputs"]) <= max_loads:
                yield name

    # Hold bounds on one buffer's input net: the bound is set from the fast corner
    def hold_case(self, case, mode, slow_must_hold):
        for name in self.light_buffers():
            fast_path = self.fast.path(name, "min")
            slow_path = self.slow.path(name, "min")
            if fast_path is None or slow_path is None or fast_path["endpoint"] != slow_path["endpoint"]:
                continue
            if name not in fast_path["instances"] or not self.fast_endpoint_ok(fast_path):
                continue
            fast_delay = cell_delay(fast_path, name)
            slow_delay = cell_delay(slow_path, name)
            if fast_delay < MIN_BUFFER_DELAY_PS:
                continue
            wanted = 0.5 * fast_delay
            bound = fast_path["slack"] - wanted
            if slow_must_hold and slow_path["slack"] - bound - slow_delay < SLOW_ROOM_PS:
                continue
            freeze = self.neighbourhood(fast_path, {name})
            if name in self.frozen["clean"] or freeze & self.run_used["clean"]:
                continue
            self.take([name], freeze)
            line = (f"set_min_delay {bound:.3f} -through [get_nets {{{sdc_name(fast_path['through'])}}}]"
                    f" -to [get_pins {{{sdc_name(fast_path['endpoint'])}}}]")
            self.sdc[f"{mode}_clean"].append(line)
            self.facts[case] = {"instance": name, "endpoint": fast_path["endpoint"], "bound_ps": bound,
                                "fast_delay_ps": fast_delay, "start_fast_slack_ps": wanted,
                                "start_slow_slack_ps": slow_path["slack"] - bound}
            self.facts.setdefault("bounds", []).append(
                {"mode": mode, "side": "min", "endpoint": fast_path["endpoint"], "corner": FAST,
                 "slack_ps": wanted, "run": "clean"})
            if case == "fast_only":
                # The same bound failing by 2 ps at the start, for the run that must time such a start
                failing = (f"set_min_delay {fast_path['slack'] - FAILING_HOLD_PS:.3f}"
                           f" -through [get_nets {{{sdc_name(fast_path['through'])}}}]"
                           f" -to [get_pins {{{sdc_name(fast_path['endpoint'])}}}]")
                self.sdc["func_delay"].append(failing)
                self.facts["failing_path_delay"] = {"endpoint": fast_path["endpoint"], "passing_bound_ps": bound,
                                                    "failing_bound_ps": fast_path["slack"] - FAILING_HOLD_PS,
                                                    "planned_slack_ps": FAILING_HOLD_PS}
            return name, fast_path["endpoint"]
        raise PlanError(f"no buffer fits the {case} case")

    def clock_pin(self, endpoint):
        instance = endpoint.rsplit("/", 1)[0]
        if self.slow.cells.get(instance, {}).get("kind") != "register":
            return None
        return f"{instance}/CLK"

    def fast_endpoint_ok(self, path):
        # A register's data pin, not a port
        return "/" in path["endpoint"]

    def plan_fast_only(self):
        name, endpoint = self.hold_case("fast_only", "func", True)
        self.add({"case": "fast_only", "kind": "remove", "instance": name, "expect": "rejected",
                  "reasons": ["hold"], "scene": ["func", FAST]})

    def plan_second_mode(self):
        name, endpoint = self.hold_case("second_mode", "test", False)
        self.add({"case": "second_mode", "kind": "remove", "instance": name, "expect": "rejected",
                  "reasons": ["hold"], "scene": ["test", None]})

    # A hold failure at the start, made by a clock uncertainty at the endpoint's register so that
    # it is an ordinary hold check, on the worst path of which a buffer lies
    def plan_failing_hold(self):
        for name in self.light_buffers(max_loads=4, run="hold"):
            path = self.fast.path(name, "min_to")
            if path is None or name not in path["instances"] or self.clock_pin(path["endpoint"]) is None:
                continue
            delay = cell_delay(path, name)
            freeze = self.neighbourhood(path, {name})
            if delay < MIN_BUFFER_DELAY_PS or freeze & self.run_used["hold"]:
                continue
            self.take([name], freeze, "hold")
            uncertainty = path["slack"] - FAILING_HOLD_PS
            self.sdc["func_hold"].append(f"set_clock_uncertainty -hold {uncertainty:.3f}"
                             f" [get_pins {{{sdc_name(self.clock_pin(path['endpoint']))}}}]")
            self.add({"case": "failing_hold", "kind": "remove", "instance": name, "expect": "rejected",
                      "reasons": ["hold"], "pin": path["endpoint"]})
            self.facts["failing_hold"] = {"instance": name, "endpoint": path["endpoint"],
                                          "uncertainty_ps": uncertainty, "fast_delay_ps": delay}
            self.facts.setdefault("bounds", []).append(
                {"mode": "func", "side": "min", "endpoint": path["endpoint"], "corner": FAST,
                 "slack_ps": FAILING_HOLD_PS, "run": "hold"})
            return
        raise PlanError("no buffer fits the failing hold case")

    def setup_uncertainty(self, path, case, instance, kind, expect, extra):
        uncertainty = path["slack"] - FAILING_SETUP_PS
        self.sdc["func_setup"].append(f"set_clock_uncertainty -setup {uncertainty:.3f}"
                         f" [get_pins {{{sdc_name(self.clock_pin(path['endpoint']))}}}]")
        entry = {"case": case, "kind": kind, "instance": instance, "expect": expect}
        entry.update(extra)
        self.add(entry)
        self.facts[case] = {"instance": instance, "endpoint": path["endpoint"], "uncertainty_ps": uncertainty}
        self.facts.setdefault("bounds", []).append(
            {"mode": "func", "side": "max", "endpoint": path["endpoint"], "corner": SLOW,
             "slack_ps": FAILING_SETUP_PS, "run": "setup"})

    # A failing setup endpoint at the start, by a clock uncertainty at its register, whose worst
    # path runs through a sizable cell: its smaller size would make that endpoint worse
    def plan_failing_setup_size(self):
        for name in sorted(self.slow.slews):
            if not self.free([name], "setup") or self.slow.cells[name]["status"] != "PLACED":
                continue
            path = self.slow.path(name, "max_to")
            if path is None or name not in path["instances"] or self.clock_pin(path["endpoint"]) is None:
                continue
            freeze = self.neighbourhood(path, {name})
            if freeze & self.run_used["setup"]:
                continue
            self.take([name], freeze, "setup")
            self.setup_uncertainty(path, "failing_setup_size", name, "size", "rejected",
                                   {"reasons": ["setup"], "pin": path["endpoint"]})
            return
        raise PlanError("no sizable cell fits the failing setup case")

    # A failing setup endpoint that a removal improves: the removal stays
    def plan_failing_setup_removal(self):
        for name in self.light_buffers(max_loads=3, run="setup"):
            path = self.slow.path(name, "max_to")
            if path is None or name not in path["instances"] or self.clock_pin(path["endpoint"]) is None:
                continue
            if name in self.frozen["setup"]:
                continue
            room = self.hold_room(name)
            out_cap = float(self.slow.nets[plain(self.slow.cells[name]["outputs"])]["cap_ff"])
            if room is None or room < HOLD_ROOM_PS or cell_delay(path, name) < 2 * MIN_BUFFER_DELAY_PS or out_cap > 3.0:
                continue
            self.take([name], run="setup")
            self.setup_uncertainty(path, "failing_setup_removal", name, "remove", "applied", {})
            return
        raise PlanError("no buffer fits the improving removal case")

    # Cells every greedy move must leave alone
    def plan_protected(self):
        def next_light():
            for name in self.light_buffers():
                if name not in self.frozen["clean"]:
                    return name
            raise PlanError("too few light buffers for the protected cells")

        name = next_light()
        self.take([name])
        self.edits.append(("instance_dont_touch", name))
        self.add({"case": "protected", "kind": "-", "instance": name, "expect": "untouched",
                  "reasons": ["dont_touch"]})

        for name in self.light_buffers():
            if name not in self.frozen["clean"] and name not in self.slow.nets:
                break
        else:
            raise PlanError("no buffer whose name no net shares")
        self.take([name])
        self.dont_touch.append(name)
        self.add({"case": "protected", "kind": "-", "instance": name, "expect": "untouched",
                  "reasons": ["dont_touch"]})

        # A buffer driving a sizable cell alone, on a net flagged dont-touch
        for name in self.light_buffers():
            net = plain(self.slow.cells[name]["outputs"])
            loads = [other for other in self.on_net.get(net, ()) if other != name]
            if len(loads) == 1 and self.slow.cells[loads[0]]["smaller"] != "-" and self.free(loads) \
                    and self.slow.cells[loads[0]]["kind"] in ("comb", "inverter"):
                self.take([name, loads[0]])
                self.edits.append(("net_dont_touch", self.slow.cells[name]["outputs"]))
                for cell in (name, loads[0]):
                    self.add({"case": "protected", "kind": "-", "instance": cell, "expect": "untouched",
                              "reasons": ["dont_touch_net"]})
                break
        else:
            raise PlanError("no buffer driving a sizable cell alone")

        name = next_light()
        self.take([name])
        self.edits.append(("firm", name))
        self.add({"case": "protected", "kind": "-", "instance": name, "expect": "untouched",
                  "reasons": ["placement_kept"]})
        for name in sorted(self.slow.slews):
            if self.free([name]) and self.slow.cells[name]["status"] == "PLACED":
                self.take([name])
                self.edits.append(("firm", name))
                self.add({"case": "protected", "kind": "-", "instance": name, "expect": "untouched",
                          "reasons": ["placement_kept"]})
                break
        else:
            raise PlanError("no sizable cell left for the FIRM case")

        name = next_light()
        self.take([name])
        self.keep.append(name)
        self.add({"case": "protected", "kind": "-", "instance": name, "expect": "untouched",
                  "reasons": ["placement_kept"]})

        # Port buffers, the clock network with its dummy loads, and the registers
        ports = {"input": None, "output": None}
        for name, cell in sorted(self.slow.cells.items()):
            nets = [self.slow.nets.get(plain(net)) for net in (cell["inputs"], cell["outputs"])]
            if cell["kind"] != "buffer" or any(row is None or row["clock"] == "1" for row in nets):
                continue
            for side, net in (("input", cell["inputs"]), ("output", cell["outputs"])):
                row = self.slow.nets.get(plain(net))
                if row is not None and row["port"] == "1" and ports[side] is None:
                    ports[side] = name
        for name in ports.values():
            if name is None:
                raise PlanError("no port buffer on each side")
            self.add({"case": "protected", "kind": "-", "instance": name, "expect": "untouched",
                      "reasons": ["port_buffer"]})
        clock = 0
        for name, cell in sorted(self.slow.cells.items()):
            nets = [plain(net) for net in (cell["inputs"] + "," + cell["outputs"]).split(",") if net]
            on_clock = any(self.slow.nets[net]["clock"] == "1" for net in nets)
            if cell["kind"] in ("buffer", "inverter") and on_clock:
                clock += 1
                self.add({"case": "protected", "kind": "-", "instance": name, "expect": "untouched",
                          "reasons": ["clock_network", "clock_pin"]})
            elif cell["kind"] == "register":
                self.add({"case": "protected", "kind": "-", "instance": name, "expect": "untouched",
                          "reasons": ["clock_pin", "no_variant"]})
        if clock == 0:
            raise PlanError("no clock tree cells")

    def plan(self):
        self.plan_order()
        self.plan_slew()
        self.plan_cap()
        self.plan_fanout()
        self.plan_fast_only()
        self.plan_second_mode()
        self.plan_failing_hold()
        self.plan_failing_setup_removal()
        self.plan_failing_setup_size()
        self.plan_protected()
        seen = set()
        for bound in self.facts["bounds"]:
            if bound["endpoint"] in seen:
                raise PlanError(f"two planted bounds end at {bound['endpoint']}")
            seen.add(bound["endpoint"])
        # Frozen cells keep their place through the keep_placement list, which the repair honours
        # too, while a dont-touch flag would stop its buffering at their nets
        self.keep_by_run = {run: sorted(self.frozen[run] - self.run_used[run] - self.protected) + self.keep
                            for run in self.frozen}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--measure", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slow = Corner(os.path.join(args.measure, SLOW))
    fast = Corner(os.path.join(args.measure, FAST))
    planner = Planner(slow, fast, args.period)
    try:
        planner.plan()
    except PlanError as error:
        print(f"plan: error: {error}", file=sys.stderr)
        return 1

    for name in sum(planner.keep_by_run.values(), []) + planner.dont_touch:
        if re.search(r"[][*?\\]", name):
            print(f"plan: error: {name} cannot be written as an exact pattern", file=sys.stderr)
            return 1

    os.makedirs(args.out, exist_ok=True)
    for name, lines in planner.sdc.items():
        if not lines:
            print(f"plan: error: nothing planted for {name}", file=sys.stderr)
            return 1
        with open(os.path.join(args.out, f"{name}.sdc"), "w") as handle:
            handle.write(f"# Planted constraints {name}, written by tests/greedy/plan.py\n")
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "edits.tsv"), "w") as handle:
        handle.write("".join("\t".join(edit) + "\n" for edit in planner.edits))
    for run, keep in planner.keep_by_run.items():
        with open(os.path.join(args.out, f"inputs_{run}.tcl"), "w") as handle:
            handle.write(f"dont_touch {' '.join(planner.dont_touch)}\n")
            handle.write(f"keep_placement {' '.join(keep)}\n")
    with open(os.path.join(args.out, "expect.json"), "w") as handle:
        json.dump({"cases": planner.cases, "facts": planner.facts, "chain": slow.chain,
                   "kept": planner.keep_by_run}, handle, indent=1)
    print(f"plan: {len(planner.cases)} cells with a known answer, kept in place "
          + ", ".join(f"{len(keep)} in the {run} run" for run, keep in planner.keep_by_run.items()))
    for case, facts in planner.facts.items():
        print(f"plan: {case}: {json.dumps(facts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
