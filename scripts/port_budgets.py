#!/usr/bin/env python3
"""Port budgets of the top and the lane, read from their SDC files, as one CSV file a level."""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

# Commands whose lines name ports. Any other line that reaches a port is refused.
PORT_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_input_delay",
    "set_output_delay", "set_case_analysis", "set_max_delay", "set_false_path",
    "set_driving_cell", "set_load",
}
PORT_QUERIES = ("get_ports", "all_inputs", "all_outputs")

# Lane ports that run through the top's buffers to the top's port of the same
# name. Every other lane port meets a register of the top.
THROUGH_PORTS = {"scan_in", "scan_out", "scan_en", "test_mode"}


class SdcError(Exception):
    pass


class Word:
    def __init__(self, kind, text):
        self.kind = kind  # literal, command, variable or expand
        self.text = text


def read_words(text, where):
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        expand = text.startswith("{*}", i)
        if expand:
            i += 3
        start = i
        if text[i] in "{[":
            close = "}" if text[i] == "{" else "]"
            depth = 0
            while i < len(text):
                if text[i] == text[start]:
                    depth += 1
                elif text[i] == close:
                    depth -= 1
                    if depth == 0:
                        break
                i += 1
            if i == len(text):
                raise SdcError(f"{where}: unbalanced {text[start]}")
            i += 1
            inner = text[start + 1:i - 1]
            word = Word("literal", inner) if text[start] == "{" else Word("command", inner)
        elif text[i] == '"':
            end = text.find('"', i + 1)
            if end < 0:
                raise SdcError(f"{where}: unbalanced quote")
            word = Word("literal", text[i + 1:end])
            i = end + 1
        else:
            while i < len(text) and not text[i].isspace():
                i += 1
            token = text[start:i]
            word = Word("variable", token[1:]) if token.startswith("$") else Word("literal", token)
        if expand:
            if word.kind != "variable":
                raise SdcError(f"{where}: {{*}} expands only a variable here")
            word.kind = "expand"
        words.append(word)
    return words


def logical_lines(path):
    """Commands with their line numbers and the comment paragraph above them.

    A command runs on while its braces or brackets are open, as in Tcl, so a
    foreach or if block comes as one command.
    """
    lines = Path(path).read_text().splitlines()
    paragraph = []
    in_comment = False
    number = 0
    while number < len(lines):
        first = number + 1
        text = lines[number]
        number += 1
        if text.strip().startswith("#"):
            if not in_comment:
                paragraph = []
            in_comment = True
            paragraph.append(text.strip().lstrip("#").strip())
            continue
        in_comment = False
        while number < len(lines) and (text.endswith("\\") or open_depth(text) > 0):
            text = (text[:-1] if text.endswith("\\") else text) + "\n" + lines[number]
            number += 1
        if text.strip():
            yield first, text.strip(), note_text(paragraph)


def shown(text):
    first = text.splitlines()[0]
    return first if len(first) < 120 else first[:117] + "..."


def open_depth(text):
    plain = re.sub(r"\\.", "", text)
    return plain.count("{") - plain.count("}") + plain.count("[") - plain.count("]")


def note_text(paragraph):
    """A comment paragraph as one line. A short first line without a stop is a label."""
    if len(paragraph) > 1 and len(paragraph[0].split()) <= 4 and not paragraph[0].endswith((".", ":", ",")):
        return paragraph[0] + ". " + " ".join(paragraph[1:])
    return " ".join(paragraph)


class Port:
    def __init__(self, base, direction, low, high):
        self.base = base
        self.direction = direction
        self.bits = [None] if low is None else list(range(min(low, high), max(low, high) + 1))

    def names(self):
        return [self.base if bit is None else f"{self.base}[{bit}]" for bit in self.bits]


def read_ports(netlist, module):
    """Port list of a module of a Verilog netlist, from its input and output declarations."""
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    bounds = (None, None) if high is None else (int(low), int(high))
                    ports.append(Port(name.strip(), direction, *bounds))
            elif re.match(r"\s*(wire|assign|endmodule)\b|\s*\w+\s+\\?\S+\s*\(", line):
                break
    if not ports:
        raise SdcError(f"{netlist}: no port list for module {module}")
    return ports


