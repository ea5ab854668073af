#!/usr/bin/env python3
"""Compare the wiring of a metal-only change with the routed layout it started from."""

import argparse
import re
import sys

UPPER = ('M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'V3', 'V4', 'V5', 'V6', 'V7', 'V8')


class Error(Exception):
    pass


def read_sections(path):
    """Text of each DEF section by its name, and the nets split into entries."""
    sections = {}
    nets = {}
    vias = {}
    section = None
    entry = None
    lines = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ''
            if section is None and word in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'VIAS'):
                section = word
                lines = []
                continue
            if section and word == 'END' and line.split()[1:2] == [section]:
                if section == 'NETS' and entry:
                    raise Error(f'{path}: net {entry[0]} has no closing semicolon')
                sections[section] = ''.join(lines)
                section = None
                continue
            if section == 'NETS':
                if word == '-' and entry is None:
                    entry = [line.split()[1].replace('\\', ''), [line]]
                elif entry is not None:
                    entry[1].append(line)
                if entry is not None and line.rstrip().endswith(';'):
                    nets[entry[0]] = ''.join(entry[1])
                    entry = None
            elif section == 'VIAS':
                lines.append(line)
                if word == '-':
                    current = line.split()[1]
                    vias[current] = set()
                match = re.search(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', line)
                if match:
                    vias[current].update(match.groups())
                for layer in re.findall(r'\+\s*RECT\s+(\S+)', line):
                    vias[current].add(layer)
            elif section:
                lines.append(line)
    return sections, nets, vias


def read_lef_vias(paths):
    """Layers of each via that the technology LEF defines."""
    vias = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'VIA' and len(words) > 1:
                    current = words[1]
                    vias[current] = set()
                elif words[0] == 'END' and current and words[1:2] == [current]:
                    current = None
                elif current and words[0] == 'LAYER':
                    vias[current].add(words[1].rstrip(';'))
    return vias


def statements(entry):
    """Routing statements of a net entry, each as normalized text."""
    text = ' '.join(entry.split())
    start = re.search(r'\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s', text)
    if not start:
        return []
    body = text[start.start():].rstrip(' ;')
    parts = re.split(r'\s(?=NEW\s)|\s(?=\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s)', body)
    result = []
    for part in parts:
        part = re.sub(r'^(NEW|\+\s*(ROUTED|FIXED|COVER|NOSHIELD))\s+', '', part.strip())
        part = re.split(r'\s\+\s*(?!RECT)', part)[0]
        if part:
            result.append(part)
    return result


def pins(entry):
    head = ' '.join(entry.split())
    head = re.split(r'\+', head, 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def layers_of(statement, vias):
    """Layers that one routing statement draws on."""
    words = statement.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = words[0]
    found = set()
    points = 0
    depth = 0
    after_rect = False
    for word in words[1:]:
        if word == '(':
            depth += 1
            if not after_rect:
                points += 1
        elif word == ')':
            depth -= 1
        elif depth == 0 and word == 'RECT':
            after_rect = True
            found.add(layer)
        elif depth == 0 and word in vias:
            found.update(vias[word])
        elif depth == 0 and word not in ('MASK', 'TAPER', 'STYLE') and not word.isdigit():
            raise Error(f'cannot read the routing statement "{statement}"')
    if points >= 2:
        found.add(layer)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='DEF of the routed layout before the change')
    parser.add_argument('--final', required=True, help='DEF after the change')
    parser.add_argument('--nets', required=True, help='changed nets, one Tcl list a line: name, kind, new pins')
    parser.add_argument('--lef', nargs='*', default=[], help='technology LEF for the vias it defines')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    changed = {}
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if words:
                changed[words[0].strip('{}').replace('\\', '')] = words[1]

    start_sections, start_nets, start_vias = read_sections(args.start)
    final_sections, final_nets, final_vias = read_sections(args.final)
    vias = read_lef_vias(args.lef)
    vias.update(start_vias)
    vias.update(final_vias)

    faults = []
    for section in ('COMPONENTS', 'PINS', 'SPECIALNETS'):
        if start_sections.get(section) != final_sections.get(section):
            faults.append(f'{section} differ')
    for name, entry in start_nets.items():
        if name in changed:
            continue
        if final_nets.get(name) != entry:
            faults.append(f'net {name} changed but is not in the list of changed nets')
    for name in final_nets:
        if name not in start_nets and name not in changed:
            faults.append(f'net {name} is new but is not in the list of changed nets')

    added_layers = {}
    removed_layers = {}
    rows = []
    for name, kind in changed.items():
        old = statements(start_nets.get(name, ''))
        new = statements(final_nets.get(name, ''))
        if name not in final_nets:
            faults.append(f'changed net {name} is missing from the final layout')
        added = [statement for statement in new if statement not in old]
        removed = [statement for statement in old if statement not in new]
        if kind == 'gained' and removed:
            faults.append(f'net {name} only gained pins but lost {len(removed)} routing statements')
        row_added = set()
        row_removed = set()
        for statement in added:
            for layer in layers_of(statement, vias):
                added_layers[layer] = added_layers.get(layer, 0) + 1
                row_added.add(layer)
        for statement in removed:
            for layer in layers_of(statement, vias):
                removed_layers[layer] = removed_layers.get(layer, 0) + 1
                row_removed.add(layer)
        pins_changed = pins(start_nets.get(name, '')) != pins(final_nets.get(name, ''))
        rows.append((name, kind, 'yes' if pins_changed else 'no', len(added), len(removed),
                     ' '.join(sorted(row_added)) or '-', ' '.join(sorted(row_removed)) or '-'))

    touched = sorted(set(added_layers) | set(removed_layers))
    upper = [layer for layer in touched if layer in UPPER]
    with open(args.report, 'w') as handle:
        handle.write('net\tkind\tpins_changed\tstatements_added\tstatements_removed\tlayers_added\tlayers_removed\n')
        for row in rows:
            handle.write('\t'.join(str(value) for value in row) + '\n')
        handle.write('\nlayer\tstatements_added\tstatements_removed\n')
        for layer in touched:
            handle.write(f'{layer}\t{added_layers.get(layer, 0)}\t{removed_layers.get(layer, 0)}\n')
        handle.write(f'\nnets_changed\t{len(changed)}\n')
        handle.write(f'nets_unchanged\t{len([name for name in start_nets if name not in changed])}\n')
        handle.write(f'layers_changed\t{" ".join(touched) or "none"}\n')
        handle.write(f'upper_layers_changed\t{" ".join(upper) or "none"}\n')
        handle.write(f'faults\t{len(faults)}\n')
        for fault in faults:
            handle.write(f'fault\t{fault}\n')
    print(f'eco_wiring: {len(changed)} nets changed, layers {" ".join(touched) or "none"}, '
          f'upper layers {" ".join(upper) or "none"}, {len(faults)} faults')
    return 1 if faults else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Error as error:
        sys.exit(f'eco_wiring: {error}')
