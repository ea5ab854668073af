#!/usr/bin/env python3
"""Hold a placed lane DEF and the flow settings to the floorplan and scan targets.

Targets: starting utilization (synthesized cells plus macros over the core), outline
aspect, the SRAM row along the north edge with its orientations and keep-outs, every
signal pin on the south edge in interface order, supply pins on the top layer, four
stitched scan chains of about equal length, and signal routing on M2 to M6
(M1 holds the cells' pins and rails), within the M1 to M6 stack.
"""
import argparse
import re
import sys

SRAMS = {"fakeregfile_128x64", "fakeram7_256x32"}
PIN_ORDER = ["pix_", "diff_", "job_", "misc", "cfg_", "stat_", "xbar_"]
MISC = {"clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^(LANE_[A-Z_]+)\s*:?=\s*(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, layers = {}, []
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                layers.append(words[1])
    return sizes, layers


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", components, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in re.split(r"\n\s*- ", "\n" + pins)[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\S+)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+ LAYER (\S+)", block)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", special.group(1)))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+)((?:\s*\( [^)]* \))*)", nets):
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        design["nets"][unescape(match.group(1))] = [(unescape(i), p) for i, p in terms]
    return design


def trace_chains(design, chains):
    """Follow each chain from scan_in[k] over SI and QN to scan_out[k]."""
    loads, outputs, port_net = {}, {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
            elif pin in ("Y", "QN"):
                outputs[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))

    def inversion(inst):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        master = design["components"].get(inst, {}).get("master", "")
        if master.startswith(("BUF", "HB")):
            return 0
        if master.startswith("INV"):
            return 1
        return None

    def reach(net, goal):
        """The next scan input behind net, or goal, through buffers and inverter pairs.

        Repair may move a scan input behind inverters that it shares with the
        functional loads, so inverters are followed too, but only an even count of
        them keeps the shifted value and ends a step.
        """
        todo, seen = [(net, 0)], set()
        while todo:
            current, parity = todo.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            if current == goal and parity == 0:
                return "end"
            for inst, pin in loads.get(current, []):
                if pin == "SI" and parity == 0:
                    return inst
                flip = inversion(inst)
                if pin == "A" and flip is not None and (inst, "Y") in outputs:
                    todo.append((outputs[(inst, "Y")], parity ^ flip))
        return None

    lengths, faults = [], []
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        goal = port_net.get(f"scan_out[{chain}]")
        if net is None or goal is None:
            faults.append(f"chain {chain}: scan ports not found")
            lengths.append(0)
            continue
        length, seen = 0, set()
        while True:
            step = reach(net, goal)
            if step is None or step == "end" or step in seen:
                break
            seen.add(step)
            length += 1
            net = outputs.get((step, "QN"))
        if step != "end":
            faults.append(f"chain {chain}: does not reach scan_out[{chain}] after {length} flops")
        lengths.append(length)
    return lengths, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, tech_layers = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    faults = []

    def check(condition, message):
        if not condition:
            faults.append(message)

    # Routing layers
    low, high = settings["LANE_MIN_ROUTING_LAYER"], settings["LANE_MAX_ROUTING_LAYER"]
    check((low, high) == ("M2", "M6"), f"signal routing layers {low}..{high}, expected M2..M6 in the M1 to M6 stack")
    allowed = {f"M{i}" for i in range(1, 7)}
    check(design["special_layers"] <= allowed,
          f"grid on {sorted(design['special_layers'] - allowed)}, above M6")

    # Outline
    margin = round(float(settings["LANE_CORE_MARGIN"]) * dbu)
    x1, y1, x2, y2 = design["die"]
    core = (x1 + margin, y1 + margin, x2 - margin, y2 - margin)
    core_width, core_height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    aspect = core_width / core_height
    check(aspect <= 1.3 and abs(aspect - float(settings["LANE_CORE_ASPECT"])) <= 0.02,
          f"core aspect {aspect:.3f}, target {settings['LANE_CORE_ASPECT']} and at most 1.3")
    check(core_width > core_height, "long edge not horizontal")

    # SRAM row along the north edge: pixel buffers west, spectrum SRAMs east
    macros = {n: c for n, c in design["components"].items() if c["master"] in SRAMS}
    check(len(macros) == 10, f"{len(macros)} SRAMs, expected 10")
    row = sorted(macros.items(), key=lambda item: item[1]["x"] if item[1]["x"] is not None else -1)
    masters = [c["master"] for _, c in row]
    check(masters == ["fakeram7_256x32"] * 2 + ["fakeregfile_128x64"] * 8,
          f"SRAM row west to east is {masters}")
    halo = round(float(settings["LANE_MACRO_HALO_Y"]) * dbu)
    keepouts = []
    for position, (name, comp) in enumerate(row):
        if comp["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        width, height = (round(v * dbu) for v in sizes[comp["master"]])
        top = comp["y"] + height
        check(comp["status"] == "FIXED", f"{name} is {comp['status']}, not fixed")
        check(top == core[3], f"{name} top at {top / dbu:.3f}, not on the core's north edge")
        # Pins are on the LEF's west side: FN (MY) faces them east, N (R0) west, in pairs
        expected = "FN" if position % 2 == 0 else "N"
        check(comp["orient"] == expected, f"{name} orientation {comp['orient']}, expected {expected}")
        keepouts.append((name, comp["x"], comp["y"] - halo, comp["x"] + width, top))
    for (_, west), (_, east) in zip(row[0::2], row[1::2]):
        gap = east["x"] - (west["x"] + round(sizes[west["master"]][0] * dbu))
        check(gap >= round(1.0 * dbu), f"pin channel of {gap / dbu:.3f} um between a pair")
    # Neighbouring pairs abut on their supply sides, where a gap of a few nm breaks spacing
    for (east_name, east), (west_name, west) in zip(row[1:-1:2], row[2::2]):
        gap = west["x"] - (east["x"] + round(sizes[east["master"]][0] * dbu))
        check(gap == 0, f"{east_name} and {west_name} {gap / dbu:.3f} um apart, not abutting")

    # Keep-outs: no cell under an SRAM, its pin channel or the strip below it
    pairs = []
    for index in range(0, len(keepouts) - 1, 2):
        west, east = keepouts[index], keepouts[index + 1]
        pairs.append((west[0], west[1], min(west[2], east[2]), east[3], max(west[4], east[4])))
    for name, comp in design["components"].items():
        if comp["master"] in SRAMS or comp["x"] is None or comp["master"] not in sizes:
            continue
        width, height = (round(v * dbu) for v in sizes[comp["master"]])
        for macro, kx1, ky1, kx2, ky2 in pairs:
            if comp["x"] < kx2 and kx1 < comp["x"] + width and comp["y"] < ky2 and ky1 < comp["y"] + height:
                faults.append(f"cell {name} inside the keep-out of {macro}")
                break

    # Pins: signals on the south edge in interface order, supplies on M6
    signals = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    supplies = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    check(set(supplies) == {"VDD", "VSS"}, f"supply pins {sorted(supplies)}")
    for name, pin in supplies.items():
        check(pin["layers"] == {"M6"}, f"{name} on {sorted(pin['layers'])}, not M6")
    order = []
    for name, pin in signals.items():
        check(pin["y"] is not None and pin["y"] - y1 < round(0.5 * dbu),
              f"pin {name} not on the south edge")
        check(pin["layer"] == settings["LANE_PIN_LAYER"], f"pin {name} on {pin['layer']}")
        base = re.sub(r"\[\d+\]$", "", name)
        group = "misc" if base in MISC else next((g for g in PIN_ORDER if base.startswith(g)), None)
        check(group is not None, f"pin {name} in no interface group")
        if group and pin["x"] is not None:
            order.append((pin["x"], PIN_ORDER.index(group), name))
    order.sort()
    ranks = [rank for _, rank, _ in order]
    check(ranks == sorted(ranks), "pin groups out of order along the south edge")
    clock = signals.get("clk", {}).get("x")
    middle = (core[0] + core[2]) / 2
    check(clock is not None and abs(clock - middle) <= 0.05 * (core[2] - core[0]),
          "clk not in the middle of the south edge")

    # Starting utilization, before scan: synthesized cells plus macros over the core
    utilization = None
    if args.netlist:
        cell_area = 0.0
        text = open(args.netlist).read()
        for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\($", text, re.M):
            if master in sizes:
                width, height = sizes[master]
                cell_area += width * height
        utilization = cell_area / (core_width * core_height)
        target = float(settings["LANE_CORE_UTILIZATION"])
        check(abs(utilization - target) <= 0.012,
              f"starting utilization {utilization:.3f}, target {target}")

    # Scan: every flop a scan flop, on one of the chains, chains of about equal length
    flops = [n for n, c in design["components"].items() if re.match(r"(SDF|DFF)", c["master"])]
    plain = [n for n in flops if not design["components"][n]["master"].startswith("SDFH")]
    check(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    chains = int(settings["LANE_SCAN_CHAINS"])
    check(chains == 4, f"{chains} scan chains configured, expected 4")
    lengths, chain_faults = trace_chains(design, chains)
    faults.extend(chain_faults)
    check(sum(lengths) == len(flops), f"chains hold {sum(lengths)} of {len(flops)} flops")
    check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths}")

    print(f"core {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.3f}")
    if utilization is not None:
        print(f"starting utilization {100 * utilization:.1f}%")
    print(f"{len(macros)} SRAMs, {len(signals)} signal pins, chains {lengths}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print("FLOORPLAN FAIL" if faults else "FLOORPLAN PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
