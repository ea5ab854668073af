#!/usr/bin/env python3
"""Repeaters of the routed top by crossbar stage net, from its final DEF and netlist."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crossbar_wires as wires  # noqa: E402

CAUSES = {
    "rebuffer": "setup", "split": "setup",
    "load_slew": "slew/load", "max_cap": "slew/load", "max_length": "slew/load",
    "wire": "slew/load", "fanout": "slew/load",
    "hold": "hold",
}
REPEATER_NAME = re.compile(r"^(" + "|".join(sorted(CAUSES, key=len, reverse=True)) + r")\d+$")
REPEATER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
BINS = [0, 25, 50, 75, 100, 125, 150]
STAGES = ("lane request -> hub request", "hub request -> bank request",
          "bank read -> hub return", "hub return -> lane port")


class InputError(Exception):
    pass


def read_routes(path, scale):
    """Routed length in um of every net, by layer."""
    routes = {}
    for words in wires.statements(path, "NETS"):
        if not words or words[0] != "-":
            continue
        name = wires.unescape(words[1])
        lengths = Counter()
        index = 2
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ROUTE_KEYS:
                index = route_wires(words, index + 2, lengths, name)
            else:
                index += 1
        routes[name] = {layer: length / scale for layer, length in lengths.items()}
    return routes


def route_wires(words, index, lengths, name):
    """Add the segments of one routing statement, from its first layer on, and return where it stops."""
    layer = words[index]
    index += 1
    last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            if index + 1 < len(words) and words[index + 1] in ROUTE_KEYS:
                layer = words[index + 2]
                last = None
                index += 3
                continue
            return index
        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
        elif word == "(":
            close = words.index(")", index)
            point = coordinates(words[index + 1:close], last, name)
            if last is not None:
                lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            index = close + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            last = coordinates(words[index + 2:close], last, name)
            index = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            index += 1
    return index


def coordinates(values, last, name):
    if len(values) not in (2, 3):
        raise InputError(f"net {name}: routing point ( {' '.join(values)} ) not understood")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise InputError(f"net {name}: '*' in the first point of a wire")
            point.append(last[axis])
        else:
            try:
                point.append(float(value))
            except ValueError:
                raise InputError(f"net {name}: coordinate {value!r} is not a number") from None
    return tuple(point)


def read_netlist(path):
    """Master of every repeater instance in the Verilog netlist."""
    masters = {}
    modules = 0
    pattern = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules += 1
                continue
            found = pattern.match(line)
            if found and REPEATER_NAME.match(found.group(2)):
                masters[found.group(2)] = found.group(1)
    if not modules:
        raise InputError(f"{path}: no module in the netlist")
    return masters


def read_origins(paths):
    """Repeaters by the earliest of the given DEFs that holds them, keyed by name."""
    origins = {}
    for path in paths:
        stage = os.path.basename(path).split(".")[0]
        found = 0
        for words in wires.statements(path, "COMPONENTS"):
            if len(words) > 1 and words[0] == "-" and REPEATER_NAME.match(words[1]):
                origins.setdefault(words[1], stage)
                found += 1
        if not found:
            print(f"crossbar_repeaters: note: {path} holds no repeaters", file=sys.stderr)
    return origins


def read_slacks(path):
    """Worst setup slack in ns of every endpoint in the sign-off timing table."""
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, start=1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise InputError(f"{path}:{number}: slack line with {len(fields)} fields")
            if fields[1] != "max":
                continue
            try:
                value = float(fields[4])
            except ValueError:
                raise InputError(f"{path}:{number}: slack {fields[4]!r} is not a number") from None
            pin = fields[5]
            slacks[pin] = min(value, slacks.get(pin, value))
    if not slacks:
        raise InputError(f"{path}: no setup slack lines")
    return slacks


def stage_points(netlist):
    """The register sets and pins that begin and end each crossbar stage."""
    components = netlist.design["components"]
    lanes = sorted(name for name in components if netlist.kind(name) == "lane")
    banks = sorted(name for name in components if netlist.kind(name) == "bank")
    if len(lanes) != 4 or len(banks) != 8:
        raise InputError(f"expected 4 lanes and 8 banks, found {len(lanes)} and {len(banks)}")
    points = {"hub request": set(), "bank request": set(), "bank read": set(), "hub return": set()}
    for lane in lanes:
        for pin in netlist.outputs(lane):
            if pin.startswith("xbar_req_"):
                points["hub request"].update(
                    flop for flop, _ in netlist.forward(lane, pin) if netlist.kind(flop) == "flop")
        for pin in netlist.inputs(lane):
            if pin.startswith("xbar_rsp_"):
                points["hub return"].update(
                    flop for flop, _ in netlist.backward(lane, pin) if netlist.kind(flop) == "flop")
    for bank in banks:
        for pin in netlist.inputs(bank):
            if pin != "clk":
                points["bank request"].update(
                    flop for flop, _ in netlist.backward(bank, pin) if netlist.kind(flop) == "flop")
        for pin in netlist.outputs(bank):
            if pin.startswith("rd_out"):
                points["bank read"].update(
                    flop for flop, _ in netlist.forward(bank, pin) if netlist.kind(flop) == "flop")
    for name, found in points.items():
        if not found:
            raise InputError(f"no {name} registers found")
    return points


def stage_kind(points, start, end):
    (start_inst, start_pin), (end_inst, end_pin) = start, end
    if start_pin.startswith("xbar_req_") and end_inst in points["hub request"]:
        return STAGES[0]
    if start_inst in points["hub request"] and end_inst in points["bank request"]:
        return STAGES[1]
    if start_inst in points["bank read"] and end_inst in points["hub return"]:
        return STAGES[2]
    if start_inst in points["hub return"] and end_pin.startswith("xbar_rsp_"):
        return STAGES[3]
    return None


class Chains:
    def __init__(self, netlist, routes):
        self.netlist = netlist
        self.routes = routes
        self.forward_cache = {}
        self.backward_cache = {}
        self.origins = {}

    def is_repeater(self, inst):
        return (inst != "PIN" and REPEATER_NAME.match(inst) is not None
                and REPEATER_MASTER.match(self.netlist.master(inst)) is not None)

    def kind(self, inst):
        return "port" if inst == "PIN" else self.netlist.kind(inst)

    def location(self, inst, pin):
        if inst == "PIN":
            port = self.netlist.design["pins"].get(pin, {})
            if port.get("at") is None:
                raise InputError(f"port {pin} is not placed")
            return port["at"]
        if self.netlist.kind(inst) in ("lane", "bank"):
            return self.netlist.location(inst, pin)
        return self.netlist.location(inst)

    def walk(self, root):
        """Nets, repeaters and non-repeater loads of the repeater tree hanging off one net."""
        nets, repeaters, leaves = [], [], []
        queue = [root]
        while queue:
            net = queue.pop()
            nets.append(net)
            for inst, pin in self.netlist.loads[net]:
                if self.is_repeater(inst):
                    repeaters.append(inst)
                    outputs = list(self.netlist.outputs(inst))
                    if len(outputs) != 1:
                        raise InputError(f"repeater {inst} has {len(outputs)} connected outputs")
                    queue.append(self.netlist.net_of[(inst, outputs[0])])
                else:
                    leaves.append((inst, pin))
        return nets, repeaters, leaves

    def starts(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return set()
        inst, _ = source
        if inst == "PIN" or self.kind(inst) != "logic":
            return {source}
        if inst not in self.backward_cache:
            found = set()
            for pin in self.netlist.inputs(inst):
                found |= self.netlist.backward(inst, pin)
            self.backward_cache[inst] = found
        return self.backward_cache[inst]

    def ends(self, leaf):
        inst, pin = leaf
        if inst == "PIN" or self.kind(inst) != "logic":
            return {leaf}
        if inst not in self.forward_cache:
            found = set()
            for out in self.netlist.outputs(inst):
                found |= self.netlist.forward(inst, out)
            self.forward_cache[inst] = found
        return self.forward_cache[inst]

    def layers(self, nets):
        lengths = Counter()
        for net in nets:
            if net not in self.routes:
                raise InputError(f"net {net} is missing from the DEF's routes")
            lengths.update(self.routes[net])
        return lengths


def name_of(point):
    inst, pin = point
    if inst == "PIN":
        return pin
    return f"{inst}/{pin}"


def end_name(chains, point):
    inst, pin = point
    if chains.kind(inst) == "flop":
        return inst
    return name_of(point)


def slack_pin(point):
    inst, pin = point
    return pin if inst == "PIN" else f"{inst}/{pin}"


def describe(chains, points, root, slacks):
    netlist = chains.netlist
    nets, repeaters, leaves = chains.walk(root)
    functional = [leaf for leaf in leaves if leaf[1] not in wires.SCAN_PINS]
    starts = chains.starts(root)
    ends = set()
    for leaf in functional:
        ends |= chains.ends(leaf)

    best = None
    for start in starts:
        for end in ends:
            kind = stage_kind(points, start, end)
            length = wires.distance(chains.location(*start), chains.location(*end))
            rank = (kind is not None, length)
            if best is None or rank > best[0]:
                best = (rank, kind, start, end, length)
    if best is None:
        kind = "scan chain" if not functional else "other: " + (
            chains.kind(netlist.driver[root][0]) if root in netlist.driver else "undriven")
        start = netlist.driver.get(root)
        if start is None:
            start, end, length = ("PIN", "-"), leaves[0], 0.0
        else:
            origin = chains.location(*start)
            end = max(leaves, key=lambda leaf: wires.distance(origin, chains.location(*leaf)))
            length = wires.distance(origin, chains.location(*end))
    else:
        _, kind, start, end, length = best
        if kind is None:
            kind = f"other: {chains.kind(start[0])} -> {chains.kind(end[0])}"

    driver = netlist.driver.get(root)
    span = 0.0
    if driver is not None:
        origin = chains.location(*driver)
        span = max(wires.distance(origin, chains.location(*leaf)) for leaf in leaves)

    slack = None
    if slacks is not None:
        known = [slacks[slack_pin(end)] for end in ends if slack_pin(end) in slacks]
        slack = min(known) if known else None

    return {
        "net": root,
        "kind": kind,
        "start": end_name(chains, start),
        "end": end_name(chains, end),
        "distance": length,
        "span": span,
        "driver": netlist.master(driver[0]) if driver and driver[0] != "PIN" else "port",
        "layers": chains.layers(nets),
        "repeaters": repeaters,
        "prefixes": Counter(REPEATER_NAME.match(r).group(1) for r in repeaters),
        "masters": Counter(netlist.master(r) for r in repeaters),
        "loads": len(leaves),
        "slack": slack,
        "origins": Counter(chains.origins.get(r, "later") for r in repeaters) if chains.origins else Counter(),
    }


def size_of(master):
    found = re.match(r"^([A-Z]+)x(\d+)", master)
    return f"{found.group(1)}x{found.group(2)}" if found else master


def bin_of(length):
    for low, high in zip(BINS, BINS[1:]):
        if length < high:
            return f"{low}-{high}"
    return f">={BINS[-1]}"


def layer_text(lengths):
    total = sum(lengths.values())
    if not total:
        return "-"
    return ",".join(f"{layer}:{100 * lengths[layer] / total:.0f}%"
                    for layer in LAYERS if lengths.get(layer, 0) / total >= 0.05)


def summary(rows, args):
    lines = []
    total = sum(len(row["repeaters"]) for row in rows)
    lines.append(f"repeater chains: {len(rows)} nets, {total} repeaters")

    lines.append("")
    lines.append(f"{'cause':<12} {'prefix':<12} {'repeaters':>9}")
    prefixes = Counter()
    for row in rows:
        prefixes.update(row["prefixes"])
    for prefix in CAUSES:
        if prefixes[prefix]:
            lines.append(f"{CAUSES[prefix]:<12} {prefix:<12} {prefixes[prefix]:>9}")

    if args.earlier:
        lines.append("")
        lines.append("repeaters by the earliest stage that holds them")
        table = defaultdict(Counter)
        for row in rows:
            for origin, number in row["origins"].items():
                table[origin][row["kind"] in STAGES] += number
        for origin in [os.path.basename(p).split(".")[0] for p in args.earlier] + ["later"]:
            counts = table[origin]
            lines.append(f"  {origin:<16} {sum(counts.values()):>6}  on crossbar stages {counts[True]:>6}")

    lines.append("")
    lines.append(f"{'stage':<34} {'nets':>6} {'repeaters':>9} {'setup':>6} {'slew':>5} {'hold':>5} "
                 f"{'per net':>7} {'mean um':>8} {'wire um':>8}  layers of the wire")
    kinds = defaultdict(list)
    for row in rows:
        kinds[row["kind"]].append(row)
    order = [kind for kind in STAGES if kind in kinds] + sorted(k for k in kinds if k not in STAGES)
    for kind in order:
        group = kinds[kind]
        count = sum(len(row["repeaters"]) for row in group)
        causes = Counter()
        lengths = Counter()
        for row in group:
            for prefix, number in row["prefixes"].items():
                causes[CAUSES[prefix]] += number
            lengths.update(row["layers"])
        mean = sum(row["distance"] for row in group) / len(group)
        wire = sum(lengths.values()) / len(group)
        lines.append(f"{kind:<34} {len(group):>6} {count:>9} {causes['setup']:>6} {causes['slew/load']:>5} "
                     f"{causes['hold']:>5} {count / len(group):>7.2f} {mean:>8.1f} {wire:>8.1f}  "
                     f"{layer_text(lengths)}")

    lines.append("")
    lines.append("nets by stage distance (um) and repeaters on the net")
    columns = ["1", "2", "3", "4", "5+"]
    lines.append(f"{'distance':<10} " + " ".join(f"{c:>6}" for c in columns) + f" {'nets':>6} {'repeaters':>9}")
    table = defaultdict(Counter)
    for row in rows:
        count = len(row["repeaters"])
        table[bin_of(row["distance"])][str(count) if count < 5 else "5+"] += 1
    for low, high in zip(BINS, BINS[1:] + [None]):
        label = f"{low}-{high}" if high is not None else f">={low}"
        counts = table[label]
        group = [row for row in rows if bin_of(row["distance"]) == label]
        lines.append(f"{label:<10} " + " ".join(f"{counts[c]:>6}" for c in columns)
                     + f" {len(group):>6} {sum(len(row['repeaters']) for row in group):>9}")

    lines.append("")
    trees = [row for row in rows if row["loads"] > args.tree]
    lines.append(f"fanout trees (over {args.tree} loads): {len(trees)} nets, "
                 f"{sum(len(row['repeaters']) for row in trees)} repeaters; the largest:")
    for row in sorted(trees, key=lambda r: -len(r["repeaters"]))[:8]:
        lines.append(f"  {row['net']:<24} {row['loads']:>5} loads {len(row['repeaters']):>4} repeaters  "
                     f"from {row['start']}")

    lines.append("")
    short = [row for row in rows if row["distance"] < args.short]
    causes = Counter()
    for row in short:
        for prefix, number in row["prefixes"].items():
            causes[CAUSES[prefix]] += number
    lines.append(f"nets under {args.short:.0f} um: {len(short)}, repeaters {sum(causes.values())} "
                 f"(setup {causes['setup']}, slew/load {causes['slew/load']}, hold {causes['hold']})")
    crossbar_short = [row for row in short if row["kind"] in STAGES]
    lines.append(f"  of them on crossbar stages: {len(crossbar_short)} nets, "
                 f"{sum(len(row['repeaters']) for row in crossbar_short)} repeaters")

    lines.append("")
    drivers = Counter(size_of(row["driver"]) for row in rows if row["kind"] in STAGES)
    sizes = Counter()
    for row in rows:
        if row["kind"] in STAGES:
            for master, number in row["masters"].items():
                sizes[size_of(master)] += number
    lines.append("crossbar stage drivers: " + ", ".join(f"{k} {v}" for k, v in drivers.most_common()))
    lines.append("crossbar repeater sizes: " + ", ".join(f"{k} {v}" for k, v in sizes.most_common()))

    if args.timing:
        lines.append("")
        setup_rows = [row for row in rows if any(CAUSES[p] == "setup" for p in row["prefixes"])]
        unknown = [row for row in setup_rows if row["slack"] is None]
        lines.append(f"nets with setup repeaters: {len(setup_rows)}, of them {len(unknown)} "
                     f"with no sign-off slack at their ends")
        lines.append(f"{'setup slack ns':<16} {'nets':>6} {'setup repeaters':>15} {'on crossbar':>11}")
        edges = [float("-inf"), 0.05, 0.1, 0.2, 0.3, float("inf")]
        for low, high in zip(edges, edges[1:]):
            group = [row for row in setup_rows if row["slack"] is not None and low <= row["slack"] < high]
            label = (f"< {high:.2f}" if low == float("-inf") else
                     f">= {low:.2f}" if high == float("inf") else f"{low:.2f}-{high:.2f}")
            count = sum(n for row in group for p, n in row["prefixes"].items() if CAUSES[p] == "setup")
            crossbar = sum(n for row in group if row["kind"] in STAGES
                           for p, n in row["prefixes"].items() if CAUSES[p] == "setup")
            lines.append(f"{label:<16} {len(group):>6} {count:>15} {crossbar:>11}")
    return "\n".join(lines) + "\n"


def write_table(path, rows):
    with open(path, "w") as table:
        table.write("\t".join(["net", "stage", "start", "end", "distance_um", "span_um", "wire_um",
                               *[f"{layer}_um" for layer in LAYERS[1:7]], "repeaters",
                               *CAUSES, "origins", "driver", "repeater_masters", "loads", "setup_slack_ns"]) + "\n")
        for row in sorted(rows, key=lambda r: (r["kind"], -len(r["repeaters"]), r["net"])):
            fields = [row["net"], row["kind"], row["start"], row["end"], f"{row['distance']:.1f}",
                      f"{row['span']:.1f}", f"{sum(row['layers'].values()):.1f}",
                      *[f"{row['layers'].get(layer, 0.0):.1f}" for layer in LAYERS[1:7]],
                      str(len(row["repeaters"])), *[str(row["prefixes"][p]) for p in CAUSES],
                      ",".join(f"{o}:{n}" for o, n in sorted(row["origins"].items())) or "-",
                      row["driver"], ",".join(f"{m}:{n}" for m, n in sorted(row["masters"].items())),
                      str(row["loads"]), "-" if row["slack"] is None else f"{row['slack']:.4f}"]
            table.write("\t".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, bank and lane LEFs")
    parser.add_argument("--timing", help="sign-off timing table with per-endpoint slack (sta.tsv)")
    parser.add_argument("--earlier", nargs="+", default=[],
                        help="DEFs of earlier stages, in flow order, to tell where each repeater came in")
    parser.add_argument("--tree", type=int, default=8, help="loads above which a net counts as a fanout tree")
    parser.add_argument("--short", type=float, default=100.0, help="distance in um below which a net is short")
    parser.add_argument("--report", help="file for the summary")
    parser.add_argument("--table", help="file for the tab-separated list of nets")
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.netlist, *args.lef, *args.earlier] + ([args.timing] if args.timing else []):
            if not os.path.isfile(path):
                raise InputError(f"{path}: no such file")
        design = wires.read_def(args.def_file)
        if not design["components"] or not design["nets"]:
            raise InputError(f"{args.def_file}: no components or nets")
        routes = read_routes(args.def_file, float(design["units"]))
        if not any(routes.values()):
            raise InputError(f"{args.def_file}: no routed wires, so the DEF is not a routed one")
        netlist = wires.Netlist(design, wires.read_lef(args.lef))
        masters = read_netlist(args.netlist)
        slacks = read_slacks(args.timing) if args.timing else None

        placed = {name: c["master"] for name, c in design["components"].items() if REPEATER_NAME.match(name)}
        if placed != masters:
            differ = sorted(set(placed.items()) ^ set(masters.items()))[:5]
            raise InputError(f"the netlist and the DEF disagree on repeaters, e.g. {differ}")

        chains = Chains(netlist, routes)
        chains.origins = read_origins(args.earlier)
        points = stage_points(netlist)
        roots = []
        for net in design["nets"]:
            driver = netlist.driver.get(net)
            if driver is not None and chains.is_repeater(driver[0]):
                continue
            if any(chains.is_repeater(inst) for inst, _ in netlist.loads[net]):
                roots.append(net)
        rows = [describe(chains, points, root, slacks) for root in roots]
    except (InputError, OSError, KeyError) as error:
        print(f"crossbar_repeaters: {error}", file=sys.stderr)
        return 1
    except SystemExit as error:
        print(error, file=sys.stderr)
        return 1

    covered = sum(len(row["repeaters"]) for row in rows)
    expected = sum(1 for name in design["components"] if chains.is_repeater(name))
    if covered != expected:
        print(f"crossbar_repeaters: {expected} repeaters placed but {covered} found on chains", file=sys.stderr)
        return 1

    text = summary(rows, args)
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    if args.table:
        write_table(args.table, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
