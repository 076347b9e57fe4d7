#!/usr/bin/env python3
"""Leakage budget of a one-Vt start: leakage by class of cell and what removals and downsizing can reach."""

import argparse
import collections
import os
import re
import sys

import liberty
from buffer_classes import CLASSES, class_of

BUFFER_ROWS = [label for label, _ in CLASSES] + ["synthesis"]
BUFFER_LABELS = {"clock": "clock tree"}
DRIVES = ["1", "2", "4", "8", "16"]
PHYSICAL_ROWS = ["fill", "antenna", "decap"]
LEF_PHYSICAL = {"CORE SPACER": "fill", "CORE ANTENNACELL": "antenna", "CORE WELLTAP": "tap"}

VERILOG_TOKEN = re.compile(r"\s*(//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                           r"|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:#=]|\S)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam"}


def fail(message):
    print(f"size_budget: {message}", file=sys.stderr)
    sys.exit(2)


def read_netlist(path):
    """(master, instance) of every instance in a flat netlist; a statement it cannot read stops it."""
    with open(path) as handle:
        text = handle.read()

    def line_of(offset):
        return text.count("\n", 0, offset) + 1

    def identifier(token):
        return token is not None and (token[0] == "\\" or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token))

    statements = []
    statement, start = [], None
    for m in VERILOG_TOKEN.finditer(text):
        token = m.group(1)
        if token.startswith(("//", "/*", "(*")):
            continue
        if start is None:
            start = m.start(1)
        if token == "endmodule" and not statement:
            statements.append((["endmodule"], start))
            start = None
            continue
        statement.append(token)
        if token == ";":
            statements.append((statement, start))
            statement, start = [], None
    if statement:
        fail(f"{path}:{line_of(start)}: statement not ended: {' '.join(statement[:8])}")

    instances = []
    modules = 0
    inside = False
    for tokens, offset in statements:
        first = tokens[0]
        if first == "module":
            modules += 1
            if modules > 1:
                fail(f"{path}:{line_of(offset)}: a second module; only a flat netlist of one module is read")
            inside = True
            continue
        if first == "endmodule":
            inside = False
            continue
        if not inside:
            fail(f"{path}:{line_of(offset)}: cannot parse outside a module: {' '.join(tokens[:8])}")
        if first in DECLARATIONS:
            continue

        # MASTER NAME ( connections ) ;
        position = 1
        if len(tokens) > 1 and tokens[1] == "#":
            fail(f"{path}:{line_of(offset)}: parameterized instance of {first} is not supported")
        name = tokens[position] if len(tokens) > position else None
        depth = 0
        closed = None
        for index in range(position + 1, len(tokens) - 1):
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    closed = index
                    break
            elif depth == 0:
                break
        if not (identifier(first) and identifier(name) and tokens[position + 1:position + 2] == ["("]
                and closed == len(tokens) - 2):
            fail(f"{path}:{line_of(offset)}: cannot parse: {' '.join(tokens[:8])}")
        instances.append((first, name[1:] if name.startswith("\\") else name))
    if modules == 0:
        fail(f"{path}: no module")
    if inside:
        fail(f"{path}: no endmodule; the netlist is cut short")
    return instances


def leakage_of(cell):
    # Tie and physical cells may carry only the cell_leakage_power attribute
    return cell.leakage if cell.leakage is not None else cell.cell_leakage


