#!/usr/bin/env python3
"""Cases of the greedy baseline on the planted development block."""

import argparse
import copy
import json
import os
import re
import sys

FAST, SLOW = "BC", "WC"
SLACK_TOLERANCE_PS = 0.5
PROTECTION_REASONS = {"dont_touch", "dont_touch_net", "clock_network", "clock_pin", "placement_kept",
                      "port_buffer", "physical"}


class Missing(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        return handle.read()


def read_tsv(path, header_lines):
    """Rows as dictionaries, after the given number of header lines before the column names."""
    lines = read_text(path).splitlines()
    if len(lines) <= header_lines:
        raise Missing(f"{path} has no column names")
    columns = lines[header_lines].split("\t")
    rows = []
    for number, line in enumerate(lines[header_lines + 1:], header_lines + 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Missing(f"{path} line {number}: {len(fields)} fields, {len(columns)} columns")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_changes(path):
    changes = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0] != "# recoup change list 1":
        raise Missing(f"{path} has no change list format line")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] not in ("remove", "size", "swap") or len(fields) < 3:
            raise Missing(f"{path} line {number} is not a change: {line}")
        changes[fields[1]] = fields
    return changes


def read_components(path):
    """Instance to (master, status, location) from a DEF's COMPONENTS section."""
    text = read_text(path)
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if match is None:
        raise Missing(f"{path} has no COMPONENTS section")
    components = {}
    for entry in match.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        status = next((word for word in ("FIRM", "PLACED", "FIXED", "COVER", "LOCKED") if word in fields), "-")
        location = "-"
        if "(" in fields:
            start = fields.index("(")
            location = " ".join(fields[start + 1:start + 3] + fields[start + 4:start + 5])
        components[plain(fields[1])] = (fields[2], status, location)
    return components


def read_spef(path):
    """Net name to its D_NET section with every name-map token resolved."""
    text = read_text(path)
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))

    def resolve(match):
        return names.get(match.group(0), match.group(0))

    nets = {}
    for section in re.findall(r"^\*D_NET .*?^\*END$", text, re.S | re.M):
        body = re.sub(r"\*\d+", resolve, section)
        nets[plain(body.split()[1])] = body
    if not nets:
        raise Missing(f"{path} has no D_NET section")
    return nets


class Data:
    """Everything the cases read, loaded once so that the controls can plant faults in copies."""

    def __init__(self, fixture, run, timing):
        self.fixture = fixture
        self.run = run
        self.timing_dir = timing
        self.expect = json.loads(read_text(os.path.join(fixture, "expect.json")))
        self.cache = {}

    def get(self, key, loader):
        if key not in self.cache:
            try:
                self.cache[key] = loader()
            except Missing as error:
                self.cache[key] = error
        value = self.cache[key]
        if isinstance(value, Missing):
            raise value
        return value

    def changes(self):
        return self.get("changes", lambda: read_changes(os.path.join(self.run, "changes.txt")))

    def moves(self):
        def load():
            rows = read_tsv(os.path.join(self.run, "walk", "moves.tsv"), 1)
            moves = {}
            for row in rows:
                moves.setdefault(row["instance"], []).append(row)
            return {"rows": rows, "by_instance": moves}
        return self.get("moves", load)

    def leakage(self):
        return self.get("leakage", lambda: {row["instance"]: float(row["leakage_nw"]) for row in
                                            read_tsv(os.path.join(self.run, "walk", "leakage.tsv"), 1)})

    def components(self, which):
        paths = {"start": os.path.join(self.fixture, "fixture.def"),
                 "replayed": os.path.join(self.run, "replayed", "result.def"),
                 "repaired": os.path.join(self.run, "repaired", "result.def")}
        return self.get(("def", which), lambda: read_components(paths[which]))

    def def_nets(self, which):
        def load():
            text = read_text(os.path.join(self.run, which, "result.def"))
            match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
            if match is None:
                raise Missing(f"{which}/result.def has no NETS section")
            return {plain(name) for name in re.findall(r"^\s*- (\S+)", match.group(1), re.M)}
        return self.get(("nets", which), load)

    def replayed_changes(self):
        return self.get("replayed_changes", lambda: read_changes(os.path.join(self.run, "replayed", "changes.txt")))

    def spef(self, which, corner):
        paths = {"greedy": os.path.join(self.run, "spef", f"{corner}.spef"),
                 "recoup": os.path.join(self.fixture, "spef", f"{corner}.spef"),
                 "repaired": os.path.join(self.run, "repaired", "spef", f"{corner}.spef")}
        return self.get(("spef", which, corner), lambda: read_spef(paths[which]))

    def timing(self, name):
        def load():
            table = {}
            for row in read_tsv(os.path.join(self.timing_dir, f"{name}.tsv"), 0):
                table.setdefault(row["kind"], {})[row["name"]] = row["value"]
            return table
        return self.get(("timing", name), load)


