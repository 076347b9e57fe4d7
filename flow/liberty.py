"""Liberty cells for the leakage budget scripts: leakage, area, pins, functions and kinds."""

import gzip
import re

LEAKAGE_UNITS = {"1pW": 1e-3, "1nW": 1.0, "1uW": 1e3, "1mW": 1e6, "1W": 1e9}
GROUND_PINS = ("VSS", "GND", "VGND")
SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable")

TOKEN = re.compile(r'[ \t\r\f]*("[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/|//[^\n]*|\\\r?\n|\n|[(){}:;,]|[^\s(){}:;,"]+)',
                   re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [g for g in self.groups if g.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse(text, path):
    tokens = [t for t in TOKEN.findall(text)
              if not (t.startswith("/*") or t.startswith("//") or t in ("\\\n", "\\\r\n"))]
    root = Group("", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""

        # simple attribute, ended by ';' or the end of its line
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "\n", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end])
            position = end
            continue

        # group or complex attribute
        if following == "(":
            end = position + 2
            depth = 1
            while end < count and depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                end += 1
            if depth:
                raise LibertyError(f"{path}: unbalanced '(' after {token}")
            arguments = [unquote(t) for t in tokens[position + 2:end - 1] if t not in (",", "\n")]
            while end < count and tokens[end] == "\n":
                end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            position = end
            continue
        raise LibertyError(f"{path}: cannot read the statement at '{token}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: group {stack[-1].kind} ({', '.join(stack[-1].names)}) is not closed")
    return root


class Cell:
    def __init__(self, group, unit, path):
        if len(group.names) != 1:
            raise LibertyError(f"{path}: a cell group with {len(group.names)} names")
        self.name = group.names[0]
        attributes = {k: unquote(v) for k, v in group.attributes.items()}
        self.area = float(attributes.get("area", "0"))
        self.dont_use = attributes.get("dont_use", "false") == "true"
        self.attributes = attributes
        self.kinds = {g.kind for g in group.groups}
        self.pins = {}
        for pin in group.children("pin"):
            pin_attributes = {k: unquote(v) for k, v in pin.attributes.items()}
            for name in pin.names:
                self.pins[name] = pin_attributes
        attribute = attributes.get("cell_leakage_power")
        self.cell_leakage = float(attribute) * unit if attribute is not None else None

        # Unconditioned leakage where the cell has it, else the mean of the conditioned values
        plain, conditioned = None, []
        for leakage in group.children("leakage_power"):
            if "value" not in leakage.attributes:
                raise LibertyError(f"leakage_power without a value in {self.name} ({path})")
            if unquote(leakage.attributes.get("related_pg_pin", "")) in GROUND_PINS:
                continue
            value = float(unquote(leakage.attributes["value"])) * unit
            if "when" in leakage.attributes:
                conditioned.append(value)
            else:
                plain = (plain or 0.0) + value
        self.leakage = plain if plain is not None else (
            sum(conditioned) / len(conditioned) if conditioned else None)

    def inputs(self):
        return sorted(n for n, p in self.pins.items() if p.get("direction") == "input")

    def outputs(self):
        return sorted(n for n, p in self.pins.items() if p.get("direction") == "output")


def read_cells(path, cells):
    """Add the cells of one Liberty file to cells, a dictionary by name."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        root = parse(handle.read(), path)
    for library in root.children("library"):
        unit_text = unquote(library.attributes.get("leakage_power_unit", '"1nW"'))
        if unit_text not in LEAKAGE_UNITS:
            raise LibertyError(f"unknown leakage unit {unit_text} in {path}")
        for group in library.children("cell"):
            cell = Cell(group, LEAKAGE_UNITS[unit_text], path)
            cells[cell.name] = cell
    return cells


def read_leakage(path, cells):
    """Add the leakage in nW of every cell of one Liberty file that has leakage_power groups."""
    found = read_cells(path, {})
    for name, cell in found.items():
        if cell.leakage is not None:
            cells[name] = cell.leakage


# Boolean functions as truth tables over a cell's inputs: one bit a row, so two cells
# share a function exactly when their tables are equal

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_.\[\]]*|[01]|[!'^*&+|()])")


def truth_table(expression, inputs):
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = {}
    for index, name in enumerate(inputs):
        masks[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        m = FUNCTION_TOKEN.match(text, position)
        if not m:
            raise LibertyError(f"cannot read function '{expression}'")
        tokens.append(m.group(1))
        position = m.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    place = [0]

    def peek():
        return tokens[place[0]]

    def take():
        place[0] += 1
        return tokens[place[0] - 1]

    def operand():
        token = take()
        if token == "!":
            value = full & ~operand()
        elif token == "(":
            value = either()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{expression}'")
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        elif token in masks:
            value = masks[token]
        else:
            raise LibertyError(f"function '{expression}' names {token}, which is no input")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value ^= operand()
        return value

    def both():
        value = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    result = either()
    if peek() is not None:
        raise LibertyError(f"cannot read function '{expression}'")
    return result


def family(cell):
    """Key shared by the combinational cells of one function and set of pins, else None."""
    if cell.kinds & set(SEQUENTIAL_GROUPS) or "clock_gating_integrated_cell" in cell.attributes:
        return None
    inputs = cell.inputs()
    outputs = cell.outputs()
    if not outputs or any(p.get("direction") not in ("input", "output") for p in cell.pins.values()):
        return None
    key = [tuple(inputs)]
    for name in outputs:
        pin = cell.pins[name]
        if "function" not in pin:
            return None
        enable = pin.get("three_state")
        key.append((name, truth_table(pin["function"], inputs),
                    truth_table(enable, inputs) if enable else None))
    return tuple(key)


def read_lef_classes(path):
    """CLASS of every MACRO in a LEF file, such as 'BLOCK' or 'CORE SPACER'."""
    classes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return classes