def kind_of(cell, lef_class):
    attributes = cell.attributes
    if attributes.get("is_filler_cell") == "true":
        return "fill"
    if attributes.get("is_decap_cell") == "true":
        return "decap"
    if "antenna_diode_type" in attributes:
        return "antenna"
    if lef_class in LEF_PHYSICAL:
        return LEF_PHYSICAL[lef_class]
    if lef_class == "BLOCK" or attributes.get("is_macro_cell") == "true" or "memory" in cell.kinds:
        return "macro"
    if "clock_gating_integrated_cell" in attributes:
        return "clock gate"
    if cell.kinds & {"ff", "ff_bank"}:
        return "flip-flop"
    if cell.kinds & {"latch", "latch_bank"}:
        return "latch"
    inputs, outputs = cell.inputs(), cell.outputs()

    # A diode has one input pin and nothing else
    if inputs and not outputs and len(inputs) == len(cell.pins):
        return "antenna"
    functions = [cell.pins[p].get("function") for p in outputs]
    if outputs and not inputs and all(f in ("0", "1") for f in functions):
        return "tie"
    if liberty.family(cell) is None:
        return "other"
    if len(inputs) == 1 and len(outputs) == 1 and "three_state" not in cell.pins[outputs[0]]:
        table = liberty.truth_table(functions[0], inputs)
        if table == 0b10:
            return "buffer"
        if table == 0b01:
            return "inverter"
    drive = re.search(r"_(\d+)$", cell.name)
    return f"combinational _{drive.group(1)}" if drive and drive.group(1) in DRIVES else "combinational, other drive"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of one corner, .gz allowed")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of one flat module")
    parser.add_argument("--lef", nargs="*", default=[],
                        help="LEF files whose CLASS names the macros (BLOCK) and physical cells")
    parser.add_argument("--measured", type=float, metavar="TOTAL_NW",
                        help="the judge's leakage of every cell but the macros, to scale the figures to")
    args = parser.parse_args()

    for path in args.liberty + [args.netlist] + args.lef:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    cells = {}
    try:
        for path in args.liberty:
            liberty.read_cells(path, cells)
    except (liberty.LibertyError, ValueError, UnicodeDecodeError, OSError, EOFError) as error:
        fail(f"{path}: {error}")
    lef_classes = {}
    for path in args.lef:
        lef_classes.update(liberty.read_lef_classes(path))
    try:
        instances = read_netlist(args.netlist)
    except (UnicodeDecodeError, OSError) as error:
        fail(f"{args.netlist}: {error}")

    # Class and leakage of every instance
    kinds = {}
    leakage = {}
    for master in sorted({m for m, _ in instances}):
        lef_class = lef_classes.get(master)
        if master not in cells:
            if lef_class == "BLOCK":
                kinds[master] = "macro"
            elif lef_class in LEF_PHYSICAL:
                kinds[master] = LEF_PHYSICAL[lef_class]
                leakage[master] = 0.0
            else:
                instance = next(i for m, i in instances if m == master)
                fail(f"master {master} (instance {instance}) is in no Liberty file, and no LEF names it a macro"
                     " or a physical cell")
            continue
        cell = cells[master]
        try:
            kinds[master] = kind_of(cell, lef_class)
        except liberty.LibertyError as error:
            fail(f"{master}: {error}")

        leakage[master] = leakage_of(cell)
        if leakage[master] is None:
            if kinds[master] not in PHYSICAL_ROWS + ["tap", "macro"]:
                fail(f"master {master} has no leakage in the Liberty files")
            leakage[master] = 0.0

    # Smallest size of each combinational function, dont_use cells never chosen
    smallest = {}
    families = {}
    for name, cell in cells.items():
        try:
            key = liberty.family(cell)
        except liberty.LibertyError as error:
            fail(f"{name}: {error}")
        families[name] = key
        if key is None or cell.dont_use or leakage_of(cell) is None:
            continue
        size = (cell.area, leakage_of(cell), name)
        if key not in smallest or size < smallest[key]:
            smallest[key] = size

    rows = collections.OrderedDict()
    for label in BUFFER_ROWS:
        rows[f"buffer, {BUFFER_LABELS.get(label, label)}"] = [0, 0.0]
    rows["inverter"] = [0, 0.0]
    for drive in DRIVES:
        rows[f"combinational _{drive}"] = [0, 0.0]
    for label in ["combinational, other drive", "flip-flop", "latch", "clock gate", "tie", "other"]:
        rows[label] = [0, 0.0]
    physical = collections.OrderedDict((label, [0, 0.0]) for label in PHYSICAL_ROWS + ["tap"])
    macros = collections.Counter()
    removable = {"hold": [0, 0.0], "repair": [0, 0.0]}
    downsized = {}
    downsized_kept = 0.0
    clock_left_out = [0, 0.0]

    for master, instance in instances:
        kind = kinds[master]
        if kind == "macro":
            macros[master] += 1
            continue
        value = leakage[master]
        if kind in physical:
            physical[kind][0] += 1
            physical[kind][1] += value
            continue
        name_class = class_of(instance)
        row = f"buffer, {BUFFER_LABELS.get(name_class, name_class)}" if kind == "buffer" else kind
        rows[row][0] += 1
        rows[row][1] += value
        if kind == "buffer" and name_class in removable:
            removable[name_class][0] += 1
            removable[name_class][1] += value

        # Downsizing to the smallest of the family
        key = families.get(master)
        if key is None or key not in smallest:
            continue
        saving = value - smallest[key][1]
        if saving <= 0:
            continue
        if name_class == "clock":
            clock_left_out[0] += 1
            clock_left_out[1] += saving
            continue
        entry = downsized.setdefault(row, [0, 0.0])
        entry[0] += 1
        entry[1] += saving
        if not (kind == "buffer" and name_class in removable):
            downsized_kept += saving

    # Scaling to the judge's figure, which counts physical cells too
    total = sum(value for _, value in rows.values())
    liberty_total = total + sum(value for _, value in physical.values())
    scale = 1.0
    if args.measured is not None:
        if liberty_total <= 0:
            fail("no leakage to scale to the measured total")
        scale = args.measured / liberty_total
        print(f"scaled to the measured total: x{scale:.4f} ({args.measured:.1f} nW measured, "
              f"{liberty_total:.1f} nW from Liberty, physical cells included)")
    total *= scale
    count = sum(n for n, _ in rows.values())
    if count == 0:
        fail(f"no standard cell in {args.netlist}")

    def share(value):
        return 100.0 * value / total if total > 0 else 0.0

    print(f"standard-cell leakage {total:.1f} nW in {count} cells, "
          f"{', '.join(os.path.basename(p) for p in args.liberty)}")
    print(f"{'class':28s} {'cells':>7s} {'nW':>12s} {'share':>8s}")
    for label, (number, value) in rows.items():
        if number or label not in ("combinational, other drive", "other"):
            print(f"{label:28s} {number:7d} {value * scale:12.1f} {share(value * scale):7.2f}%")
    print(f"{'total':28s} {count:7d} {total:12.1f} {100.0 if total > 0 else 0.0:7.2f}%")
    print()
    print("not standard-cell leakage:")
    for label, (number, value) in physical.items():
        if number or label != "tap":
            print(f"{'physical, ' + label:28s} {number:7d} {value * scale:12.1f}")
    macro_text = ", ".join(f"{m} {n}" for m, n in sorted(macros.items())) or "none"
    print(f"{'macros, left out':28s} {sum(macros.values()):7d}   {macro_text}")
    print()

    print(f"{'upper bounds; timing would forbid most of each':52s} {'cells':>7s} {'nW':>12s} {'share':>8s}")
    hold, repair = removable["hold"], removable["repair"]
    bounds = [
        ("(a) every hold buffer removed", hold[0], hold[1]),
        ("(b) every repair buffer removed", repair[0], repair[1]),
        ("(c) every combinational cell and buffer downsized", sum(n for n, _ in downsized.values()),
         sum(value for _, value in downsized.values())),
    ]
    for label, number, value in bounds:
        print(f"{label:52s} {number:7d} {value * scale:12.1f} {share(value * scale):7.2f}%")
    for label in rows:
        if label in downsized:
            number, value = downsized[label]
            print(f"{'      ' + label:52s} {number:7d} {value * scale:12.1f}")
    print(f"{'    clock-tree cells, left out of (c)':52s} {clock_left_out[0]:7d} {clock_left_out[1] * scale:12.1f}")
    both = (hold[1] + repair[1] + downsized_kept) * scale
    print(f"{'(a) + (b) + (c), (c) on the cells (a) and (b) keep':52s} {'':7s} {both:12.1f} {share(both):7.2f}%")
    print("(c) takes each cell to the smallest cell of its Liberty function and pins, never a dont_use one")


if __name__ == "__main__":
    main()
