#!/usr/bin/env python3
"""File lists and runs of a design description's bench, as sign-off runs them."""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True, help='design description (designs/NAME.json of a copy)')
    parser.add_argument('--copy', default='.', help="the copy's folder, relative to the project's root")
    parser.add_argument('--folders', nargs='+', default=['rtl', 'tb'], help='folders that the copy holds')
    parser.add_argument('--files', help="file list of the design's RTL to write")
    parser.add_argument('--bench', help="file list of the bench to write")
    parser.add_argument('--runs', help='runs to write, one a line: name, then plusargs')
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        files = design['files']
        bench = design['bench']['files']
        plusargs = design['bench']['plusargs']
        period = float(design['clocks'][0]['period_ns'])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        sys.exit(f'bench_runs: {args.design}: {error}')
    if not files or not bench or not plusargs:
        sys.exit(f'bench_runs: {args.design} lists no RTL, bench or run')

    def moved(path):
        if path.split('/')[0] not in args.folders:
            return path
        copied = os.path.normpath(os.path.join(args.copy, path))
        if not os.path.isfile(copied):
            sys.exit(f'bench_runs: {copied} is missing')
        return copied

    # Sign-off appends the first clock's period to every run
    runs = []
    for index, words in enumerate(plusargs, 1):
        test = re.search(r'\+test=([\w]+)', words)
        name = f'{index:02d}_{test.group(1) if test else "run"}'
        runs.append(f'{name} {words} +period_ns={period:g}')

    for path, lines in ((args.files, [moved(f) for f in files]), (args.bench, [moved(f) for f in bench]),
                        (args.runs, runs)):
        if path:
            with open(path, 'w') as out:
                out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
