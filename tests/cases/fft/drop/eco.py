#!/usr/bin/env python3
"""Netlist drop: the frozen netlist with the fan-in cones of changed endpoints taken from a new synthesis."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', '..', 'flow'))
import netlist_change as nc  # noqa: E402

USAGE = """\
Writes an ECO netlist: the frozen netlist, in which every endpoint whose
function differs in the new netlist gets its fan-in cone from the new one.
Endpoints are the input pins of sequential cells and the output port bits.

Sequential cells are paired by name (without the flip-flop type that Yosys
appends), and those with a made-up name by the values on their inputs. Each
endpoint is first matched by structure, as netlist_change.py matches cones,
and a match means the same function. The others are simulated on random
patterns that are the same on both sides for every port and every pair of
sequential outputs, and the simulation decides: an endpoint is changed when
its values differ, or when they agree but hardly ever leave one level, since
the patterns then cannot tell. The gate-level proof of the result against
the new netlist (prove.py) confirms every endpoint left alone.

The new cone is copied from the endpoint backwards, instances and nets
named with the prefix given (eco_), and the copy stops at ports, constants,
sequential outputs and every frozen net of the same function: first one of
the same structure, else one of the same values. The frozen cells that then
drive nothing are removed, with the declarations of nets left without a
connection. Every other statement of the frozen netlist is kept as it was,
byte for byte.

--pairs and --points write what prove.py needs: the sequential cells whose
names differ, and the nets of the new netlist with an equal net in the ECO
netlist.

