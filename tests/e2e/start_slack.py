#!/usr/bin/env python3
"""Compare the tool's start slack with the judge's, scene by scene."""
import argparse
import os
import sys


def fail(message):
    print(f"start slack: {message}")
    sys.exit(1)


def read_settings(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path} line {number}: expected a name and a value")
            values[fields[0]] = fields[1]
    return values


def read_roles(path):
    roles = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "corner":
                roles[fields[1]] = fields[2]
    if not roles:
        fail(f"{path} names no corner")
    return roles


def worst_by_check(path):
    worst = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# recoup snapshot 1"):
        fail(f"{path}: not a snapshot file")
    header = lines[1].split("\t")
    try:
        check_column = header.index("check")
        slack_column = header.index("slack")
    except ValueError:
        fail(f"{path}: no check or slack column")
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
        check = fields[check_column]
        kind = "setup" if check in ("setup", "recovery", "output_setup", "max_delay") else \
            "hold" if check in ("hold", "removal", "output_hold", "min_delay") else None
        if kind is None:
            continue
        try:
            slack = float(fields[slack_column])
        except ValueError:
            fail(f"{path} line {number}: slack {fields[slack_column]!r} is not a number")
        worst[kind] = min(worst.get(kind, slack), slack)
    return worst


def judge_columns(folder):
    """The judge's column (mode/corner) for each mode and corner role, from each scene's figures file."""
    columns = {}
    for mode in sorted(os.listdir(folder)):
        if not os.path.isdir(os.path.join(folder, mode)):
            continue
        for corner in sorted(os.listdir(os.path.join(folder, mode))):
            path = os.path.join(folder, mode, corner, "figures.tsv")
            if not os.path.isfile(path):
                continue
            with open(path) as handle:
                roles = [line.split("\t")[2].strip() for line in handle if line.startswith("scene\trole\t")]
            if len(roles) != 1:
                fail(f"{path} names no corner role")
            if (mode, roles[0]) in columns:
                fail(f"mode {mode} has two {roles[0]} corners in the judge's figures")
            columns[mode, roles[0]] = f"{mode}/{corner}"
    if not columns:
        fail(f"{folder} holds no scene's figures")
    return columns


def read_table(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0][0] != "figure":
        fail(f"{path}: no figure table")
    columns = rows[0][1:]
    table = {}
    for row in rows[1:]:
        if len(row) != len(columns) + 1:
            fail(f"{path}: row {row[0]} has {len(row) - 1} values for {len(columns)} scenes")
        table[row[0]] = dict(zip(columns, row[1:]))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the tool's run folder")
    parser.add_argument("--table", required=True, help="the judge's start figures (table.tsv)")
    args = parser.parse_args()

    settings = read_settings(os.path.join(args.run, "settings"))
    tolerance = float(settings.get("start_tolerance_ps", "1"))
    roles = read_roles(os.path.join(args.run, "inputs.tcl"))
    table = read_table(args.table)
    columns = judge_columns(os.path.dirname(os.path.abspath(args.table)))
    snapshot = os.path.join(args.run, "snap", "0")
    scenes = sorted(name for name in os.listdir(snapshot) if name.startswith("scene_"))
    if not scenes:
        fail(f"{snapshot} holds no scene")

    failures = 0
    for scene in scenes:
        # Mode and corner names may hold underscores, so the corner is matched against the inputs' own
        corner = max((name for name in roles if scene.endswith(f"_{name}")), key=len, default=None)
        if corner is None:
            fail(f"{scene}: no corner of the inputs")
        mode = scene[len("scene_"):-len(corner) - 1]
        if (mode, roles[corner]) not in columns:
            fail(f"the judge has no {roles[corner]} corner in mode {mode}")
        column = columns[mode, roles[corner]]
        worst = worst_by_check(os.path.join(snapshot, scene, "endpoints.tsv"))
        for kind in ("setup", "hold"):
            figure = f"{kind}_worst_ps"
            if figure not in table or column not in table[figure]:
                fail(f"the judge's table has no {figure} for {column}")
            if kind not in worst:
                fail(f"{scene}: no {kind} endpoint in the snapshot")
            judge = float(table[figure][column])
            difference = worst[kind] - judge
            verdict = "ok" if abs(difference) <= tolerance else "DIFFERS"
            failures += verdict != "ok"
            print(f"{column:24} {kind:5} tool {worst[kind]:9.3f} judge {judge:9.3f} ps  {verdict}")
    if failures:
        fail(f"{failures} figures differ by more than {tolerance:g} ps")
    print(f"start slack: every scene within {tolerance:g} ps of the judge")


if __name__ == "__main__":
    main()
