#!/usr/bin/env python3
"""Checks on a streamed GDS, and the DRC windows that signoff drew from one."""

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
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
    """GDS layer and datatype of each LEF/DEF layer name, from the lefdef reader's map or its map files."""
    text = Path(technology).read_text()
    found = {}
    for block in re.findall(r"<lefdef>.*?</lefdef>", text, re.S):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block):
            found[name] = (int(layer), int(datatype))
        # A map file line: LEF layer, purposes, GDS layer and datatype. Wires and vias are drawn with NET or VIA.
        for path in re.findall(r"<map-file>([^<]+)</map-file>", block):
            if not Path(path).is_file():
                fail(f"{technology} names a map file {path} that is not there")
            for line in Path(path).read_text().splitlines():
                fields = line.split()
                if len(fields) == 4 and not line.startswith("#") and {"NET", "VIA"} & set(fields[1].split(",")):
                    found.setdefault(fields[0], (int(fields[2]), int(fields[3])))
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

    On ASAP7 signoff names only how many 10 um windows it checked. Each window file holds, whole, every
    shape that touches the window grown by its margin, and the nearest tap's shapes, so the square of the
    die that the most shapes touch is the window. On IHP the kit's decks run on the whole die, and their
    markers are in one KLayout report a deck run.
    """
    layout, top = read_top(arguments.gds, arguments.design)
    outline = top.dbbox()
    folder = Path(arguments.drc)
    files = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    violations = folder / "violations.txt"
    reports = sorted(folder.glob("*.lyrdb"))
    if files and violations.is_file():
        lines = sampled(arguments, outline, files, violations)
    elif not files and not violations.exists() and reports:
        lines = whole_die(outline, reports, top.name)
    else:
        fail(f"{folder} holds neither window files with violations.txt nor deck reports alone")
    lines.append("# end")
    Path(arguments.out).write_text("".join(line + "\n" for line in lines))


def sampled(arguments, outline, files, violations):
    columns = math.ceil(outline.width() / arguments.size_um)
    rows = math.ceil(outline.height() / arguments.size_um)
    xs = np.linspace(outline.left, outline.right, columns + 1)
    ys = np.linspace(outline.bottom, outline.top, rows + 1)
    margin = arguments.margin_um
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
    return lines


def whole_die(outline, reports, top):
    """One window over the die, and every marker of each report, read as signoff reads them.

    A marker inside a library cell is given in that cell's coordinates, the same in every database."""
    box = f"{outline.left:.3f} {outline.bottom:.3f} {outline.right:.3f} {outline.top:.3f}"
    lines = ["# recoup drc 1", f"die\t1x1\t1\t{box}", f"window\tdie\twhole\t{box}"]
    for path in reports:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read {path}: {error}")
        if root.findtext("top-cell") != top or root.find("items") is None:
            fail(f"{path} is no report on {top}")
        for item in root.iterfind("items/item"):
            rule = item.findtext("category", "").strip("'\"")
            shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
            points = re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", shapes)
            if not rule or not points:
                fail(f"{path}: a marker without a rule or a place")
            xs, ys = zip(*[(float(x), float(y)) for x, y in points])
            lines.append(f"marker\t{rule}\t{' '.join(map(str, (min(xs), min(ys), max(xs), max(ys))))}\t-")
    return lines


def same(arguments):
    """Two streams of one design hold the same cells, instances, shapes and labels, layer by layer."""
    one, one_top = read_top(arguments.gds, arguments.design)
    other, other_top = read_top(arguments.other, arguments.design)
    differences = []

    def called(layout, top):
        return {layout.cell(index).name: layout.cell(index) for index in [top.cell_index(), *top.called_cells()]}

    def layers(layout):
        return {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}

    cells, other_cells = called(one, one_top), called(other, other_top)
    for name in sorted(set(cells) ^ set(other_cells)):
        differences.append(f"cell {name} only in {arguments.gds if name in cells else arguments.other}")
    one_layers, other_layers = layers(one), layers(other)
    shapes = 0
    for name in sorted(set(cells) & set(other_cells)):
        cell, other_cell = cells[name], other_cells[name]
        placed = sorted(f"{one.cell(child.cell_index).name} {child.trans} {child.na}x{child.nb}" for child in cell.each_inst())
        other_placed = sorted(f"{other.cell(child.cell_index).name} {child.trans} {child.na}x{child.nb}"
                              for child in other_cell.each_inst())
        if placed != other_placed:
            differences.append(f"cell {name}: {len(placed)} and {len(other_placed)} instances, not the same")
        for key in sorted(set(one_layers) | set(other_layers)):
            region, other_region = db.Region(), db.Region()
            texts, other_texts = [], []
            if key in one_layers:
                region = db.Region(cell.shapes(one_layers[key]))
                texts = sorted(str(shape.text) for shape in cell.shapes(one_layers[key]).each(db.Shapes.STexts))
            if key in other_layers:
                other_region = db.Region(other_cell.shapes(other_layers[key]))
                other_texts = sorted(str(shape.text) for shape in other_cell.shapes(other_layers[key]).each(db.Shapes.STexts))
            shapes += region.count()
            if not (region ^ other_region).is_empty():
                differences.append(f"cell {name}, layer {key[0]}/{key[1]}: shapes differ "
                                   f"({region.count()} and {other_region.count()})")
            if texts != other_texts:
                differences.append(f"cell {name}, layer {key[0]}/{key[1]}: labels differ ({len(texts)} and {len(other_texts)})")
    print(f"{len(cells)} and {len(other_cells)} cells, {shapes} shapes compared, {len(differences)} differences")
    for line in differences[:20]:
        print(line)
    if differences:
        fail(f"{arguments.gds} and {arguments.other} differ")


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
command = commands.add_parser("same")
command.add_argument("gds")
command.add_argument("other")
command.add_argument("--design", required=True)
command.set_defaults(run=same)
arguments = parser.parse_args()
arguments.run(arguments)
