#!/usr/bin/env python3
"""Engine prediction against the timer on change lists of a frozen run."""

import argparse
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
SCENE_SCRIPT = os.path.normpath(os.path.join(HERE, "..", "..", "tcl", "scene.tcl"))
SETUP_CHECKS = {"setup", "recovery", "clock_gating_setup", "max_delay", "output_setup"}
ERROR_LIMIT_PS = 3.0


class Failure(Exception):
    pass


def named_pairs(items):
    pairs = []
    for item in items or []:
        name, _, value = item.partition("=")
        if not name or not value:
            raise Failure(f"expected NAME=VALUE, got '{item}'")
        pairs.append((name, value))
    return pairs


def scene_folder(scene):
    mode, corner, _ = scene.split()
    return f"scene_{mode}_{corner}"


# Timer sessions

def run_session(run, scene, snap, changes, log):
    env = dict(os.environ)
    env.update({
        "RECOUP_RUN": run, "RECOUP_SCENE": scene, "RECOUP_SNAP": snap,
        "RECOUP_SPEF_DIR": os.path.join(run, "spef"),
        "RECOUP_DB": os.path.join(run, "work", "start.odb"),
        "RECOUP_NETLIST": "0", "RECOUP_CLOCK_NETS": "0", "RECOUP_WIRES": "0",
    })
    env.pop("RECOUP_CHANGES", None)
    if changes:
        env["RECOUP_CHANGES"] = changes
    with open(log, "w") as out:
        status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", SCENE_SCRIPT],
                                 env=env, stdout=out, stderr=subprocess.STDOUT)
    endpoints = os.path.join(snap, scene_folder(scene), "endpoints.tsv")
    if status != 0 or not os.path.exists(endpoints):
        raise Failure(f"scene session '{scene}' for {changes or 'the base'} failed, see {log}")
    return log


def time_lists(args):
    run = os.path.abspath(args.run)
    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, "log"), exist_ok=True)
    jobs = []
    for scene in args.base_scene or []:
        log = os.path.join(out, "log", f"base_{scene_folder(scene)}.log")
        jobs.append((run, scene, os.path.join(run, "snap", "0"), None, log))
    for name, changes in named_pairs(args.changes):
        for scene in args.scene:
            log = os.path.join(out, "log", f"{name}_{scene_folder(scene)}.log")
            jobs.append((run, scene, os.path.join(out, name), os.path.abspath(changes), log))
    if not jobs:
        raise Failure("nothing to time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for log in pool.map(lambda job: run_session(*job), jobs):
            print(f"timed: {log}")


# Comparison

def read_table(path, columns):
    if not os.path.exists(path):
        raise Failure(f"missing file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    name = os.path.basename(path)
    if len(lines) < 2 or lines[0] != f"# recoup snapshot 1 {name}":
        raise Failure(f"{path}: bad header line")
    if lines[1].split("\t") != columns:
        raise Failure(f"{path}: columns must be {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"{path}, line {number}: {len(fields)} fields, expected {len(columns)}")
        rows.append(fields)
    return rows


def worst_slacks(rows, scene_of, pin_column, check_column, slack_column):
    # a pin timed against several clocks counts once, with its worst row
    slacks = {}
    for row in rows:
        key = (scene_of(row), row[pin_column], row[check_column])
        slack = float(row[slack_column])
        slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def timer_slacks(folder):
    scenes = sorted(entry[6:] for entry in os.listdir(folder) if entry.startswith("scene_"))
    if not scenes:
        raise Failure(f"{folder}: no scene folders")
    slacks = {}
    for scene in scenes:
        rows = read_table(os.path.join(folder, f"scene_{scene}", "endpoints.tsv"),
                          ["pin", "check", "clock", "slack", "required", "arrival"])
        slacks.update(worst_slacks(rows, lambda row: scene, 0, 1, 3))
    return scenes, slacks


def predict(engine, run, changes, out):
    log = out + ".log"
    with open(log, "w") as handle:
        status = subprocess.call([engine, "predict", run, "0", changes, out],
                                 stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        raise Failure(f"{engine} predict on {changes} exited with {status}, see {log}")
    rows = read_table(out, ["scene", "pin", "check", "slack"])
    return worst_slacks(rows, lambda row: row[0], 1, 2, 3)


def nearest_rank(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def summarize(errors):
    sizes = [abs(error) for error in errors]
    worst = max(errors, key=abs)
    return {
        "endpoints": len(errors),
        "optimistic": sum(1 for error in errors if error > ERROR_LIMIT_PS),
        "pessimistic": sum(1 for error in errors if error < -ERROR_LIMIT_PS),
        "p99": nearest_rank(sizes, 0.99),
        "worst": worst,
    }


def compare(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    engines = [(label, os.path.abspath(binary), os.path.abspath(run))
               for label, binary, run in args.engine]
    print("list\tscene\tcheck\tengine\tendpoints\tover_3ps_optimistic\tover_3ps_pessimistic"
          "\tp99_abs_ps\tworst_ps")
    unmatched = 0
    for name, changes in named_pairs(args.changes):
        scenes, timer = timer_slacks(os.path.join(args.timer, name))
        for label, binary, run in engines:
            predicted = predict(binary, run, os.path.abspath(changes),
                                os.path.join(out, f"predict_{label}_{name}.tsv"))
            groups = {}
            for key, slack in timer.items():
                if key not in predicted:
                    unmatched += 1
                    print(f"unmatched: {label} {name} {' '.join(key)}", file=sys.stderr)
                    continue
                side = "setup" if key[2] in SETUP_CHECKS else "hold"
                groups.setdefault((key[0], side), []).append(predicted[key] - slack)
            for scene in scenes:
                for side in ("setup", "hold"):
                    errors = groups.get((scene, side))
                    if not errors:
                        raise Failure(f"{name} {scene}: no {side} endpoint matched")
                    figures = summarize(errors)
                    print(f"{name}\t{scene}\t{side}\t{label}\t{figures['endpoints']}"
                          f"\t{figures['optimistic']}\t{figures['pessimistic']}"
                          f"\t{figures['p99']:.2f}\t{figures['worst']:+.2f}")
    if unmatched:
        raise Failure(f"{unmatched} timer endpoints have no prediction")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("time", help="time change lists in scene sessions")
    timing.add_argument("run", help="run folder with inputs.tcl, settings, spef/ and work/start.odb")
    timing.add_argument("out", help="folder for the timer snapshots, one subfolder a list")
    timing.add_argument("--scene", action="append", default=[],
                        help="'MODE CORNER ROLE' for the change lists, repeated")
    timing.add_argument("--changes", action="append", help="NAME=CHANGE_LIST, repeated")
    timing.add_argument("--base-scene", action="append",
                        help="'MODE CORNER ROLE' exported again into RUN/snap/0, repeated")
    timing.add_argument("--jobs", type=int, default=3)

    comparing = commands.add_parser("compare", help="engine predictions against the timer")
    comparing.add_argument("timer", help="folder written by the time command")
    comparing.add_argument("out", help="folder for the predictions")
    comparing.add_argument("--engine", nargs=3, action="append", required=True,
                           metavar=("LABEL", "BINARY", "RUN"))
    comparing.add_argument("--changes", action="append", required=True,
                           help="NAME=CHANGE_LIST, repeated")

    args = parser.parse_args()
    try:
        if args.command == "time":
            time_lists(args)
        else:
            compare(args)
    except (Failure, OSError, ValueError) as error:
        print(f"accuracy: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
