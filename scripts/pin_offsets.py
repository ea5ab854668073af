#!/usr/bin/env python3
"""Offsets of the top's pin groups between two layouts, as the integration notes' table."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossbar_wires import statements, unescape  # noqa: E402

# Pin groups as the top floorplan places them, in the table's order
GROUPS = [
    ("pixel stream", "west", r"s_pix_.*"),
    ("reference stream", "west", r"s_ref_.*"),
    ("difference stream", "east", r"m_diff_.*"),
    ("spectrum stream", "east", r"m_spec_.*"),
    ("front-end bus in", "north", r"fe_in"),
    ("front-end bus out", "south", r"fe_out"),
    ("clock, resets, test", "south", r"clk|rst_n|reg_phase|test_mode|scan_en"),
    ("scan chains 0 to 7, 12 to 15", "south", r"scan_(in|out)#west"),
    ("scan chains 8 to 11, 16 to 19", "south", r"scan_(in|out)#east"),
    ("AXI4-Lite", "south", r"s_axil_.*"),
]
BEGIN = ".. pin-offsets begin"
END = ".. pin-offsets end"


def base_and_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def group_of(name):
    base, bit = base_and_bit(name)
    if base in ("scan_in", "scan_out"):
        # Chains 4 + 4l to 7 + 4l belong to lane l; lanes 1 and 3 are the east ones
        east = bit >= 4 and ((bit - 4) // 4) % 2 == 1
        base = f"{base}#{'east' if east else 'west'}"
    for label, _, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return label
    return None


def read_pins(path):
    """Centre of each signal pin's shape, in um."""
    scale = None
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(tokens[3])
                break
    if scale is None:
        sys.exit(f"pin_offsets: no UNITS line in {path}")
    pins = {}
    for words in statements(path, "PINS"):
        if not words or words[0] != "-":
            continue
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        box = place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                box = [float(words[index + k]) for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        if box is None or place is None:
            sys.exit(f"pin_offsets: pin {words[1]} in {path} has no shape or place")
        if place[2] != "N":
            sys.exit(f"pin_offsets: pin {words[1]} in {path} is turned {place[2]}")
        pins[unescape(words[1])] = ((place[0] + (box[0] + box[2]) / 2) / scale,
                                    (place[1] + (box[1] + box[3]) / 2) / scale)
    if not pins:
        sys.exit(f"pin_offsets: no pins in {path}")
    return pins


def span(values):
    low, high = min(values), max(values)
    if high - low < 0.0005:
        return f"{low:+.3f}"
    return f"{low:+.3f} to {high:+.3f}"


def table(base, derived):
    missing = sorted(set(base) ^ set(derived))
    if missing:
        sys.exit(f"pin_offsets: the layouts differ in ports, such as {missing[:4]}")
    members = {label: [] for label, _, _ in GROUPS}
    for name in base:
        label = group_of(name)
        if label is None:
            sys.exit(f"pin_offsets: port {name} belongs to no group")
        members[label].append(name)
    rows = [("group", "edge", "pins", "x offset (um)", "y offset (um)")]
    for label, edge, _ in GROUPS:
        names = members[label]
        if not names:
            sys.exit(f"pin_offsets: no port in group {label}")
        dx = [derived[n][0] - base[n][0] for n in names]
        dy = [derived[n][1] - base[n][1] for n in names]
        rows.append((label, edge, str(len(names)), span(dx), span(dy)))
    widths = [max(len(row[i]) for row in rows) for i in range(5)]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the layout that the offsets count from")
    parser.add_argument("--def", dest="derived", required=True, help="DEF of the layout whose pins moved")
    parser.add_argument("--check", metavar="RST", help="document whose table between the pin-offsets markers must match")
    args = parser.parse_args()

    lines = table(read_pins(args.base), read_pins(args.derived))
    if not args.check:
        print("\n".join(lines))
        return
    with open(args.check) as handle:
        text = handle.read().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"PIN OFFSETS FAIL: {args.check} needs one '{BEGIN}' and one '{END}' line")
    start, stop = text.index(BEGIN), text.index(END)
    found = [line.strip() for line in text[start + 1:stop] if line.strip()]
    if found != lines:
        print("\n".join(["expected:"] + lines + ["found:"] + found))
        sys.exit(f"PIN OFFSETS FAIL: the table in {args.check} differs from the layouts")
    print(f"PIN OFFSETS PASS: {len(lines) - 4} groups match {args.derived}")


if __name__ == "__main__":
    main()
