#!/usr/bin/env python3
"""Checks on a streamed GDS, and the DRC windows that signoff drew from one."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


def read_top(path, name=None):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if name is None:
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells")
        return layout, tops[0]
    if not layout.has_cell(name):
        fail(f"{path} has no cell {name}")
    return layout, layout.cell(name)


def layer_map(technology):
    """GDS layer and datatype of each LEF/DEF layer name, from the lefdef reader's map."""
    text = Path(technology).read_text()
    found = {}
    for block in re.findall(r"<lefdef>.*?</lefdef>", text, re.S):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block):
            found[name] = (int(layer), int(datatype))
    if not found:
        fail(f"{technology} maps no LEF layer")
    return found


def check(arguments):
    """Every via cut of the database is in the GDS, on its layer, and the top holds placed cells."""
    layout, top = read_top(arguments.gds, arguments.design)
    layers = layer_map(arguments.technology)
    # Cuts are counted in the top and in the via cells only, since the cells' own layouts hold V0 and V1 too.
    vias = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    wanted = {}
    for line in Path(arguments.cuts).read_text().splitlines():
        name, count = line.split("\t")
        wanted[name] = int(count)
    if not wanted:
        fail(f"{arguments.cuts} lists no via cut; the database has no routing")
    missing = []
    for name, count in sorted(wanted.items()):
        if name not in layers:
            fail(f"the layer map has no cut layer {name}")
        index = layout.find_layer(*layers[name])
        found = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells([top.cell_index(), *vias])
            while not shapes.at_end():
                found += 1
                shapes.next()
        print(f"{name}\t{count} cuts in the database\t{found} in the GDS")
        if found != count:
            missing.append(f"{name} ({found} of {count})")
    if missing:
        fail(f"via cuts differ from the database's on {', '.join(missing)}; was a LEF not found?")
    if top.child_instances() == 0:
        fail(f"{arguments.gds}: {arguments.design} places no cell")


def drc(arguments):
    """signoff's DRC windows and markers as one table.

    signoff names only how many 10 um windows it checked. Each window file holds, whole, every shape
    that touches the window grown by its margin, and the nearest tap's shapes, so the square of the die
    that the most shapes touch is the window.
    """
    layout, top = read_top(arguments.gds, arguments.design)
    outline = top.dbbox()
    columns = math.ceil(outline.width() / arguments.size_um)
    rows = math.ceil(outline.height() / arguments.size_um)
    xs = np.linspace(outline.left, outline.right, columns + 1)
    ys = np.linspace(outline.bottom, outline.top, rows + 1)
    margin = arguments.margin_um

    files = sorted(Path(arguments.drc).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not files:
        fail(f"no window files in {arguments.drc}")
    violations = Path(arguments.drc) / "violations.txt"
    if not violations.is_file():
        fail(f"no {violations}")
    lines = ["# recoup drc 1",
             f"die\t{columns}x{rows}\t{columns * rows}\t{outline.left:g} {outline.bottom:g} {outline.right:g} {outline.top:g}"]
    for path in files:
        part, cell = read_top(path)
        boxes = np.array([[box.left, box.bottom, box.right, box.top]
                          for index in part.layer_indexes() for box in (shape.dbbox() for shape in cell.shapes(index).each())])
        if len(boxes) == 0:
            fail(f"{path} holds no shape")
        across = (boxes[:, 2] >= xs[:-1, None] - margin) & (boxes[:, 0] <= xs[1:, None] + margin)
        up = (boxes[:, 3] >= ys[:-1, None] - margin) & (boxes[:, 1] <= ys[1:, None] + margin)
        touching = across.astype(np.int64) @ up.T.astype(np.int64)
        order = np.argsort(touching, axis=None)[::-1]
        best, *others = (np.unravel_index(at, touching.shape) for at in order[:2])
        if others and touching[best] == touching[others[0]]:
            fail(f"{path.name}: squares {best} and {others[0]} both touch {touching[best]} shapes")
        column, row = (int(value) for value in best)
        lines.append(f"window\tc{column}r{row}\t{path.stem}\t"
                     f"{xs[column]:.3f} {ys[row]:.3f} {xs[column + 1]:.3f} {ys[row + 1]:.3f}")
    for number, line in enumerate(violations.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{violations}, line {number}: unparsed line: {line}")
        lines.append(f"marker\t{fields[0]}\t{' '.join(fields[1:])}\t-")
    lines.append("# end")
    Path(arguments.out).write_text("".join(line + "\n" for line in lines))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("check")
command.add_argument("gds")
command.add_argument("--design", required=True)
command.add_argument("--technology", required=True)
command.add_argument("--cuts", required=True)
command.set_defaults(run=check)
command = commands.add_parser("drc")
command.add_argument("gds")
command.add_argument("drc")
command.add_argument("--design")
command.add_argument("--out", required=True)
command.add_argument("--size-um", type=float, default=10.0)
command.add_argument("--margin-um", type=float, default=0.6)
command.set_defaults(run=drc)
arguments = parser.parse_args()
arguments.run(arguments)
