#!/usr/bin/env python3
"""Draw planted faults into faults.tsv; later draws only add rows."""
import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("faults.tsv")
COLUMNS = ["id", "group", "file", "line", "operator", "before", "after", "check", "status"]

# operators, in the order they are tried on a drawn line
OPERATORS = [
    ("relational", r"<=", "<"),
    ("relational", r">=", ">"),
    ("relational", r"(?<![<>=!-])<(?![<=])", "<="),
    ("relational", r"(?<![<>=!-])>(?![>=])", ">="),
    ("equality", r"==", "!="),
    ("equality", r"!=", "=="),
    ("logical", r"&&", "||"),
    ("logical", r"\|\|", "&&"),
    ("arithmetic", r" \+ ", " - "),
    ("arithmetic", r" - ", " + "),
    ("string_equality", r"\beq\b", "ne"),
    ("string_equality", r"\bne\b", "eq"),
    ("constant", r"\b1\.05\b", "1.00"),
    ("constant", r"\b0\.95\b", "1.00"),
]

# groups of files with the check that must catch a fault in them
GROUPS = {
    "engine": ("engine/src/*.cpp", "make test-engine"),
    "layer": ("tcl/wires.tcl tcl/replay.tcl", "make test-layout"),
    "constraints": ("tests/cases/fft/flow/func.sdc tests/cases/fft/flow/ref.sdc",
                    "bash tests/faults/check_sdc.sh"),
}


def code_lines(path):
    lines = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        stripped = text.strip()
        if not stripped or stripped.startswith(("#", "//", "*", "/*")):
            continue
        lines.append((number, text))
    return lines


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines()[1:]:
        rows.append(dict(zip(COLUMNS, line.split("\t"))))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--group", choices=sorted(GROUPS), action="append", required=True)
    args = parser.parse_args()

    rows = read_table()
    generator = random.Random(args.seed)
    for group in args.group:
        patterns, check = GROUPS[group]
        files = sorted(p for pattern in patterns.split() for p in ROOT.glob(pattern))
        if not files:
            sys.exit(f"draw: no files for group {group}")
        candidates = []
        for path in files:
            for number, text in code_lines(path):
                for name, pattern, replacement in OPERATORS:
                    if re.search(pattern, text):
                        candidates.append((path, number, text, name, pattern, replacement))
                        break
        if not candidates:
            sys.exit(f"draw: no line in group {group} takes an operator")
        path, number, text, name, pattern, replacement = generator.choice(candidates)
        match = re.search(pattern, text)
        rows.append({
            "id": f"F{len(rows) + 1}",
            "group": group,
            "file": str(path.relative_to(ROOT)),
            "line": text.strip(),
            "operator": name,
            "before": match.group(0),
            "after": replacement,
            "check": check,
            "status": "active",
        })

    with TABLE.open("w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


if __name__ == "__main__":
    main()
