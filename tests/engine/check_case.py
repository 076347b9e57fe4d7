#!/usr/bin/env python3
"""Runs recoup-engine on one case folder and checks the facts in its expect file."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

TIMEOUT_S = 120

COLUMNS = {
    "predict.tsv": "scene pin check slack",
    "moves.tsv": "instance kind old_master new_master saved_nw slack_used_ps pass",
    "candidates.tsv": "instance master kind target action reason saved_nw",
    "guards.tsv": "check first_pass_ps noise_ps prediction_ps guard_ps",
    "actions.tsv": "instance action reason endpoint",
    "failing.tsv": "scene pin check slack limit",
}
PLAN_OUTPUTS = ["changes.txt", "predict.tsv", "moves.tsv", "candidates.tsv", "guards.tsv"]
SETTLE_OUTPUTS = ["changes.txt", "actions.tsv", "failing.tsv"]
REASONS = {"ok", "dont_touch", "dont_touch_net", "clock_network", "clock_pin", "placement_kept",
           "port_buffer", "physical", "no_variant", "dont_use", "not_removable", "setup", "hold",
           "slew", "cap", "fanout", "held_cone", "mispredicted", "guard_raised", "settle"}
ACTIONS = {"applied", "rejected", "undone", "restored"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        print("%s  %s" % ("pass" if condition else "FAIL", message))
        if not condition:
            self.items.append(message)
        return condition


def read_table(path, name, failures):
    """Rows of a recoup tab-separated file as dicts, or None if it does not follow the format."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    label = os.path.join(*path.split(os.sep)[-3:])
    if not failures.check(len(lines) >= 2 and lines[0] == "# recoup snapshot 1 " + name,
                          "%s: header line" % label):
        return None
    columns = lines[1].split("\t")
    if not failures.check(columns == COLUMNS[name].split(), "%s: column names" % label):
        return None
    rows = []
    bad = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            bad.append(number)
        rows.append(dict(zip(columns, fields)))
    if not failures.check(not bad, "%s: %d fields a row (lines with others: %s)"
                          % (label, len(columns), " ".join(map(str, bad)) or "none")):
        return None
    return rows


