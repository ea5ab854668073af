#!/usr/bin/env python3
"""Wire length of each crossbar stage in the placed top, from its DEF."""

import argparse
import re
import sys
from collections import defaultdict

LIMIT_UM = 150.0

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_PINS = {"SI", "SE"}
LANE = "dce_lane"
BANK = "fakeram_256x128"


def read_lef(paths):
    """Macros by name: size and, for every pin, its direction and the centre of its first shape."""
    macros = {}
    for path in paths:
        macro = pin = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"direction": "INPUT", "at": None, "layer": None}
                    macro["pins"][words[1]] = pin
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "PORT":
                    in_port = True
                elif key == "LAYER" and in_port and pin["layer"] is None:
                    pin["layer"] = words[1]
                elif key == "RECT" and in_port and pin["at"] is None:
                    x1, y1, x2, y2 = (float(v) for v in words[1:5])
                    pin["at"] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                        in_port = False
                    elif words[1] in macros:
                        macro = None
                elif key == "END":
                    in_port = False
    return macros


def statements(path, section):
    """The ';'-ended statements of one DEF section, as word lists."""
    words = []
    inside = False
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if not inside:
                if tokens[0] == section:
                    inside = True
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                return
            for token in tokens:
                if token == ";":
                    yield words
                    words = []
                else:
                    words.append(token)


