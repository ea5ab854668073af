#!/usr/bin/env python3
"""Write the design description of a patched copy: its RTL and bench files under the copy's folder,
and, for a speed grade, its clock periods."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True, help="the copy's own design description")
    parser.add_argument('--copy', required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument('--folders', nargs='+', default=['rtl', 'tb'], help='folders that the copy holds')
    parser.add_argument('--bench-only', action='store_true',
                        help="keep the design's own files where they are and take only the bench from the copy")
    parser.add_argument('--period', action='append', default=[], metavar='PORT=NS',
                        help="clock period and target of the clock on PORT, in ns")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if path.split('/')[0] not in args.folders:
            return path
        copied = os.path.join(args.copy, path)
        if not os.path.isfile(copied):
            sys.exit(f'eco_design: {copied} is missing from the copy')
        return copied

    if not args.bench_only:
        design['files'] = [moved(path) for path in design['files']]
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    for setting in args.period:
        port, _, value = setting.partition('=')
        clocks = [clock for clock in design.get('clocks', []) if clock.get('port') == port]
        if len(clocks) != 1:
            sys.exit(f'eco_design: {len(clocks)} clocks on port {port!r} in {args.design}')
        period = float(value)
        if period <= 0:
            sys.exit(f'eco_design: period {value!r} of {port} is not positive')
        clocks[0]['period_ns'] = period
        clocks[0]['target_ns'] = period
    with open(args.out, 'w') as handle:
        json.dump(design, handle, indent=1)
        handle.write('\n')


if __name__ == '__main__':
    main()
