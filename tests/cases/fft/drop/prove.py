#!/usr/bin/env python3
"""Gate-level equivalence of two netlists of one top, sequential cells matched by name."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', '..', 'flow'))
import netlist_change as nc  # noqa: E402

USAGE = """\
Proves two flat netlists of one top equal with Yosys (equiv_make,
equiv_simple, equiv_induct, equiv_status).

Sequential cells and macros (the cells of the --boxes Liberty files) are
black boxes, so each side becomes one combinational module whose inputs and
outputs are the top's ports and the pins of those boxes, named by instance.
The gold cells listed in PAIRS (gold name, gate name) take the gate's name.
The nets listed in POINTS (gold name, gate name) take a common name on both
sides and become cut points, each proven in its turn, so that logic that
synthesis mapped differently never has to be proven in one piece. A wrong
point makes the proof fail, never pass. Every other net name is hidden,
since synthesis numbers the nets of each side independently.

Exit status 0 when every compared point is proven, 1 when one is not or
Yosys stops, 2 on bad input.
"""

SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*')
POINT = re.compile(r'point_\d+')
MAX_ROUNDS = 8
DECLARATIONS = ('input', 'output', 'inout', 'wire', 'reg', 'assign')


def render(name):
    return name if SIMPLE_NAME.fullmatch(name) else '\\' + name


def rename(source, target, cells, nets):
    """Copy a netlist with instances and nets renamed, each only where it
    stands as an instance or a net, never as a pin or a master."""
    with open(source, errors='replace') as handle:
        text = handle.read()
    pieces = []
    cursor = 0
    statement = []
    seen_cells = set()
    seen_nets = set()
    for match in nc.VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        if kind == 'bad':
            raise nc.InputError(f'{source}: cannot read "{match.group()[:30]}"')
        value = match.group()[1:] if kind == 'escaped' else match.group()
        if kind in ('name', 'escaped'):
            position = len(statement)
            first = statement[0] if statement else None
            new = None
            if first in DECLARATIONS or first is None:
                new = nets.get(value)
                if new:
                    seen_nets.add(value)
            elif position == 1:
                new = cells.get(value)
                if new:
                    seen_cells.add(value)
            elif position > 1 and statement[-1] != '.':
                new = nets.get(value)
                if new:
                    seen_nets.add(value)
            if new:
                pieces.append(text[cursor:match.start()])
                pieces.append(render(new))
                cursor = match.end()
        statement.append(value if kind in ('name', 'escaped', 'punct') else kind)
        if value == ';' or value == 'endmodule':
            statement = []
    pieces.append(text[cursor:])
    missing = (set(cells) - seen_cells) or (set(nets) - seen_nets)
    if missing:
        raise nc.InputError(f'{source} has no {sorted(missing)[0]}')
    with open(target, 'w') as handle:
        handle.write(''.join(pieces))


def read_pairs(path):
    pairs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2 or not all(fields):
                raise nc.InputError(f'{path}:{number}: expected two names separated by a tab')
            pairs.append(fields)
    return pairs


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('gold', help='reference netlist')
    parser.add_argument('gate', help='netlist to prove equal to it')
    parser.add_argument('--pairs', required=True, help='gold cells under another name: gold name, gate name')
    parser.add_argument('--points', required=True, help='nets taken as equal: gold name, gate name')
    parser.add_argument('--work', required=True, help='folder for the renamed netlists, script and log')
    parser.add_argument('--logic', action='append', required=True, metavar='LIB',
                        help='Liberty file of combinational cells, modelled by their functions')
    parser.add_argument('--boxes', action='append', required=True, metavar='LIB',
                        help='Liberty file of sequential cells and macros, taken as black boxes')
    args = parser.parse_args()

    try:
        for path in [args.gold, args.gate, args.pairs, args.points] + args.logic + args.boxes:
            if not os.path.isfile(path):
                raise nc.InputError(f'no file {path}')
        cells = dict(read_pairs(args.pairs))
        points = read_pairs(args.points)

        # Both sides number their cells with one running count each, so a gate name that a pair
        # gives a gold cell can already belong to another gold cell. That one moves to a free name.
        gold_names = {name for name, _, _, _ in nc.parse_verilog(args.gold).instances}
        taken = gold_names | set(cells.values())
        for name in sorted(gold_names & set(cells.values()) - set(cells)):
            free = f'{name}gold'
            while free in taken:
                free += '_'
            cells[name] = free
            taken.add(free)
        gold_nets = {gold: f'point_{number}' for number, (gold, _) in enumerate(points, 1)}
        gate_nets = {gate: f'point_{number}' for number, (_, gate) in enumerate(points, 1)}
        if len(gold_nets) != len(points) or len(gate_nets) != len(points):
            raise nc.InputError(f'{args.points} names a net twice')
        for path in (args.gold, args.gate):
            with open(path, errors='replace') as handle:
                if re.search(r'\bpoint_\d', handle.read()):
                    raise nc.InputError(f'{path} has names beginning with point_ already')
        os.makedirs(args.work, exist_ok=True)
        gold = os.path.join(args.work, 'gold.v')
        gate = os.path.join(args.work, 'gate.v')
        top = nc.parse_verilog(args.gate).module
    except (nc.InputError, OSError) as error:
        print(f'prove.py: {error}', file=sys.stderr)
        return 2

    # A point found equal on the patterns may still differ on a rare input, and a wrong point makes
    # the logic behind it fail too. Points left unproven are dropped and the proof runs again,
    # until every point left is proven.
    dropped = set()
    for attempt in range(1, MAX_ROUNDS + 1):
        kept = [number for number in range(1, len(points) + 1) if number not in dropped]
        try:
            rename(args.gold, gold, cells, {points[number - 1][0]: f'point_{number}' for number in kept})
            rename(args.gate, gate, {}, {points[number - 1][1]: f'point_{number}' for number in kept})
        except (nc.InputError, OSError) as error:
            print(f'prove.py: {error}', file=sys.stderr)
            return 2
        result = run_yosys(args, top, gold, gate, attempt)
        if result is None:
            return 1
        compared, total, proven, unproven, names = result
        print(f'round {attempt}: {compared} compared points, {len(kept)} of them cut points, '
              f'{total} left after merging equal gates, {proven} proven, {unproven} unproven')
        wrong = {int(name[len('point_'):]) for name in names if POINT.fullmatch(name)}
        if not wrong:
            break
        dropped |= wrong
    if compared == 0 or unproven or proven != total:
        for name in sorted(names)[:20]:
            print(f'  unproven: {name}', file=sys.stderr)
        print('prove.py: the netlists are not proven equal', file=sys.stderr)
        return 1
    print(f'equivalence: proven, {len(points) - len(dropped)} cut points kept, {len(dropped)} dropped')
    return 0


def run_yosys(args, top, gold, gate, attempt):
    """One proof. Returns the compared points, the $equiv cells left after
    merging, the proven and unproven counts and the unproven names, or None
    when Yosys stops."""
    script = []
    for name, netlist in (('gold', gold), ('gate', gate)):
        script += [
            f'read_liberty {" ".join(args.logic)}',
            f'read_liberty -lib {" ".join(args.boxes)}',
            f'read_verilog {netlist}',
            f'hierarchy -check -top {top}',
            'flatten -noscopeinfo',
            f'rename -hide {top}/w:* {top}/w:point_* %d',
            f'expose -evert {top}/c:* {top}/t:$_* %d',
            'opt_clean',
            f'rename {top} {name}',
            f'design -stash {name}',
        ]

    # Gates of one type on the same signals are merged first, which leaves SAT only the logic that
    # synthesis mapped differently. Short cones take the points below as free inputs, and what they
    # cannot prove gets the full cones after. With the registers cut the problem is combinational,
    # so induction would add nothing.
    script += [
        'design -copy-from gold -as gold gold',
        'design -copy-from gate -as gate gate',
        'equiv_make gold gate equiv',
        'hierarchy -top equiv',
        'equiv_status',
        'equiv_struct -fwd',
        'equiv_simple -short',
        'equiv_simple',
        'equiv_status',
    ]
    script_path = os.path.join(args.work, f'prove{attempt}.ys')
    log_path = os.path.join(args.work, f'prove{attempt}.log')
    with open(script_path, 'w') as handle:
        handle.write('\n'.join(script) + '\n')
    result = subprocess.run(['yosys', '-q', '-l', log_path, script_path], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:], file=sys.stderr)
        print(f'prove.py: yosys stopped, see {log_path}', file=sys.stderr)
        return None

    with open(log_path) as handle:
        log = handle.read()
    found = re.findall(r'Found (\d+) \$equiv cells in equiv:', log)
    status = re.findall(r'Of those cells (\d+) are proven and (\d+) are unproven', log)
    if len(found) < 2 or len(status) < 2:
        print(f'prove.py: no equiv_status figures in {log_path}', file=sys.stderr)
        return None
    proven, unproven = (int(figure) for figure in status[-1])
    tail = log[log.rindex('Found ' + found[-1]):]
    names = set(re.findall(r'Unproven \$equiv \S+: \\(\S+)_gold ', tail))
    if len(names) != unproven:
        print(f'prove.py: {unproven} unproven, but {len(names)} names read from {log_path}', file=sys.stderr)
        return None
    return int(found[0]), int(found[-1]), proven, unproven, names


if __name__ == '__main__':
    sys.exit(main())
