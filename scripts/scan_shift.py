#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and shift a pattern through each in simulation.

Chains are traced from scan_in[k] through buffers, inverters and the SI to QN
path of every scan flop until scan_out[k]. The trace gives each chain's length
and its inversion parity, which the testbench under tests/scan/ then checks by
shifting a pseudo-random pattern of length + margin bits through every chain.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.X | re.S)

KEYWORDS_SKIPPED = {"wire", "reg", "logic", "supply0", "supply1", "tri"}


def tokens(text):
    out = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unparsed text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        out.append(value)
    if position != len(text):
        raise ValueError(f"unparsed text near: {text[position:position + 60]!r}")
    return out


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in order
        self.directions = {}       # port -> input/output/inout
        self.ranges = {}           # net or port -> (msb, lsb)
        self.instances = []        # (cell, name, {pin: [bits]} or [bits] by order)
        self.assigns = []          # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    """Structural Verilog: modules, port and net declarations, instances, net assigns."""

    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.items[self.index]
        if expected is not None and item != expected:
            raise ValueError(f"expected {expected!r}, found {item!r} at token {self.index}")
        self.index += 1
        return item

    def range(self):
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        else:
            lsb = msb
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """A net, bit, part select, constant or concatenation, as a list of bits MSB first."""
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        self.take()
        if "'" in item:
            width_text, value = item.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            width = int(width_text) if width_text else 32
            if re.search(r"[xXzZ]", digits):
                return [f"1'b{digits[-1].lower()}"] * width
            number = int(digits, base)
            return [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)]
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{item}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(item)

    def declaration(self, module, direction):
        bounds = None
        while self.peek() in KEYWORDS_SKIPPED or self.peek() == "signed":
            self.take()
        if self.peek() == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if direction:
                module.directions[name] = direction
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise ValueError(f"parameterized instance of {cell} is not supported")
        name = self.take()
        self.take("(")
        connections = {}
        ordered = []
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                ordered.append(self.expression(module))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, ordered if ordered else connections))

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise ValueError(f"module {module.name} has parameters")
        self.take("(")
        while self.peek() != ")":
            item = self.take()
            if item in ("input", "output", "inout"):
                raise ValueError(f"module {module.name}: ANSI ports are not supported")
            if item != ",":
                module.ports.append(item)
        self.take(")")
        self.take(";")
        while True:
            item = self.peek()
            if item == "endmodule":
                self.take()
                return module
            if item in ("input", "output", "inout"):
                self.take()
                self.declaration(module, item)
            elif item in KEYWORDS_SKIPPED:
                self.take()
                self.declaration(module, None)
            elif item == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            else:
                self.instance(module, self.take())

    def modules(self):
        found = {}
        while self.peek() is not None:
            module = self.module()
            found[module.name] = module
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokens(handle.read())).modules())
    return modules


CELL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)


