"""Flat structural Verilog and cell LEF readers shared by the layout analysis scripts."""

import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{},;.:=]|\S",
                   re.S)
WORD = re.compile(r"[A-Za-z_\\]")
CONSTANT = re.compile(r"\d+'")
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'}
LIBRARIES = ('asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef')
PHYSICAL = ('FILLER', 'TAPCELL', 'DECAP')
REGISTERS = ('DFF', 'SDF', 'ASYNC_DFF', 'DHL', 'DLL')


class Error(Exception):
    pass


def default_lefs():
    folder = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
    return [os.path.join(folder, name) for name in LIBRARIES]


def base(cell):
    return cell.split('_ASAP7_')[0]


def is_physical(cell):
    return base(cell).startswith(PHYSICAL)


def is_register(cell):
    return base(cell).startswith(REGISTERS)


def is_clock_gate(cell):
    return base(cell).startswith('ICG')


def is_scan_flop(cell):
    return base(cell).startswith(('SDFH', 'SDFL'))


class Cell:
    __slots__ = ('name', 'kind', 'area', 'pins')

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.area = None
        self.pins = {}


def is_standard(library, cell):
    return cell in library and library[cell].kind == 'CORE'


def read_lef(paths):
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Error(f'{path}: {error.strerror}')
        cell = pin = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                cell = cells.setdefault(words[1], Cell(words[1]))
            elif cell is None:
                continue
            elif words[0] == 'CLASS' and pin is None and len(words) > 1:
                cell.kind = words[1].rstrip(';')
            elif words[0] == 'SIZE':
                if len(words) < 4 or words[2] != 'BY':
                    raise Error(f'{path}:{number}: cannot read SIZE of {cell.name}')
                cell.area = float(words[1]) * float(words[3])
            elif words[0] == 'PIN':
                pin = words[1]
                cell.pins[pin] = None
            elif words[0] == 'DIRECTION' and pin:
                cell.pins[pin] = words[1]
            elif words[0] == 'USE' and pin and words[1] in ('POWER', 'GROUND'):
                del cell.pins[pin]
                pin = None
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    if cell.area is None:
                        raise Error(f'{path}: {cell.name} has no SIZE')
                    cell = None
    if not cells:
        raise Error(f'{", ".join(paths)}: no MACRO found')
    return cells


class Instance:
    __slots__ = ('name', 'cell', 'pins')

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.drivers = {}
        self.loads = {}
        self.merged = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]

    def net(self, name):
        while name in self.merged:
            name = self.merged[name]
        return name

    def bind(self, library):
        """Find the driver and the loads of every net; pins of cells outside the library count as loads."""
        merged = self.merged
        root = self.net
        for left, right in self.aliases:
            if root(left) != root(right):
                merged[root(left)] = root(right)
        for instance in self.instances.values():
            cell = library.get(instance.cell)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                net = root(net)
                instance.pins[pin] = net
                direction = cell.pins.get(pin, cell.pins.get(pin.split('[')[0])) if cell else None
                if cell and pin not in cell.pins and pin.split('[')[0] not in cell.pins:
                    raise Error(f'{self.path}: {instance.name} ({instance.cell}) has no pin {pin} in the LEF')
                if direction == 'OUTPUT':
                    if net in self.drivers:
                        raise Error(f'{self.path}: net {net} has two drivers, {self.drivers[net]} and {instance.name}/{pin}')
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, direction in self.ports.items():
            net = root(port)
            if direction == 'input':
                self.drivers.setdefault(net, (None, port))
            else:
                self.loads.setdefault(net, []).append((None, port))

        # Without its LEF a macro pin's direction is unknown, so a net that nothing else drives
        # is taken to be driven by its one macro pin.
        for net, loads in self.loads.items():
            if net in self.drivers:
                continue
            unknown = [(instance, pin) for instance, pin in loads if instance is not None and instance.cell not in library]
            if len(unknown) == 1:
                self.drivers[net] = unknown[0]
                loads.remove(unknown[0])

    def outputs(self, instance, library):
        cell = library[instance.cell]
        return [net for pin, net in instance.pins.items() if net is not None and cell.pins.get(pin) == 'OUTPUT']


