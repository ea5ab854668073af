#!/usr/bin/env python3
"""Judge one flat timing run from its log and reports: links, parasitics and slack."""
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the run, with log and reports")
    parser.add_argument("--name", required=True, help="label of the run, such as func setup ss")
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--max-unannotated-pct", type=float, default=2.0)
    parser.add_argument("--summary", help="file to which the result line is added")
    args = parser.parse_args()

    problems = []
    log_path = os.path.join(args.run, "log")
    log = open(log_path).read() if os.path.exists(log_path) else ""
    if not log:
        problems.append(f"no log in {args.run}")
    facts = {}
    for key, value in re.findall(r"^FLAT (\w+) ?(.*)$", log, re.M):
        facts.setdefault(key, []).append(value.strip())

    for line in facts.get("missing", []):
        problems.append(f"file missing: {line}")
    for line in facts.get("no", []):
        problems.append(f"no {line}")
    if "unlinked" in facts:
        problems.append("unlinked: " + "; ".join(facts["unlinked"]))
    if facts.get("done") != [args.check]:
        problems.append("the run did not finish")

    lanes = int(facts.get("lanes", ["0"])[0])
    if lanes != args.lanes:
        problems.append(f"{lanes} lane instances linked, {args.lanes} expected")
    spef = facts.get("spef", [])
    if len(spef) != args.lanes + 1 or "top" not in spef:
        problems.append(f"parasitics read for {', '.join(spef) or 'nothing'}")

    # Drivers without parasitics, from the annotation report
    drivers = int(facts.get("drivers", ["0"])[0])
    unannotated = None
    annotation = os.path.join(args.run, "annotation.rpt")
    if os.path.exists(annotation):
        counts = re.findall(r"^Found (\d+) (?:partially )?unannotated drivers", open(annotation).read(), re.M)
        if counts:
            unannotated = sum(int(n) for n in counts)
    if unannotated is None or drivers == 0:
        problems.append("no parasitic annotation count")
        share = 100.0
    else:
        share = 100.0 * unannotated / drivers
        if share > args.max_unannotated_pct:
            problems.append(f"{unannotated} of {drivers} drivers without parasitics ({share:.2f}%)")

    slack = facts.get("worst_slack")
    tns = facts.get("tns", ["?"])[0]
    if not slack or not re.fullmatch(r"-?\d+(\.\d+)?", slack[0]):
        problems.append("no worst slack")
        worst = None
    else:
        worst = float(slack[0])
        if worst < 0:
            problems.append(f"negative {args.check} slack {worst:.1f} ps")

    verdict = "FAIL" if problems else "PASS"
    worst_text = f"{worst:.1f}" if worst is not None else "-"
    line = (f"{args.name:<18} wns {worst_text:>8} ps  tns {tns:>9} ps  "
            f"unannotated {unannotated if unannotated is not None else '-'}/{drivers} ({share:.2f}%)  {verdict}")
    print(line)
    for problem in problems:
        print(f"  {problem}")
    if args.summary:
        with open(args.summary, "a") as out:
            out.write(line + "\n")
            for problem in problems:
                out.write(f"  {problem}\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