Exit status 2 on input the script cannot read or a change it does not
handle: a sequential cell on one side only, or of another master.
"""

InputError = nc.InputError
CONSTANT = nc.CONSTANT
SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*')
MIN_LEVEL_PATTERNS = 16
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'begin', 'end'}


def render_name(name):
    if SIMPLE_NAME.fullmatch(name) and name not in KEYWORDS:
        return name
    return '\\' + name + ' '


def render_bit(bit):
    name, position = bit
    if name == CONSTANT:
        return f"1'h{position}"
    return render_name(name) if position is None else f'{render_name(name)}[{position}]'


def render_bits(bits):
    if len(bits) == 1:
        return bits[0]
    return '{ ' + ', '.join(bits) + ' }'


def informative(value):
    """A value tells a function apart only when both levels occur often enough."""
    if value is None:
        return False
    ones = value.bit_count()
    return min(ones, nc.PATTERN_BITS - ones) >= MIN_LEVEL_PATTERNS


def sanitize(text):
    return re.sub(r'\W', '_', text)


# Statements of the frozen text

class Statement:
    def __init__(self, start, end, kind, names, tokens):
        self.start = start
        self.end = end
        self.kind = kind
        self.names = names
        self.tokens = tokens


def statements(path):
    """Each statement of the module body with its text span, which reaches
    back to the end of the statement before, so that it holds the attribute
    lines above it."""
    tokens, text = nc.tokenize(path)
    index = 0
    while tokens[index][1] != ';':
        index += 1
    previous_end = text.index('\n', tokens[index][2]) + 1
    index += 1
    found = []
    while index < len(tokens) and tokens[index][1] != 'endmodule':
        first = index
        while tokens[index][1] != ';':
            index += 1
        stop = tokens[index][2] + 1
        newline = text.find('\n', stop)
        end = len(text) if newline < 0 else newline + 1
        body = tokens[first:index + 1]
        keyword = body[0][1]
        if keyword in ('input', 'output', 'inout', 'wire', 'reg'):
            names = [value for kind, value, _ in body[1:] if kind == 'name' and value != 'signed']
            found.append(Statement(previous_end, end, keyword, names, body))
        elif keyword == 'assign':
            found.append(Statement(previous_end, end, 'assign', [], body))
        else:
            found.append(Statement(previous_end, end, 'instance', [body[1][1]], body))
        previous_end = end
        index += 1
    if index >= len(tokens):
        raise InputError(f'{path}: no endmodule')
    return found, text, previous_end


def pin_span(statement, pin):
    """Text span of the connection of one pin, inside its parentheses."""
    body = statement.tokens
    for position in range(len(body) - 2):
        if body[position][1] == '.' and body[position + 1][1] == pin and body[position + 2][1] == '(':
            opening = body[position + 2][2] + 1
            for kind, value, offset in body[position + 3:]:
                if kind == 'punct' and value == ')':
                    return opening, offset
    raise InputError(f'instance {statement.names[0]} has no connection of pin {pin}')


# Pairing and values

def pair_sequential(old, new):
    """Frozen name of each sequential cell of the new netlist."""
    pairs = {}
    for base, name in new.named.items():
        other = old.named.get(base)
        if other is None:
            raise InputError(f'{name} is in the new netlist only')
        if old.cells[other][0] is not new.cells[name][0]:
            raise InputError(f'{name} is a {new.cells[name][0].name} in the new netlist '
                             f'and a {old.cells[other][0].name} in the frozen one')
        pairs[name] = other
    for base, name in old.named.items():
        if base not in new.named:
            raise InputError(f'{name} is in the frozen netlist only')

    # Cells without a name pair by the values on their inputs, refined round
    # by round as netlist_change.py refines them by structure
    keys, unnamed_keys = nc.refine(old, new)
    by_value = [{name: nc.digest('unnamed', structure.cells[name][0].name) for name in structure.unnamed}
                for structure in (old, new)]
    classes = [len(set(found.values())) for found in by_value]
    while True:
        following = [structure.simulate(found)[1] for structure, found in zip((old, new), by_value)]
        counts = [len(set(found.values())) for found in following]
        if counts == classes:
            break
        by_value, classes = following, counts
    by_key = collections.defaultdict(lambda: ([], []))
    for side, structure in ((0, old), (1, new)):
        for name in structure.unnamed:
            by_key[by_value[side][name]][side].append(name)
    for olds, news in by_key.values():
        if len(olds) != 1 or len(news) != 1:
            raise InputError(f'sequential cells without a name cannot be paired by their inputs '
                             f'({", ".join(olds) or "none"} frozen, {", ".join(news) or "none"} new)')
        if old.cells[olds[0]][0] is not new.cells[news[0]][0]:
            raise InputError(f'{news[0]} and {olds[0]} pair by their inputs but differ in master')
        pairs[news[0]] = olds[0]
    return pairs, keys, unnamed_keys


def net_hashes(structure, keys, unnamed):
    """Structural hash of every net root, as netlist_change.py hashes cones."""
    hashes = {}
    for root, source in structure.driver.items():
        if source[0] == 'port':
            hashes[root] = nc.digest(*source)
        elif source[0] == 'seq':
            name, label = source[1], source[2]
            if name in unnamed:
                hashes[root] = nc.digest(unnamed[name], label)
            else:
                hashes[root] = nc.digest('seq', nc.FLOP_SUFFIX.sub('', name), label)

    def hash_of(bit):
        root = structure.find(bit)
        if root[0] == CONSTANT:
            return nc.digest('const', root[1])
        return hashes.get(root) or nc.digest('undriven')

    for name in structure.order:
        master, pins = structure.cells[name]
        for pin in master.outputs:
            if pins.get(pin):
                root = structure.find(pins[pin][0])
                if master.buffer:
                    hashes[root] = hash_of(pins[master.inputs[0]][0]) if pins.get(master.inputs[0]) \
                        else nc.digest('open')
                else:
                    hashes[root] = nc.digest(keys[name], pin)
    return hashes


def net_values(structure, identity):
    """Value of every net root on the random patterns. Sequential outputs
    take the patterns of their pair's identity."""
    values = {}
    for root, source in structure.driver.items():
        if source[0] == 'port':
            values[root] = nc.pattern(*source)
        elif source[0] == 'seq':
            values[root] = nc.pattern('seq', identity[source[1]], source[2])

    def value_of(bit):
        if bit is None:
            return 0
        root = structure.find(bit)
        if root[0] == CONSTANT:
            return nc.PATTERN_MASK if root[1] == '1' else 0
        return values.get(root, 0)

    for name in structure.order + structure.looped:
        master, pins = structure.cells[name]
        inputs = {pin: value_of(pins[pin][0] if pins.get(pin) else None) for pin in master.inputs}
        for pin, tree in zip(master.outputs, master.trees):
            if pins.get(pin):
                values.setdefault(structure.find(pins[pin][0]), nc.evaluate(tree, inputs, nc.PATTERN_MASK))
    return values


