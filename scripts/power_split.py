#!/usr/bin/env python3
"""Split the signed-off power of each level and of the whole block into clock tree, registers, logic and macros."""

import argparse
import collections
import json
import math
import os
import re
import sys

import netlist

FIGURES = ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
           'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw')
HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
TOLERANCE = 0.001

GROUPS = [
    ('clock', 'clock tree', [('gates', 'clock gates'), ('buffers', 'buffers and inverters'), ('logic', 'other cells')]),
    ('registers', 'registers', [('flops', 'flops and latches')]),
    ('combinational', 'combinational', [
        ('hold', 'hold repair (hold*)'),
        ('repeaters', 'setup repeaters (rebuffer*, split*)'),
        ('ports', 'port buffers (input*, output*)'),
        ('scan_enable', 'scan-enable tree (scan_enable*)'),
        ('repair', 'slew and fanout repair (fanout*, load_slew*, max_length*)'),
        ('physical', 'fill, tap and decap cells'),
        ('logic', 'other logic'),
    ]),
    ('macros', 'macros', []),
]
SIGNOFF_GROUP = {'clock': 'clock', 'registers': 'sequential', 'combinational': 'combinational', 'macros': 'macro'}
NAMED = [
    ('hold', re.compile(r'hold\d+$')),
    ('repeaters', re.compile(r'(rebuffer|split)\d+$')),
    ('ports', re.compile(r'(input|output)\d+$')),
    ('scan_enable', re.compile(r'scan_enable_\d')),
    ('repair', re.compile(r'(fanout|load_slew|max_length|max_cap|wire)\d+$')),
]


class Failure(Exception):
    pass


