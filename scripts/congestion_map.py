#!/usr/bin/env python3
"""Picture and summary of a global-route congestion report over the floorplan."""

import argparse
import collections
import re
import struct
import sys
import zlib


def read_def(path):
    die = None
    units = 1000
    comps = []
    regions = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(n) for n in re.findall(r'-?\d+', line)]
                die = [n / units for n in numbers[:2] + numbers[-2:]]
            elif line.startswith(('COMPONENTS', 'REGIONS')):
                section = line.split()[0]
            elif line.startswith('END '):
                section = None
            elif section == 'COMPONENTS':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', line)
                if match:
                    comps.append((match.group(1), match.group(2), int(match.group(3)) / units,
                                  int(match.group(4)) / units, match.group(5)))
            elif section == 'REGIONS':
                for box in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', line):
                    regions.append([int(n) / units for n in box])
    if die is None:
        sys.exit(f'{path}: no DIEAREA')
    return die, comps, regions


def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ['MACRO']:
                    name = words[1]
                elif words[:1] == ['SIZE'] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_report(path):
    entries = []
    current = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith('violation type:'):
                current = {'type': line.split(':', 1)[1].strip()}
            elif line.startswith('srcs:'):
                current['nets'] = re.findall(r'net:(\S+)', line)
            elif line.startswith('comment:'):
                values = dict(re.findall(r'(\w+):(-?\d+)', line))
                current['capacity'] = int(values['capacity'])
                current['usage'] = int(values['usage'])
            elif line.startswith('bbox'):
                numbers = [float(n) for n in re.findall(r'-?\d+\.\d+', line)]
                if len(numbers) < 4 or 'capacity' not in current:
                    sys.exit(f'{path}: unparsed entry near "{line}"')
                current['box'] = numbers[:4]
                current['layer'] = line.rsplit('Layer', 1)[1].strip()
                entries.append(current)
            elif line:
                sys.exit(f'{path}: unparsed line "{line}"')
    return entries


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', default=[])
    parser.add_argument('--png')
    parser.add_argument('--title', default='')
    parser.add_argument('--scale', type=float, default=2.0, help='pixels per micron')
    parser.add_argument('--bin', type=float, default=5.0, help='summary bin in microns')
    args = parser.parse_args()

    die, comps, regions = read_def(args.def_file)
    sizes = read_macro_sizes(args.lef)
    entries = read_report(args.report)

    total = sum(max(0, e['usage'] - e['capacity']) for e in entries)
    by_type = collections.Counter()
    for entry in entries:
        by_type[entry['type']] += max(0, entry['usage'] - entry['capacity'])
    print(f'{args.title}: {len(entries)} gcell edges over the reserve by {total} tracks')
    for kind, tracks in sorted(by_type.items()):
        print(f'  {kind}: {tracks} tracks')

    # Overflow per bin, the worst bins first
    bins = collections.Counter()
    for entry in entries:
        x = (entry['box'][0] + entry['box'][2]) / 2
        y = (entry['box'][1] + entry['box'][3]) / 2
        bins[(int(x // args.bin), int(y // args.bin))] += entry['usage'] - entry['capacity']
    print(f'  worst {args.bin:g} um bins (x, y of the lower left corner, tracks over):')
    for (bx, by), tracks in bins.most_common(12):
        print(f'    ({bx * args.bin:6.1f}, {by * args.bin:6.1f})  {tracks}')

    # Bands of y, to tell the strips from the banks
    rows = collections.Counter()
    for entry in entries:
        rows[int(((entry['box'][1] + entry['box'][3]) / 2) // 10)] += entry['usage'] - entry['capacity']
    print('  by 10 um band of y:', ' '.join(f'{k * 10}:{v}' for k, v in sorted(rows.items())))

    if not args.png:
        return
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, colour, outline_only=False):
        x0 = max(0, int((box[0] - die[0]) * args.scale))
        x1 = min(width - 1, int((box[2] - die[0]) * args.scale))
        y0 = max(0, int((die[3] - box[3]) * args.scale))
        y1 = min(height - 1, int((die[3] - box[1]) * args.scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline_only and x0 < x < x1 and y0 < y < y1:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    # Macros grey, fences blue outlines, overflow from yellow to red
    for name, master, x, y, orient in comps:
        if master in sizes:
            w, h = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                w, h = h, w
            fill((x, y, x + w, y + h), (90, 90, 90))
    for box in regions:
        fill(box, (60, 120, 255), outline_only=True)
    for entry in sorted(entries, key=lambda e: e['usage'] - e['capacity']):
        over = entry['usage'] - entry['capacity']
        level = max(0.0, min(1.0, over / 4.0))
        fill(entry['box'], (255, int(230 * (1 - level)), 0))
    write_png(args.png, width, height, pixels)
    print(f'  picture: {args.png} ({width} x {height})')


if __name__ == '__main__':
    main()
