#!/usr/bin/env python3
"""Count the cells of a flat ASAP7 netlist by threshold voltage and check the SLVT share."""
import argparse
import collections
import re
import sys

VT_SUFFIX = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def count(netlist, macros):
    text = open(netlist).read()
    body = text[text.index(";", text.index("module")):]
    cells = collections.Counter()
    for master, _ in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[master] += 1
    by_vt = collections.Counter()
    for master, n in cells.items():
        if master in macros:
            by_vt["macro"] += n
            continue
        match = re.search(r"_ASAP7_75t(_R|_L|_SL)$", master)
        by_vt[VT_SUFFIX[match.group(1)] if match else "other"] += n
    return cells, by_vt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    cells, by_vt = count(args.netlist, set(args.macro))
    standard = sum(n for vt, n in by_vt.items() if vt != "macro")
    flops = sum(n for m, n in cells.items() if m.startswith(("DFF", "SDF")))
    lines = [f"standard_cells {standard}", f"macros {by_vt['macro']}", f"flops {flops}"]
    for vt in ("RVT", "LVT", "SLVT", "other"):
        share = 100.0 * by_vt[vt] / standard if standard else 0.0
        lines.append(f"{vt} {by_vt[vt]} {share:.1f}%")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)

    slvt = 100.0 * by_vt["SLVT"] / standard if standard else 100.0
    if standard == 0 or by_vt["other"]:
        print("FAIL: no cells, or cells of no known flavour", file=sys.stderr)
        return 1
    if slvt > args.max_slvt_pct:
        print(f"FAIL: SLVT at {slvt:.1f}% of cells, over {args.max_slvt_pct}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
