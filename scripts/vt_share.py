#!/usr/bin/env python3
"""Threshold-voltage mix of placed or routed layouts, read from their DEF.

Each standard cell counts by the flavour at the end of its master's name
(_R, _L, _SL for RVT, LVT and SLVT). Physical-only cells (fillers, taps,
decaps) and macros are left out of the count, since they carry no logic.
Fails when a layout's SLVT share exceeds the ceiling, when a DEF is missing
or has no components, or when a cell's flavour can't be read.
"""
import argparse
import re
import sys

FLAVOURS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
KIT_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')


def count(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    unknown = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                in_components = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not in_components:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != '-':
                continue
            master = fields[2]
            if PHYSICAL.match(master):
                continue
            match = KIT_CELL.search(master)
            if match:
                counts[FLAVOURS[match.group(1)]] += 1
            elif 'ASAP7' in master:
                unknown.append(master)
            # anything else is a macro (SRAM or hardened lane) and not counted
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='defs', action='append', required=True, metavar='LEVEL:STAGE=FILE')
    parser.add_argument('--max-slvt-pct', type=float, required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    lines = ['level\tstage\tcells\tRVT\tLVT\tSLVT\tslvt_pct\tverdict']
    failed = False
    for entry in args.defs:
        label, _, path = entry.partition('=')
        level, _, stage = label.partition(':')
        try:
            counts, unknown = count(path)
        except OSError as error:
            lines.append(f'{level}\t{stage}\tmissing {path}: {error.strerror}\t\t\t\t\tFAIL')
            failed = True
            continue
        total = sum(counts.values())
        if unknown or total == 0:
            reason = f'{len(unknown)} cells of unknown flavour' if unknown else 'no standard cells'
            lines.append(f'{level}\t{stage}\t{reason}\t\t\t\t\tFAIL')
            failed = True
            continue
        share = 100.0 * counts['SLVT'] / total
        verdict = 'PASS' if share <= args.max_slvt_pct else 'FAIL'
        failed |= verdict == 'FAIL'
        lines.append(f"{level}\t{stage}\t{total}\t{counts['RVT']}\t{counts['LVT']}\t{counts['SLVT']}\t{share:.2f}\t{verdict}")
    lines.append(f'VT {"FAIL" if failed else "PASS"} (SLVT at most {args.max_slvt_pct:g}% of standard cells)')
    text = '\n'.join(lines) + '\n'
    with open(args.report, 'w') as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