class Mode:
    """One SDC file read against the netlist's ports."""

    def __init__(self, path, ports):
        self.path = path
        self.name = Path(path).stem.split(".")[-1]
        self.ports = ports
        self.directions = {name: port.direction for port in ports for name in port.names()}
        self.clocks = {}
        self.references = {}
        self.port_sets = {}
        self.delays = {}
        self.constants = {}
        self.max_delays = {}
        self.no_hold = set()
        self.drivers = {}
        self.loads = {}
        for line, text, note in logical_lines(path):
            where = f"{path}:{line}"
            try:
                self.command(read_words(text, where), text, where, note)
            except (ValueError, IndexError, KeyError) as error:
                raise SdcError(f"{where}: cannot parse: {shown(text)} ({error})")

    # Port queries
    def match(self, patterns, where):
        found = []
        for pattern in patterns.split():
            hits = [name for port in self.ports for name in port.names()
                    if fnmatch.fnmatchcase(port.base, pattern) or name == pattern]
            if not hits:
                raise SdcError(f"{where}: {pattern} matches no port of the netlist")
            found += hits
        return found

    def query(self, word, where):
        if word.kind == "variable":
            if word.text not in self.port_sets:
                raise SdcError(f"{where}: ${word.text} is not a set of ports")
            return self.port_sets[word.text]
        if word.kind != "command":
            raise SdcError(f"{where}: expected a port query, found {word.text}")
        inner = read_words(word.text, where)
        name, args = inner[0].text, [w.text for w in inner[1:]]
        if name == "get_ports" and len(args) == 1:
            return self.match(args[0], where)
        if name == "all_inputs" and args in ([], ["-no_clocks"]):
            clock_ports = {clock["port"] for clock in self.clocks.values()} if args else set()
            return [n for n, d in self.directions.items() if d == "input" and n not in clock_ports]
        if name == "all_outputs" and not args:
            return [n for n, d in self.directions.items() if d == "output"]
        raise SdcError(f"{where}: cannot parse the port query [{word.text}]")

    def clock_names(self, word, where):
        inner = read_words(word.text, where) if word.kind == "command" else []
        if inner and inner[0].text == "all_clocks" and len(inner) == 1:
            return list(self.clocks)
        if inner and inner[0].text == "get_clocks" and len(inner) == 2:
            names = inner[1].text.split()
            if all(name in self.clocks for name in names):
                return names
        raise SdcError(f"{where}: cannot parse the clock query {word.text}")

    # Commands
    def command(self, words, text, where, note):
        name = words[0].text
        reaches_ports = any(query in text for query in PORT_QUERIES) or any(
            w.kind == "variable" and w.text in self.port_sets for w in words)
        if name == "set" and len(words) == 3 and words[2].kind == "command":
            inner = read_words(words[2].text, where)
            if inner[0].text == "at_mean_arrival" and len(inner) == 2:
                self.references[words[1].text] = inner[1].text
                return
            if inner[0].text in PORT_QUERIES:
                self.port_sets[words[1].text] = self.query(words[2], where)
                return
        if name not in PORT_COMMANDS:
            hidden = [c for c in PORT_COMMANDS if re.search(rf"\b{c}\b", text)]
            if reaches_ports or hidden:
                raise SdcError(f"{where}: cannot parse: {shown(text)}")
            return
        options, rest = self.options(words[1:], where)
        getattr(self, name)(options, rest, where, note, text)

    def options(self, words, where):
        options = {}
        rest = []
        i = 0
        while i < len(words):
            word = words[i]
            if word.kind == "expand":
                if word.text not in self.references:
                    raise SdcError(f"{where}: ${word.text} is not a clock reference")
                options["-clock"] = self.references[word.text]
                options["-reference"] = "mean arrival at the port registers"
            elif word.kind == "literal" and re.match(r"-[a-z_]+$", word.text):
                if word.text in ("-max", "-min", "-setup", "-hold", "-ignore_clock_latency"):
                    if i + 1 < len(words) and re.match(r"-?[\d.]+$", words[i + 1].text):
                        options[word.text] = float(words[i + 1].text)
                        i += 1
                    else:
                        options[word.text] = True
                else:
                    if i + 1 == len(words):
                        raise SdcError(f"{where}: {word.text} takes a value")
                    options[word.text] = words[i + 1]
                    i += 1
            else:
                rest.append(word)
            i += 1
        return options, rest

    def known(self, options, allowed, where, text):
        extra = set(options) - set(allowed)
        if extra:
            raise SdcError(f"{where}: cannot parse {' '.join(sorted(extra))} in: {shown(text)}")

    def create_clock(self, options, rest, where, note, text):
        self.known(options, ["-name", "-period"], where, text)
        ports = self.query(rest[0], where)
        if len(rest) != 1 or len(ports) != 1:
            raise SdcError(f"{where}: cannot parse: {shown(text)}")
        self.clocks[options["-name"].text] = {"period": float(options["-period"].text), "port": ports[0],
                                              "setup": 0.0, "line": where}

    def create_generated_clock(self, options, rest, where, note, text):
        self.known(options, ["-name", "-source", "-edges", "-divide_by"], where, text)
        source = self.query(options["-source"], where)
        masters = [c for c in self.clocks.values() if c["port"] in source]
        if len(masters) != 1 or len(rest) != 1:
            raise SdcError(f"{where}: cannot parse: {shown(text)}")
        if "-edges" in options:
            edges = [int(edge) for edge in options["-edges"].text.split()]
            ratio = (edges[2] - edges[0]) / 2
        else:
            ratio = float(options["-divide_by"].text)
        self.clocks[options["-name"].text] = {"period": masters[0]["period"] * ratio, "port": None,
                                              "setup": 0.0, "line": where}

    def set_clock_uncertainty(self, options, rest, where, note, text):
        self.known(options, ["-setup", "-hold"], where, text)
        for clock in self.clock_names(rest[0], where):
            if "-setup" in options:
                self.clocks[clock]["setup"] = options["-setup"]

    def set_input_delay(self, options, rest, where, note, text, kind="input"):
        self.known(options, ["-clock", "-reference", "-max", "-min"], where, text)
        values = [w for w in rest if w.kind == "literal" and re.match(r"-?[\d.]+$", w.text)]
        targets = [w for w in rest if w not in values]
        if "-clock" not in options or len(targets) != 1 or len(values) > 1:
            raise SdcError(f"{where}: cannot parse: {shown(text)}")
        clock = options["-clock"]
        clock = clock.text if isinstance(clock, Word) else clock
        if clock not in self.clocks:
            raise SdcError(f"{where}: no clock {clock}")
        bounds = [b for b in ("max", "min") if f"-{b}" in options] or ["max", "min"]
        for port in self.query(targets[0], where):
            if self.directions[port] != kind:
                raise SdcError(f"{where}: {port} is not an {kind}")
            entry = self.delays.setdefault(port, {"kind": kind})
            for bound in bounds:
                value = options.get(f"-{bound}")
                if not isinstance(value, float):
                    if not values:
                        raise SdcError(f"{where}: cannot parse: {shown(text)}")
                    value = float(values[0].text)
                entry[bound] = (value, clock)
                if bound == "max":
                    entry.update(line=where, note=note, reference=options.get("-reference", "clock source"))

    def set_output_delay(self, options, rest, where, note, text):
        self.set_input_delay(options, rest, where, note, text, kind="output")

    def set_case_analysis(self, options, rest, where, note, text):
        self.known(options, [], where, text)
        if len(rest) != 2 or rest[0].text not in ("0", "1"):
            raise SdcError(f"{where}: cannot parse: {shown(text)}")
        for port in self.query(rest[1], where):
            self.constants[port] = rest[0].text

    def set_max_delay(self, options, rest, where, note, text):
        self.known(options, ["-from", "-ignore_clock_latency"], where, text)
        if len(rest) != 1 or "-from" not in options:
            raise SdcError(f"{where}: cannot parse: {shown(text)}")
        reference = "clock latency ignored" if "-ignore_clock_latency" in options else "clock source"
        for port in self.query(options["-from"], where):
            self.max_delays[port] = (float(rest[0].text), reference, where, note)

    def set_false_path(self, options, rest, where, note, text):
        self.known(options, ["-hold", "-from"], where, text)
        if rest or "-hold" not in options or "-from" not in options:
            raise SdcError(f"{where}: cannot parse: {shown(text)}")
        self.no_hold.update(self.query(options["-from"], where))

    def set_driving_cell(self, options, rest, where, note, text):
        self.known(options, ["-lib_cell", "-pin"], where, text)
        for port in self.query(rest[0], where):
            self.drivers[port] = options["-lib_cell"].text

    def set_load(self, options, rest, where, note, text):
        self.known(options, [], where, text)
        if len(rest) != 2:
            raise SdcError(f"{where}: cannot parse: {shown(text)}")
        for port in self.query(rest[1], where):
            self.loads[port] = float(rest[0].text)

    # Budget of one port bit
    def budget(self, name):
        direction = self.directions[name]
        row = {"mode": self.name, "direction": direction, "driver": self.drivers.get(name, ""),
               "load_ff": number(self.loads.get(name)), "case": self.constants.get(name, "")}
        clock_of_port = [clock for clock, c in self.clocks.items() if c["port"] == name]
        if clock_of_port:
            clock = self.clocks[clock_of_port[0]]
            row.update(clock=clock_of_port[0], period_ps=number(clock["period"]), delay="clock",
                       sdc=clock["line"], reason=f"defines {clock_of_port[0]}")
            return row
        if name in self.delays and "max" in self.delays[name]:
            entry = self.delays[name]
            outside, clock = entry["max"]
            period = self.clocks[clock]["period"]
            row.update(clock=clock, period_ps=number(period), delay=entry["kind"],
                       reference=entry["reference"], outside_max_ps=number(outside),
                       outside_min_ps=number(entry.get("min", (None,))[0]),
                       inside_ps=number(period - outside - self.clocks[clock]["setup"]),
                       sdc=entry["line"], note=entry["note"])
            return row
        if name in self.max_delays:
            limit, reference, where, note = self.max_delays[name]
            row.update(delay="max delay", inside_ps=number(limit), reference=reference, sdc=where, note=note,
                       reason="asynchronous" + (", no hold check" if name in self.no_hold else ""))
            return row
        if name in self.constants:
            row.update(delay="constant", reason=f"held at {self.constants[name]} in this mode")
            return row
        return None


