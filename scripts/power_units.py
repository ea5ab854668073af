#!/usr/bin/env python3
"""Standard-cell power of each level by unit, from sign-off's power tables and the final netlists."""

import argparse
import collections
import os
import re
import sys

import netlist
import power_split
from power_split import Failure

PORTS = '(ports)'
TREE = '(clock tree)'


def unit_of(name, own):
    """The unit a named cell belongs to: its first level of hierarchy, without indices."""
    if '.' not in name:
        return own
    return re.sub(r'\[\d+\]$', '', name.split('.', 1)[0])


def attribute(design, library, group, own):
    """Unit of every standard cell. Registers, gates and macros go by name, the clock tree
    apart, and combinational cells by the units of the cells they drive."""
    unit = {}
    for name, instance in design.instances.items():
        kind = group[name][0]
        if kind in ('registers', 'macros'):
            unit[name] = unit_of(name, own)
        elif kind == 'clock' and not netlist.is_clock_gate(instance.cell):
            unit[name] = TREE

    def loads_of(instance):
        units = collections.Counter()
        for net in design.outputs(instance, library):
            for load, pin in design.loads.get(net, []):
                units[PORTS if load is None else load.name] += 1
        return units

    # Combinational cells and gates: the most common unit among their loads,
    # resolved loads first
    pending = [name for name in design.instances if name not in unit]
    for start in pending:
        if start in unit:
            continue
        stack = [start]
        visiting = set()
        while stack:
            name = stack[-1]
            if name in unit:
                stack.pop()
                continue
            instance = design.instances[name]
            loads = loads_of(instance) if instance.cell in library else collections.Counter()
            waiting = [load for load in loads if load != PORTS and load not in unit and load not in visiting]
            if waiting and name not in visiting:
                visiting.add(name)
                stack.extend(waiting)
                continue
            votes = collections.Counter()
            for load, count in loads.items():
                if load == PORTS:
                    votes[PORTS] += count
                elif load in unit and unit[load] != TREE:
                    votes[unit[load]] += count
            if not votes and name.count('.'):
                votes[unit_of(name, own)] += 1
            unit[name] = votes.most_common(1)[0][0] if votes else own
            stack.pop()
    return unit


def measure(level, library):
    rows = power_split.read_instances(os.path.join(level.folder, 'power', 'instances.tsv'))
    sources, _ = power_split.read_clocks(os.path.join(level.folder, 'power', 'clocks.log'))
    try:
        design = netlist.read_verilog(level.path)
        design.bind(library)
    except netlist.Error as error:
        raise Failure(str(error))
    if set(design.instances) != set(rows):
        raise Failure(f'{level.name}: the netlist and instances.tsv name different instances')
    group = power_split.classify(design, library, sources)
    own = f'({level.name} top)'
    unit = attribute(design, library, group, own)
    sums = collections.defaultdict(lambda: collections.Counter())
    cells = collections.Counter()
    for name, (cell, watts) in rows.items():
        kind = group[name][0]
        if kind == 'macros':
            continue
        if kind == 'combinational' and group[name][1] == 'physical':
            continue
        column = 'gates' if netlist.is_clock_gate(cell) else {'clock': 'tree', 'registers': 'registers'}.get(kind, 'logic')
        sums[unit[name]][column] += watts[3] * 1e3
        cells[unit[name]] += 1
    return sums, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', action='append', required=True, metavar='NAME=COUNT:SIGNOFF_DIR:NETLIST',
                        help='a level, how many times the block holds it, its sign-off folder and final netlist')
    parser.add_argument('--lef', action='append', help='standard-cell LEF (default: the three ASAP7 7.5-track LEFs)')
    parser.add_argument('--out', help='also write the table to this file')
    args = parser.parse_args()
    try:
        library = netlist.read_lef(args.lef or netlist.default_lefs())
        lines = []
        block = 0.0
        for spec in args.level:
            match = re.match(r'^([\w.]+)=(\d+):([^:]+):([^:]+)$', spec)
            if not match:
                raise Failure(f'--level {spec}: expected NAME=COUNT:SIGNOFF_DIR:NETLIST')
            level = power_split.Level(match.group(1), int(match.group(2)), match.group(3), match.group(4))
            sums, cells = measure(level, library)
            total = sum(sum(entry.values()) for entry in sums.values())
            block += level.count * total
            lines.append(f'{level.name} (x{level.count}): standard cells {total:.2f} mW each')
            lines.append(f'  {"unit":28s} {"cells":>7s} {"registers":>10s} {"gates":>7s} {"tree":>7s} {"logic":>7s} {"total":>7s} {"block":>7s}')
            for name in sorted(sums, key=lambda key: -sum(sums[key].values())):
                entry = sums[name]
                subtotal = sum(entry.values())
                lines.append(f'  {name:28s} {cells[name]:7d} {entry["registers"]:10.2f} {entry["gates"]:7.2f} '
                             f'{entry["tree"]:7.2f} {entry["logic"]:7.2f} {subtotal:7.2f} {level.count * subtotal:7.2f}')
        lines.append(f'block standard cells {block:.2f} mW')
    except Failure as error:
        print(f'power_units: {error}', file=sys.stderr)
        return 1
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
