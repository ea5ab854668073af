#!/usr/bin/env python3
"""Where a top's global-route overflow lies against the hub and the banks beside
it, and where the nets named on the overflowing gcell edges go.

Reads the router's congestion report (one entry per gcell edge over the
reserve, with the nets on it) and a placed or routed DEF of the same layout.
Each overflowing edge is put in one area: over the fourth bank (u_bank3)
within 2 um of its east edge, over the rest of that bank, in the hub's west
part, middle column or east part, over the fifth bank (u_bank4), or
elsewhere. Each net named on an overflowing edge in the hub's west part or at
the fourth bank's east edge is put in one class by the places of its cells'
origins and the macros it reaches. The net classes follow the trace of
runs/r29_c8_release.rst; a net is 'across the fourth bank' if it has a cell
in the hub and a cell west of that bank.

Any report entry that can't be read, a report with no entry, a DEF without
the eight banks and four lanes, or a named net that the DEF lacks is an
error (exit 1).
"""

import argparse
import collections
import re
import sys

ENTRY = re.compile(
    r'violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) '
    r'congestion:(\d+)\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)')


def read_report(path):
    text = open(path).read()
    starts = text.count('violation type:')
    entries = []
    for kind, sources, capacity, usage, _, x1, y1, x2, y2, _layer in ENTRY.findall(text):
        nets = [s[4:] for s in sources.split() if s.startswith('net:')]
        entries.append({'kind': kind, 'capacity': int(capacity), 'usage': int(usage),
                        'x': (float(x1) + float(x2)) / 2, 'y': (float(y1) + float(y2)) / 2, 'nets': nets})
    if starts != len(entries):
        sys.exit(f'{path}: {starts} entries, {len(entries)} read')
    if not entries:
        sys.exit(f'{path}: no entry')
    return entries


def read_def(path, wanted):
    """Cell origins, macro boxes and the cells and macros of each wanted net."""
    units = None
    cells = {}
    macros = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith(('COMPONENTS ', 'NETS ')):
                section = line.split()[0]
            elif line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
            elif section == 'COMPONENTS':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!PLACED|FIXED)\S+\s+\S+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', line)
                if not match and line.lstrip().startswith('- '):
                    sys.exit(f'{path}: component line not read: {line.strip()[:120]}')
                if match:
                    name, master = match.group(1), match.group(2)
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    cells[name] = (x, y)
                    if master in ('dce_lane', 'fakeram_256x128'):
                        macros[name] = (master, x, y, match.group(5))
            elif section == 'NETS':
                text = line.strip()
                if text.startswith('- '):
                    name = text.split()[1]
                    current = name if name in wanted else None
                    if current:
                        nets[current] = []
                        text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ''
                elif text.startswith(('+', 'NEW')):
                    current = None
                if current:
                    # Connections stand before the net's first '+' or its ';'
                    text = text.split('+')[0].split(';')[0]
                    for inst, _pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text):
                        if inst != 'PIN':
                            nets[current].append(inst)
                    if '+' in line or ';' in line:
                        current = None
    if units is None:
        sys.exit(f'{path}: no UNITS')
    return cells, macros, nets


