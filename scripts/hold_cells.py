#!/usr/bin/env python3
"""Count the router's hold-repair cells and tell those on scan paths from those on functional paths."""

import argparse
import collections
import re
import sys

import netlist

HOLD = re.compile(r'hold\d+$')
CLASSES = ('scan', 'functional', 'mixed', 'unloaded')


def end_kind(design, library, instance, pin):
    if instance is None:
        return 'scan_out port' if pin.startswith('scan_out') else 'output port'
    cell = instance.cell
    if not netlist.is_standard(library, cell):
        # A hardened block's scan input continues the chain inside the block.
        return 'scan_in of a block' if pin.startswith('scan_in') else 'macro or block pin'
    if netlist.is_scan_flop(cell):
        return {'SI': 'scan flop SI', 'D': 'scan flop D', 'SE': 'scan flop SE'}.get(pin, 'scan flop ' + pin)
    if netlist.is_register(cell):
        return 'register'
    return 'logic'


def is_scan(kind):
    return kind in ('scan flop SI', 'scan_out port', 'scan_in of a block')


def classify(found):
    if not found:
        return 'unloaded'
    scan = sum(count for kind, count in found.items() if is_scan(kind))
    return 'scan' if scan == sum(found.values()) else 'functional' if scan == 0 else 'mixed'


def analyse(design, library):
    holds = {name: instance for name, instance in design.instances.items() if HOLD.match(name)}
    for instance in holds.values():
        if not netlist.is_standard(library, instance.cell):
            raise netlist.Error(f'{design.path}: the hold cell {instance.name} is {instance.cell}, not a standard cell of the LEFs')
        if len(design.outputs(instance, library)) != 1:
            raise netlist.Error(f'{design.path}: the hold cell {instance.name} ({instance.cell}) has no single output')

    # end loads of every hold cell, through the hold cells behind it
    ends = {}
    for name in holds:
        stack = [name]
        while stack:
            current = stack[-1]
            if current in ends:
                stack.pop()
                continue
            output = design.outputs(holds[current], library)[0]
            loads = design.loads.get(output, [])
            waiting = [load.name for load, _ in loads if load is not None and load.name in holds and load.name not in ends]
            if waiting:
                if any(other in stack for other in waiting):
                    raise netlist.Error(f'{design.path}: hold cells {current} and {waiting[0]} form a loop')
                stack += waiting
                continue
            found = collections.Counter()
            loaded = []
            for load, pin in loads:
                if load is not None and load.name in holds:
                    found.update(ends[load.name][0])
                    loaded += ends[load.name][1]
                else:
                    found[end_kind(design, library, load, pin)] += 1
                    loaded.append((load, pin))
            ends[current] = (found, loaded)
            stack.pop()

    heads = {}
    for name, instance in holds.items():
        driver = None
        current = instance
        while True:
            inputs = [net for pin, net in current.pins.items() if net is not None
                      and library[current.cell].pins.get(pin) == 'INPUT']
            if len(inputs) != 1:
                raise netlist.Error(f'{design.path}: the hold cell {current.name} has {len(inputs)} connected inputs')
            driver = design.drivers.get(inputs[0])
            if driver is None:
                raise netlist.Error(f'{design.path}: nothing drives the input of {current.name}')
            if driver[0] is None or driver[0].name not in holds:
                break
            current = driver[0]
        heads[name] = (current.name, driver)
    return holds, ends, heads


def clock_net(instance):
    return instance.pins.get('CLK')


def link_kind(design, library, driver, loaded):
    source, pin = driver
    seen = set()
    while source is not None and netlist.is_standard(library, source.cell) and source.name not in seen \
            and netlist.base(source.cell).startswith(('BUF', 'INV', 'HB', 'CKINV')):
        seen.add(source.name)
        inputs = [net for name, net in source.pins.items() if library[source.cell].pins.get(name) == 'INPUT']
        if len(inputs) != 1 or inputs[0] not in design.drivers:
            break
        source, pin = design.drivers[inputs[0]]
    if source is None:
        return 'from the scan_in port' if pin.startswith('scan_in') else f'from the port {pin}'
    if not netlist.is_standard(library, source.cell):
        return f'from {source.cell} {pin.split("[")[0]}'
    if netlist.is_register(source.cell):
        clocks = {clock_net(load) for load, _ in loaded if load is not None}
        if any(load is None or not netlist.is_standard(library, load.cell) for load, _ in loaded):
            return 'flop to a port or block'
        return 'flop to flop, same clock net' if clocks == {clock_net(source)} else 'flop to flop, other clock net'
    return f'from {netlist.base(source.cell)}'


def report(path, library):
    design = netlist.read_verilog(path)
    design.bind(library)
    holds, ends, heads = analyse(design, library)

    classes = collections.defaultdict(lambda: [0, 0.0, 0])
    kinds = collections.Counter()
    links = collections.defaultdict(lambda: [0, 0.0])
    for name, instance in holds.items():
        found, _ = ends[name]
        group = classify(found)
        area = library[instance.cell].area
        entry = classes[group]
        entry[0] += 1
        entry[1] += area
        head, driver = heads[name]
        if head == name:
            entry[2] += 1
            kinds.update(found)
        if group == 'scan':
            link = links[link_kind(design, library, driver, ends[head][1])]
            link[0] += 1
            link[1] += area

    lines = [f'{path}: {len(holds)} hold cells (instances named hold<N>)', '']
    rows = []
    for group in CLASSES:
        if group in classes or group != 'unloaded':
            count, area, chains = classes.get(group, [0, 0.0, 0])
            rows.append([group, count, f'{area:.3f}', chains])
    rows.append(None)
    rows.append(['total', len(holds), f'{sum(entry[1] for entry in classes.values()):.3f}',
                 sum(entry[2] for entry in classes.values())])
    lines.append(table(['class', 'cells', 'area um2', 'chains'], rows))
    lines.append('')
    if kinds:
        lines.append(table(['end load', 'pins'], [[kind, count] for kind, count in kinds.most_common()]))
        lines.append('')
    if links:
        rows = [[kind, count, f'{area:.3f}'] for kind, (count, area) in sorted(links.items(), key=lambda item: -item[1][0])]
        lines.append(table(['scan link', 'cells', 'area um2'], rows))
        lines.append('')
    summary = [path, len(holds)] + [classes.get(group, [0])[0] for group in CLASSES[:3]] + \
              [f'{sum(entry[1] for entry in classes.values()):.3f}']
    return lines, summary


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows if row) for index in range(len(header))]
    rule = '  '.join('=' * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return '  '.join(cells).rstrip()

    return '\n'.join([rule, line(header), rule] + [line(row) if row else rule for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', action='append', required=True, help='flat netlist written by the router')
    parser.add_argument('--lef', action='append', help='standard-cell LEF (default: the three ASAP7 7.5-track LEFs)')
    parser.add_argument('--out', help='also write the tables to this file')
    args = parser.parse_args()

    lines = []
    summaries = []
    try:
        library = netlist.read_lef(args.lef or netlist.default_lefs())
        for path in args.netlist:
            more, summary = report(path, library)
            lines += more
            summaries.append(summary)
    except netlist.Error as error:
        sys.exit(f'hold_cells: {error}')
    if len(summaries) > 1:
        lines.append(table(['netlist', 'hold cells', 'scan', 'functional', 'mixed', 'area um2'], summaries))

    text = '\n'.join(lines)
    print(text)
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text + '\n')


if __name__ == '__main__':
    main()
