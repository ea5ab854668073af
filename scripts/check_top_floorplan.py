#!/usr/bin/env python3
"""Holds the top's floorplan and flow settings to the specification's floorplan rules."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossbar_wires import read_def, read_lef, statements, transform  # noqa: E402

LANE_ORIENT = {"u_lane0": "N", "u_lane1": "FN", "u_lane2": "FS", "u_lane3": "S"}
CHANNEL_MAX_UM = 12.0
TOP_LAYER = "M7"
EDGE_UM = 0.5

SOUTH_PORTS = re.compile(r"^(s_axil_.*|clk|rst_n|reg_phase|scan_.*|test_mode)$")


def layer_number(name):
    match = re.match(r"^[MV](\d+)$", name or "")
    return int(match.group(1)) if match else None


class Check:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, ok, rule, detail):
        if ok:
            self.passed += 1
        else:
            self.failures.append(f"{rule}: {detail}")


def bbox(component, macro):
    x, y, orient = component["place"]
    width, height = macro["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(component, macro, pins):
    """The edge of a placed macro on which the given pins lie, by their mean position."""
    box = bbox(component, macro)
    points = [transform(component["place"], macro["size"], macro["pins"][p]["at"]) for p in pins
              if p in macro["pins"] and macro["pins"][p]["at"] is not None]
    if not points:
        return None, None
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    gaps = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(gaps, key=gaps.get), (x, y)


def port_edge(pin, die):
    x, y = pin["at"]
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= EDGE_UM else "no edge"


def bit_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def special_shapes(path, scale):
    """Kind (wire or via), layer and box of every special wire segment and via.
    A via goes by its bottom layer."""
    for words in statements(path, "SPECIALNETS"):
        index = 0
        while index < len(words):
            if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER") or index + 2 >= len(words):
                index += 1
                continue
            layer = words[index + 1]
            try:
                half = float(words[index + 2]) / scale / 2
            except ValueError:
                index += 1
                continue
            points = []
            cursor = index + 3
            while cursor < len(words) and words[cursor] not in ("NEW", "ROUTED"):
                word = words[cursor]
                if word == "+":
                    if cursor + 1 < len(words) and words[cursor + 1] in ("SHAPE", "MASK", "STYLE"):
                        cursor += 3
                        continue
                    break
                if word == "(":
                    last = points[-1] if points else (0.0, 0.0)
                    x, y = words[cursor + 1], words[cursor + 2]
                    points.append((last[0] if x == "*" else float(x) / scale,
                                   last[1] if y == "*" else float(y) / scale))
                    cursor += 4 if words[cursor + 3] == ")" else 5
                    continue
                if points:
                    x, y = points[-1]
                    yield "via", layer, (x, y, x, y)
                cursor += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                across = half if y1 == y2 else 0.0
                along = half if x1 == x2 else 0.0
                yield "wire", layer, (min(x1, x2) - along, min(y1, y2) - across,
                                      max(x1, x2) + along, max(y1, y2) + across)
            index = cursor


def overlap(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def blockages(path, scale):
    found = []
    for words in statements(path, "BLOCKAGES"):
        if "PLACEMENT" not in words or "RECT" not in words:
            continue
        at = words.index("RECT")
        numbers = [float(w) / scale for w in words[at:] if re.match(r"^-?\d+$", w)][:4]
        found.append((tuple(numbers), "SOFT" in words))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplanned or placed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, bank and lane LEFs")
    parser.add_argument("--settings", nargs="*", default=[], help="the flow's NAME=VALUE settings")
    args = parser.parse_args()

    design = read_def(args.def_file)
    macros = read_lef(args.lef)
    scale = float(design["units"])
    settings = dict(item.split("=", 1) for item in args.settings)
    check = Check()
    components = design["components"]
    die = design["die"]

    # Lanes: four, in the corners, each in its orientation
    lanes = {name: c for name, c in components.items() if c["master"] == "dce_lane"}
    for name in sorted(LANE_ORIENT):
        check.expect(name in lanes and lanes[name]["place"] is not None, "lanes", f"{name} missing or unplaced")
    if set(LANE_ORIENT) - set(lanes):
        lanes = {}
    boxes = {name: bbox(c, macros["dce_lane"]) for name, c in lanes.items() if c["place"]}
    for name, component in sorted(lanes.items()):
        orient = component["place"][2]
        check.expect(orient == LANE_ORIENT[name], "lane orientation",
                     f"{name} is {orient}, the floorplan wants {LANE_ORIENT[name]}")

    # Banks: eight, in four pairs, left one mirrored, pin edges facing
    banks = {}
    for name, component in components.items():
        match = re.match(r"^u_bank(\d)\W", name)
        if component["master"] == "fakeram_256x128" and match:
            banks[int(match.group(1))] = component
    check.expect(sorted(banks) == list(range(8)), "banks", f"found u_bank {sorted(banks)}")
    bank_boxes = {index: bbox(c, macros["fakeram_256x128"]) for index, c in banks.items()}
    signal_pins = [p for p, info in macros["fakeram_256x128"]["pins"].items() if p not in ("VDD", "VSS")]
    if len(banks) == 8:
        order = sorted(banks, key=lambda i: bank_boxes[i][0])
        check.expect(order == list(range(8)), "bank order", f"west to east the banks are {order}")
        for pair in range(4):
            left, right = 2 * pair, 2 * pair + 1
            left_edge, _ = pin_edge(banks[left], macros["fakeram_256x128"], signal_pins)
            right_edge, _ = pin_edge(banks[right], macros["fakeram_256x128"], signal_pins)
            check.expect(banks[left]["place"][2] == "FN" and banks[right]["place"][2] == "N", "bank pairs",
                         f"u_bank{left} is {banks[left]['place'][2]} and u_bank{right} {banks[right]['place'][2]},"
                         " the pair wants FN and N")
            check.expect(left_edge == "east" and right_edge == "west", "bank pairs",
                         f"pins of u_bank{left} face {left_edge} and of u_bank{right} {right_edge}")
            gap = bank_boxes[right][0] - bank_boxes[left][2]
            check.expect(gap > 0 and abs(bank_boxes[left][1] - bank_boxes[right][1]) < 1e-3, "bank pairs",
                         f"u_bank{left} and u_bank{right} leave a register channel of {gap:.3f} um")
        middle = (die[0] + die[2]) / 2
        check.expect(bank_boxes[3][2] < middle < bank_boxes[4][0], "hub",
                     f"the hub between u_bank3 and u_bank4 misses the middle ({middle:.1f} um)")

    # Lanes above and below the band, pin edges to the band, crossbar pins to the hub
    lane_signals = [p for p in macros.get("dce_lane", {"pins": {}})["pins"] if p not in ("VDD", "VSS")]
    xbar = [p for p in lane_signals if p.startswith("xbar_")]
    if len(boxes) == 4 and len(banks) == 8:
        band_low = min(b[1] for b in bank_boxes.values())
        band_high = max(b[3] for b in bank_boxes.values())
        middle = (die[0] + die[2]) / 2
        for name, box in sorted(boxes.items()):
            upper = name in ("u_lane0", "u_lane1")
            west = name in ("u_lane0", "u_lane2")
            check.expect(box[1] >= band_high if upper else box[3] <= band_low, "lane places",
                         f"{name} is not {'above' if upper else 'below'} the bank band")
            check.expect(box[2] <= middle if west else box[0] >= middle, "lane places",
                         f"{name} is not on the {'west' if west else 'east'} side")
            edge, _ = pin_edge(lanes[name], macros["dce_lane"], lane_signals)
            check.expect(edge == ("south" if upper else "north"), "lane pin edge",
                         f"{name} has its pins on its {edge} edge, away from the band")
            _, xbar_at = pin_edge(lanes[name], macros["dce_lane"], xbar)
            _, all_at = pin_edge(lanes[name], macros["dce_lane"], lane_signals)
            toward = xbar_at is not None and (xbar_at[0] > all_at[0] if west else xbar_at[0] < all_at[0])
            check.expect(toward, "lane pin edge", f"{name} has its crossbar pins at the end away from the hub")

        # Channels between the lanes, no wider than the rule and kept free of cells
        placement = blockages(args.def_file, scale)
        for a, b in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
            width = boxes[b][0] - boxes[a][2]
            check.expect(0 < width <= CHANNEL_MAX_UM + 1e-3, "channel width",
                         f"{a} to {b} is {width:.3f} um, the rule is at most {CHANNEL_MAX_UM:.0f}")
            channel = (boxes[a][2], min(boxes[a][1], boxes[b][1]), boxes[b][0], max(boxes[a][3], boxes[b][3]))
            covered = any(box[0] <= channel[0] + 1e-3 and box[2] >= channel[2] - 1e-3 and
                          box[1] <= channel[1] + 1e-3 and box[3] >= channel[3] - 1e-3 for box, _ in placement)
            check.expect(covered, "channel keep-out", f"the channel between {a} and {b} has no placement blockage")
            cells = [n for n, c in components.items() if c["place"]
                     and channel[0] + 1e-3 < c["place"][0] < channel[2] - 1e-3
                     and channel[1] < c["place"][1] < channel[3]
                     and not re.match(r"^(BUF|INV|HB|TAPCELL|FILL|DECAP)", c["master"])]
            check.expect(not cells, "channel keep-out",
                         f"{len(cells)} cells other than repeaters in the channel between {a} and {b}, such as "
                         f"{cells[:1]}")

    # Ports: sides by interface
    pins = design["pins"]
    placed = {name: pin for name, pin in pins.items() if pin["at"] is not None}
    unplaced = sorted(n for n, p in pins.items() if p["at"] is None and n not in ("VDD", "VSS"))
    check.expect(not unplaced, "pin sides", f"{len(unplaced)} ports are not placed, such as {unplaced[:3]}")
    band = None
    if len(boxes) == 4:
        band = (max(boxes["u_lane2"][3], boxes["u_lane3"][3]), min(boxes["u_lane0"][1], boxes["u_lane1"][1]))
    wanted = []
    for name, pin in sorted(placed.items()):
        base = bit_of(name)[0]
        if name in ("VDD", "VSS"):
            continue
        if re.match(r"^(s_pix|s_ref)_", base):
            wanted.append((name, pin, "west"))
        elif re.match(r"^(m_diff|m_spec)_", base):
            wanted.append((name, pin, "east"))
        elif base == "fe_in":
            wanted.append((name, pin, "north"))
        elif base == "fe_out" or SOUTH_PORTS.match(base):
            wanted.append((name, pin, "south"))
        else:
            check.expect(False, "pin sides", f"{name} belongs to no interface")
    wrong = {}
    for name, pin, edge in wanted:
        actual = port_edge(pin, die)
        if edge in ("west", "east") and band and actual == edge:
            if not band[0] <= pin["at"][1] <= band[1]:
                actual = f"{edge} edge outside the band"
        if actual != edge:
            wrong.setdefault(bit_of(name)[0], (name, edge, actual))
    check.expect(not wrong, "pin sides", "; ".join(f"{n} wants the {e} edge, found {a}" for n, e, a in wrong.values()))

    # Front-end bus: bit 0 furthest west, fe_out under fe_in, centred on the channel
    fe_in = sorted((bit_of(n)[1], p["at"][0]) for n, p in placed.items() if bit_of(n)[0] == "fe_in")
    fe_out = sorted((bit_of(n)[1], p["at"][0]) for n, p in placed.items() if bit_of(n)[0] == "fe_out")
    check.expect(len(fe_in) == 192 and len(fe_out) == 192, "fe bit order",
                 f"{len(fe_in)} fe_in and {len(fe_out)} fe_out pins placed, 192 each expected")
    if fe_in and fe_out:
        rising = all(a[1] < b[1] for a, b in zip(fe_in, fe_in[1:]))
        check.expect(rising, "fe bit order", "fe_in does not run from bit 0 in the west to the top bit in the east")
        shifted = [i for (i, x), (_, y) in zip(fe_in, fe_out) if abs(x - y) > 1e-3]
        check.expect(not shifted, "fe bit order", f"fe_out is not under fe_in at bits {shifted[:4]}")
        if len(boxes) == 4:
            centre = (boxes["u_lane0"][2] + boxes["u_lane1"][0]) / 2
            mean = sum(x for _, x in fe_in) / len(fe_in)
            check.expect(abs(mean - centre) < 0.1, "fe bit order",
                         f"fe_in is centred at {mean:.3f} um, the north channel at {centre:.3f} um")

    # Routing layers: pins, special wires and the flow's setting, M1 to M7, and
    # nothing of the top's own below M7 over a lane
    for name, pin in sorted(placed.items()):
        number = layer_number(pin["layer"])
        if number is not None and number > layer_number(TOP_LAYER):
            check.expect(False, "routing layers", f"port {name} is on {pin['layer']}, above {TOP_LAYER}")
            break
    setting = settings.get("MAX_ROUTING_LAYER")
    check.expect(setting == TOP_LAYER, "routing layers", f"the flow routes up to {setting}, the top's limit is {TOP_LAYER}")
    over_lanes = {}
    high = []
    top = layer_number(TOP_LAYER)
    for kind, layer, box in special_shapes(args.def_file, scale):
        number = layer_number(layer)
        if number is None:
            continue
        if number > top or (kind == "via" and number >= top):
            high.append(layer)
        # Vias from M6 land on the lanes' own supply pins
        lowest = top - 1 if kind == "via" else top
        if number < lowest:
            for lane, lane_box in boxes.items():
                if overlap(box, lane_box):
                    over_lanes.setdefault(lane, f"{layer} {kind}s")
    check.expect(not high, "routing layers", f"supply wires on {sorted(set(high))}")
    check.expect(not over_lanes, "routing layers",
                 "; ".join(f"the top's supply has {layer} over {lane}" for lane, layer in sorted(over_lanes.items())))
    for line in check.failures:
        print(f"FAIL {line}")
    print(f"top floorplan: {check.passed} checks passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
