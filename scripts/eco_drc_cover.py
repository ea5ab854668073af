#!/usr/bin/env python3
"""How much of a metal-only change's new wiring lies inside the windows that a sampled DRC run checked."""

import argparse
import glob
import re
import sys

import klayout.db as db

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def clip_boxes(folder, span, window):
    """Each window clip's square of the deck's window side about its centre.
    Rails, straps and the outline cross a clip whole, so only layers whose
    shapes stay within span place it."""
    files = sorted(glob.glob(f'{folder}/window*.gds'))
    if not files:
        sys.exit(f'{folder}: no window*.gds')
    boxes = []
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(index)
            if not layer_box.empty() and layer_box.width() < span and layer_box.height() < span:
                box += layer_box
        if box.empty():
            sys.exit(f'{path}: no layer places the window')
        centre = box.center()
        boxes.append(db.DBox(centre.x - window / 2, centre.y - window / 2, centre.x + window / 2, centre.y + window / 2))
    return boxes


def net_segments(def_file, names):
    """Wire segments of the named nets, in microns, from the DEF's NETS section."""
    units = None
    segments = {name: [] for name in names}
    current = None
    in_nets = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('NETS'):
                in_nets = True
            elif line.startswith('END NETS'):
                in_nets = False
            elif in_nets:
                if line.startswith('    - ') or line.startswith('- '):
                    name = line.split()[1].replace('\\', '')
                    current = name if name in segments else None
                if current is None or ('ROUTED' not in line and 'NEW' not in line):
                    continue
                points = []
                for x, y in POINT.findall(line):
                    x = points[-1][0] if x == '*' else int(x) / units
                    y = points[-1][1] if y == '*' else int(y) / units
                    points.append((x, y))
                if len(points) == 1:
                    segments[current].append((points[0], points[0]))
                segments[current].extend(zip(points, points[1:]))
    if units is None:
        sys.exit(f'{def_file}: no UNITS line')
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of the changed layout')
    parser.add_argument('--nets', required=True, help='eco_nets.txt of the change stage')
    parser.add_argument('--drc', required=True, action='append',
                        help="a sign-off run's drc/ folder; give several for several draws")
    parser.add_argument('--window', type=float, default=10.0, help="side of the deck's windows in microns")
    parser.add_argument('--span', type=float, default=20.0, help='largest layer extent that places a window')
    args = parser.parse_args()

    names = []
    with open(args.nets) as handle:
        for line in handle:
            if line.strip():
                names.append(line.split()[0].strip('{}').replace('\\', ''))
    boxes = [box for folder in args.drc for box in clip_boxes(folder, args.span, args.window)]
    segments = net_segments(args.def_file, names)

    bare = sorted(name for name, pieces in segments.items() if not pieces)
    segments = {name: pieces for name, pieces in segments.items() if pieces}
    if not segments:
        sys.exit(f'{args.def_file}: none of the changed nets has wiring')
    touched = 0
    total_length = 0.0
    inside_length = 0.0
    for name, pieces in segments.items():
        hit = False
        for (x1, y1), (x2, y2) in pieces:
            length = abs(x2 - x1) + abs(y2 - y1)
            total_length += length
            middle = db.DPoint((x1 + x2) / 2, (y1 + y2) / 2)
            if any(box.contains(middle) for box in boxes):
                hit = True
                inside_length += length
        touched += hit
    print(f'{len(boxes)} DRC windows of {args.window:g} um, {len(names)} changed nets')
    print(f'changed nets without wiring (one pin left): {len(bare)} ({" ".join(bare)})')
    print(f'changed nets with wiring inside a window: {touched} of {len(segments)}')
    share = 100 * inside_length / total_length if total_length else 0.0
    print(f'changed wiring inside a window: {inside_length:.1f} of {total_length:.1f} um ({share:.1f}%)')


if __name__ == '__main__':
    main()
