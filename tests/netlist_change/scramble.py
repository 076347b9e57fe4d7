#!/usr/bin/env python3
"""Rename every net and every instance without a name of a Yosys netlist, and shuffle the instances."""

import random
import re
import sys

NAME = re.compile(r'\\\S+|[A-Za-z_][\w$]*')
AUTO = re.compile(r'_\d+_')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'signed'}


def main():
    source, target, seed = sys.argv[1], sys.argv[2], int(sys.argv[3])
    shuffle = random.Random(seed)
    text = open(source).read()
    text = re.sub(r'/\*.*?\*/|\(\*.*?\*\)|//[^\n]*', '', text, flags=re.S)
    statements = [statement.strip() for statement in text.split(';')]
    statements = [statement for statement in statements if statement]

    # Ports keep their names, every other wire gets a new one
    ports = set()
    for statement in statements:
        words = statement.split()
        if words[0] in ('input', 'output', 'inout'):
            ports.update(name.lstrip('\\') for name in NAME.findall(statement) if name not in KEYWORDS)
    nets = {}
    for statement in statements:
        if statement.split()[0] == 'wire':
            for name in NAME.findall(statement):
                bare = name.lstrip('\\')
                if name not in KEYWORDS and bare not in ports and bare not in nets:
                    nets[bare] = None
    numbers = shuffle.sample(range(10 ** 6, 10 ** 7), len(nets) + len(statements))
    for bare, number in zip(nets, numbers):
        nets[bare] = f'_{number}_'
    instance_numbers = iter(numbers[len(nets):])

    def rename(statement, skip_first):
        pieces = []
        position = 0
        for index, match in enumerate(NAME.finditer(statement)):
            name = match.group()
            bare = name.lstrip('\\')
            new = name
            before = statement[:match.start()].rstrip()
            if index < skip_first or before.endswith('.') or before.endswith("'"):
                pass
            elif bare in nets:
                new = nets[bare] + ' '
            pieces.append(statement[position:match.start()] + new)
            position = match.end()
        pieces.append(statement[position:])
        return ''.join(pieces)

    header, body = [], []
    for statement in statements:
        words = statement.split()
        if words[0] == 'module':
            header.append(statement)
        elif words[0] == 'endmodule':
            continue
        elif words[0] in ('input', 'output', 'inout', 'wire', 'reg', 'assign'):
            header.append(rename(statement, 1))
        else:
            master, instance = words[0], words[1]
            if AUTO.fullmatch(instance):
                instance = f'_{next(instance_numbers)}_'
            rest = statement[statement.index(words[1]) + len(words[1]):]
            body.append(f'{master} {instance} ' + rename(rest, 0))
    shuffle.shuffle(body)
    with open(target, 'w') as handle:
        for statement in header + body:
            handle.write(statement + ';\n')
        handle.write('endmodule\n')


if __name__ == '__main__':
    main()