def read_cell_pins(paths):
    """Pin directions of each cell model, from its port declarations."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in CELL_MODULE.finditer(text):
            pins = {}
            for direction, names in re.findall(r"\b(input|output)\b([^;]*);", match.group(3)):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins[name] = direction
            cells[match.group(1)] = pins
    return cells


class Design:
    """The netlist flattened into numbered nets, with every cell pin on them."""

    def __init__(self, modules, top, cells):
        self.modules = modules
        self.cells = cells
        self.parent = []
        self.loads = {}
        self.instances = []        # (path, cell, {pin: net})
        self.blackboxes = {}
        self.constants = {}
        self.top = modules[top]
        scope = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                scope[bit] = self.new_net()
        self.top_scope = scope
        self.elaborate(self.top, "", scope)

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a

    def net(self, scope, bit):
        if bit.startswith("1'b"):
            if bit not in self.constants:
                self.constants[bit] = self.new_net()
            return self.constants[bit]
        if bit not in scope:
            scope[bit] = self.new_net()
        return scope[bit]

    def elaborate(self, module, path, scope):
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(self.net(scope, a), self.net(scope, b))
        for cell, name, connections in module.instances:
            full = path + name
            if cell in self.modules:
                child = self.modules[cell]
                if isinstance(connections, list):
                    connections = dict(zip(child.ports, connections))
                child_scope = {}
                for port, bits in connections.items():
                    port_bits = child.bits(port)
                    if len(port_bits) != len(bits):
                        raise ValueError(f"{full}.{port}: {len(bits)} bits on a {len(port_bits)}-bit port")
                    for port_bit, bit in zip(port_bits, bits):
                        child_scope[port_bit] = self.net(scope, bit)
                self.elaborate(child, full + "/", child_scope)
                continue
            if isinstance(connections, list):
                raise ValueError(f"{full}: cell {cell} connected by order")
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1 and pin in self.cells.get(cell, {}):
                    pins[pin] = self.net(scope, bits[0])
                else:
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{offset}]"] = self.net(scope, bit)
            if cell not in self.cells:
                self.blackboxes.setdefault(cell, []).append(full)
            self.instances.append((full, cell, pins))

    def index_loads(self):
        for number, (path, cell, pins) in enumerate(self.instances):
            directions = self.cells.get(cell, {})
            for pin, net in pins.items():
                if directions.get(pin.split("[")[0], "input") == "input":
                    self.loads.setdefault(self.find(net), []).append((number, pin))


def cell_role(cell, pins):
    """buffer, inverter, scan flop (inverting or not) or None, from the cell's pins and name."""
    names = set(pins)
    if "SI" in names and "SE" in names:
        if "QN" in names:
            return "flop_inverting"
        if "Q" in names:
            return "flop"
    if names == {"A", "Y"}:
        if re.match(r"(BUF|HB)", cell):
            return "buffer"
        if cell.startswith("INV"):
            return "inverter"
    return None


def trace_chains(design, chains):
    """Follow each chain from scan_in[k]; return per chain its flops, inversions and end."""
    design.index_loads()
    scan_out = {}
    for bit, net in design.top_scope.items():
        match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
        if match:
            scan_out[design.find(net)] = int(match.group(1))
    results = {}
    on_chain = {}
    for chain in chains:
        net = design.find(design.top_scope[f"scan_in[{chain}]"])
        flops = []
        inversions = 0
        error = None
        while True:
            # Scan items reachable through buffers and inverters: flop SI pins and scan_out
            found = []
            pending = [(net, 0)]
            seen = set()
            while pending:
                current, parity = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in scan_out:
                    found.append(("port", scan_out[current], parity))
                for number, pin in design.loads.get(current, []):
                    path, cell, pins = design.instances[number]
                    role = cell_role(cell, design.cells.get(cell, {}))
                    if role in ("buffer", "inverter") and pin == "A":
                        pending.append((design.find(pins["Y"]), parity ^ (role == "inverter")))
                    elif role and role.startswith("flop") and pin == "SI":
                        found.append(("flop", number, parity))
                    elif cell in design.blackboxes and re.match(r"scan_in\[", pin):
                        found.append(("blackbox", f"{path}.{pin}", parity))
            if len(found) != 1:
                where = design.instances[flops[-1]][0] if flops else f"scan_in[{chain}]"
                names = ", ".join(describe(design, item) for item in found) or "nothing"
                error = f"after {len(flops)} flops ({where}) the chain reaches {names}"
                break
            kind, target, parity = found[0]
            inversions += parity
            if kind == "port":
                if target != chain:
                    error = f"ends at scan_out[{target}]"
                break
            if kind == "blackbox":
                error = f"enters black box {target}"
                break
            if target in on_chain:
                error = f"reaches {design.instances[target][0]} again (chain {on_chain[target]})"
                break
            on_chain[target] = chain
            flops.append(target)
            path, cell, pins = design.instances[target]
            role = cell_role(cell, design.cells[cell])
            if role == "flop_inverting":
                inversions += 1
                net = design.find(pins["QN"])
            else:
                net = design.find(pins["Q"])
        results[chain] = {"flops": flops, "parity": inversions % 2, "error": error}
    scan_flops = [number for number, (path, cell, pins) in enumerate(design.instances)
                  if (cell_role(cell, design.cells.get(cell, {})) or "").startswith("flop")]
    missing = [design.instances[number][0] for number in scan_flops if number not in on_chain]
    plain = {}
    for path, cell, pins in design.instances:
        if re.match(r"(DFF|DHL|DLL)", cell):
            plain[cell] = plain.get(cell, 0) + 1
    return results, len(scan_flops), missing, plain


