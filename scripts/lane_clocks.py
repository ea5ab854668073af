#!/usr/bin/env python3
"""Judge the lanes' clock arrival against the top's and summarise a timing study.

Reads the folders that scripts/grade_study.tcl wrote (classes.tsv, and for
the flat study lane_clocks.tsv). Each lane's registers must arrive, on the
mean, between --min-offset and --max-offset ps after the top's registers.
Fails when a study's log is missing or unfinished, when a class matched no
path, when a lane is missing from the arrival table, or when an offset lies
outside the aim. The summary gives every class's worst slack as well; the
slack itself is judged by sign-off and the flat timing check, not here.
"""
import argparse
import csv
import os
import re
import sys


def read_tsv(path):
    with open(path) as handle:
        return list(csv.reader(handle, delimiter='\t'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--study', action='append', required=True, help='folder of one study session')
    parser.add_argument('--lanes', type=int, default=4)
    parser.add_argument('--min-offset', type=float, required=True)
    parser.add_argument('--max-offset', type=float, required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    problems = []
    lines = []
    arrivals = None
    for folder in args.study:
        log = os.path.join(folder, 'log')
        text = open(log).read() if os.path.exists(log) else ''
        done = re.search(r'^STUDY done (\d+)$', text, re.M)
        if not done:
            problems.append(f'{folder}: the study did not finish')
            continue
        classes = os.path.join(folder, 'classes.tsv')
        if not os.path.exists(classes):
            problems.append(f'{folder}: no classes.tsv')
            continue
        lines.append(f'# {folder}')
        for row in read_tsv(classes)[1:]:
            if len(row) < 4:
                problems.append(f'{folder}: unreadable line {row}')
                continue
            name, slack, start, end = row[:4]
            if slack == 'none':
                problems.append(f'{folder}: class {name} matched no path')
            lines.append(f'{name:22s} {slack:>8s} ps  {start} -> {end}')
        table = os.path.join(folder, 'lane_clocks.tsv')
        if os.path.exists(table):
            arrivals = read_tsv(table)

    if arrivals is None:
        problems.append('no lane_clocks.tsv in any study')
    else:
        lines.append('# lane registers against the top registers, mean clock arrival (ps)')
        top = [row for row in arrivals[1:] if row and row[0] == 'top']
        lanes = [row for row in arrivals[1:] if row and row[0] != 'top']
        if len(top) != 1 or int(top[0][1]) == 0:
            problems.append('no top registers in the arrival table')
        if len(lanes) != args.lanes:
            problems.append(f'{len(lanes)} lanes in the arrival table, {args.lanes} expected')
        for row in lanes:
            if len(row) < 4 or int(row[1]) == 0:
                problems.append(f'lane {row[0]}: no registers timed')
                continue
            offset = float(row[3])
            verdict = 'PASS' if args.min_offset <= offset <= args.max_offset else 'FAIL'
            if verdict == 'FAIL':
                problems.append(f'{row[0]} registers {offset:+.1f} ps from the top, aim {args.min_offset:+g} to {args.max_offset:+g}')
            lines.append(f'{row[0]:10s} {int(row[1]):6d} registers  mean {float(row[2]):7.1f}  offset {offset:+6.1f}  {verdict}')
        if top:
            lines.append(f'top        {int(top[0][1]):6d} registers  mean {float(top[0][2]):7.1f}')

    for problem in problems:
        lines.append(f'problem: {problem}')
    lines.append('LANE CLOCKS ' + ('FAIL' if problems else 'PASS'))
    text = '\n'.join(lines) + '\n'
    with open(args.report, 'w') as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
