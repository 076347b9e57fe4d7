#!/usr/bin/env python3
"""Structural change count between two gate-level netlists of one top."""

import argparse
import collections
import gzip
import hashlib
import re
import sys

USAGE = """\
Counts the standard cells that differ between two flat gate-level Verilog
netlists of the same top, as Yosys writes them (one module, cell instances
with named port connections, assign statements).

Sequential cells are found by the Liberty: a cell with an ff, latch or
statetable group, a clock-gating cell, or a cell with an output pin that has
no function (an SRAM macro, for example). They keep their names through
synthesis and are matched by name, leaving out the flip-flop type that
Yosys appends ($_DFFE_PP_ and the like). A name found on both sides with two
different masters counts as changed. A sequential cell with a made-up name
(_123_) is matched like logic, by its input cone.

Every other cell is matched by function and connection: the Liberty function
of its master, whatever the drive strength, and the matched nets on its
inputs, in a canonical order where the function lets inputs swap (A and B of
a NAND2, the AND pairs of an AO22). A net is matched by a hash of its whole
driving cone back to ports, constants and sequential outputs, and a buffer
passes its input's hash on. A cell counts as matched only when its cone is
unchanged, so a cell fed by a changed one counts as changed too.

The line "changed N" gives N = old only + new only. The two lines after it
compare functions instead of structure. Every sequential input and output
port bit is simulated on the same random patterns in both netlists, and the
endpoints whose values differ are counted, with the combinational cells in
their fanin. A difference that no pattern excites is missed, so these
figures are a lower bound.

Every master must be in the Liberty files given. A line the reader does not
take, an undeclared net, a net with two drivers or an unknown pin stops the
count with exit status 2.
"""


class InputError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(
    r'"(?:[^"\\]|\\.)*"'
    r'|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>(?:[^(){};"]|"[^"]*")*)\)\s*\{'
    r'|\b(?P<attr>direction|function|clock_gating_integrated_cell)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\s]+)\s*;'
    r'|(?P<open>\{)|(?P<close>\})',
    re.S)
COMMENT = re.compile(r'/\*.*?\*/', re.S)

# Only lines holding one of these can open or close a group or give an attribute read here
LIBERTY_KEYS = ('{', '}', 'direction', 'function', 'clock_gating')


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.stateful = False
        self.families = None
        self.signature = None
        self.trees = None
        self.buffer = False

    @property
    def sequential(self):
        return self.stateful or any(pin not in self.functions for pin in self.outputs)


def read_liberty(path, masters):
    opener = gzip.open if path.endswith('.gz') else open
    try:
        with opener(path, 'rt', errors='replace') as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f'{path}: {error}')
    stack = []
    found = 0
    text = COMMENT.sub(' ', text)
    for match in (match for line in text.split('\n') if any(key in line for key in LIBERTY_KEYS)
                  for match in LIBERTY_TOKEN.finditer(line)):
        if match.group('group'):
            kind = match.group('group')
            name = match.group('args').strip().strip('"')
            stack.append((kind, name))
            if kind == 'cell' and len(stack) == 2:
                masters[name] = Master(name)
                found += 1
            elif kind in ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank', 'memory') \
                    and len(stack) == 3 and stack[1][0] == 'cell':
                masters[stack[1][1]].stateful = True
        elif match.group('open'):
            stack.append(('', ''))
        elif match.group('close'):
            if not stack:
                raise InputError(f'{path}: unbalanced braces')
            stack.pop()
        elif match.group('attr') == 'clock_gating_integrated_cell' and len(stack) == 2 \
                and stack[1][0] == 'cell':
            masters[stack[1][1]].stateful = True
        elif match.group('attr') and len(stack) == 3 and stack[1][0] == 'cell' \
                and stack[2][0] in ('pin', 'bus'):
            master = masters[stack[1][1]]
            pin = stack[2][1]
            value = match.group('value').strip('"').strip()
            if match.group('attr') == 'direction':
                if value == 'input':
                    master.inputs.append(pin)
                elif value in ('output', 'inout'):
                    master.outputs.append(pin)
            else:
                master.functions[pin] = value
    if stack:
        raise InputError(f'{path}: unbalanced braces')
    if found == 0:
        raise InputError(f'{path}: no cell in this Liberty file')


FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def parse_function(text, pins):
    """Parse a Liberty function into nested tuples."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError(f'cannot read function "{text}"')
        position = match.end()
        tokens.append(match.group('name') or match.group('const') or match.group('op'))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = expression()
            if take() != ')':
                raise InputError(f'unbalanced function "{text}"')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is not None and token not in "'*&+|^)":
            if token not in pins:
                raise InputError(f'function "{text}" names {token}, not an input')
            node = ('pin', token)
        else:
            raise InputError(f'cannot read function "{text}"')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def xor_term():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def and_term():
        node = xor_term()
        while peek() is not None and peek() not in '+|)':
            if peek() in '*&':
                take()
            node = ('and', node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, and_term())
        return node

    tree = expression()
    if index != len(tokens):
        raise InputError(f'cannot read function "{text}"')
    return tree


def evaluate(node, values, mask):
    kind = node[0]
    if kind == 'pin':
        return values[node[1]]
    if kind == 'const':
        return mask if node[1] else 0
    if kind == 'not':
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def analyse(master):
    """Give a combinational master its function signature, mark a buffer, and
    group the inputs that may swap: classes of pairwise symmetric pins, and
    families of classes that may swap as whole blocks."""
    pins = master.inputs
    count = len(pins)
    rows = 1 << count
    mask = (1 << rows) - 1
    variables = {}
    for position, pin in enumerate(pins):
        bits = 0
        for row in range(rows):
            if row >> position & 1:
                bits |= 1 << row
        variables[pin] = bits
    trees = [parse_function(master.functions[pin], pins) for pin in master.outputs]
    master.trees = trees

    def table(values):
        return tuple(evaluate(tree, values, mask) for tree in trees)

    reference = table(variables)
    master.signature = (tuple(pins), tuple(master.outputs), reference)
    master.buffer = count == 1 and reference == (variables[pins[0]],)

    def swaps(pairs):
        values = dict(variables)
        for first, second in pairs:
            values[first], values[second] = variables[second], variables[first]
        return table(values) == reference

    classes = []
    for pin in pins:
        for members in classes:
            if swaps([(members[0], pin)]):
                members.append(pin)
                break
        else:
            classes.append([pin])
    families = []
    for members in classes:
        for family in families:
            other = family[0]
            if len(other) == len(members) and swaps(list(zip(other, members))):
                family.append(members)
                break
        else:
            families.append([members])
    master.families = families


# Verilog

VERILOG_TOKEN = re.compile(
    r'(?P<space>\s+)'
    r'|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))'
    r'|(?P<escaped>\\\S+)'
    r'|(?P<number>\d*\s*\'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)'
    r'|(?P<name>[A-Za-z_][\w$]*)'
    r'|(?P<punct>[()\[\]{}.,;:=#])'
    r'|(?P<bad>.)',
    re.S)

CONSTANT = '\0const'


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.text = ''

    def where(self, offset):
        return f'{self.path}:{self.text.count(chr(10), 0, offset) + 1}'


def tokenize(path):
    try:
        with open(path, errors='replace') as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f'{path}: {error}')
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        if kind == 'bad':
            position = match.start()
            raise InputError(f'{path}:{text.count(chr(10), 0, position) + 1}: '
                             f'cannot read "{text[position:position + 30].splitlines()[0]}"')
        value = match.group()
        if kind == 'escaped':
            kind, value = 'name', value[1:]
        tokens.append((kind, value, match.start()))
    return tokens, text


def constant_bits(text):
    text = text.replace(' ', '').replace('_', '')
    if "'" not in text:
        return [(CONSTANT, bit) for bit in format(int(text), '032b')]
    width, rest = text.split("'")
    rest = rest.lstrip('sS')
    base, digits = rest[0].lower(), rest[1:].lower()
    width = int(width) if width else 32
    per_digit = {'b': 1, 'o': 3, 'h': 4}.get(base)
    if per_digit:
        bits = ''
        for digit in digits:
            bits += digit * per_digit if digit in 'xz?' else format(int(digit, 16), f'0{per_digit}b')
    elif any(digit in 'xz?' for digit in digits):
        bits = 'x' * width
    else:
        bits = format(int(digits), 'b')
    bits = bits.replace('?', 'z')
    bits = bits.rjust(width, bits[0] if bits[0] in 'xz' else '0')[-width:]
    return [(CONSTANT, bit) for bit in bits]


def parse_verilog(path):
    tokens, text = tokenize(path)
    netlist = Netlist(path)
    netlist.text = text
    index = 0

    def where():
        return netlist.where(tokens[min(index, len(tokens) - 1)][2] if tokens else 0)

    def peek(offset=0):
        return tokens[index + offset][1] if index + offset < len(tokens) else None

    def kind(offset=0):
        return tokens[index + offset][0] if index + offset < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise InputError(f'{path}: ends inside a statement')
        _, value, _ = tokens[index]
        if expected is not None and value != expected:
            raise InputError(f'{where()}: expected "{expected}", read "{value}"')
        index += 1
        return value

    def take_name():
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != 'name':
            raise InputError(f'{where()}: expected a name, read "{peek()}"')
        index += 1
        return tokens[index - 1][1]

    def take_integer():
        value = take()
        if not value.isdigit():
            raise InputError(f'{where()}: expected a number, read "{value}"')
        return int(value)

    def net_bits(name):
        if name not in netlist.ranges:
            raise InputError(f'{where()}: net {name} is not declared')
        bounds = netlist.ranges[name]
        if bounds is None:
            return [(name, None)]
        left, right = bounds
        step = -1 if left > right else 1
        return [(name, bit) for bit in range(left, right + step, step)]

    def expression():
        value = peek()
        if value == '{':
            take('{')
            if kind() == 'number' and peek(1) == '{':
                times = take_integer()
                take('{')
                inner = expression_list()
                take('}')
                take('}')
                return inner * times
            bits = expression_list()
            take('}')
            return bits
        if kind() == 'number':
            return constant_bits(take())
        name = take_name()
        bits = net_bits(name)
        if peek() == '[':
            take('[')
            high = take_integer()
            low = high
            if peek() == ':':
                take(':')
                low = take_integer()
            take(']')
            if netlist.ranges[name] is None:
                raise InputError(f'{where()}: {name} is a scalar')
            wanted = range(high, low - 1, -1) if high >= low else range(high, low + 1)
            declared = {bit for _, bit in bits}
            if any(bit not in declared for bit in wanted):
                raise InputError(f'{where()}: {name}[{high}:{low}] is outside its range')
            bits = [(name, bit) for bit in wanted]
        return bits

    def expression_list():
        bits = expression()
        while peek() == ',':
            take(',')
            bits = bits + expression()
        return bits

    if take_name() != 'module':
        raise InputError(f'{path}: does not begin with a module')
    netlist.module = take_name()
    ports = []
    if peek() == '(':
        take('(')
        while peek() != ')':
            ports.append(take_name())
            if peek() == ',':
                take(',')
        take(')')
    take(';')

    while True:
        if index >= len(tokens):
            raise InputError(f'{path}: ends before endmodule')
        keyword = peek()
        if keyword == 'endmodule':
            take()
            break
        if keyword in ('input', 'output', 'inout', 'wire', 'reg'):
            take()
            if peek() == 'signed':
                take()
            bounds = None
            if peek() == '[':
                take('[')
                left = take_integer()
                take(':')
                right = take_integer()
                take(']')
                bounds = (left, right)
            while True:
                name = take_name()
                if name in netlist.ranges and netlist.ranges[name] != bounds:
                    raise InputError(f'{where()}: {name} declared twice with different ranges')
                netlist.ranges[name] = bounds
                if keyword in ('input', 'output', 'inout'):
                    if name not in ports:
                        raise InputError(f'{where()}: {keyword} {name} is not in the port list')
                    netlist.directions[name] = keyword
                if peek() != ',':
                    break
                take(',')
            take(';')
        elif keyword == 'assign':
            take()
            while True:
                line = tokens[min(index, len(tokens) - 1)][2]
                target = expression()
                take('=')
                source = expression()
                if len(target) != len(source):
                    raise InputError(f'{netlist.where(line)}: assign of {len(source)} bits to {len(target)}')
                netlist.assigns.append((target, source, line))
                if peek() != ',':
                    break
                take(',')
            take(';')
        elif kind() == 'name' and peek() not in (
                'module', 'always', 'initial', 'parameter', 'localparam', 'defparam', 'function',
                'task', 'generate', 'supply0', 'supply1', 'tri', 'integer', 'real', 'specify'):
            line = tokens[index][2]
            master = take_name()
            if peek() == '#':
                raise InputError(f'{where()}: instance of {master} with parameters')
            name = take_name()
            take('(')
            pins = {}
            while peek() != ')':
                take('.')
                pin = take_name()
                take('(')
                bits = [] if peek() == ')' else expression_list()
                take(')')
                if pin in pins:
                    raise InputError(f'{netlist.where(line)}: {name} connects {pin} twice')
                pins[pin] = bits
                if peek() == ',':
                    take(',')
                elif peek() != ')':
                    raise InputError(f'{where()}: expected "," or ")", read "{peek()}"')
            take(')')
            take(';')
            netlist.instances.append((name, master, pins, line))
        else:
            raise InputError(f'{where()}: cannot read the statement beginning "{keyword}"')
    if index != len(tokens):
        raise InputError(f'{where()}: text after endmodule (the netlist must be flat, one module)')
    missing = [port for port in ports if port not in netlist.directions]
    if missing:
        raise InputError(f'{path}: port {missing[0]} has no direction')
    return netlist


# Structure

AUTO_NAME = re.compile(r'_\d+_|\$.*')
FLOP_SUFFIX = re.compile(r'\$_[A-Z][A-Z0-9_]*_$')


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=12).digest()


def name_of(bit):
    name, position = bit
    return name if position is None else f'{name}[{position}]'


class Structure:
    """Cells of one netlist, their drivers and a topological order of the
    combinational ones."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        path = netlist.path

        # Nets joined by assign statements, a constant as the root
        self.parent = {}
        for target, source, line in netlist.assigns:
            for target_bit, source_bit in zip(target, source):
                if target_bit[0] == CONSTANT:
                    raise InputError(f'{netlist.where(line)}: assign to a constant')
                self.union(source_bit, target_bit)

        # Drivers
        self.driver = {}
        described = {}

        def drive(bit, source, what):
            root = self.find(bit)
            if root[0] == CONSTANT:
                raise InputError(f'{path}: {what} drives a net tied to a constant')
            if root in self.driver:
                raise InputError(f'{path}: net {name_of(root)} is driven by {described[root]} and {what}')
            self.driver[root] = source
            described[root] = what

        for port, direction in netlist.directions.items():
            if direction != 'output':
                bounds = netlist.ranges[port]
                bits = [None] if bounds is None else range(min(bounds), max(bounds) + 1)
                for bit in bits:
                    drive((port, bit), ('port', port, bit), f'input {port}')

        # Sequential cells are named, or carry a name synthesis made up. The
        # flip-flop type that Yosys appends to a register name can change with
        # the logic in front of it, so it is left out of the name.
        self.cells = {}
        self.named = {}
        self.unnamed = []
        self.combinational = []
        for name, master_name, pins, line in netlist.instances:
            master = masters.get(master_name)
            if master is None:
                raise InputError(f'{netlist.where(line)}: {name} is a {master_name}, which no Liberty file given has')
            if name in self.cells:
                raise InputError(f'{netlist.where(line)}: instance {name} appears twice')
            for pin in pins:
                if pin not in master.inputs and pin not in master.outputs:
                    raise InputError(f'{netlist.where(line)}: {master_name} has no pin {pin}')
            self.cells[name] = (master, pins)
            if master.sequential:
                if AUTO_NAME.fullmatch(name):
                    self.unnamed.append(name)
                else:
                    base = FLOP_SUFFIX.sub('', name)
                    if base in self.named:
                        raise InputError(f'{netlist.where(line)}: {name} and {self.named[base]} share the name {base}')
                    self.named[base] = name
                for pin in master.outputs:
                    bits = pins.get(pin, [])
                    for position, bit in enumerate(reversed(bits)):
                        label = pin if len(bits) == 1 else f'{pin}[{position}]'
                        drive(bit, ('seq', name, label), f'{name}/{label}')
            else:
                self.combinational.append(name)
                for pin, bits in pins.items():
                    if len(bits) > 1:
                        raise InputError(f'{netlist.where(line)}: {name}/{pin} connects {len(bits)} bits')
                for pin in master.outputs:
                    if pins.get(pin):
                        drive(pins[pin][0], ('comb', name, pin), f'{name}/{pin}')
        self.undriven = set()
        for name, (master, pins) in self.cells.items():
            for pin in master.inputs:
                for bit in pins.get(pin, []):
                    root = self.find(bit)
                    if root[0] != CONSTANT and root not in self.driver:
                        self.undriven.add(root)

        # Topological order of the combinational cells. Cells on a loop never
        # become ready and stay unmatched.
        waiting = {}
        loads = collections.defaultdict(list)
        ready = collections.deque()
        for name in self.combinational:
            master, pins = self.cells[name]
            pending = set()
            for pin in master.inputs:
                for bit in pins.get(pin, []):
                    root = self.find(bit)
                    if self.driver.get(root, ('',))[0] == 'comb' and root not in pending:
                        pending.add(root)
                        loads[root].append(name)
            waiting[name] = len(pending)
            if not pending:
                ready.append(name)
        self.order = []
        while ready:
            name = ready.popleft()
            self.order.append(name)
            master, pins = self.cells[name]
            for pin in master.outputs:
                if pins.get(pin):
                    for load in loads.pop(self.find(pins[pin][0]), []):
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        ordered = set(self.order)
        self.looped = [name for name in self.combinational if name not in ordered]
        for name in self.combinational:
            master = self.cells[name][0]
            if master.families is None:
                analyse(master)

    def find(self, bit):
        parent = self.parent
        root = parent.setdefault(bit, bit)
        while root != parent[root]:
            root = parent[root]
        while parent[bit] != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second[0] == CONSTANT:
                first, second = second, first
            self.parent[second] = first

    def hash_cones(self, unnamed_keys):
        """Hash every net by its driving cone, with the keys given for the
        unnamed sequential cells. Returns the key of every cell."""
        net_hash = {}
        keys = {}
        for root, source in self.driver.items():
            if source[0] == 'port':
                net_hash[root] = digest(*source)
            elif source[0] == 'seq':
                name, label = source[1], source[2]
                if name in unnamed_keys:
                    net_hash[root] = digest(unnamed_keys[name], label)
                else:
                    net_hash[root] = digest('seq', FLOP_SUFFIX.sub('', name), label)

        def hash_of(bit):
            if bit is None:
                return digest('open')
            root = self.find(bit)
            if root[0] == CONSTANT:
                return digest('const', root[1])
            return net_hash.get(root) or digest('undriven')

        # A buffer passes its input's hash on, so that buffer trees built
        # differently leave the logic behind them matched. Masters of one
        # function match whatever their drive strength.
        for name in self.order:
            master, pins = self.cells[name]
            inputs = {pin: hash_of(pins[pin][0] if pins.get(pin) else None) for pin in master.inputs}
            if master.buffer:
                key = digest('buffer', inputs[master.inputs[0]])
                output = inputs[master.inputs[0]]
            else:
                canonical = tuple(
                    tuple(sorted(tuple(sorted(inputs[pin] for pin in members)) for members in family))
                    for family in master.families)
                key = digest(master.signature, canonical)
                output = None
            keys[name] = key
            for pin in master.outputs:
                if pins.get(pin):
                    net_hash[self.find(pins[pin][0])] = output or digest(key, pin)
        for name in self.looped:
            keys[name] = digest('loop', name)

        # Next key of each unnamed sequential cell: its own key and the hashes
        # on its inputs, pin by pin
        for name in self.unnamed:
            master, pins = self.cells[name]
            inputs = tuple((pin, tuple(hash_of(bit) for bit in pins.get(pin, [])))
                           for pin in sorted(master.inputs))
            keys[name] = digest(unnamed_keys[name], inputs)
        return keys


    def simulate(self, unnamed_keys):
        """Simulate the netlist on random patterns, the same on both sides for
        a port or register of one name. Returns the value at every register
        input and output port, and the next key of each unnamed sequential
        cell."""
        net_value = {}
        for root, source in self.driver.items():
            if source[0] == 'port':
                net_value[root] = pattern(*source)
            elif source[0] == 'seq':
                name, label = source[1], source[2]
                key = unnamed_keys[name] if name in unnamed_keys else FLOP_SUFFIX.sub('', name)
                net_value[root] = pattern('seq', key, label)

        def value_of(bit):
            if bit is None:
                return 0
            root = self.find(bit)
            if root[0] == CONSTANT:
                return PATTERN_MASK if root[1] == '1' else 0
            return net_value.get(root, 0)

        for name in self.order + self.looped:
            master, pins = self.cells[name]
            values = {pin: value_of(pins[pin][0] if pins.get(pin) else None) for pin in master.inputs}
            for pin, tree in zip(master.outputs, master.trees):
                if pins.get(pin):
                    root = self.find(pins[pin][0])
                    net_value.setdefault(root, evaluate(tree, values, PATTERN_MASK))

        endpoints = {}
        next_keys = {}
        for name, (master, pins) in self.cells.items():
            if not master.sequential:
                continue
            inputs = []
            for pin in master.inputs:
                bits = pins.get(pin, [])
                for position, bit in enumerate(reversed(bits)):
                    label = pin if len(bits) == 1 else f'{pin}[{position}]'
                    inputs.append((label, value_of(bit)))
            if name in unnamed_keys:
                next_keys[name] = digest(unnamed_keys[name], inputs)
            else:
                for label, value in inputs:
                    endpoints[FLOP_SUFFIX.sub('', name), label] = value
        for port, direction in self.netlist.directions.items():
            if direction == 'output':
                bounds = self.netlist.ranges[port]
                for bit in [None] if bounds is None else range(min(bounds), max(bounds) + 1):
                    endpoints[port, bit] = value_of((port, bit))
        return endpoints, next_keys

    def cone(self, endpoint):
        """Roots of the nets at an endpoint given as (register name or port, pin label or bit)."""
        name, label = endpoint
        if name in self.netlist.directions:
            return [self.find((name, label))]
        instance = self.named[name]
        master, pins = self.cells[instance]
        pin, _, position = label.partition('[')
        bits = list(reversed(pins.get(pin, [])))
        bits = bits[int(position[:-1])] if position else bits[0] if bits else None
        return [] if bits is None else [self.find(bits)]

    def fanin(self, roots):
        """Combinational cells in the fanin of these nets, back to ports and sequential cells."""
        cells = set()
        stack = list(roots)
        while stack:
            source = self.driver.get(stack.pop())
            if source is None or source[0] != 'comb' or source[1] in cells:
                continue
            cells.add(source[1])
            master, pins = self.cells[source[1]]
            for pin in master.inputs:
                for bit in pins.get(pin, []):
                    root = self.find(bit)
                    if root[0] != CONSTANT:
                        stack.append(root)
        return cells