def number(value):
    if value is None or value == "":
        return ""
    return f"{value:.1f}".rstrip("0").rstrip(".")


def bit_range(bits):
    if bits == [None]:
        return ""
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def level_rows(modes, ports, derive=None):
    rows = []
    missing = []
    for mode in modes:
        for port in sorted(ports, key=lambda p: p.base):
            groups = {}
            unbudgeted = []
            for bit, name in zip(port.bits, port.names()):
                row = mode.budget(name)
                if row is None:
                    unbudgeted.append(bit)
                    continue
                if derive:
                    row["derivation"] = derive(mode, port, row)
                key = tuple(sorted(row.items()))
                groups.setdefault(key, (row, []))[1].append(bit)
            for row, bits in groups.values():
                span = bit_range(bits)
                row["port"] = f"{port.base}[{span}]" if span else port.base
                row["bits"] = len(bits)
                rows.append(row)
            if unbudgeted:
                span = bit_range(unbudgeted)
                missing.append(f"{mode.path}: {port.base}[{span}]" if span else f"{mode.path}: {port.base}")
    return rows, missing


def lane_derivation(top_modes):
    """How each lane budget splits its stage with the top."""
    def derive(mode, port, row):
        if row["delay"] not in ("input", "output"):
            return ""
        clock = mode.clocks[row["clock"]]
        period = clock["period"]
        stage = period - clock["setup"]
        outside = float(row["outside_max_ps"])
        inside = float(row["inside_ps"])
        if port.base not in THROUGH_PORTS:
            return (f"stage with a top register: {number(period)} - {number(clock['setup'])} = "
                    f"{number(stage)} ps, top side {number(outside)}, lane side {number(inside)}")
        top = top_modes.get(mode.name)
        if top is None:
            raise SdcError(f"no top constraints for mode {mode.name}")
        top_rows = [top.budget(name) for name in top.directions if name.split("[")[0] == port.base]
        if not top_rows or None in top_rows:
            raise SdcError(f"{top.path}: {port.base} has no budget for the lane's derivation")
        if row["case"] and all(r["case"] == row["case"] for r in top_rows):
            return f"held at {row['case']} at both levels, not timed in this mode"
        top_outside = max(float(r["outside_max_ps"]) for r in top_rows)
        wire = outside - top_outside
        side = "from" if row["delay"] == "input" else "to"
        text = (f"{side} the top's {port.base} port: chip {number(top_outside)}, top's wire "
                f"{number(wire)}, lane {number(period - outside)} of the {number(period)} ps period "
                f"({number(inside)} after uncertainty)")
        if wire <= 0:
            text += "; the two budgets leave the top's wire no time"
        return text
    return derive