def endpoints(structure, pairs_to_old=None):
    """(endpoint, net root or None) for every sequential input pin bit and
    output port bit. A sequential endpoint is named by the frozen cell."""
    found = []
    for name, (master, pins) in structure.cells.items():
        if not master.sequential:
            continue
        label_name = pairs_to_old[name] if pairs_to_old else name
        for pin in master.inputs:
            bits = pins.get(pin, [])
            for position, bit in enumerate(bits):
                root = structure.find(bit)
                found.append(((label_name, pin, len(bits) - 1 - position), root))
    for port, direction in structure.netlist.directions.items():
        if direction == 'output':
            bounds = structure.netlist.ranges[port]
            for bit in [None] if bounds is None else range(min(bounds), max(bounds) + 1):
                found.append(((port, None, bit), structure.find((port, bit))))
    return found


def describe(endpoint):
    name, pin, position = endpoint
    if pin is None:
        return nc.name_of((name, position))
    return f'{name}/{pin}' if position == 0 else f'{name}/{pin}[{position}]'


# The ECO

class Eco:
    def __init__(self, old, new, prefix):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.pairs, keys, unnamed_keys = pair_sequential(old, new)
        self.old_hash = net_hashes(old, keys[0], unnamed_keys[0])
        self.new_hash = net_hashes(new, keys[1], unnamed_keys[1])
        identity_old = {name: name for name in old.cells if old.cells[name][0].sequential}
        identity_new = {name: self.pairs[name] for name in new.cells if new.cells[name][0].sequential}
        self.old_value = net_values(old, identity_old)
        self.new_value = net_values(new, identity_new)

        # Frozen nets by structure and by value, the first in text order
        self.by_hash = {}
        self.by_value = {}
        for root in old.driver:
            self.by_hash.setdefault(self.old_hash.get(root), root)
            if informative(self.old_value.get(root)):
                self.by_value.setdefault(self.old_value.get(root), root)

        self.names = set(old.netlist.ranges) | set(old.cells)
        self.mapped = {}
        self.copies = []
        self.boundary = collections.Counter()
        self.new_wires = []
        self.wires = set()
        self.renamed = {}
        self.reused = set()

    def classify(self):
        old_ends = dict(endpoints(self.old))
        new_ends = dict(endpoints(self.new, self.pairs))
        if set(old_ends) != set(new_ends):
            extra = sorted(set(old_ends) ^ set(new_ends), key=repr)[0]
            raise InputError(f'endpoint {describe(extra)} is connected on one side only')
        same_structure = same_value = 0
        changed = []
        self.weak = 0
        for endpoint in sorted(old_ends, key=repr):
            old_root, new_root = old_ends[endpoint], new_ends[endpoint]
            old_key = self.constant_or(old_root, self.old_hash)
            new_key = self.constant_or(new_root, self.new_hash)
            if old_key == new_key:
                same_structure += 1
                continue
            old_value = self.value_of(old_root, self.old_value)
            new_value = self.value_of(new_root, self.new_value)
            if old_value == new_value and informative(new_value):
                same_value += 1
                continue
            # The patterns cannot tell a value that hardly leaves one level
            if old_value == new_value:
                self.weak += 1
            changed.append((endpoint, new_root))
        self.excluded = {self.old.find((name, position)) for (name, pin, position), _ in changed if pin is None}
        return len(old_ends), same_structure, same_value, changed

    @staticmethod
    def value_of(root, table):
        if root[0] == CONSTANT:
            return nc.PATTERN_MASK if root[1] == '1' else 0
        return table.get(root)

    @staticmethod
    def constant_or(root, table):
        return ('const', root[1]) if root[0] == CONSTANT else table.get(root)

    def fresh(self, text):
        name = self.prefix + sanitize(text).lstrip('_')
        if name in self.names:
            raise InputError(f'{name} is a name in the frozen netlist already')
        self.names.add(name)
        return name

    def resolve(self, root):
        """Net of the ECO netlist that carries the function of a new net,
        copying the cells of its cone that the frozen netlist lacks."""
        stack = [root]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            if current[0] == CONSTANT:
                if current[1] not in '01':
                    raise InputError(f'constant {current[1]} in the new netlist')
                self.mapped[current] = render_bit(current)
                stack.pop()
                continue
            source = self.new.driver.get(current)
            if source is None:
                raise InputError(f'net {nc.name_of(current)} of the new netlist has no driver')
            if source[0] == 'port':
                self.mapped[current] = render_bit((source[1], source[2]))
                stack.pop()
                continue
            if source[0] == 'seq':
                self.mapped[current] = render_bit(self.sequential_output(source[1], source[2]))
                stack.pop()
                continue
            frozen, how = self.equal_net(current)
            if frozen is not None:
                self.mapped[current] = render_bit(frozen)
                self.boundary[how] += 1
                self.reused.add(frozen)
                stack.pop()
                continue
            master, pins = self.new.cells[source[1]]
            waiting = [self.new.find(bit) for pin in master.inputs for bit in pins.get(pin, [])
                       if self.new.find(bit) not in self.mapped]
            if waiting:
                stack.extend(waiting)
                continue
            self.copy(source[1])
            stack.pop()
        return self.mapped[root]

    def equal_net(self, root):
        """Frozen net of the same function as a new net: first by structure,
        then by value where the value is informative."""
        frozen = self.by_hash.get(self.new_hash.get(root))
        if frozen is not None and frozen not in self.excluded:
            return frozen, 'structure'
        value = self.new_value.get(root)
        frozen = self.by_value.get(value) if informative(value) else None
        if frozen is not None and frozen not in self.excluded:
            return frozen, 'value'
        return None, None

    def points(self, swept):
        """Pairs of scalar nets, new and ECO, taken as equal: copied nets and
        the frozen nets found equal. The proof uses them as cut points and
        proves each one, so a wrong pair makes it fail, never pass."""
        new_scalar = {name for name, bounds in self.new.netlist.ranges.items()
                      if bounds is None and name not in self.new.netlist.directions}
        old_scalar = {name for name, bounds in self.old.netlist.ranges.items()
                      if bounds is None and name not in self.old.netlist.directions}
        taken = set()
        found = []
        for root, source in self.new.driver.items():
            if source[0] != 'comb' or root[1] is not None or root[0] not in new_scalar:
                continue
            mapped = self.mapped.get(root)
            if mapped in self.renamed:
                continue
            if mapped in self.wires:
                target = mapped
            else:
                frozen, _ = self.equal_net(root)
                if frozen is None or frozen[1] is not None or frozen[0] not in old_scalar:
                    continue
                driver = self.old.driver.get(frozen)
                if driver is None or driver[0] == 'comb' and driver[1] in swept:
                    continue
                target = frozen[0]
            if target not in taken:
                taken.add(target)
                found.append((root[0], target))
        return found

    def sequential_output(self, name, label):
        frozen = self.pairs[name]
        master, pins = self.old.cells[frozen]
        pin, _, position = label.partition('[')
        bits = list(reversed(pins.get(pin, [])))
        index = int(position[:-1]) if position else 0
        if index >= len(bits):
            raise InputError(f'{frozen}/{label} is not connected in the frozen netlist')
        return self.old.find(bits[index])

    def copy(self, name):
        master, pins = self.new.cells[name]
        for pin in master.outputs:
            for bit in pins.get(pin, []):
                root = self.new.find(bit)
                if root not in self.mapped:
                    wire = self.fresh(nc.name_of(root))
                    self.new_wires.append(wire)
                    self.wires.add(wire)
                    self.mapped[root] = render_name(wire)
        connections = []
        for pin, bits in pins.items():
            connections.append((pin, render_bits([self.mapped[self.new.find(bit)] for bit in bits]) if bits else ''))
        self.copies.append((master.name, self.fresh(name), connections))

    def build(self, changed):
        rewired = []
        for endpoint, new_root in changed:
            rewired.append((endpoint, self.resolve(new_root) if new_root is not None else None))
        return rewired