def describe(design, item):
    kind, target, parity = item
    if kind == "port":
        return f"scan_out[{target}]"
    if kind == "flop":
        return f"{design.instances[target][0]}.SI"
    return target


def parse_chains(text, available):
    if not text:
        return sorted(available)
    chains = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        chains += range(int(low), int(high or low) + 1)
    return chains


def write_vt_models(cell_dir, work):
    """The kit ships RVT models only; LVT and SLVT cells are the same logic under other names."""
    sources = sorted(os.path.join(cell_dir, name) for name in os.listdir(cell_dir)
                     if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not sources:
        raise FileNotFoundError(f"no ASAP7 cell models in {cell_dir}")
    outputs = list(sources)
    for vt in ("L", "SL"):
        path = os.path.join(work, f"cells_{vt}.v")
        with open(path, "w") as out:
            for source in sources:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", open(source).read()))
        outputs.append(path)
    empty = os.path.join(cell_dir, "empty.v")
    if os.path.exists(empty):
        outputs.append(empty)
    return outputs


def write_stubs(design, modules, work):
    """Black boxes (a partition left out) become empty modules with input ports."""
    path = os.path.join(work, "blackboxes.v")
    with open(path, "w") as out:
        for cell, paths in sorted(design.blackboxes.items()):
            widths = {}
            for instance_path, instance_cell, pins in design.instances:
                if instance_cell != cell:
                    continue
                for pin in pins:
                    base, _, bit = pin.partition("[")
                    widths[base] = max(widths.get(base, 0), int(bit[:-1]) + 1 if bit else 1)
            ports = ", ".join(sorted(widths))
            out.write(f"module {cell} ({ports});\n")
            for name, width in sorted(widths.items()):
                out.write(f"  input [{width - 1}:0] {name};\n")
            out.write("endmodule\n")
    return path


def write_dut(top, chains, results, margin, seed, work):
    """The testbench's include: the design under test, every input idle, and the chain table."""
    inputs = [(port, top.ranges.get(port)) for port in top.ports if top.directions.get(port) == "input"]
    outputs = [(port, top.ranges.get(port)) for port in top.ports if top.directions.get(port) == "output"]
    held = {"clk": "clk", "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in",
            "rst_n": "1'b1", "s_axil_aresetn": "1'b1"}
    lengths = [len(results[c]["flops"]) for c in chains]
    width = max(c for c in chains) + 1
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int PORT_WIDTH = {top.ranges.get('scan_in', (0, 0))[0] + 1};",
        f"localparam int MARGIN = {margin};",
        f"localparam int SEED = {seed};",
        "localparam int CHAIN_INDEX [CHAINS] = '{" + ", ".join(map(str, chains)) + "};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit CHAIN_PARITY [CHAINS] = '{" + ", ".join(str(results[c]["parity"]) for c in chains) + "};",
        "",
        "logic [PORT_WIDTH-1:0] scan_in = '0;",
        "wire  [PORT_WIDTH-1:0] scan_out;",
        "",
    ]
    for port, bounds in outputs:
        if port != "scan_out":
            size = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
            lines.append(f"wire {size}dut_{port};")
    lines.append(f"{top.name} dut (")
    connections = []
    for port, bounds in inputs:
        if port in held:
            value = held[port]
        else:
            size = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
            value = f"{size}'b0"
        connections.append(f"  .{port}({value})")
    for port, bounds in outputs:
        connections.append(f"  .{port}({'scan_out' if port == 'scan_out' else 'dut_' + port})")
    lines.append(",\n".join(connections))
    lines.append(");")
    if width > top.ranges.get("scan_in", (0, 0))[0] + 1:
        raise ValueError("chain index beyond scan_in")
    path = os.path.join(work, "scan_dut.svh")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--chains", help="chains to check, such as 0-3 (default every scan_in bit)")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes -f FILES and --top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    cell_files = write_vt_models(args.cells, args.work)
    cells = read_cell_pins(cell_files)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in the netlists")
    for model in args.model:
        for name, pins in read_ansi_ports(model).items():
            cells[name] = pins
    design = Design(modules, args.top, cells)
    ports = [b for b in design.top_scope if b.startswith("scan_in[")]
    chains = parse_chains(args.chains, [int(b[8:-1]) for b in ports])
    results, total_flops, missing, plain = trace_chains(design, chains)
    traced = time.time() - started

    lines = [f"scan shift check of {args.top}: {', '.join(args.netlist)}", ""]
    lines.append(f"{'chain':>5} {'flops':>6} {'parity':>6}  trace")
    failed = False
    for chain in chains:
        result = results[chain]
        state = result["error"] or "scan_in to scan_out"
        failed |= result["error"] is not None
        lines.append(f"{chain:>5} {len(result['flops']):>6} {result['parity']:>6}  {state}")
    lines.append("")
    lines.append(f"scan flops in the design: {total_flops}, on the chains: {total_flops - len(missing)}")
    if missing:
        failed = True
        lines.append(f"scan flops on no chain: {len(missing)}, first {missing[0]}")
    if plain:
        lines.append("registers outside scan: " + ", ".join(f"{cell} x{n}" for cell, n in sorted(plain.items())))
    if design.blackboxes:
        names = ", ".join(f"{cell} x{len(paths)}" for cell, paths in sorted(design.blackboxes.items()))
        lines.append(f"black boxes, their chains unchecked: {names}")
    lines.append(f"trace time: {traced:.1f} s")

    # Simulation, run for every chain even where the trace failed
    files = cell_files + args.model + args.netlist
    if design.blackboxes:
        files.append(write_stubs(design, modules, args.work))
    include = write_dut(modules[args.top], chains, results, args.margin, args.seed, args.work)
    files.append(os.path.abspath(args.testbench))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        out.write(f"+incdir+{os.path.abspath(args.work)}\n")
        out.write("\n".join(os.path.abspath(f) for f in files) + "\n")
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "scan_shift_tb"]
    log_path = os.path.join(args.work, "sim.log")
    sim_started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    sim_time = time.time() - sim_started
    log_text = open(log_path).read()
    shifted = dict(re.findall(r"^chain (\d+): (.*)$", log_text, re.M))
    lines.append("")
    lines.append(f"simulation: exit {status}, {sim_time:.1f} s, log {log_path}")
    for chain in chains:
        state = shifted.get(str(chain), "no result")
        lines.append(f"  chain {chain}: {state}")
        if not state.startswith("shifted"):
            failed = True
    if status != 0 or not re.search(r"^SCAN SHIFT PASS$", log_text, re.M):
        failed = True
    lines.append("")
    lines.append("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(report)
    sys.stdout.write(report)
    sys.exit(1 if failed else 0)


def read_ansi_ports(path):
    """Pin directions of a behavioural macro model with an ANSI port list."""
    text = open(path).read()
    pins = {}
    found = {}
    for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
        pins = {}
        direction = None
        for part in match.group(2).split(","):
            words = re.sub(r"//[^\n]*|\[[^\]]*\]", " ", part).split()
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
            if words and direction:
                pins[words[-1]] = direction
        found[match.group(1)] = pins
    return found


if __name__ == "__main__":
    main()