def read_input_table(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    columns = lines[1].split("\t")
    return [dict(zip(columns, line.split("\t"))) for line in lines[2:] if line]


def read_changes(path, failures):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    label = os.path.join(*path.split(os.sep)[-3:])
    if not failures.check(len(lines) >= 2 and lines[0] == "# recoup change list 1",
                          "%s: format line" % label):
        return None
    failures.check(re.match(r"^# start \S+ \S+$", lines[1]) is not None, "%s: start line" % label)
    changes = []
    for number, line in enumerate(lines[2:], start=3):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        valid = ((fields[0] in ("swap", "size") and len(fields) == 4)
                 or (fields[0] == "remove" and len(fields) == 3))
        if not valid:
            failures.check(False, "%s line %d: '%s'" % (label, number, line))
            return None
        changes.append(fields)
    return changes


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def matches(pattern, value):
    if pattern == "*":
        return True
    expected, actual = number(pattern), number(value)
    if expected is not None and actual is not None:
        return abs(expected - actual) <= 0.01
    return pattern == value


def scene_name(text):
    return text[len("scene_"):] if text.startswith("scene_") else text


def snapshot(folder):
    """Every file and folder under the run folder with its size and content hash."""
    state = {}
    for root, dirs, files in os.walk(folder):
        for name in dirs:
            state[os.path.relpath(os.path.join(root, name), folder)] = "dir"
        for name in files:
            path = os.path.join(root, name)
            with open(path, "rb") as handle:
                state[os.path.relpath(path, folder)] = hashlib.sha256(handle.read()).hexdigest()
    return state


def prepare(case, work, failures):
    run = os.path.join(work, "run")
    if os.path.isdir(work):
        shutil.rmtree(work)
    shutil.copytree(os.path.join(case, "run"), run)
    shutil.copytree(os.path.join(case, "..", "lib"), os.path.join(run, "lib"))

    # Files ending in .in get environment variables filled in, so a case can name kit files
    # by absolute path. An unset variable fails the test rather than skipping it.
    for root, _, files in os.walk(run):
        for name in files:
            if not name.endswith(".in"):
                continue
            path = os.path.join(root, name)
            with open(path) as handle:
                text = handle.read()
            for variable in sorted(set(re.findall(r"\$\{(\w+)\}", text))):
                value = os.environ.get(variable)
                if not failures.check(value is not None, "environment variable %s is set" % variable):
                    return None
                text = text.replace("${%s}" % variable, value)
            with open(path[:-3], "w") as handle:
                handle.write(text)
            os.remove(path)
    return run


def check_change_list(run, changes, failures):
    cells = {row["instance"]: row for row in read_input_table(os.path.join(run, "snap/0/cells.tsv"))}
    masters = {row["master"]: row for row in read_input_table(os.path.join(run, "masters.tsv"))}
    problems = []
    seen = set()
    for fields in changes:
        verb, instance, old = fields[0], fields[1], fields[2]
        if instance in seen:
            problems.append("%s named twice" % instance)
        seen.add(instance)
        if instance not in cells:
            problems.append("%s not in snap/0" % instance)
            continue
        if cells[instance]["master"] != old:
            problems.append("%s starts as %s, not %s" % (instance, cells[instance]["master"], old))
        if verb in ("swap", "size"):
            new = fields[3]
            if new not in masters or old not in masters:
                problems.append("%s: %s or %s not in masters.tsv" % (instance, old, new))
            elif (masters[new]["footprint"] == masters[old]["footprint"]) != (verb == "swap"):
                problems.append("%s: %s with %s footprint" % (instance, verb, "equal" if verb == "size" else "another"))
        elif cells[instance]["class"] != "buffer":
            problems.append("%s removed but of class %s" % (instance, cells[instance]["class"]))
    failures.check(not problems, "%d change lines agree with snap/0 and masters.tsv (%s)"
                   % (len(changes), "; ".join(problems) or "no problem"))
    return seen


def replay_removals(run, changes, failures):
    """Applies the removals in listed and in reverse order and compares the resulting loads."""
    pins = read_input_table(os.path.join(run, "snap/0/pins.tsv"))
    removals = [fields[1] for fields in changes if fields[0] == "remove"]
    if not removals:
        return

    def apply(order):
        net_of = {row["pin"]: row["net"] for row in pins}
        for instance in order:
            inputs = [p for p in net_of if p.rsplit("/", 1)[0] == instance and p.endswith("/A")]
            outputs = [p for p in net_of if p.rsplit("/", 1)[0] == instance and p.endswith("/Y")]
            if len(inputs) != 1 or len(outputs) != 1:
                return None
            keep, drop = net_of[inputs[0]], net_of[outputs[0]]
            for pin in list(net_of):
                if pin.rsplit("/", 1)[0] == instance:
                    del net_of[pin]
                elif net_of[pin] == drop:
                    net_of[pin] = keep
        return net_of

    forward, backward = apply(removals), apply(list(reversed(removals)))
    failures.check(forward is not None and forward == backward,
                   "removals %s give the same netlist in either order" % " ".join(removals))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("engine")
    parser.add_argument("case")
    parser.add_argument("work")
    args = parser.parse_args()
    failures = Failures()

    facts = []
    with open(os.path.join(args.case, "expect")) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                facts.append(line.split())
    commands = [fact for fact in facts if fact[0] == "command"]
    if len(commands) != 1 or len(commands[0]) != 3 or commands[0][1] not in ("plan", "settle"):
        print("FAIL  expect file needs one line 'command plan|settle N'")
        return 1
    _, mode, index = commands[0]

    run = prepare(os.path.abspath(args.case), os.path.abspath(args.work), failures)
    if run is None:
        return 1

    # engine run
    before = snapshot(run)
    command = [args.engine, mode, run, index]
    print("running: " + " ".join(command))
    try:
        result = subprocess.run(command, cwd=run, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        failures.check(False, "engine finished within %d s" % TIMEOUT_S)
        return 1
    except OSError as error:
        failures.check(False, "engine started (%s)" % error)
        return 1
    output = [line for line in (result.stdout + result.stderr).split("\n") if line.strip()]
    for line in output:
        print("| " + line)
    after = snapshot(run)

    output_dir = os.path.join(run, "pass" if mode == "plan" else "settle", index)
    expected_exit = [int(fact[1]) for fact in facts if fact[0] == "exit"]
    expected_exit = expected_exit[0] if expected_exit else 0
    failures.check(result.returncode == expected_exit,
                   "exit status %d (expected %d)" % (result.returncode, expected_exit))

    tables = {}
    changes = None
    if expected_exit != 2:
        for name in PLAN_OUTPUTS if mode == "plan" else SETTLE_OUTPUTS:
            path = os.path.join(output_dir, name)
            if not failures.check(os.path.isfile(path), "%s written" % os.path.relpath(path, run)):
                continue
            if name == "changes.txt":
                changes = read_changes(path, failures)
            else:
                tables[name] = read_table(path, name, failures)
        if changes is not None:
            check_change_list(run, changes, failures)
            replay_removals(run, changes, failures)

    # general rules of the outputs
    candidates = tables.get("candidates.tsv")
    if candidates is not None:
        failures.check(all(row["reason"] in REASONS and row["action"] in ACTIONS | {"-"}
                           for row in candidates), "candidates.tsv uses known reasons and actions")
        if changes is not None:
            applied = {row["instance"] for row in candidates if row["action"] == "applied"}
            failures.check({fields[1] for fields in changes} <= applied,
                           "every change has an applied candidate row")
    moves = tables.get("moves.tsv")
    if moves is not None and changes is not None:
        failures.check(sorted((row["instance"], row["kind"]) for row in moves)
                       == sorted((fields[1], fields[0]) for fields in changes),
                       "moves.tsv has one row for each change")
    predict = tables.get("predict.tsv")
    if predict is not None:
        wanted = set()
        snap = os.path.join(run, "snap", index)
        for scene in sorted(os.listdir(snap)):
            if scene.startswith("scene_"):
                for row in read_input_table(os.path.join(snap, scene, "endpoints.tsv")):
                    wanted.add((scene_name(scene), row["pin"], row["check"]))
        got = {(scene_name(row["scene"]), row["pin"], row["check"]) for row in predict}
        failures.check(wanted == got, "predict.tsv has a row for every endpoint row of snap/%s" % index)

    # facts of this case
    for fact in facts:
        kind = fact[0]
        if kind in ("command", "exit"):
            continue
        if kind == "error":
            errors = [line for line in output if line.startswith("recoup-engine: error:")]
            failures.check(len(output) == 1 and len(errors) == 1,
                           "exactly one output line, a 'recoup-engine: error:' line")
            failures.check(any(fact[1] in line for line in errors),
                           "error line names %s" % fact[1])
        elif kind == "no_output":
            added = sorted(set(after) - set(before))
            changed = sorted(path for path in before if after.get(path) != before[path])
            failures.check(not added and not changed,
                           "nothing written (new: %s, changed: %s)" % (added or "none", changed or "none"))
        elif kind == "change":
            failures.check(changes is not None and fact[1:] in changes, "change list has '%s'" % " ".join(fact[1:]))
        elif kind == "unchanged":
            failures.check(changes is not None and all(fields[1] != fact[1] for fields in changes),
                           "change list leaves %s alone" % fact[1])
        elif kind == "changes":
            count = len(changes) if changes is not None else -1
            failures.check(count == int(fact[1]), "change list has %s lines (found %d)" % (fact[1], count))
        elif kind == "candidate":
            pattern = dict(zip(["instance", "kind", "target", "action", "reason"], fact[1:]))
            rows = [row for row in candidates or [] if all(matches(v, row[k]) for k, v in pattern.items())]
            seen = [" ".join(row.values()) for row in candidates or [] if row["instance"] == fact[1]]
            failures.check(bool(rows), "candidate row '%s' (rows for %s: %s)"
                           % (" ".join(fact[1:]), fact[1], "; ".join(seen) or "none"))
        elif kind == "reason":
            seen = [row["reason"] for row in candidates or [] if row["instance"] == fact[1]]
            failures.check(fact[2] in seen, "candidate reason %s for %s (found: %s)"
                           % (fact[2], fact[1], " ".join(seen) or "none"))
        elif kind == "predict":
            scene, pin, check, value, tolerance = fact[1:]
            rows = [row for row in predict or []
                    if (scene_name(row["scene"]), row["pin"], row["check"]) == (scene, pin, check)]
            slack = number(rows[0]["slack"]) if len(rows) == 1 else None
            failures.check(slack is not None and abs(slack - float(value)) <= float(tolerance),
                           "predicted %s %s %s slack %s +- %s (found %s)"
                           % (scene, pin, check, value, tolerance, slack))
        elif kind == "saved":
            rows = [row for row in moves or [] if row["instance"] == fact[1]]
            saved = number(rows[0]["saved_nw"]) if len(rows) == 1 else None
            failures.check(saved is not None and abs(saved - float(fact[2])) <= float(fact[3]),
                           "saving of %s is %s nW +- %s (found %s)" % (fact[1], fact[2], fact[3], saved))
        elif kind == "guard":
            pattern = dict(zip(["check", "first_pass_ps", "noise_ps", "prediction_ps", "guard_ps"], fact[1:]))
            rows = [row for row in tables.get("guards.tsv") or [] if row["check"] == fact[1]]
            failures.check(len(rows) == 1 and all(matches(v, rows[0][k]) for k, v in pattern.items()),
                           "guards row '%s' (found: %s)" % (" ".join(fact[1:]),
                                                            " ".join(rows[0].values()) if rows else "none"))
        elif kind == "action":
            rows = [row for row in tables.get("actions.tsv") or []
                    if row["instance"] == fact[1] and row["endpoint"] == fact[2]]
            failures.check(bool(rows), "settle action on %s for endpoint %s" % (fact[1], fact[2]))
        elif kind == "failing":
            rows = tables.get("failing.tsv")
            failures.check(rows is not None and len(rows) == int(fact[1]),
                           "failing.tsv has %s rows (found %s)" % (fact[1], len(rows) if rows is not None else "none"))
        else:
            failures.check(False, "known fact '%s'" % kind)

    print("%d failed" % len(failures.items))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
