#!/usr/bin/env python3
"""Enable duty of each clock gate in a bench run, with the lanes' gates taken together."""

import argparse
import collections
import re
import sys

LINE = re.compile(r'^GATE DUTY (\S+)\.u_duty_probe (\d+) (\d+)$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--log', required=True, help='simulator log with GATE DUTY lines')
    parser.add_argument('--out', help='also write the table here')
    args = parser.parse_args()
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f'gate_duty: {args.log}: {error.strerror}', file=sys.stderr)
        return 1
    gates = collections.defaultdict(list)
    for number, line in enumerate(lines, 1):
        if not line.startswith('GATE DUTY'):
            continue
        match = LINE.match(line)
        if not match:
            print(f'gate_duty: {args.log}:{number}: unreadable line: {line}', file=sys.stderr)
            return 1
        path, high, total = match.group(1), int(match.group(2)), int(match.group(3))
        if total == 0 or high > total:
            print(f'gate_duty: {args.log}:{number}: impossible count {high} of {total}', file=sys.stderr)
            return 1
        path = re.sub(r'^.*?\.dut\.', '', path)
        gates[re.sub(r'^u_lane\d\.', 'u_laneN.', path)].append(high / total)
    if not gates:
        print(f'gate_duty: {args.log}: no GATE DUTY lines', file=sys.stderr)
        return 1
    rows = [f'{"gate":72s} {"count":>5s} {"mean":>7s} {"min":>7s} {"max":>7s}']
    for name in sorted(gates):
        values = gates[name]
        rows.append(f'{name:72s} {len(values):5d} {100 * sum(values) / len(values):6.2f}% '
                    f'{100 * min(values):6.2f}% {100 * max(values):6.2f}%')
    rows.append(f'{sum(len(v) for v in gates.values())} gates')
    text = '\n'.join(rows) + '\n'
    sys.stdout.write(text)
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