def write_eco(path, old, eco, rewired):
    found, text, body_end = statements(old.netlist.path)
    by_instance = {statement.names[0]: statement for statement in found if statement.kind == 'instance'}
    assign_statements = [statement for statement in found if statement.kind == 'assign']
    assigned = {}
    for number, (targets, sources, offset) in enumerate(old.netlist.assigns):
        for index, bit in enumerate(targets):
            assigned[bit] = (number, index)
    on_pins = {bit for _, _, pins, _ in old.netlist.instances for bits in pins.values() for bit in bits}

    # Loads of every frozen net, reused nets included
    loads = collections.defaultdict(set)
    for name, (master, pins) in old.cells.items():
        for pin in master.inputs:
            for position, bit in enumerate(pins.get(pin, [])):
                loads[old.find(bit)].add((name, pin, position))
    for port, bits in port_bits(old):
        for bit in bits:
            loads[old.find((port, bit))].add(('port', port, bit))
    for root in eco.reused:
        loads[root].add(('eco', '', 0))

    # Rewire the endpoints. A register pin takes the new net. An output port
    # bit is taken from its frozen driver, whose other loads move with it to a
    # net of its own, and is driven by the copied cell, or by an assign where
    # the new function is a frozen net already.
    pin_edits = collections.defaultdict(dict)
    assign_edits = collections.defaultdict(dict)
    candidates = []
    renamed = {}
    assigns = []
    detached = {}
    for (name, pin, position), net in rewired:
        if pin is None and (name, position) in assigned:
            if (name, position) in on_pins:
                raise InputError(f'output {nc.name_of((name, position))} is both assigned and on a cell pin')
            root = old.find((name, position))
            number, index = assigned[(name, position)]
            assign_edits[number][index] = net
            loads[root].discard(('port', name, position))
            source = old.driver.get(root)
            if source and source[0] == 'comb':
                candidates.append(source[1])
        elif pin is None:
            root = old.find((name, position))
            source = old.driver.get(root)
            if source is None or source[0] != 'comb':
                raise InputError(f'output {nc.name_of((name, position))} is not driven by a cell '
                                 'in the frozen netlist')
            port_bit = render_bit((name, position))
            wire = eco.fresh(f'frozen_{nc.name_of((name, position))}')
            detached[wire] = source[1]
            pin_edits[source[1]][source[2]] = {0: wire}
            moved = {load for load in loads[root] if load[0] not in ('port', 'eco')}
            for load_name, load_pin, load_position in moved:
                pin_edits[load_name].setdefault(load_pin, {})[load_position] = wire
            loads[root] -= moved
            loads[('detached', wire)] = moved
            candidates.append(source[1])
            if net in eco.wires and net not in renamed:
                renamed[net] = port_bit
            else:
                assigns.append((port_bit, net))
        else:
            bits = old.cells[name][1][pin]
            index = len(bits) - 1 - position
            pin_edits[name].setdefault(pin, {})[index] = net
            root = old.find(bits[index])
            loads[root].discard((name, pin, index))
            source = old.driver.get(root)
            if source and source[0] == 'comb':
                candidates.append(source[1])

    def output_roots(cell):
        master, pins = old.cells[cell]
        roots = []
        for pin in master.outputs:
            edited = pin_edits.get(cell, {}).get(pin)
            for position, bit in enumerate(pins.get(pin, [])):
                if edited and position in edited:
                    roots.append(('detached', edited[position]))
                else:
                    roots.append(old.find(bit))
        return roots

    eco.renamed = renamed

    # Sweep the frozen cells that drive nothing now
    swept = set()
    while candidates:
        cell = candidates.pop()
        if cell in swept or old.cells[cell][0].sequential:
            continue
        if any(loads.get(root) for root in output_roots(cell)):
            continue
        swept.add(cell)
        master, pins = old.cells[cell]
        for pin in master.inputs:
            for position, bit in enumerate(pins.get(pin, [])):
                root = old.find(bit)
                loads[root].discard((cell, pin, position))
                source = old.driver.get(root)
                if not loads[root] and source and source[0] == 'comb':
                    candidates.append(source[1])

    # Nets left with no connection at all lose their declaration
    connected = set(eco.reused)
    for name, (master, pins) in old.cells.items():
        if name in swept:
            continue
        for pin, bits in pins.items():
            edited = pin_edits.get(name, {}).get(pin, {})
            connected.update(old.find(bit) for position, bit in enumerate(bits) if position not in edited)
    for port, bits in port_bits(old):
        connected.update(old.find((port, bit)) for bit in bits)
    in_assigns = {bit[0] for number, (targets, sources, _) in enumerate(old.netlist.assigns)
                  for index, bit in enumerate(targets + sources)
                  if index - len(targets) not in assign_edits.get(number, {})}

    def unused(name):
        bounds = old.netlist.ranges[name]
        bits = [None] if bounds is None else range(min(bounds), max(bounds) + 1)
        return all(old.find((name, bit)) not in connected for bit in bits)

    edits = []
    for name in swept:
        edits.append((by_instance[name].start, by_instance[name].end, ''))
    removed_wires = 0
    for statement in found:
        if statement.kind == 'wire' and len(statement.names) == 1 and statement.names[0] not in in_assigns \
                and statement.names[0] not in old.netlist.directions and unused(statement.names[0]):
            edits.append((statement.start, statement.end, ''))
            removed_wires += 1
    edited = 0
    for name, by_pin in pin_edits.items():
        if name in swept:
            continue
        edited += 1
        statement = by_instance[name]
        pins = old.cells[name][1]
        chunks = []
        cursor = statement.start
        for pin in sorted(by_pin, key=lambda pin: pin_span(statement, pin)[0]):
            begin, finish = pin_span(statement, pin)
            bits = [render_bit(bit) for bit in pins[pin]]
            for index, net in by_pin[pin].items():
                bits[index] = renamed.get(net, render_name(net) if net in detached else net)
            chunks.append(text[cursor:begin])
            chunks.append(render_bits(bits))
            cursor = finish
        chunks.append(text[cursor:statement.end])
        edits.append((statement.start, statement.end, ''.join(chunks)))

    for number, by_index in assign_edits.items():
        statement = assign_statements[number]
        targets, sources, _ = old.netlist.assigns[number]
        if len(old.netlist.assigns) != len(assign_statements) or \
                any(sum(token[1] == '=' for token in other.tokens) != 1 for other in assign_statements):
            raise InputError(f'{old.netlist.path}: an assign statement with more than one target')
        bits = [render_bit(bit) for bit in sources]
        for index, net in by_index.items():
            bits[index] = renamed.get(net, net)
        keyword = statement.tokens[0][2]
        edits.append((statement.start, statement.end,
                      f'{text[statement.start:keyword]}assign {render_bits([render_bit(bit) for bit in targets])} '
                      f'= {render_bits(bits)};\n'))

    # New wires after the frozen declarations, new cells before endmodule
    kept = [wire for wire in eco.new_wires if wire not in renamed]
    kept += [wire for wire, cell in detached.items() if cell not in swept]
    first_instance = next((statement.start for statement in found if statement.kind == 'instance'), body_end)
    edits.append((first_instance, first_instance, ''.join(f'  wire {render_name(wire)};\n' for wire in kept)))
    cells = []
    for master, name, connections in eco.copies:
        lines = [f'  {master} {render_name(name)} (']
        lines += [f'    .{pin}({renamed.get(net, net)}),' for pin, net in connections]
        lines[-1] = lines[-1].rstrip(',')
        lines.append('  );')
        cells.append('\n'.join(lines) + '\n')
    cells += [f'  assign {port_bit} = {renamed.get(net, net)};\n' for port_bit, net in assigns]
    edits.append((body_end, body_end, ''.join(cells)))

    pieces = []
    cursor = 0
    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1])):
        if start < cursor:
            raise InputError(f'overlapping edits at offset {start} of {old.netlist.path}')
        pieces += [text[cursor:start], replacement]
        cursor = end
    pieces.append(text[cursor:])
    with open(path, 'w') as handle:
        handle.write(''.join(pieces))
    return swept, removed_wires, edited