PATTERN_BITS = 4096
PATTERN_MASK = (1 << PATTERN_BITS) - 1


def pattern(*key):
    return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(PATTERN_BITS // 8), 'little')


def functional_change(old, new):
    """Endpoints whose function differs between the netlists on random
    patterns, and the cells in their fanin on each side."""
    unnamed_keys = [{name: digest('unnamed', structure.cells[name][0].name) for name in structure.unnamed}
                    for structure in (old, new)]
    classes = [len(set(keys.values())) for keys in unnamed_keys]
    while True:
        results = [structure.simulate(keys) for structure, keys in zip((old, new), unnamed_keys)]
        next_keys = [result[1] for result in results]
        next_classes = [len(set(keys.values())) for keys in next_keys]
        if next_classes == classes:
            break
        unnamed_keys, classes = next_keys, next_classes
    old_endpoints, new_endpoints = results[0][0], results[1][0]
    changed = sorted((endpoint for endpoint in set(old_endpoints) | set(new_endpoints)
                      if old_endpoints.get(endpoint) != new_endpoints.get(endpoint)), key=repr)
    old_cells = old.fanin(root for endpoint in changed if endpoint in old_endpoints for root in old.cone(endpoint))
    new_cells = new.fanin(root for endpoint in changed if endpoint in new_endpoints for root in new.cone(endpoint))
    return len(old_endpoints), changed, old_cells, new_cells


def refine(old, new):
    """Key the unnamed sequential cells of both netlists by their input cones
    through each other, round by round, until neither netlist splits its
    unnamed cells into more classes. Both take the same number of rounds, so
    their keys compare."""
    unnamed_keys = [{name: digest('unnamed', structure.cells[name][0].name) for name in structure.unnamed}
                    for structure in (old, new)]
    classes = [len(set(keys.values())) for keys in unnamed_keys]
    while True:
        keys = [structure.hash_cones(unnamed) for structure, unnamed in zip((old, new), unnamed_keys)]
        next_keys = [{name: cell_keys[name] for name in structure.unnamed}
                     for structure, cell_keys in zip((old, new), keys)]
        next_classes = [len(set(unnamed.values())) for unnamed in next_keys]
        if next_classes == classes:
            return keys, unnamed_keys
        unnamed_keys, classes = next_keys, next_classes


def compare(old, new):
    only_old, only_new = [], []
    matched_named = 0
    for base, name in old.named.items():
        other = new.named.get(base)
        if other is not None and new.cells[other][0] is old.cells[name][0]:
            matched_named += 1
        else:
            only_old.append((name, old.cells[name][0].name))
    for base, name in new.named.items():
        other = old.named.get(base)
        if other is None or old.cells[other][0] is not new.cells[name][0]:
            only_new.append((name, new.cells[name][0].name))

    (old_keys, new_keys), (old_unnamed, new_unnamed) = refine(old, new)
    by_key = [collections.defaultdict(list), collections.defaultdict(list)]
    for side, structure, keys, unnamed in ((0, old, old_keys, old_unnamed), (1, new, new_keys, new_unnamed)):
        for name in structure.combinational:
            by_key[side][keys[name]].append((name, structure.cells[name][0].name))
        for name in structure.unnamed:
            by_key[side][unnamed[name]].append((name, structure.cells[name][0].name))
    # Cells of one key pair up on the same master first, and the pairs left
    # differ only in drive strength
    matched_structure = 0
    resized = 0
    for key in set(by_key[0]) | set(by_key[1]):
        left = sorted(by_key[0].get(key, []), key=lambda cell: (cell[1], cell[0]))
        right = sorted(by_key[1].get(key, []), key=lambda cell: (cell[1], cell[0]))
        left_masters = collections.Counter(master for _, master in left)
        right_masters = collections.Counter(master for _, master in right)
        same = {master: min(count, right_masters[master]) for master, count in left_masters.items()}
        left_rest = [cell for master in left_masters for cell in [c for c in left if c[1] == master][same[master]:]]
        right_rest = [cell for master in right_masters
                      for cell in [c for c in right if c[1] == master][same.get(master, 0):]]
        pairs = min(len(left_rest), len(right_rest))
        matched_structure += sum(same.values()) + pairs
        resized += pairs
        only_old.extend(left_rest[pairs:])
        only_new.extend(right_rest[pairs:])
    return matched_named, matched_structure, resized, sorted(only_old), sorted(only_new)


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('old', help='netlist before the change')
    parser.add_argument('new', help='netlist after the change')
    parser.add_argument('--liberty', action='append', required=True, metavar='LIB',
                        help='Liberty file of cells used, gzipped or not; repeat for each file')
    parser.add_argument('--list', metavar='FILE',
                        help='write every unmatched cell, a count by master and every endpoint of another function')
    args = parser.parse_args()

    try:
        masters = {}
        for path in args.liberty:
            read_liberty(path, masters)
        old, new = (Structure(parse_verilog(path), masters) for path in (args.old, args.new))
        if old.netlist.module != new.netlist.module:
            raise InputError(f'the tops differ: {old.netlist.module} and {new.netlist.module}')
        if old.netlist.directions != new.netlist.directions or any(
                old.netlist.ranges[port] != new.netlist.ranges[port] for port in old.netlist.directions):
            raise InputError('the two netlists have different ports')
    except InputError as error:
        print(f'netlist_change.py: {error}', file=sys.stderr)
        return 2

    matched_named, matched_structure, resized, only_old, only_new = compare(old, new)
    for label, structure in (('old', old), ('new', new)):
        sequential = len(structure.named) + len(structure.unnamed)
        print(f'{label:<9} {len(structure.cells):>7} cells, {sequential} sequential '
              f'({len(structure.unnamed)} without a name)  {structure.netlist.path}')
    print(f'matched   {matched_named + matched_structure:>7} '
          f'({matched_named} by name, {matched_structure} by function and connection, '
          f'{resized} of them at another drive strength)')
    print(f'old only  {len(only_old):>7}')
    print(f'new only  {len(only_new):>7}')
    print(f'changed   {len(only_old) + len(only_new):>7} (old only + new only)')
    for label, structure in (('old', old), ('new', new)):
        if structure.undriven:
            print(f'note: {len(structure.undriven)} nets without a driver in the {label} netlist, '
                  'taken as one source')
        if structure.looped:
            print(f'note: {len(structure.looped)} cells on combinational loops in the {label} netlist, '
                  'counted unmatched')

    endpoints, changed, old_cells, new_cells = functional_change(old, new)
    print(f'endpoints {endpoints:>7} sequential input and output port bits, {len(changed)} with another function '
          f'on {PATTERN_BITS} random patterns')
    print(f'fanin     {len(old_cells):>7} old and {len(new_cells)} new combinational cells feed those endpoints')

    if args.list:
        with open(args.list, 'w') as handle:
            for side, cells in (('old', only_old), ('new', only_new)):
                for name, master in cells:
                    handle.write(f'{side}\t{name}\t{master}\n')
            for side, cells in (('old', only_old), ('new', only_new)):
                counts = collections.Counter(master for _, master in cells)
                for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
                    handle.write(f'# {side} only\t{master}\t{count}\n')
            for name, label in changed:
                where = name_of((name, label)) if name in old.netlist.directions else f'{name}/{label}'
                handle.write(f'endpoint\t{where}\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