# Walk cases

def move_row(data, instance, kind):
    rows = data.moves()["by_instance"].get(instance, [])
    matching = [row for row in rows if row["kind"] == kind] or [row for row in rows if row["kind"] == "-"]
    if not matching:
        raise Missing(f"walk/moves.tsv has no {kind} row for {instance}")
    return matching[-1]


def check_rejected(data, entry):
    # A buffer whose removal was refused may still take a smaller size
    name = entry["instance"]
    change = data.changes().get(name)
    if change and change[0] == entry["kind"]:
        return f"{name} is in changes.txt: {' '.join(change)}"
    row = move_row(data, name, entry["kind"])
    if row["action"] != "rejected":
        return f"{name}: {row['kind']} {row['action']}, expected rejected"
    if row["reason"] not in entry["reasons"]:
        return f"{name}: rejected for {row['reason']} ({row['detail']}), expected {'/'.join(entry['reasons'])}"
    scene = entry.get("scene")
    if scene:
        words = row["detail"].split()
        if len(words) < 2 or words[0] != scene[0] or (scene[1] and words[1] != scene[1]):
            return f"{name}: failing scene '{row['detail']}', expected {' '.join(s for s in scene if s)}"
    pin = entry.get("pin")
    if pin and pin not in row["detail"]:
        return f"{name}: failing pin '{row['detail']}', expected {pin}"
    return None


def check_applied(data, entry):
    name = entry["instance"]
    change = data.changes().get(name)
    if change is None or change[0] != entry["kind"]:
        row = move_row(data, name, entry["kind"])
        return f"{name}: not in changes.txt as a {entry['kind']} ({row['action']} {row['reason']} {row['detail']})"
    return None


def entries(data, case):
    found = [entry for entry in data.expect["cases"] if entry["case"] == case]
    if not found:
        raise Missing(f"expect.json has no {case} entry")
    return found


def case_walk(case):
    def run(data):
        problems = []
        for entry in entries(data, case):
            check = check_applied if entry["expect"] == "applied" else check_rejected
            problem = check(data, entry)
            if problem:
                problems.append(problem)
        return problems
    return run


def case_order(data):
    problems = case_walk("order")(data)
    leakage = data.leakage()
    walked = [row["instance"] for row in data.moves()["rows"]]
    last = None
    for name in walked:
        if name not in leakage:
            problems.append(f"{name} walked but has no leakage in walk/leakage.tsv")
            break
        if last is not None and leakage[name] > leakage[last] * (1 + 1e-9) + 1e-9:
            problems.append(f"{name} ({leakage[name]:.4f} nW) walked after {last} ({leakage[last]:.4f} nW)")
            break
        last = name
    return problems


def case_protected(data):
    problems = []
    for entry in entries(data, "protected"):
        name = entry["instance"]
        if name in data.changes():
            problems.append(f"{name} is in changes.txt: {' '.join(data.changes()[name])}")
            continue
        rows = data.moves()["by_instance"].get(name, [])
        for row in rows:
            if row["action"] == "applied":
                problems.append(f"{name}: {row['kind']} applied")
            elif row["reason"] not in entry["reasons"]:
                problems.append(f"{name}: left for {row['reason']}, expected {'/'.join(entry['reasons'])}")
    return problems