def macro_box(macros, name, sizes):
    master, x, y, orient = macros[name]
    width, height = sizes[master]
    if orient in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('--report', required=True, help="the router's congestion report")
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='LEFs with the lane and SRAM sizes')
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    entries = [e for e in read_report(args.report) if e['usage'] > e['capacity']]
    sizes = read_sizes(args.lef)
    named = set(n for e in entries for n in e['nets'])
    cells, macros, nets = read_def(args.def_file, named)

    banks = {}
    lanes = {}
    for name in macros:
        match = re.match(r'^u_bank(\d)\W', name)
        if match and macros[name][0] == 'fakeram_256x128':
            banks[int(match.group(1))] = name
        match = re.match(r'^u_lane(\d)$', name)
        if match and macros[name][0] == 'dce_lane':
            lanes[int(match.group(1))] = name
    if sorted(banks) != list(range(8)) or sorted(lanes) != list(range(4)):
        sys.exit(f'{args.def_file}: expected u_bank0..7 and u_lane0..3, found banks {sorted(banks)}, lanes {sorted(lanes)}')
    for master in ('dce_lane', 'fakeram_256x128'):
        if master not in sizes:
            sys.exit(f'no SIZE for {master} in {args.lef}')
    bank3 = macro_box(macros, banks[3], sizes)
    bank4 = macro_box(macros, banks[4], sizes)
    lane0 = macro_box(macros, lanes[0], sizes)
    lane1 = macro_box(macros, lanes[1], sizes)
    column = (lane0[2], lane1[0])

    def area(entry):
        x, y = entry['x'], entry['y']
        if bank3[0] <= x < bank3[2]:
            return 'over u_bank3, within 2 um of its east edge' if x >= bank3[2] - 2 else 'over u_bank3, further west'
        if bank3[2] <= x < column[0]:
            return "hub's west part (u_bank3 to the lane channel)"
        if column[0] <= x < column[1]:
            return "hub's middle column (under the lane channels)"
        if column[1] <= x < bank4[0]:
            return "hub's east part (the lane channel to u_bank4)"
        if bank4[0] <= x < bank4[2]:
            return 'over u_bank4'
        return 'elsewhere'

    areas = collections.Counter()
    edges = collections.Counter()
    for entry in entries:
        over = entry['usage'] - entry['capacity']
        areas[area(entry)] += over
        edges[area(entry)] += 1
    total = sum(areas.values())
    print(f'{args.title}: {len(entries)} gcell edges over the reserve by {total} tracks')
    print(f'  u_bank3 x {bank3[0]:.2f} to {bank3[2]:.2f} um, hub to x {bank4[0]:.2f} um, '
          f'lane channel x {column[0]:.2f} to {column[1]:.2f} um')
    for name, tracks in areas.most_common():
        print(f'  {tracks:5d} tracks on {edges[name]:4d} edges  {name}')

    west_areas = ('over u_bank3, within 2 um of its east edge', "hub's west part (u_bank3 to the lane channel)")
    traced = sorted(set(n for e in entries if area(e) in west_areas for n in e['nets']))
    missing = [n for n in traced if n not in nets]
    if missing:
        sys.exit(f'{args.def_file}: {len(missing)} named nets missing, such as {missing[0]}')

    def place(inst):
        if inst in macros:
            for index, name in banks.items():
                if name == inst:
                    return f'bank{index}'
            for index, name in lanes.items():
                if name == inst:
                    return f'lane{index}'
        if inst not in cells:
            sys.exit(f'{args.def_file}: net cell {inst} has no place')
        x, _ = cells[inst]
        if x < bank3[0]:
            return 'west'
        if x < bank3[2]:
            return 'bank3 column'
        if x <= bank4[0]:
            return 'hub'
        return 'east'

    classes = collections.Counter()
    for net in traced:
        places = set(place(inst) for inst in nets[net])
        hub = 'hub' in places
        if hub and 'west' in places:
            key = 'in the hub and west of u_bank3'
        elif hub and places <= {'hub'}:
            key = 'in the hub only'
        elif hub and any(p.startswith('lane') for p in places) and places - {'hub'} <= {'lane0', 'lane1', 'lane2', 'lane3'}:
            key = 'in the hub and a lane'
        elif hub and 'bank3 column' in places:
            key = "in the hub and over u_bank3's x span (strips)"
        elif hub and places & {'bank2', 'bank3'}:
            key = "in the hub and on u_bank2's or u_bank3's pins"
        else:
            key = 'other'
        classes[key] += 1
    print(f'  {len(traced)} nets named on the edges at u_bank3\'s east edge and in the hub\'s west part:')
    for key, count in classes.most_common():
        print(f'  {count:5d}  {key}')


if __name__ == '__main__':
    main()
