#!/usr/bin/env python3
"""Gather the hand-off views of both levels, checked against their sign-off runs, and write a MANIFEST."""

import argparse
import hashlib
import json
import os
import shutil
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, option):
    """LEVEL=VALUE arguments as (level, value)."""
    found = []
    for value in values or []:
        level, sep, rest = value.partition("=")
        if not sep or not level or not rest:
            sys.exit(f"handoff: {option} takes LEVEL=VALUE, not {value}")
        found.append((level, rest))
    return found


class Run:
    """One level's sign-off run: its report, verdict and the inputs it read."""

    def __init__(self, level, folder, errors):
        self.level = level
        self.report = Path(folder) / "report.json"
        self.inputs = {}
        self.verdict = "missing"
        if not self.report.is_file():
            errors.append(f"{level}: no sign-off report {self.report}; sign the level off first")
            return
        report = json.loads(self.report.read_text())
        self.verdict = report.get("verdict", "none")
        self.inputs = {os.path.normpath(k): v for k, v in report.get("inputs", {}).items()}
        self.time = self.report.stat().st_mtime
        self.hash = sha256(self.report)
        if self.verdict != "PASS" or report.get("not_run"):
            errors.append(f"{level}: {self.report} says {self.verdict}, with checks not run: "
                          f"{', '.join(report.get('not_run') or []) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="hand-off folder, one subfolder a level")
    parser.add_argument("--signoff", action="append", help="LEVEL=FOLDER of the level's sign-off run")
    parser.add_argument("--layout", action="append", help="LEVEL=DEF that the level's sign-off read")
    parser.add_argument("--view", action="append",
                        help="LEVEL=PATH[:NAME], a view written from the level's signed-off layout")
    parser.add_argument("--constraint", action="append", help="LEVEL=PATH, an SDC that the level's sign-off read")
    parser.add_argument("--generated", action="append", help="LEVEL=PATH, a file written from the constraints")
    args = parser.parse_args()

    errors = []
    runs = {level: Run(level, folder, errors) for level, folder in pairs(args.signoff, "--signoff")}
    layouts = dict(pairs(args.layout, "--layout"))
    hashes = {}
    gathered = []

    def known_hash(path):
        if path not in hashes:
            hashes[path] = sha256(path)
        return hashes[path]

    def level_run(level, path):
        if level not in runs:
            errors.append(f"{path}: no --signoff for level {level}")
            return None
        return runs[level]

    def present(path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f"{path}: missing or empty")
            return False
        return True

    def matches_signoff(path):
        """Every sign-off run that read the file must have read exactly this content."""
        for run in runs.values():
            if path in run.inputs and run.inputs[path] != known_hash(path):
                errors.append(f"{path}: differs from what the sign-off run of {run.level} read "
                              f"({run.report}); sign it off again")

    # Signed-off layouts
    for level, path in layouts.items():
        path = os.path.normpath(path)
        run = level_run(level, path)
        if run is None or not run.inputs or not present(path):
            continue
        if path not in run.inputs:
            errors.append(f"{path}: the sign-off run of {level} did not read it")
        matches_signoff(path)

    # Views. Sign-off hashed only some of them, so each must also date from
    # the signed-off layout: no older than its DEF, no newer than the report.
    for level, spec in pairs(args.view, "--view"):
        source, _, name = spec.partition(":")
        source = os.path.normpath(source)
        run = level_run(level, source)
        if run is None or not present(source):
            continue
        matches_signoff(source)
        layout = layouts.get(level)
        if layout is None or not os.path.isfile(layout) or not run.inputs:
            errors.append(f"{source}: no signed-off layout of {level} to date it against")
            continue
        written = os.path.getmtime(source)
        if written < os.path.getmtime(layout):
            errors.append(f"{source}: older than {layout}, so not written from the signed-off layout")
        elif written > run.time:
            errors.append(f"{source}: newer than {run.report}, so written after the sign-off run")
        gathered.append((level, source, name or Path(source).name))

    # Constraints
    constraint_times = []
    for level, source in pairs(args.constraint, "--constraint"):
        source = os.path.normpath(source)
        run = level_run(level, source)
        if run is None or not present(source):
            continue
        if run.inputs and source not in run.inputs:
            errors.append(f"{source}: the sign-off run of {level} did not read it")
        matches_signoff(source)
        constraint_times.append(os.path.getmtime(source))
        gathered.append((level, source, Path(source).name))

    # Files written from the constraints by this build
    for level, source in pairs(args.generated, "--generated"):
        source = os.path.normpath(source)
        if level_run(level, source) is None or not present(source):
            continue
        if constraint_times and os.path.getmtime(source) < max(constraint_times):
            errors.append(f"{source}: older than the constraints it is written from")
        gathered.append((level, source, Path(source).name))

    if errors:
        for error in errors:
            print(f"handoff: {error}", file=sys.stderr)
        print(f"handoff: {len(errors)} problems, nothing gathered", file=sys.stderr)
        return 1

    # Inputs of the sign-off runs that have changed since, which the views do
    # not depend on (a testbench, a design description)
    for run in runs.values():
        changed = [path for path, digest in run.inputs.items()
                   if not os.path.isfile(path) or known_hash(path) != digest]
        for path in changed:
            print(f"handoff: note: {path} has changed since the sign-off run of {run.level}")

    out = Path(args.out)
    lines = []
    for level, source, name in gathered:
        target = out / level / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.exists():
            print(f"handoff: {target} is given twice", file=sys.stderr)
            return 1
        shutil.copyfile(source, target)
        digest = sha256(target)
        if digest != known_hash(source):
            print(f"handoff: {target} differs from {source} after the copy", file=sys.stderr)
            return 1
        lines.append(f"{digest}  {level}/{name}")
        print(f"handoff: {level}/{name} from {source}")

    with open(out / "MANIFEST", "w") as manifest:
        manifest.write("# Handsaw-DCE hand-off views, written by scripts/handoff.py. "
                       "Check with: sha256sum -c MANIFEST\n")
        for run in runs.values():
            manifest.write(f"# {run.level}: {run.report} says {run.verdict} (report sha256 {run.hash})\n")
        manifest.write("\n".join(sorted(lines, key=lambda line: line.split("  ", 1)[1])) + "\n")
    print(f"handoff: {len(lines)} files and {out / 'MANIFEST'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