def protected_kept(which):
    def run(data):
        start = data.components("start")
        result = data.components(which)
        problems = []
        for entry in entries(data, "protected"):
            name = entry["instance"]
            if result.get(name) != start.get(name):
                problems.append(f"{name}: start {start.get(name)}, {which} {result.get(name)}")
        return problems
    return run


# Replay, repair, route and extraction

def case_replay(data):
    """The replayed database is the start with exactly the change list applied."""
    problems = []
    changes = data.changes()
    if data.replayed_changes() != changes:
        problems.append("replayed/changes.txt differs from changes.txt")
    start = data.components("start")
    replayed = data.components("replayed")
    for name, (master, status, location) in start.items():
        change = changes.get(name)
        now = replayed.get(name)
        if change and change[0] == "remove":
            if now is not None:
                problems.append(f"{name} removed in the list but still in the replayed DEF")
        elif change and change[0] in ("size", "swap"):
            if now is None or now[0] != change[3]:
                problems.append(f"{name} should be {change[3]}, replayed {now}")
        elif now is None:
            if not master.startswith(("FILLER", "DECAP")):
                problems.append(f"{name} ({master}) missing from the replayed DEF")
        elif now[0] != master:
            problems.append(f"{name} changed from {master} to {now[0]} outside the list")
    for name, (master, status, location) in replayed.items():
        if name not in start and not master.startswith(("FILLER", "DECAP")):
            problems.append(f"{name} ({master}) added by the replay")
    if not os.path.isfile(os.path.join(data.run, "reroute", "0", "nets.txt")):
        problems.append("no reroute/0/nets.txt from recoup's replay")
    return problems[:10]


def case_start_extraction(data):
    problems = []
    for corner in (SLOW, FAST):
        greedy = data.spef("greedy", corner)
        recoup = data.spef("recoup", corner)
        differ = sorted(set(greedy) ^ set(recoup)) + sorted(name for name in set(greedy) & set(recoup)
                                                             if greedy[name] != recoup[name])
        if differ:
            problems.append(f"{corner}: {len(differ)} nets differ from recoup's extraction, first {differ[0]}")
    return problems


def case_repair_hold(data):
    """The start fails hold at one planted endpoint; after the stock repair no hold check fails."""
    problems = []
    facts = data.expect["facts"]["failing_hold"]
    start = data.timing("start_func_" + FAST)
    slack = float(start["slack_min"][facts["endpoint"]])
    if slack >= 0:
        problems.append(f"the fixture's {facts['endpoint']} meets hold at the start ({slack} ps)")
    repaired = data.timing("repaired_func_" + FAST)
    worst = float(repaired["worst"]["min"])
    if worst < 0:
        problems.append(f"repaired worst hold slack {worst} ps at func {FAST}, "
                        f"{repaired['failing']['min']} endpoints failing")
    return problems


def case_eco_route(data):
    """Every signal net of the repaired database is routed and extracted, the repair's own included."""
    problems = []
    nets = data.timing("repaired_func_" + FAST).get("net", {})
    if not nets:
        return ["no net rows for the repaired database"]
    unrouted = sorted(name for name, state in nets.items() if state == "unrouted")
    if unrouted:
        problems.append(f"{len(unrouted)} nets without wires, first {unrouted[0]}")
    added = sorted(set(nets) - data.def_nets("replayed"))
    if not added:
        problems.append("the repair added no net, so the planted hold failure was not buffered")
    for corner in (SLOW, FAST):
        spef = data.spef("repaired", corner)
        missing = sorted(name for name, state in nets.items() if state == "routed" and name not in spef)
        if missing:
            problems.append(f"{corner}: {len(missing)} routed nets not extracted, first {missing[0]}")
    return problems


