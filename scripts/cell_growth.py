#!/usr/bin/env python3
"""Cells added between synthesis and a layout, by the step that added them."""

import argparse
import collections
import re
import sys

# The router names each cell it adds after the step that made it
ADDED = [
    ('hold', 'hold repair'),
    ('rebuffer', 'setup repair (repeaters)'),
    ('split', 'setup repair (repeaters)'),
    ('clone', 'setup repair (clones)'),
    ('remap', 'setup repair (rebuilt logic)'),
    ('scan_enable', 'scan enable tree'),
    ('input', 'port buffers'),
    ('output', 'port buffers'),
    ('clkbuf', 'clock tree'),
    ('clkload', 'clock tree'),
    ('load_slew', 'slew and load repair'),
    ('max_cap', 'slew and load repair'),
    ('max_length', 'slew and load repair'),
    ('wire', 'slew and load repair'),
    ('fanout', 'slew and load repair'),
    ('tie', 'tie cells'),
]
PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP')
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(', re.M)


def netlist_cells(path, macros):
    text = open(path).read()
    body = text[text.index(';', text.index('module')):]
    cells = {}
    for master, name in INSTANCE.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout') or master in macros:
            continue
        cells[name.lstrip('\\')] = master
    return cells


def def_cells(path, macros):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match and match.group(2) not in macros and not match.group(2).startswith(PHYSICAL):
                    cells[match.group(1).replace('\\', '')] = match.group(2)
    if not cells:
        sys.exit(f'{path}: no COMPONENTS')
    return cells


def cause(name, synthesized):
    if name in synthesized:
        return None
    leaf = name.split('/')[-1]
    for prefix, step in ADDED:
        if leaf.startswith(prefix):
            return step
    return 'other'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--synth', required=True, help='synthesized netlist')
    parser.add_argument('--def', dest='def_file', required=True, help='placed or routed DEF')
    parser.add_argument('--macro', action='append', default=[])
    parser.add_argument('--out')
    args = parser.parse_args()

    macros = set(args.macro)
    synthesized = netlist_cells(args.synth, macros)
    layout = def_cells(args.def_file, macros)
    added = collections.Counter()
    unknown = collections.Counter()
    for name in layout:
        step = cause(name.replace('\\', ''), synthesized)
        if step:
            added[step] += 1
            if step == 'other':
                unknown[re.sub(r'\d+', 'N', name)[:30]] += 1
    removed = sum(1 for name in synthesized if name not in layout)

    lines = [f'synthesized cells          {len(synthesized):7d}',
             f'removed or renamed         {-removed:7d}']
    for step, count in sorted(added.items(), key=lambda item: -item[1]):
        lines.append(f'{step:26s} {count:+7d}')
    lines.append(f'cells in the layout        {len(layout):7d}  (without taps, fillers and macros)')
    if unknown:
        lines.append('other added cells: ' + ', '.join(f'{k} x{v}' for k, v in unknown.most_common(8)))
    report = '\n'.join(lines)
    print(report)
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write('# written by scripts/cell_growth.py\n' + report + '\n')
    if len(synthesized) - removed + sum(added.values()) != len(layout):
        sys.exit('cell_growth: the counts do not add up')


if __name__ == '__main__':
    main()
