#!/usr/bin/env python3
"""Leakage budget of a start from its threshold-voltage mix.

Reads Liberty files of one corner and a Verilog netlist, and prints the
standard-cell leakage by flavour and what whole-flavour swaps would save,
against a saving goal in percent. A cell's leakage is its unconditioned
leakage_power value where the cell has one, else the mean of its
conditioned values (every state equally likely); ground-pin groups count
nothing. Masters without leakage in the Liberty files (macros, physical
cells) are left out and counted.

usage: vt_budget.py --liberty FILE... --netlist FILE --flavour NAME=SUFFIX...
                    [--goal PCT] [--only REGEX] [--measured NAME=NW...]
Each swap line pairs two flavours by the master name with the suffix
replaced. With --measured (a flavour's leakage as the judge's timer
reports it), each flavour's savings and the goal are scaled to the
measured figures, for a timer whose state probabilities differ from equal
ones.
"""
import argparse
import collections
import re
import sys

import liberty


def read_liberty(path, cells):
    try:
        liberty.read_leakage(path, cells)
    except liberty.LibertyError as error:
        sys.exit(f"vt_budget: {error}")


def read_netlist(path, known):
    masters = []
    unknown = collections.Counter()
    inst = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as f:
        for line in f:
            m = inst.match(line)
            if not m or m.group(1) in skip:
                continue
            if m.group(1) in known:
                masters.append((m.group(1), m.group(2)))
            else:
                unknown[m.group(1)] += 1
    return masters, unknown


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--liberty", nargs="+", required=True)
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--flavour", nargs="+", required=True, help="NAME=SUFFIX, such as RVT=_ASAP7_75t_R")
    ap.add_argument("--goal", type=float, default=25.0)
    ap.add_argument("--only", help="count only instances whose name matches this regular expression")
    ap.add_argument("--measured", nargs="+", default=[], help="NAME=NW, a flavour's measured leakage")
    args = ap.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    if not cells:
        sys.exit("vt_budget: no cell with leakage in the Liberty files")
    flavours = dict(f.split("=", 1) for f in args.flavour)
    masters, unknown = read_netlist(args.netlist, cells)
    if not masters:
        sys.exit("vt_budget: no instance of a Liberty cell in the netlist")
    if args.only:
        masters = [(m, i) for m, i in masters if re.search(args.only, i)]

    def flavour_of(master):
        for name, suffix in flavours.items():
            if master.endswith(suffix):
                return name
        return None

    count = collections.Counter()
    leak = collections.Counter()
    for master, _ in masters:
        fl = flavour_of(master) or "other"
        count[fl] += 1
        leak[fl] += cells[master]
    measured = {k: float(v) for k, v in (m.split("=", 1) for m in args.measured)}
    scale = {fl: (measured[fl] / leak[fl] if fl in measured and leak[fl] > 0 else 1.0) for fl in leak}
    if measured:
        missing = [fl for fl in leak if fl not in measured and leak[fl] > 0]
        if missing:
            sys.exit(f"vt_budget: no measured leakage for {', '.join(missing)}")
        for fl in list(leak):
            leak[fl] *= scale[fl]
        print("scaled to the measured leakage: " + ", ".join(f"{fl} x{scale[fl]:.4f}" for fl in sorted(scale)))
    total = sum(leak.values())
    goal = total * args.goal / 100
    print(f"instances {len(masters)}, standard-cell leakage {total:.1f} nW, goal {args.goal:g}% = {goal:.1f} nW")
    if unknown:
        print(f"left out (no leakage in the Liberty files): {sum(unknown.values())} instances of {len(unknown)} masters")
    for fl in list(flavours) + ["other"]:
        if count[fl]:
            print(f"  {fl:6s} {count[fl]:7d} cells {leak[fl]:12.1f} nW {100 * leak[fl] / total:6.2f}%")
    names = list(flavours)
    for a in names:
        for b in names:
            if a == b:
                continue
            saved, swapped, missing = 0.0, 0, 0
            per = []
            for master, _ in masters:
                if not master.endswith(flavours[a]):
                    continue
                twin = master[: -len(flavours[a])] + flavours[b]
                if twin not in cells:
                    missing += 1
                    continue
                swapped += 1
                per.append((cells[master] - cells[twin]) * scale.get(a, 1.0))
                saved += per[-1]
            if swapped == 0 or saved <= 0:
                continue
            per.sort(reverse=True)
            need, acc = None, 0.0
            for k, s in enumerate(per, 1):
                acc += s
                if acc >= goal:
                    need = k
                    break
            need_text = f"goal reached by the {need} largest" if need else "goal not reached"
            print(f"  every {a} to {b}: {swapped} cells, {saved:.1f} nW ({100 * saved / total:.2f}%), "
                  f"{need_text}" + (f"; {missing} without a twin" if missing else ""))


if __name__ == "__main__":
    main()
