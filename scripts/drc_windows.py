#!/usr/bin/env python3
"""Which windows of the die each sampled DRC run covered, from the window clips it left."""

import argparse
import glob
import re
import sys

import klayout.db as db


def window_centres(folder, span):
    files = glob.glob(f'{folder}/window*.gds')
    if not files:
        sys.exit(f'{folder}: no window*.gds')
    centres = []
    for path in sorted(files, key=lambda name: int(re.search(r'window(\d+)\.gds$', name).group(1))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        # Rails, straps and the outline cross the clip whole, so only layers
        # whose shapes stay within a window's reach mark where it was
        for index in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(index)
            if not layer_box.empty() and layer_box.width() < span and layer_box.height() < span:
                box += layer_box
        if box.empty():
            sys.exit(f'{path}: no layer places the window')
        centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--die', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('--grid', nargs=2, type=int, required=True, metavar=('COLUMNS', 'ROWS'))
    parser.add_argument('run', nargs='+', help='NAME=FOLDER of a sign-off run\'s drc/')
    args = parser.parse_args()

    width, height = args.die
    columns, rows = args.grid
    step_x, step_y = width / columns, height / rows
    covered = {}
    for item in args.run:
        name, _, folder = item.partition('=')
        if not folder:
            sys.exit(f'{item}: expected NAME=FOLDER')
        cells = set()
        for x, y in window_centres(folder, 2 * max(step_x, step_y)):
            column, row = int(x // step_x), int(y // step_y)
            if not (0 <= column < columns and 0 <= row < rows):
                sys.exit(f'{folder}: a window centre ({x:.1f}, {y:.1f}) lies off the die')
            cells.add((column, row))
        covered[name] = cells

    union = set()
    for name, cells in covered.items():
        union |= cells
        listed = ' '.join(f'{column}.{row}' for column, row in sorted(cells))
        print(f'{name}: {len(cells)} windows (column.row): {listed}')
    names = list(covered)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            print(f'{first} and {second} share {len(covered[first] & covered[second])} windows')
    print(f'all runs together: {len(union)} of {columns * rows} windows')


if __name__ == '__main__':
    main()
