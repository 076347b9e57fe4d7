#!/usr/bin/env python3
"""What a recoup run did with each class of buffer that the stock flow inserted.

Reads a run's result/candidates.tsv, result/changes.txt and settle/*/actions.tsv and prints, for
hold, port, clock-tree and repair buffers (classed by the names the stock flow gives, as the FFT
flow's report counts them), how many the start holds, how many the final list removes, how many
removals settling restored and why, and why the rest were left in place. A file that is missing,
a table without its header or a row that does not parse stops it with exit 2.
"""

import argparse
import collections
import glob
import os
import re
import sys

CLASSES = [
    ("hold", re.compile(r"^hold[0-9]")),
    ("port", re.compile(r"^(input|output)[0-9]")),
    ("clock", re.compile(r"^(clkbuf|clkload)")),
    ("repair", re.compile(r"^(place|rebuffer|load_slew|wire|max_cap|max_length|fanout|split|clone"
                          r"|gain|buffer)[0-9]")),
]


def fail(message):
    print(f"buffer_classes: {message}", file=sys.stderr)
    sys.exit(2)


def class_of(name):
    for label, pattern in CLASSES:
        if pattern.search(name):
            return label
    return "synthesis"


def read_tsv(path, columns):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = [line for line in lines if not line.startswith("#")][:1]
    if header != ["\t".join(columns)]:
        fail(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or line == "\t".join(columns):
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: unparsed line: {line}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_changes(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    removed = set()
    changed = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in ("swap", "size", "remove", "insert"):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if words[0] == "remove":
                removed.add(words[1])
            else:
                changed.add(words[1])
    return removed, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="the recoup run folder (--out of recoup run)")
    parser.add_argument("--changes", help="a change list to count removals from instead of the result's,"
                        " such as the last settle round's when the start was written")
    args = parser.parse_args()

    candidates = read_tsv(os.path.join(args.run, "result", "candidates.tsv"),
                          ["instance", "master", "kind", "target", "action", "reason", "saved_nw"])
    removed, listed = read_changes(args.changes or os.path.join(args.run, "result", "changes.txt"))
    restores = {}
    action_files = sorted(glob.glob(os.path.join(args.run, "settle", "*", "actions.tsv")))
    for path in action_files:
        for row in read_tsv(path, ["instance", "action", "reason", "endpoint"]):
            if row["action"] == "restored":
                restores[row["instance"]] = row["reason"]
    planned = set()

    buffers = {}
    removal = {}
    changed = set(listed)
    for row in candidates:
        name = row["instance"]
        if row["master"].startswith("BUF"):
            buffers[name] = class_of(name)
        if row["kind"] == "remove":
            removal[name] = (row["action"], row["reason"])
        if row["kind"] == "remove" and row["reason"] == "settle":
            planned.add(name)

    print("class\tbuffers\tremoved\trestored in settling\tleft in place\treasons for those left"
          "\tof those left, swapped or sized")
    for label in [c[0] for c in CLASSES] + ["synthesis"]:
        names = [n for n, c in buffers.items() if c == label]
        gone = [n for n in names if n in removed]
        restored = collections.Counter(restores[n] for n in names if n in restores and n not in removed)
        left = [n for n in names if n not in removed]
        reasons = collections.Counter()
        for name in left:
            if name in restores:
                reasons["restored"] += 1
            elif name in planned and not args.changes:
                reasons["undone in settling"] += 1
            elif name in removal:
                reasons[removal[name][1]] += 1
            else:
                reasons["no removal candidate"] += 1
        reason_text = ", ".join(f"{r} {n}" for r, n in reasons.most_common(4)) or "-"
        restored_text = (f"{sum(restored.values())} (" + ", ".join(f"{r} {n}" for r, n in
                         restored.most_common()) + ")") if restored else "0"
        print(f"{label}\t{len(names)}\t{len(gone)}\t{restored_text}\t{len(left)}\t{reason_text}"
              f"\t{sum(1 for n in left if n in changed)}")
    print(f"# settle action files read: {len(action_files)}")


if __name__ == "__main__":
    main()