def read_report(path):
    try:
        report = json.load(open(path))
    except OSError as error:
        raise Failure(f'{path}: {error.strerror}')
    except ValueError as error:
        raise Failure(f'{path}: not JSON ({error})')
    figures = report.get('figures', {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f'{path}: no {", ".join(missing)} in figures')
    power = report.get('checks', {}).get('power')
    if not power or power.get('status') != 'pass':
        raise Failure(f'{path}: the power check did not pass')
    return figures, power.get('notes', [])


def read_instances(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f'{path}: {error.strerror}')
    with handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != HEADER:
            raise Failure(f'{path}:1: expected the header {" ".join(HEADER)}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise Failure(f'{path}:{number}: expected 6 fields, found {len(fields)}')
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f'{path}:{number}: a power is not a number')
            if not all(math.isfinite(value) and value >= 0 for value in watts):
                raise Failure(f'{path}:{number}: a power is negative or not finite')
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * watts[3] + 1e-15:
                raise Failure(f'{path}:{number}: internal + switching + leakage is not total_w')
            if fields[0] in rows:
                raise Failure(f'{path}:{number}: {fields[0]} appears twice')
            rows[fields[0]] = (fields[1], watts)
    if not rows:
        raise Failure(f'{path}: no instances')
    return rows


def read_clocks(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f'{path}: {error.strerror}')
    if 'SCRIPT FINISHED' not in text:
        raise Failure(f'{path}: the clock survey did not finish')
    sources = sorted({source for source in re.findall(r'^CLOCK (\S+) \S+ \d+$', text, re.M)})
    if not sources:
        raise Failure(f'{path}: no CLOCK line')
    groups = {}
    for group, name in re.findall(r'^GROUP (\w+) (\S+)$', text, re.M):
        groups[name] = group
    return sources, groups


def read_watts(path):
    """Per-instance power that sign-off handed to the IR solver, macro additions included."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f'{path}: {error.strerror}')
    match = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    if not match:
        raise Failure(f'{path}: no ::so::watts list')
    items = [re.sub(r'\\(.)', r'\1', item) for item in re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))]
    if not items or len(items) % 2:
        raise Failure(f'{path}: the ::so::watts list is not pairs of name and power')
    try:
        return {name: float(value) for name, value in zip(items[::2], items[1::2])}
    except ValueError:
        raise Failure(f'{path}: a power in ::so::watts is not a number')


def clock_tree(design, library, sources):
    """Cells on a path from a clock port to a register or macro clock pin."""
    roots = []
    for source in sources:
        if design.ports.get(source) != 'input':
            raise Failure(f'{design.path}: the clock source {source} is not an input port')
        roots.append(design.net(source))
    clock_inputs = collections.defaultdict(set)
    ends = set()
    seen = set(roots)
    stack = list(roots)
    while stack:
        net = stack.pop()
        for instance, pin in design.loads.get(net, []):
            if instance is None:
                continue
            cell = instance.cell
            if not netlist.is_standard(library, cell):
                ends.add(net)
            elif netlist.is_register(cell):
                if pin == 'CLK':
                    ends.add(net)
            elif netlist.is_physical(cell) or (netlist.is_clock_gate(cell) and pin != 'CLK'):
                continue
            else:
                clock_inputs[instance.name].add(net)
                for output in design.outputs(instance, library):
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
    tree = set()
    stack = list(ends)
    while stack:
        driver = design.drivers.get(stack.pop())
        if driver and driver[0] is not None and driver[0].name in clock_inputs and driver[0].name not in tree:
            tree.add(driver[0].name)
            stack += clock_inputs[driver[0].name]
    return tree


def classify(design, library, sources):
    tree = clock_tree(design, library, sources)
    group = {}
    for name, instance in design.instances.items():
        cell = instance.cell
        if not netlist.is_standard(library, cell):
            group[name] = ('macros', cell)
        elif name in tree:
            kind = netlist.base(cell)
            if netlist.is_clock_gate(cell):
                group[name] = ('clock', 'gates')
            elif kind.startswith(('BUF', 'INV', 'CKINV', 'HB')):
                group[name] = ('clock', 'buffers')
            else:
                group[name] = ('clock', 'logic')
        elif netlist.is_register(cell):
            group[name] = ('registers', 'flops')
        elif netlist.is_physical(cell):
            group[name] = ('combinational', 'physical')
        else:
            group[name] = ('combinational', next((key for key, pattern in NAMED if pattern.match(name)), 'logic'))
    return group


class Level:
    def __init__(self, name, count, folder, path):
        self.name = name
        self.count = count
        self.folder = folder
        self.path = path


def measure(level, library, blocks):
    level.figures, level.notes = read_report(os.path.join(level.folder, 'report.json'))
    rows = read_instances(os.path.join(level.folder, 'power', 'instances.tsv'))
    sources, signoff_group = read_clocks(os.path.join(level.folder, 'power', 'clocks.log'))
    watts = read_watts(os.path.join(level.folder, 'ir', 'VDD.tcl'))
    try:
        design = netlist.read_verilog(level.path)
        design.bind(library)
    except netlist.Error as error:
        raise Failure(str(error))

    names = set(design.instances)
    if names != set(rows):
        lost = sorted(names - set(rows))
        extra = sorted(set(rows) - names)
        raise Failure(f'{level.name}: the netlist and instances.tsv differ: {len(lost)} instances not in instances.tsv'
                      f'{" (" + lost[0] + ", ...)" if lost else ""}, {len(extra)} not in the netlist'
                      f'{" (" + extra[0] + ", ...)" if extra else ""}')
    if not set(watts) <= names:
        raise Failure(f'{level.name}: ir/VDD.tcl lists instances that the netlist does not have')
    for name, (cell, _) in rows.items():
        if cell != design.instances[name].cell:
            raise Failure(f'{level.name}: {name} is {design.instances[name].cell} in the netlist but {cell} in instances.tsv')

    group = classify(design, library, sources)
    level.sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    level.added = collections.defaultdict(list)
    level.masters = collections.Counter()
    differ = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, (cell, (internal, switching, leakage, total)) in rows.items():
        key = group[name]
        if name not in watts and total > 0:
            raise Failure(f'{level.name}: {name} draws {total * 1e3:.4g} mW but is missing from ir/VDD.tcl')
        extra = watts.get(name, total) - total
        if abs(extra) > 1e-9 * total + 1e-15:
            if key[0] != 'macros':
                raise Failure(f'{level.name}: sign-off adds {extra * 1e3:.4g} mW to the standard cell {name}')
            level.added[cell].append(extra)
        else:
            extra = 0.0
        entry = level.sums[key]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += extra
        if key[0] == 'macros':
            level.masters[cell] += 1
        theirs = 'macro' if key[0] == 'macros' else signoff_group.get(name, 'combinational')
        if theirs != SIGNOFF_GROUP[key[0]]:
            item = differ[(key[0], theirs)]
            item[0] += 1
            item[1] += total + extra
            item[2][netlist.base(cell)] += 1
    level.differ = differ
    level.tsv = [sum(row[1][index] for row in rows.values()) for index in range(4)]
    level.total = sum(sum(entry[1:]) for entry in level.sums.values())
    level.blocks = {master: count for master, count in level.masters.items() if master in blocks}


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows if row) for index in range(len(header))]
    rule = '  '.join('=' * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return '  '.join(cells).rstrip()

    body = [line(row) if row else rule for row in rows]
    return '\n'.join([rule, line(header), rule] + body + [rule])


def mw(watts):
    return f'{watts * 1e3:.3f}'


def power_rows(sums, blocks, labels):
    rows = []
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for key, label, subgroups in GROUPS:
        members = {sub: entry for (group, sub), entry in sums.items() if group == key}
        if key == 'macros':
            subgroups = [(master, labels.get(master, master)) for master in sorted(members, key=lambda m: (m in blocks, m))]
        entry = [sum(item[index] for item in members.values()) for index in range(5)]
        totals = [a + b for a, b in zip(totals, entry)]
        rows.append([label, entry[0]] + [mw(value) for value in entry[1:]] + [mw(sum(entry[1:]))])
        for sub, text in subgroups:
            if sub in members:
                item = members[sub]
                rows.append(['  ' + text, item[0]] + [mw(value) for value in item[1:]] + [mw(sum(item[1:]))])
    rows.append(None)
    rows.append(['total', totals[0]] + [mw(value) for value in totals[1:]] + [mw(sum(totals[1:]))])
    return rows


HEAD = ['group', 'cells', 'internal', 'switching', 'leakage', 'added', 'total']


def group_total(sums, key):
    return sum(sum(entry[1:]) for (group, _), entry in sums.items() if group == key)


def level_report(level, levels):
    labels = {other.name: f'{other.name} (hardened, at its own run)' for other in levels}
    lines = [f'{level.name}: power in mW at sign-off (instances.tsv and report.json of {level.folder}),'
             f' netlist {level.path}', '']
    lines.append(table(HEAD, power_rows(level.sums, level.blocks, labels)))
    lines.append('')

    # where power_mw comes from
    parts = [f'instances.tsv {mw(level.tsv[3])}']
    if level.blocks:
        parts[0] += f' (the {", ".join(f"{count} {master}" for master, count in level.blocks.items())} instances are listed at 0 W)'
    for master in sorted(level.added, key=lambda m: (m in level.blocks, m)):
        values = level.added[master]
        each = f'{len(values)} x {mw(values[0])}' if max(values) - min(values) < 1e-9 else f'{len(values)} instances'
        if master in level.blocks:
            parts.append(f'{mw(sum(values))} for {master} ({each}, the power_mw of the {master} sign-off run)')
        else:
            parts.append(f'{mw(sum(values))} power.macro_mw for {master} ({each})')
    lines.append(f'Reconciliation: power_mw {level.figures["power_mw"]:.3f} = ' + ' + '.join(parts) +
                 '. The additions are read from the per-instance power of the IR input (ir/VDD.tcl).'
                 f' In report.json, internal_, switching_ and leakage_power_mw cover instances.tsv only'
                 f' ({level.figures["internal_power_mw"] + level.figures["switching_power_mw"] + level.figures["leakage_power_mw"]:.3f}).')
    for note in level.notes:
        if 'counts with' in note:
            lines.append(f'report.json notes: "{note}".')
    lines.append('')

    compare = [
        ('clock_power_mw', 'clock tree', group_total(level.sums, 'clock')),
        ('sequential_power_mw', 'registers', group_total(level.sums, 'registers')),
        ('combinational_power_mw', 'combinational', group_total(level.sums, 'combinational')),
        ('macro_power_mw', 'macros', group_total(level.sums, 'macros')),
        ('internal_power_mw', 'internal', sum(entry[1] for entry in level.sums.values())),
        ('switching_power_mw', 'switching', sum(entry[2] for entry in level.sums.values())),
        ('leakage_power_mw', 'leakage', sum(entry[3] for entry in level.sums.values())),
        ('power_mw', 'total', level.total),
    ]
    rows = [[figure, f'{level.figures[figure]:.3f}', label, mw(value), f'{value * 1e3 - level.figures[figure]:+.3f}']
            for figure, label, value in compare]
    lines.append(table(['report.json', 'mW', 'this split', 'mW', 'difference'], rows))
    if not level.differ:
        lines.append('')
        lines.append('Every cell falls in the same group as at sign-off (clocks.log).')
    else:
        lines.append('')
        lines.append('Cells that sign-off groups differently (it counts a cell as clock if an output carries a clock):')
        lines.append('')
        for (mine, theirs), (count, watts, kinds) in sorted(level.differ.items()):
            text = ', '.join(f'{kind} x{number}' for kind, number in kinds.most_common(4))
            lines.append(f'- {mine} here, {theirs} at sign-off: {count} cells, {mw(watts)} mW ({text})')
    lines.append('')
    return lines


def block_report(levels):
    top = next(level for level in levels if level.count == 1 and level.blocks)
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for level in levels:
        for key, entry in level.sums.items():
            if key[0] == 'macros' and key[1] in top.blocks:
                continue
            for index in range(5):
                sums[key][index] += entry[index] * level.count
    total = sum(sum(entry[1:]) for entry in sums.values())
    lines = [f'Whole block: {" + ".join(f"{level.count} x {level.name}" for level in levels)}, power in mW', '']
    lines.append(table(HEAD, power_rows(sums, {}, {})))
    lines.append('')
    parts = []
    cells = 0.0
    for level in levels:
        own = sum(group_total(level.sums, key) for key in ('clock', 'registers', 'combinational'))
        cells += own * level.count
        parts.append(f'{level.count} x {mw(own)} ({level.name})' if level.count > 1 else f'{mw(own)} ({level.name})')
    lines.append(f'Standard-cell power of the block (clock tree, registers and logic): {" + ".join(parts)} = {mw(cells)} mW.')
    lines.append(f'Block total {mw(total)} mW against power_mw {top.figures["power_mw"]:.3f} of {top.name}.')
    lines.append('')
    return lines, total, top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', action='append', required=True, metavar='NAME=COUNT:SIGNOFF_DIR:NETLIST',
                        help='a level, how often it stands in the block, its sign-off folder and its final netlist')
    parser.add_argument('--lef', action='append', help='standard-cell LEF (default: the three ASAP7 7.5-track LEFs)')
    parser.add_argument('--out', help='also write the tables to this file')
    args = parser.parse_args()

    levels = []
    for text in args.level:
        match = re.match(r'([^=]+)=(\d+):([^:]+):(.+)$', text)
        if not match or int(match.group(2)) < 1:
            parser.error(f'--level {text}: expected NAME=COUNT:SIGNOFF_DIR:NETLIST')
        levels.append(Level(match.group(1), int(match.group(2)), match.group(3), match.group(4)))
    names = {level.name for level in levels}
    try:
        library = netlist.read_lef(args.lef or netlist.default_lefs())
    except netlist.Error as error:
        sys.exit(f'power_split: {error}')

    try:
        for level in levels:
            measure(level, library, names - {level.name})
        for level in levels:
            if abs(level.total * 1e3 - level.figures['power_mw']) > TOLERANCE * level.figures['power_mw']:
                raise Failure(f'{level.name}: the split adds up to {mw(level.total)} mW, but report.json has power_mw '
                              f'{level.figures["power_mw"]:.3f}')
            for master, count in level.blocks.items():
                block = next(other for other in levels if other.name == master)
                if count != block.count:
                    raise Failure(f'{level.name} holds {count} {master}, but --level gives it {block.count} times')
                for value in level.added.get(master, []):
                    if abs(value * 1e3 - block.figures['power_mw']) > 1e-6 * block.figures['power_mw']:
                        raise Failure(f'{level.name} counts each {master} with {mw(value)} mW, but the {master} run has '
                                      f'power_mw {block.figures["power_mw"]:.3f}: the sign-off folders are of different runs')
                if len(level.added.get(master, [])) != count:
                    raise Failure(f'{level.name}: not every {master} instance has its run power in ir/VDD.tcl')
        lines = []
        for level in levels:
            lines += level_report(level, levels)
        if len(levels) > 1:
            if sum(1 for level in levels if level.count == 1 and level.blocks) != 1:
                raise Failure('expected exactly one level with count 1 that instantiates the others')
            more, total, top = block_report(levels)
            lines += more
            if abs(total * 1e3 - top.figures['power_mw']) > TOLERANCE * top.figures['power_mw']:
                raise Failure(f'the block adds up to {mw(total)} mW, but {top.name} has power_mw {top.figures["power_mw"]:.3f}')
    except Failure as error:
        sys.exit(f'power_split: {error}')

    text = '\n'.join(lines)
    print(text)
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text + '\n')


if __name__ == '__main__':
    main()