def read_def(path):
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {}, "rows": 0}
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(tokens[3])
            elif tokens[:1] == ["DIEAREA"]:
                numbers = [float(t) for t in tokens if re.match(r"^-?\d+(\.\d+)?$", t)]
                design["die"] = numbers[:4] if len(numbers) >= 4 else None
            elif tokens[:1] == ["COMPONENTS"]:
                break
    scale = float(design["units"])
    if design["die"]:
        design["die"] = [v / scale for v in design["die"]]

    for words in statements(path, "COMPONENTS"):
        if not words or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        design["components"][unescape(name)] = {"master": master, "place": place}

    for words in statements(path, "PINS"):
        if not words or words[0] != "-":
            continue
        pin = {"net": words[words.index("NET") + 1] if "NET" in words else None,
               "direction": None, "layer": None, "at": None, "box": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                box = [float(words[index + k]) for k in (3, 4, 7, 8)]
                pin["box"] = box
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["at"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        design["pins"][unescape(words[1])] = pin

    for words in statements(path, "NETS"):
        if not words or words[0] != "-":
            continue
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        design["nets"][unescape(words[1])] = terms
    return design


def unescape(name):
    return name.replace("\\", "")


def transform(place, size, point):
    """A point of a macro, given in its own frame, in die coordinates."""
    x0, y0, orient = place
    width, height = size
    px, py = point
    table = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }
    dx, dy = table[orient]
    return (x0 + dx, y0 + dy)


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design["pins"].get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        macro = self.macros.get(self.master(inst))
        if macro is None or pin not in macro["pins"]:
            raise SystemExit(f"crossbar_wires: no LEF pin {pin} of {self.master(inst)} ({inst})")
        return macro["pins"][pin]["direction"]

    def kind(self, inst):
        master = self.master(inst)
        if master == LANE:
            return "lane"
        if master == BANK:
            return "bank"
        if FLOP.match(master):
            return "flop"
        return "logic"

    def location(self, inst, pin=None):
        component = self.design["components"][inst]
        macro = self.macros[component["master"]]
        if component["place"] is None:
            raise SystemExit(f"crossbar_wires: {inst} is not placed")
        if pin is not None and macro["pins"][pin]["at"] is not None:
            return transform(component["place"], macro["size"], macro["pins"][pin]["at"])
        width, height = macro["size"]
        return transform(component["place"], macro["size"], (width / 2, height / 2))

    def outputs(self, inst):
        macro = self.macros[self.master(inst)]
        for pin, info in macro["pins"].items():
            if info["direction"] == "OUTPUT" and (inst, pin) in self.net_of:
                yield pin

    def inputs(self, inst):
        macro = self.macros[self.master(inst)]
        for pin, info in macro["pins"].items():
            if info["direction"] == "INPUT" and pin not in SCAN_PINS and (inst, pin) in self.net_of:
                yield pin

    def forward(self, inst, pin):
        """Flop and macro pins reached from an output pin through logic alone."""
        reached = set()
        seen = set()
        queue = [self.net_of[(inst, pin)]] if (inst, pin) in self.net_of else []
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_pin in self.loads[net]:
                if load == "PIN" or load_pin in SCAN_PINS:
                    continue
                if self.kind(load) == "logic":
                    queue.extend(self.net_of[(load, out)] for out in self.outputs(load))
                else:
                    reached.add((load, load_pin))
        return reached

    def backward(self, inst, pin):
        """Flop and macro pins that reach an input pin through logic alone."""
        reached = set()
        seen = set()
        queue = [self.net_of[(inst, pin)]] if (inst, pin) in self.net_of else []
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "PIN":
                continue
            if self.kind(source[0]) == "logic":
                queue.extend(self.net_of[(source[0], p)] for p in self.inputs(source[0]))
            else:
                reached.add(source)
        return reached


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def measure(netlist):
    components = netlist.design["components"]
    lanes = sorted(name for name in components if netlist.kind(name) == "lane")
    banks = sorted(name for name in components if netlist.kind(name) == "bank")
    stages = {name: [] for name in ("lane request -> hub request", "hub request -> bank request",
                                    "bank read -> hub return", "hub return -> lane port")}

    def output_pins(inst, prefix):
        return [pin for pin in netlist.outputs(inst) if pin.startswith(prefix)]

    def input_pins(inst, prefix):
        return [pin for pin in netlist.inputs(inst) if pin.startswith(prefix)]

    # Lane request register pins to hub request registers
    hub_request = set()
    for lane in lanes:
        for pin in output_pins(lane, "xbar_req_"):
            start = netlist.location(lane, pin)
            for flop, flop_pin in netlist.forward(lane, pin):
                if netlist.kind(flop) != "flop":
                    continue
                hub_request.add(flop)
                stages["lane request -> hub request"].append(
                    (distance(start, netlist.location(flop)), f"{lane}/{pin}", flop))

    # Bank request registers: the flops that feed the SRAMs' inputs
    bank_request = set()
    for bank in banks:
        for pin in netlist.inputs(bank):
            if pin == "clk":
                continue
            bank_request.update(flop for flop, _ in netlist.backward(bank, pin) if netlist.kind(flop) == "flop")

    for flop in sorted(hub_request):
        for out in netlist.outputs(flop):
            for target, _ in netlist.forward(flop, out):
                if target in bank_request:
                    stages["hub request -> bank request"].append(
                        (distance(netlist.location(flop), netlist.location(target)), flop, target))

    # Hub return registers: the flops that feed the lanes' response pins
    hub_return = set()
    for lane in lanes:
        for pin in input_pins(lane, "xbar_rsp_"):
            for flop, out in netlist.backward(lane, pin):
                if netlist.kind(flop) == "flop":
                    hub_return.add(flop)
                    stages["hub return -> lane port"].append(
                        (distance(netlist.location(flop), netlist.location(lane, pin)), flop, f"{lane}/{pin}"))

    # Bank read registers: the flops behind the SRAMs' outputs
    for bank in banks:
        for pin in output_pins(bank, "rd_out"):
            for flop, _ in netlist.forward(bank, pin):
                if netlist.kind(flop) != "flop":
                    continue
                for out in netlist.outputs(flop):
                    for target, _ in netlist.forward(flop, out):
                        if target in hub_return:
                            stages["bank read -> hub return"].append(
                                (distance(netlist.location(flop), netlist.location(target)), flop, target))
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, bank and lane LEFs")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="longest stage in um")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    netlist = Netlist(read_def(args.def_file), read_lef(args.lef))
    stages = measure(netlist)

    lines = [f"{'stage':<30} {'paths':>7} {'longest um':>11}  worst pair"]
    failed = []
    for stage, pairs in stages.items():
        if not pairs:
            lines.append(f"{stage:<30} {0:>7} {'-':>11}  no path found")
            failed.append(f"{stage}: no path found, so the stage can't be measured")
            continue
        length, source, target = max(pairs)
        lines.append(f"{stage:<30} {len(pairs):>7} {length:>11.1f}  {source} -> {target}")
        if length > args.limit:
            failed.append(f"{stage}: {length:.1f} um from {source} to {target}, over {args.limit:.0f} um")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
            for line in failed:
                report.write(f"FAIL {line}\n")
    sys.stdout.write(text)
    for line in failed:
        print(f"FAIL {line}")
    print("crossbar wires: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