def port_bits(structure):
    for port, direction in structure.netlist.directions.items():
        if direction == 'output':
            bounds = structure.netlist.ranges[port]
            yield port, [None] if bounds is None else range(min(bounds), max(bounds) + 1)


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('frozen', help='frozen synthesized netlist')
    parser.add_argument('new', help='synthesized netlist of the changed RTL')
    parser.add_argument('--liberty', action='append', required=True, metavar='LIB',
                        help='Liberty file of cells used, gzipped or not; repeat for each file')
    parser.add_argument('--out', required=True, help='ECO netlist to write')
    parser.add_argument('--pairs', metavar='FILE',
                        help='write the sequential cells whose names differ: new name, frozen name')
    parser.add_argument('--points', metavar='FILE',
                        help='write the nets taken as equal, for the proof: new name, ECO name')
    parser.add_argument('--prefix', default='eco_', help='prefix of copied instances and nets (eco_)')
    args = parser.parse_args()

    try:
        masters = {}
        for path in args.liberty:
            nc.read_liberty(path, masters)
        old, new = (nc.Structure(nc.parse_verilog(path), masters) for path in (args.frozen, args.new))
        if old.netlist.module != new.netlist.module:
            raise InputError(f'the tops differ: {old.netlist.module} and {new.netlist.module}')
        if old.netlist.directions != new.netlist.directions or any(
                old.netlist.ranges[port] != new.netlist.ranges[port] for port in old.netlist.directions):
            raise InputError('the two netlists have different ports')
        for structure in (old, new):
            if structure.looped or structure.undriven:
                raise InputError(f'{structure.netlist.path} has combinational loops or undriven nets')

        eco = Eco(old, new, args.prefix)
        total, same_structure, same_value, changed = eco.classify()
        rewired = eco.build(changed)
        swept, removed_wires, edited = write_eco(args.out, old, eco, rewired)
    except InputError as error:
        print(f'eco.py: {error}', file=sys.stderr)
        return 2

    if args.pairs:
        with open(args.pairs, 'w') as handle:
            for new_name, old_name in sorted(eco.pairs.items()):
                if new_name != old_name:
                    handle.write(f'{new_name}\t{old_name}\n')
    if args.points:
        with open(args.points, 'w') as handle:
            for new_name, eco_name in eco.points(swept):
                handle.write(f'{new_name}\t{eco_name}\n')
    renamed = sum(1 for new_name, old_name in eco.pairs.items() if new_name != old_name)
    print(f'endpoints {total:>7} sequential input and output port bits')
    print(f'same      {same_structure:>7} by structure, {same_value} more by value on {nc.PATTERN_BITS} patterns')
    print(f'changed   {len(changed):>7} ({eco.weak} of them equal on patterns that hardly leave one level)')
    for endpoint, _ in changed:
        print(f'          {describe(endpoint)}')
    print(f'copied    {len(eco.copies):>7} cells from the new netlist, {len(eco.new_wires)} nets')
    print(f'boundary  {sum(eco.boundary.values()):>7} frozen nets reused ({eco.boundary["structure"]} by structure, '
          f'{eco.boundary["value"]} by value)')
    print(f'swept     {len(swept):>7} frozen cells, {removed_wires} wire declarations')
    print(f'edited    {edited:>7} frozen instances')
    print(f'paired    {len(eco.pairs):>7} sequential cells, {renamed} under another name')
    return 0


if __name__ == '__main__':
    sys.setrecursionlimit(10000)
    sys.exit(main())