def case_fixture(data):
    """The planted slacks read as planned at the start, and the main mode's limits are clean there."""
    problems = []
    for bound in data.expect["facts"]["bounds"]:
        table = data.timing(f"start_{bound['mode']}_{bound['corner']}")
        value = table.get(f"slack_{bound['side']}", {}).get(bound["endpoint"])
        if value is None:
            problems.append(f"no {bound['side']} slack for {bound['endpoint']}")
        elif abs(float(value) - bound["slack_ps"]) > SLACK_TOLERANCE_PS:
            problems.append(f"{bound['mode']} {bound['corner']} {bound['endpoint']}: {value} ps, "
                            f"planned {bound['slack_ps']:.3f}")
    # The failing min-delay bound differs from the passing one on the same path by its value alone
    delay = data.expect["facts"]["failing_path_delay"]
    table = data.timing(f"start_func_{FAST}")
    passing = float(table["slack_min"][delay["endpoint"]])
    derived = passing - (delay["failing_bound_ps"] - delay["passing_bound_ps"])
    if abs(derived - delay["planned_slack_ps"]) > SLACK_TOLERANCE_PS:
        problems.append(f"the failing min-delay bound gives {derived:.3f} ps, planned {delay['planned_slack_ps']}")
    for corner in (SLOW, FAST):
        table = data.timing(f"start_func_{corner}")
        for kind in ("slew", "cap", "fanout"):
            if table.get(kind):
                problems.append(f"func {corner} starts with {len(table[kind])} {kind} violations")
    return problems


# Case, the run it reads (the clean start, the start failing setup, the start failing hold), check
CASES = [
    ("fixture", "clean", case_fixture),
    ("fast_only", "clean", case_walk("fast_only")),
    ("second_mode", "clean", case_walk("second_mode")),
    ("order", "clean", case_order),
    ("slew", "clean", case_walk("slew")),
    ("cap", "clean", case_walk("cap")),
    ("fanout", "clean", case_walk("fanout")),
    ("fanout_by_one", "clean", case_walk("fanout_by_one")),
    ("protected_walk", "clean", case_protected),
    ("failing_setup_size", "setup", case_walk("failing_setup_size")),
    ("failing_setup_removal", "setup", case_walk("failing_setup_removal")),
    ("failing_hold", "hold", case_walk("failing_hold")),
    ("replay", "hold", case_replay),
    ("start_extraction", "hold", case_start_extraction),
    ("protected_replayed", "hold", protected_kept("replayed")),
    ("protected_repaired", "hold", protected_kept("repaired")),
    ("repair_hold", "hold", case_repair_hold),
    ("eco_route", "hold", case_eco_route),
]


# Planted faults, one for each case, made on a copy of what the case reads

def entry_of(data, case, expect=None):
    for entry in data.expect["cases"]:
        if entry["case"] == case and (expect is None or entry["expect"] == expect):
            return entry
    raise Missing(f"no {case} entry to plant a fault in")


def plant_applied(data, case):
    entry = entry_of(data, case, "rejected")
    name = entry["instance"]
    data.changes()[name] = [entry["kind"], name, "-", "-"]
    for row in data.moves()["by_instance"].get(name, []):
        row["action"] = "applied"


def plant_wrong_scene(data, case):
    entry = entry_of(data, case)
    for row in data.moves()["by_instance"].get(entry["instance"], []):
        row["detail"] = f"func {SLOW} " + " ".join(row["detail"].split()[2:])


def plant_dropped(data, case):
    entry = entry_of(data, case, "applied")
    data.changes().pop(entry["instance"], None)
    for row in data.moves()["by_instance"].get(entry["instance"], []):
        row["action"] = "rejected"
        row["reason"] = "setup"


def plant_order(data, case):
    # The walk takes the chain's least leaky buffer first and keeps its removal instead
    leaky = entry_of(data, case, "applied")["instance"]
    other = entry_of(data, case, "rejected")["instance"]
    changes = data.changes()
    changes[other] = changes.pop(leaky, ["remove", leaky, "-"])
    changes[other][1] = other


