#!/usr/bin/env python3
"""Time every scene with recoup's own sessions and compare the worst slack with signoff's."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SETUP_CHECKS = {"setup", "recovery", "clock_gating_setup", "max_delay", "output_setup"}
HOLD_CHECKS = {"hold", "removal", "clock_gating_hold", "min_delay", "output_hold"}
ENDPOINT_COLUMNS = ["pin", "check", "clock", "slack", "required", "arrival"]


class CannotRun(Exception):
    pass


def read_inputs(path):
    """Design, database, modes in order and corners with role and Liberty, from a recoup inputs file."""
    base = os.path.dirname(os.path.abspath(path))
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    inputs = {"design": None, "odb": None, "modes": [], "corners": {}}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        files = [os.path.join(base, word) for word in words[2:]]
        if words[0] in ("design", "odb") and len(words) == 2:
            inputs[words[0]] = words[1] if words[0] == "design" else os.path.join(base, words[1])
        elif words[0] == "mode" and len(words) >= 3:
            inputs["modes"].append((words[1], files))
        elif words[0] == "corner" and len(words) >= 4:
            inputs["corners"][words[1]] = (words[2], [os.path.join(base, word) for word in words[3:]])
    if not inputs["design"] or not inputs["odb"] or not inputs["modes"]:
        raise CannotRun(f"{path} gives no design, odb or mode")
    return inputs


def corner_of_role(inputs, role):
    names = [name for name, (corner_role, _) in inputs["corners"].items() if corner_role == role]
    if len(names) != 1:
        raise CannotRun(f"the inputs have {len(names)} corners of role {role}, not one")
    return names[0]


def read_tolerance(settings):
    with open(settings) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) == 2 and words[0] == "start_tolerance_ps":
                return float(words[1])
    raise CannotRun(f"{settings} sets no start_tolerance_ps")


def run_signoff(inputs, kit, synth, folder):
    os.makedirs(folder, exist_ok=True)
    design = os.path.join(folder, "design.json")
    with open(design, "w") as handle:
        json.dump({"top": inputs["design"], "files": [synth], "inc": [], "clocks": [], "bench": None,
                   "spec": None, "model": None, "macros": [], "flow": None, "goal": None,
                   "lineage": {"kind": "own", "documents": []}}, handle)
    lines = ['kind = "block"', f'kit = "{kit}"', "cells = 500", f'name = "scene-slack-{kit}"',
             f'design = "{design}"']
    for mode, sdc in inputs["modes"]:
        lines += ["", "[[mode]]", f'name = "{mode}"', f"sdc = {json.dumps(sdc)}"]
    lines += ["", "[files]", f'synth = "{synth}"', f'odb = "{inputs["odb"]}"', ""]
    with open(os.path.join(folder, "block.toml"), "w") as handle:
        handle.write("\n".join(lines))

    # signoff exits 1 whenever a timing item fails, which the slack of a test block may well do, so
    # only its report is required here
    with open(os.path.join(folder, "signoff.log"), "w") as log:
        subprocess.run(["timeout", "900", "signoff", "run", os.path.join(folder, "block.toml"), "--only", "timing",
                        "--out", os.path.join(folder, "out"), "-j", "1"], cwd=ROOT, stdout=log, stderr=log)
    report = os.path.join(folder, "out", "report.json")
    if not os.path.isfile(report):
        raise CannotRun(f"signoff wrote no report, see {folder}/signoff.log")
    shutil.copy(report, os.path.join(folder, "report.json"))


def signoff_corners(folder):
    """{(mode, role): (corner, Liberty files)} from the scripts of signoff's timing sessions."""
    corners = {}
    timing = os.path.join(folder, "out", "timing")
    if not os.path.isdir(timing):
        raise CannotRun(f"signoff left no timing folder in {folder}/out")
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            script = os.path.join(timing, mode, corner, "sta.tcl")
            if not os.path.isfile(script):
                continue
            with open(script) as handle:
                text = handle.read()
            variables = re.search(r"^set ::so::vars \[list (.*)\]$", text, re.M)
            libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
            if not variables or not libs:
                raise CannotRun(f"{script} names no corner role or Liberty")
            words = re.findall(r'"([^"]*)"', variables[1])
            settings = dict(zip(words[0::2], words[1::2]))
            role = settings.get("SIGNOFF_ROLE")
            if role is None:
                raise CannotRun(f"{script} gives no SIGNOFF_ROLE")
            if (mode, role) in corners:
                raise CannotRun(f"signoff has two {role} corners in mode {mode}")
            corners[mode, role] = (corner, re.findall(r'"([^"]*)"', libs[1]))
    if not corners:
        raise CannotRun(f"signoff timed no scene in {timing}")
    return corners