def line_of(text, count):
    """Line number of the count-th token, for messages only."""
    for index, match in enumerate(TOKEN.finditer(text)):
        if index == count:
            return text.count('\n', 0, match.start()) + 1
    return text.count('\n') + 1


def read_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Error(f'{path}: {error.strerror}')
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(('//', '/*'))]
    netlist = Netlist(path)
    position = 0

    def fail(message):
        # Comments were dropped from the list, so the line can be a little off in a commented file.
        raise Error(f'{path}:{line_of(text, position)}: {message}')

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail('unexpected end of file')
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f'expected {expected!r}, found {token!r}')
        position += 1
        return token

    def name():
        token = take()
        if not WORD.match(token):
            fail(f'expected a name, found {token!r}')
        return token[1:] if token.startswith('\\') else token

    def number():
        token = take()
        if not token.isdigit():
            fail(f'expected a number, found {token!r}')
        return int(token)

    def expression():
        token = tokens[position] if position < len(tokens) else None
        if token == '{':
            take('{')
            bits = []
            while True:
                bits += expression()
                separator = take()
                if separator == '}':
                    return bits
                if separator != ',':
                    fail(f'expected , or }} in a concatenation, found {separator!r}')
        if token is not None and CONSTANT.match(token):
            take()
            width = int(token.split("'")[0])
            return [None] * width
        net = name()
        if position < len(tokens) and tokens[position] == '[':
            take('[')
            high = number()
            if tokens[position] == ':':
                take(':')
                low = number()
                take(']')
                step = -1 if high >= low else 1
                return [f'{net}[{index}]' for index in range(high, low + step, step)]
            take(']')
            return [f'{net}[{high}]']
        return netlist.bits(net)

    take('module')
    netlist.name = name()
    if tokens[position] == '(':
        take('(')
        while tokens[position] != ')':
            name()
            if tokens[position] == ',':
                take(',')
        take(')')
    take(';')

    while True:
        keyword = take()
        if keyword == 'endmodule':
            break
        if keyword in DECLARATIONS:
            span = None
            if tokens[position] == '[':
                take('[')
                high = number()
                take(':')
                low = number()
                take(']')
                span = (high, low)
            while True:
                declared = name()
                if span:
                    netlist.ranges[declared] = span
                if keyword in ('input', 'output', 'inout'):
                    for bit in netlist.bits(declared):
                        netlist.ports[bit] = keyword
                separator = take()
                if separator == ';':
                    break
                if separator != ',':
                    fail(f'expected , or ; in a declaration, found {separator!r}')
        elif keyword == 'assign':
            left = expression()
            take('=')
            right = expression()
            take(';')
            if len(left) != len(right):
                fail('assign with sides of different width')
            netlist.aliases += [(a, b) for a, b in zip(left, right) if a is not None and b is not None]
        elif WORD.match(keyword):
            cell = keyword[1:] if keyword.startswith('\\') else keyword
            instance = Instance(name(), cell)
            if instance.name in netlist.instances:
                fail(f'instance {instance.name} appears twice')
            take('(')
            while tokens[position] != ')':
                take('.')
                pin = name()
                take('(')
                bits = [None] if tokens[position] == ')' else expression()
                take(')')
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        instance.pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                if tokens[position] == ',':
                    take(',')
                elif tokens[position] != ')':
                    fail(f'expected , or ) after pin {pin} of {instance.name}, found {tokens[position]!r}')
            take(')')
            take(';')
            netlist.instances[instance.name] = instance
        else:
            position -= 1
            fail(f'cannot parse a statement starting with {keyword!r}')
    if position != len(tokens):
        fail('text after endmodule (only one flat module is read)')
    return netlist