COLUMNS = ["mode", "port", "bits", "direction", "delay", "clock", "period_ps", "reference",
           "outside_max_ps", "outside_min_ps", "inside_ps", "case", "driver", "load_ff",
           "derivation", "reason", "sdc", "note"]


def write_level(path, design, sdc_paths, netlist, rows, derived_from):
    columns = [c for c in COLUMNS if derived_from or c != "derivation"]
    with open(path, "w", newline="") as out:
        out.write(f"# CSV: port budgets of {design}, written by scripts/port_budgets.py from "
                  f"{', '.join(map(str, sdc_paths))} and the port list of {netlist}")
        if derived_from:
            out.write(f", derived against {', '.join(map(str, derived_from))}")
        out.write("\n")
        out.write("# Times in ps. outside_max_ps is the SDC's input or output delay against the "
                  "reference; inside_ps is what the period leaves the block after it and the setup "
                  "uncertainty, or the bound of a max delay.\n")
        writer = csv.DictWriter(out, columns, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({c: row.get(c, "") for c in columns})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-sdc", nargs="+", required=True, help="the top's SDC of each mode")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-sdc", nargs="+", required=True, help="the lane's SDC of each mode")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for <design>.budgets.csv")
    parser.add_argument("--top-design", help="the top's design name, where its SDC files are named apart "
                        "(a speed grade's functional SDC beside the base's scan-shift one)")
    parser.add_argument("--lane-design", help="the lane's design name, likewise")
    args = parser.parse_args()

    def design_of(paths, given):
        names = {Path(p).name.split(".")[0] for p in paths}
        if given:
            strays = sorted(name for name in names if not name.startswith(given))
            if strays:
                raise SdcError(f"SDC files not of {given}: {' '.join(strays)}")
            return given
        if len(names) != 1:
            raise SdcError(f"SDC files of more than one design: {' '.join(paths)}")
        return names.pop()

    try:
        top_design = design_of(args.top_sdc, args.top_design)
        lane_design = design_of(args.lane_sdc, args.lane_design)
        top_ports = read_ports(args.top_netlist, top_design)
        lane_ports = read_ports(args.lane_netlist, lane_design)
        top_modes = {mode.name: mode for mode in (Mode(p, top_ports) for p in args.top_sdc)}
        lane_modes = [Mode(p, lane_ports) for p in args.lane_sdc]
        top_rows, top_missing = level_rows(top_modes.values(), top_ports)
        lane_rows, lane_missing = level_rows(lane_modes, lane_ports, lane_derivation(top_modes))
    except SdcError as error:
        print(f"port_budgets: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"port_budgets: {error}", file=sys.stderr)
        return 1

    missing = top_missing + lane_missing
    if missing:
        print("port_budgets: ports with no budget and no reason in their SDC:", file=sys.stderr)
        for name in missing:
            print(f"  {name}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for design, sdc, netlist, rows, derived_from in (
            (top_design, args.top_sdc, args.top_netlist, top_rows, []),
            (lane_design, args.lane_sdc, args.lane_netlist, lane_rows, args.top_sdc)):
        path = out / f"{design}.budgets.csv"
        write_level(path, design, sdc, netlist, rows, derived_from)
        print(f"port_budgets: {path}: {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