def plant_reason(data, case):
    entry = entry_of(data, case, "rejected")
    for row in data.moves()["by_instance"].get(entry["instance"], []):
        row["reason"] = "setup" if "setup" not in entry["reasons"] else "hold"


def plant_protected(data, case):
    entry = entry_of(data, "protected")
    data.changes()[entry["instance"]] = ["size", entry["instance"], "-", "-"]


def plant_component(which):
    def plant(data, case):
        entry = entry_of(data, "protected")
        components = data.components(which)
        master, status, location = components[entry["instance"]]
        components[entry["instance"]] = (master + "_OTHER", status, location)
    return plant


def plant_replay(data, case):
    changes = data.changes()
    if not changes:
        raise Missing("empty change list")
    first = sorted(changes)[0]
    replayed = data.components("replayed")
    master, status, location = data.components("start")[first]
    replayed[first] = (master, status, location)


def plant_spef(data, case):
    nets = data.spef("greedy", SLOW)
    name = sorted(nets)[0]
    nets[name] = nets[name].replace("*CAP", "*CAP\n1 extra 1e-3", 1)


def plant_hold(data, case):
    table = data.timing("repaired_func_" + FAST)
    table["worst"]["min"] = "-1.000"


def plant_unrouted(data, case):
    table = data.timing("repaired_func_" + FAST)
    name = sorted(name for name, state in table["net"].items() if state == "routed")[0]
    table["net"][name] = "unrouted"


def plant_fixture(data, case):
    bound = data.expect["facts"]["bounds"][0]
    table = data.timing(f"start_{bound['mode']}_{bound['corner']}")
    table[f"slack_{bound['side']}"][bound["endpoint"]] = str(bound["slack_ps"] + 3.0)


PLANTS = {
    "fixture": plant_fixture,
    "fast_only": plant_wrong_scene,
    "second_mode": plant_applied,
    "failing_hold": plant_applied,
    "failing_setup_size": plant_applied,
    "failing_setup_removal": plant_dropped,
    "order": plant_order,
    "slew": plant_reason,
    "cap": plant_reason,
    "fanout": plant_reason,
    "fanout_by_one": plant_applied,
    "protected_walk": plant_protected,
    "protected_replayed": plant_component("replayed"),
    "protected_repaired": plant_component("repaired"),
    "replay": plant_replay,
    "start_extraction": plant_spef,
    "repair_hold": plant_hold,
    "eco_route": plant_unrouted,
}


def run_case(function, data):
    try:
        problems = function(data)
    except Missing as error:
        return [f"cannot run: {error}"]
    except (KeyError, ValueError, IndexError) as error:
        return [f"cannot run: {type(error).__name__} {error}"]
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fixture", required=True)
    parser.add_argument("--run", nargs="+", required=True, help="NAME=DIR for each run")
    parser.add_argument("--timing", required=True)
    parser.add_argument("--controls", action="store_true")
    args = parser.parse_args()

    runs = dict(entry.split("=", 1) for entry in args.run)
    failed = 0
    for name, run, function in CASES:
        data = Data(args.fixture, runs[run], args.timing)
        problems = run_case(function, data)
        if problems:
            failed += 1
            print(f"FAIL {name}: {'; '.join(problems[:5])}")
        else:
            print(f"PASS {name}")
        if not args.controls:
            continue

        # The control runs the case on a planted copy, which must fail. A case that cannot run
        # on the real files cannot show its control either.
        planted = copy.deepcopy(data)
        try:
            PLANTS[name](planted, name)
        except (Missing, KeyError, IndexError) as error:
            failed += 1
            print(f"FAIL {name}_control: cannot plant the fault: {error}")
            continue
        problems = run_case(function, planted)
        if problems and not problems[0].startswith("cannot run"):
            print(f"PASS {name}_control: the planted fault fails it ({problems[0]})")
        else:
            failed += 1
            print(f"FAIL {name}_control: the planted fault was not caught"
                  f"{' (' + problems[0] + ')' if problems else ''}")
    print(f"checked {len(CASES)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
