#!/usr/bin/env python3
"""Insertion delay and skew of a clock tree from a table of clock pin arrivals."""

import argparse
import csv
import statistics
import sys
from collections import defaultdict


def read_arrivals(path):
    """{scene: {kind: {pin: latency}}}, latency midway between early and late."""
    found = defaultdict(lambda: defaultdict(dict))
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        missing = {"kind", "pin", "scene", "early", "late"} - set(rows.fieldnames or [])
        if missing:
            raise ValueError(f"{path}: columns missing: {', '.join(sorted(missing))}")
        for number, row in enumerate(rows, start=2):
            try:
                early, late = float(row["early"]), float(row["late"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: arrival is not a number") from None
            if row["kind"] not in ("register", "port", "macro"):
                raise ValueError(f"{path}:{number}: unknown kind {row['kind']!r}")
            if late < early:
                raise ValueError(f"{path}:{number}: late arrival before early")
            found[row["scene"]][row["kind"]][row["pin"]] = (early + late) / 2
    if not found:
        raise ValueError(f"{path}: no arrivals")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="tab-separated kind, pin, scene, early, late")
    parser.add_argument("--max-offset", type=float, default=None,
                        help="largest allowed distance of a port register from the mean of all registers")
    args = parser.parse_args()

    try:
        scenes = read_arrivals(args.arrivals)
    except (OSError, ValueError) as error:
        print(f"clock_tree: {error}", file=sys.stderr)
        return 1

    failed = False
    print(f"{'scene':8} {'registers':>9} {'mean':>7} {'min':>7} {'max':>7} {'skew':>6} "
          f"{'ports':>6} {'offset':>7} {'macros':>14}")
    for scene in sorted(scenes):
        kinds = scenes[scene]
        registers = {**kinds["register"], **kinds["port"]}
        if not kinds["port"]:
            print(f"clock_tree: {scene}: no port register arrivals", file=sys.stderr)
            failed = True
            continue
        times = list(registers.values())
        mean = statistics.fmean(times)
        ports = kinds["port"]
        worst = max(ports, key=lambda pin: abs(ports[pin] - mean))
        offset = abs(ports[worst] - mean)
        macros = list(kinds["macro"].values())
        macro_text = f"{min(macros) - mean:+.1f}..{max(macros) - mean:+.1f}" if macros else "none"
        print(f"{scene:8} {len(times):9d} {mean:7.1f} {min(times):7.1f} {max(times):7.1f} "
              f"{max(times) - min(times):6.1f} {len(ports):6d} {offset:7.1f} {macro_text:>14}")
        if args.max_offset is not None and offset > args.max_offset:
            print(f"clock_tree: {scene}: {worst} is {ports[worst] - mean:+.1f} from the mean, "
                  f"over {args.max_offset}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