def openroad(script, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(["timeout", "900", "openroad", "-no_init", "-no_splash", "-exit", script],
                                env=os.environ | environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CannotRun(f"{os.path.basename(script)} exit {result.returncode}, see {log}")


def worst_slack(path):
    """The worst setup-like and hold-like slack of an endpoints.tsv, in ps."""
    if not os.path.isfile(path):
        raise CannotRun(f"the scene session wrote no {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines[:2] != ["# recoup snapshot 1 endpoints.tsv", "\t".join(ENDPOINT_COLUMNS)]:
        raise CannotRun(f"{path}: header or column names differ from the snapshot format")
    worst = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(ENDPOINT_COLUMNS):
            raise CannotRun(f"{path} line {number}: {len(fields)} fields")
        check, slack = fields[1], fields[3]
        kind = "setup" if check in SETUP_CHECKS else "hold" if check in HOLD_CHECKS else None
        if kind is None:
            raise CannotRun(f"{path} line {number}: unknown check {check}")
        try:
            value = float(slack)
        except ValueError:
            raise CannotRun(f"{path} line {number}: slack {slack!r} is not a number")
        worst[kind] = min(worst.get(kind, value), value)
    return worst


def compare(args):
    inputs = read_inputs(args.inputs)
    out = os.path.abspath(args.out)
    tcl = os.path.abspath(args.tcl)
    signoff = os.path.abspath(args.signoff)

    # The judge's figures, reused when a report is there already
    if not os.path.isfile(os.path.join(signoff, "report.json")):
        run_signoff(inputs, args.kit, os.path.abspath(args.synth), signoff)
    with open(os.path.join(signoff, "report.json")) as handle:
        figures = json.load(handle).get("figures", {})
    judge_corners = signoff_corners(signoff)

    # recoup's extraction and one scene session a mode and corner, as a run makes its start snapshot
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    shutil.copy(args.inputs, os.path.join(out, "inputs.tcl"))
    shutil.copy(os.path.join(ROOT, "etc", "recoup.settings"), os.path.join(out, "settings"))
    tolerance = read_tolerance(os.path.join(out, "settings"))
    openroad(os.path.join(tcl, "extract.tcl"),
             {"RECOUP_INPUTS": args.inputs, "RECOUP_ODB": inputs["odb"], "RECOUP_OUT": os.path.join(out, "spef")},
             os.path.join(out, "extract.log"))
    failures = 0
    for mode, _ in inputs["modes"]:
        for role in ("slow", "fast"):
            corner = corner_of_role(inputs, role)
            scene = f"{mode}_{corner}"
            openroad(os.path.join(tcl, "scene.tcl"),
                     {"RECOUP_RUN": out, "RECOUP_SCENE": f"{mode} {corner} {role}",
                      "RECOUP_SNAP": os.path.join(out, "snap"), "RECOUP_DB": inputs["odb"],
                      "RECOUP_SPEF_DIR": os.path.join(out, "spef")},
                     os.path.join(out, f"scene_{scene}.log"))
            worst = worst_slack(os.path.join(out, "snap", f"scene_{scene}", "endpoints.tsv"))

            # The same scene means the same mode and the same Liberty at the corner of that role
            if (mode, role) not in judge_corners:
                raise CannotRun(f"signoff has no {role} corner in mode {mode}")
            judge_corner, judge_libs = judge_corners[mode, role]
            ours = sorted(os.path.realpath(path) for path in inputs["corners"][corner][1])
            theirs = sorted(os.path.realpath(path) for path in judge_libs)
            if ours != theirs:
                raise CannotRun(f"signoff's {judge_corner} reads {' '.join(theirs)}, recoup's {corner} {' '.join(ours)}")

            for kind in ("setup", "hold"):
                name = f"scene_slack_{scene}_{kind}"
                figure = f"{kind}_slack_{mode}_{judge_corner}_ns"
                if figure not in figures:
                    raise CannotRun(f"signoff's report has no figure {figure}")
                if kind not in worst:
                    raise CannotRun(f"scene {scene} has no {kind} endpoint")
                judge = 1000.0 * float(figures[figure])
                difference = worst[kind] - judge
                figures_text = f"recoup {worst[kind]:.3f} ps, signoff {judge:.3f} ps ({judge_corner})"
                if abs(difference) <= tolerance:
                    print(f"PASS {name}: {figures_text}")
                else:
                    print(f"FAIL {name}: differs by {difference:+.3f} ps (tolerance {tolerance:g} ps), {figures_text}")
                    failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", help="signoff's name of the kit")
    parser.add_argument("inputs", help="recoup inputs file of the block")
    parser.add_argument("synth", help="the block's synthesized netlist, for signoff")
    parser.add_argument("signoff", help="signoff's folder, run into unless it holds report.json")
    parser.add_argument("out", help="recoup's run folder for the scene sessions")
    parser.add_argument("--tcl", default=os.path.join(ROOT, "tcl"), help="the OpenROAD layer to run")
    args = parser.parse_args()
    try:
        failures = compare(args)
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL scene_slack: {error}")
        sys.exit(1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
