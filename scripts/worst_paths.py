#!/usr/bin/env python3
"""Worst setup and hold paths of sign-off runs and of the flat timing, as a table for the run records."""

import argparse
import json
import re
import sys

CHECKS = [('setup', 'func', 'SS'), ('hold', 'func', 'FF'), ('setup', 'shift', 'SS'), ('hold', 'shift', 'FF')]


def signoff_rows(level, report):
    items = {item['name']: item for item in json.load(open(report))['checks']['slack']['items']}
    rows = []
    for check, mode, corner in CHECKS:
        name = f'{check}/{mode}/{corner}'
        if name not in items:
            sys.exit(f'{report}: no slack item {name}')
        match = re.match(r'(-?[\d.]+) ns \(at least [^)]*\), (\S+) to (\S+)', items[name]['text'])
        if not match:
            sys.exit(f'{report}: unparsed slack item {name}: {items[name]["text"]}')
        rows.append((level, f'{mode} {check} {corner}', float(match.group(1)) * 1000, match.group(2), match.group(3)))
    return rows


def flat_rows(folder):
    rows = []
    for session, label in (('func_setup', 'func setup SS'), ('func_hold', 'func hold FF')):
        for part in ('lane_to_hub', 'hub_to_lane'):
            path = f'{folder}/{session}/{part}.rpt'
            try:
                text = open(path).read()
            except OSError:
                sys.exit(f'missing {path}')
            start = re.search(r'Startpoint: (\S+)', text)
            end = re.search(r'Endpoint: (\S+)', text)
            slack = re.search(r'(-?[\d.]+)\s+slack', text)
            if not (start and end and slack):
                sys.exit(f'{path}: no path')
            rows.append((f'flat, {part.replace("_", " ")}', label, float(slack.group(1)), start.group(1), end.group(1)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--signoff', action='append', default=[], metavar='LEVEL=REPORT')
    parser.add_argument('--flat', help='folder of the flat timing sessions')
    args = parser.parse_args()
    rows = []
    for entry in args.signoff:
        level, report = entry.split('=', 1)
        rows += signoff_rows(level, report)
    if args.flat:
        rows += flat_rows(args.flat)
    for level, check, slack, start, end in rows:
        print(f'{level:18s} {check:15s} {slack:+8.1f} ps  {start} -> {end}')


if __name__ == '__main__':
    main()
