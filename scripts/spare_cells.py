#!/usr/bin/env python3
"""Count a layout's spare cells and measure how far its standard cells lie from the nearest spare cluster."""

import argparse
import math
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
SPARE = re.compile(r'^spare_(\d+)_(\S+)$')
PHYSICAL = ('FILLER', 'TAPCELL', 'DECAP')


class Error(Exception):
    pass


def read_def(path):
    """Components with their places, the DEF's units, and the nets of the spare flops' clock pins."""
    components = {}
    units = None
    clock_nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('NETS'):
                section = 'nets'
            elif line.startswith('END '):
                section = None
            elif section == 'components':
                match = COMPONENT.match(line)
                if match:
                    name, cell, _, x, y, _ = match.groups()
                    components[name.replace('\\', '')] = (cell, int(x), int(y))
            elif section == 'nets':
                if line.startswith('    - ') or line.startswith('- '):
                    net = line.split()[1]
                for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', line):
                    if pin == 'CLK' and instance.startswith('spare_'):
                        clock_nets[instance] = net
    if units is None:
        raise Error(f'{path}: no UNITS DISTANCE MICRONS line')
    if not components:
        raise Error(f'{path}: no placed components')
    return components, units, clock_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--name', required=True, help='level name for the report')
    parser.add_argument('--region', nargs=4, type=float, metavar=('X1', 'Y1', 'X2', 'Y2'),
                        help='measure only cells inside this box, in microns')
    parser.add_argument('--max-distance', type=float, required=True,
                        help='largest distance in microns from a standard cell to a cluster centre')
    parser.add_argument('--min-share', type=float, default=1.0, help='least share of spare cells, in percent')
    parser.add_argument('--max-share', type=float, default=2.0, help='largest share of spare cells, in percent')
    parser.add_argument('--near', help='cell name prefix whose nearby spare flops are counted, such as u_register_file.')
    parser.add_argument('--near-distance', type=float, default=30.0)
    parser.add_argument('--near-clock', action='append', default=[], metavar='NET=COUNT',
                        help='least number of spare flops on a clock net within --near-distance of --near; '
                             'the net * stands for every net that no other rule names')
    parser.add_argument('--start', help='DEF in which the spares were placed; each must stand there still, '
                                         'of the same cell, and the flops are counted by their clock nets there')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    components, units, clock_nets = read_def(args.def_file)
    clusters = {}
    spares = {}
    cells = []
    for name, (cell, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (cell, x / units, y / units)
            clusters.setdefault(int(match.group(1)), []).append(name)
        elif not cell.startswith(PHYSICAL) and '_ASAP7_' in cell:
            cells.append((name, x / units, y / units))
    if not clusters:
        raise Error(f'{args.def_file}: no spare cells (names spare_NN_*)')

    centres = {}
    for index, names in sorted(clusters.items()):
        xs = [spares[name][1] for name in names]
        ys = [spares[name][2] for name in names]
        centres[index] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    measured = cells
    if args.region:
        x1, y1, x2, y2 = args.region
        measured = [cell for cell in cells if x1 <= cell[1] <= x2 and y1 <= cell[2] <= y2]
    if not measured:
        raise Error('no standard cell to measure')
    worst = (0.0, None, None)
    for name, x, y in measured:
        index, distance = min(((index, math.hypot(x - cx, y - cy)) for index, (cx, cy) in centres.items()),
                              key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, name, index)

    placed = len(cells) + len(spares)
    share = 100.0 * len(spares) / placed
    flops = {name: clock_nets.get(name) for name, (cell, _, _) in spares.items() if cell.startswith('SDF')}
    # Clocks by their roots, as the start DEF gives them before the tree
    roots = flops
    if args.start:
        start, start_units, start_clocks = read_def(args.start)
        roots = {name: start_clocks.get(name) for name in flops}
    missing = [name for name, net in flops.items() if net is None]
    kinds = {}
    for cell, _, _ in spares.values():
        kinds[cell] = kinds.get(cell, 0) + 1

    failures = []
    if missing:
        failures.append(f'spare flops without a clock net: {", ".join(sorted(missing)[:5])}')
    if worst[0] > args.max_distance:
        failures.append(f'{worst[1]} lies {worst[0]:.1f} um from the nearest cluster, over {args.max_distance} um')
    if not args.min_share <= share <= args.max_share:
        failures.append(f'spares are {share:.2f}% of the placed cells, outside {args.min_share} to {args.max_share}%')

    lines = [f'spare cells of {args.name} in {args.def_file}',
             f'clusters\t{len(clusters)}',
             f'spare_cells\t{len(spares)}',
             f'spare_flops\t{len(flops)}',
             f'placed_cells\t{placed}',
             f'spare_share_pct\t{share:.2f}',
             f'measured_cells\t{len(measured)}',
             f'max_distance_um\t{worst[0]:.1f}\t{worst[1]}\tcluster {worst[2]}']
    for cell, count in sorted(kinds.items()):
        lines.append(f'cell\t{cell}\t{count}')
    clocks = {}
    for net in roots.values():
        clocks[net] = clocks.get(net, 0) + 1
    for net, count in sorted(clocks.items(), key=lambda item: str(item[0])):
        lines.append(f'flops_on_clock\t{net}\t{count}')

    if args.near:
        near_cells = [(x, y) for name, x, y in cells if name.startswith(args.near)]
        if not near_cells:
            raise Error(f'no cell under {args.near}')
        counts = {}
        for name, net in roots.items():
            _, x, y = spares[name]
            distance = min(math.hypot(x - nx, y - ny) for nx, ny in near_cells)
            if distance <= args.near_distance:
                counts[net] = counts.get(net, 0) + 1
        for net, count in sorted(counts.items(), key=lambda item: str(item[0])):
            lines.append(f'flops_near\t{args.near}\t{net}\t{count}')
        rules = [rule.partition('=')[::2] for rule in args.near_clock]
        named = {net for net, _ in rules if net != '*'}
        for net, least in rules:
            if net == '*':
                found = sum(count for other, count in counts.items() if other not in named)
                label = 'clocks other than ' + ', '.join(sorted(named))
            else:
                found = counts.get(net, 0)
                label = net
            if found < int(least):
                failures.append(f'{found} spare flops on {label} within {args.near_distance} um of '
                                f'{args.near}, fewer than {least}')

    if args.start:
        placed_then = {name: (cell, x / start_units, y / start_units) for name, (cell, x, y) in start.items()
                       if SPARE.match(name)}
        if not placed_then:
            failures.append(f'{args.start} holds no spare cells')
        changed = [name for name, place in placed_then.items() if spares.get(name) != place]
        added = [name for name in spares if name not in placed_then]
        lines.append(f'spares_changed_since_start\t{len(changed)}')
        lines.append(f'spares_added_since_start\t{len(added)}')
        if changed or added:
            failures.append(f'spares moved, resized or removed since {args.start}: '
                            f'{", ".join(sorted(changed + added)[:5])}')

    lines += [f'fail\t{failure}' for failure in failures]
    lines.append('SPARES FAIL' if failures else 'SPARES PASS')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Error as error:
        print(f'spare_cells: {error}', file=sys.stderr)
        sys.exit(1)
