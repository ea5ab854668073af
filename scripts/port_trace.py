#!/usr/bin/env python3
"""Compare two port traces of handsaw_dce cycle by cycle."""

import argparse
import itertools
import re
import sys


# Both resets of the block, active low
RESETS = ('rst_n', 's_axil_aresetn')


class TraceError(Exception):
    pass


class Trace:
    """A title line, a line naming every port with its width, one line a cycle
    and an end line with the cycle count. A cycle's line gives its number, then
    each port in hex, or in binary after 'b where a bit is X or Z, as the port
    stood 1 ps before the rising edge that ends the cycle."""

    def __init__(self, path):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            raise TraceError(f'{path}: {error.strerror}')
        self.title = self.handle.readline().rstrip('\n')
        self.header = self.handle.readline().rstrip('\n')
        if not self.title:
            raise TraceError(f'{path}: empty')
        if not self.title.startswith('# port_trace ') or not self.header.startswith('# cycle '):
            raise TraceError(f'{path}: no trace title and port line')
        self.ports = []
        for item in self.header.split()[2:]:
            name, _, width = item.partition('/')
            if not width.isdigit() or int(width) < 1:
                raise TraceError(f'{path}: port {item!r} has no width')
            self.ports.append((name, int(width)))
        if not self.ports:
            raise TraceError(f'{path}: no port')
        fields = ''.join(f" (?:[0-9a-f]{{{(width + 3) // 4}}}|'b[01xz]{{{width}}})" for _, width in self.ports)
        self.line = re.compile(r'(\d+)' + fields)
        self.cycles = 0
        self.ended = None

    def __iter__(self):
        """Cycle lines, each checked against the port list and the count before it."""
        for number, text in enumerate(self.handle, 3):
            text = text.rstrip('\n')
            if self.ended is not None:
                raise TraceError(f'{self.path}:{number}: text after the end line')
            if text.startswith('# end '):
                count = text[6:]
                if not count.isdigit() or int(count) != self.cycles:
                    raise TraceError(f'{self.path}:{number}: end line {text!r} after {self.cycles} cycles')
                self.ended = self.cycles
                continue
            match = self.line.fullmatch(text)
            if not match:
                raise TraceError(f'{self.path}:{number}: unparsed line {text[:80]!r}')
            self.cycles += 1
            if int(match.group(1)) != self.cycles:
                raise TraceError(f'{self.path}:{number}: cycle {match.group(1)} where {self.cycles} was due')
            yield text
        if self.ended is None:
            raise TraceError(f'{self.path}: no end line after cycle {self.cycles}, so the run stopped early')


def bits(value, width):
    if value.startswith("'b"):
        return value[2:]
    return format(int(value, 16), f'0{width}b')[-width:]


def differing_bits(first, second, width):
    a, b = bits(first, width), bits(second, width)
    return [width - 1 - index for index in range(width) if a[index] != b[index]]


def compare(reference_path, candidate_path, show, skipped=(), reset_x=False):
    reference = Trace(reference_path)
    candidate = Trace(candidate_path)
    if reference.title != candidate.title:
        raise TraceError(f'titles differ: {reference.title!r} against {candidate.title!r}')
    if reference.header != candidate.header:
        pairs = itertools.zip_longest(reference.header.split()[2:], candidate.header.split()[2:])
        ours, theirs = next((a, b) for a, b in pairs if a != b)
        raise TraceError(f'port lists differ: {ours} in the reference, {theirs} in the candidate')
    names = [name for name, _ in reference.ports]
    for name in list(skipped) + (list(RESETS) if reset_x else []):
        if name not in names:
            raise TraceError(f'no port {name}')
    judged = [(index, name, width) for index, (name, width) in enumerate(reference.ports, 1) if name not in skipped]
    resets = [names.index(name) + 1 for name in RESETS]

    # Before both resets first stand high, a value that is X or Z on either
    # side is excused where reset_x is set
    in_reset = reset_x
    excused = 0
    mismatches = 0
    cycles_differing = 0
    shown = 0
    first = first_port = None
    compared = 0
    for ours, theirs in itertools.zip_longest(reference, candidate):
        if ours is None or theirs is None:
            continue
        compared += 1
        if in_reset:
            fields = ours.split()
            in_reset = any(fields[index] != '1' for index in resets)
        if ours == theirs:
            continue
        ours, theirs = ours.split(), theirs.split()
        differing = False
        for index, name, width in judged:
            a, b = ours[index], theirs[index]
            if a == b:
                continue
            if in_reset and (a.startswith("'b") or b.startswith("'b")):
                excused += 1
                continue
            differing = True
            mismatches += 1
            if first is None:
                first, first_port = compared, name
            if shown < show:
                positions = differing_bits(a, b, width)
                listed = ', '.join(str(p) for p in positions[:8]) + (' ...' if len(positions) > 8 else '')
                label = 'bit' if len(positions) == 1 else 'bits'
                print(f'cycle {compared} {name}: reference {a}, candidate {b} ({label} {listed})')
                shown += 1
        cycles_differing += differing

    print(f'port_trace: {compared} cycles compared, {len(judged)} of {len(names)} ports')
    if skipped:
        print(f'port_trace: not compared: {", ".join(skipped)}')
    if excused:
        print(f'port_trace: {excused} values unknown on one side before the resets first stood high, not judged')
    faults = []
    if mismatches:
        plural = 'value' if mismatches == 1 else 'values'
        faults.append(f'{mismatches} {plural} in {cycles_differing} of {compared} cycles, '
                      f'first at cycle {first} ({first_port})')
    if reference.cycles != candidate.cycles:
        faults.append(f'{reference.cycles} cycles in the reference, {candidate.cycles} in the candidate')
    if faults:
        return 'PORT TRACE DIFFER: ' + '; '.join(faults)
    return f'PORT TRACE MATCH: {compared} cycles'


def flip(trace_path, spot, out_path):
    cycle_text, port, bit_text = spot.split(':')
    cycle, bit = int(cycle_text), int(bit_text)
    trace = Trace(trace_path)
    names = [name for name, _ in trace.ports]
    if port not in names:
        raise TraceError(f'{trace_path}: no port {port}')
    index = names.index(port)
    width = trace.ports[index][1]
    if not 0 <= bit < width:
        raise TraceError(f'{port} has no bit {bit}')
    flipped = False
    with open(out_path, 'w') as out:
        out.write(trace.title + '\n' + trace.header + '\n')
        for text in trace:
            if trace.cycles == cycle:
                fields = text.split(' ')
                value = list(bits(fields[index + 1], width))
                position = width - 1 - bit
                if value[position] not in '01':
                    raise TraceError(f'cycle {cycle} {port} bit {bit} is not 0 or 1')
                value[position] = '1' if value[position] == '0' else '0'
                if fields[index + 1].startswith("'b"):
                    fields[index + 1] = "'b" + ''.join(value)
                else:
                    fields[index + 1] = format(int(''.join(value), 2), f'0{(width + 3) // 4}x')
                text = ' '.join(fields)
                flipped = True
            out.write(text + '\n')
        out.write(f'# end {trace.cycles}\n')
    if not flipped:
        raise TraceError(f'{trace_path}: no cycle {cycle}')
    print(f'port_trace: {out_path} has bit {bit} of {port} inverted in cycle {cycle}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('traces', nargs='+', help='reference and candidate, or with --flip the trace to copy')
    parser.add_argument('--show', type=int, default=10, help='differing port values to print')
    # A netlist's scan chains drive scan_out from functional flops, and a
    # netlist starts from X and resolves the resets through gates, so it can
    # show X in the first cycles where the RTL has a value
    parser.add_argument('--skip', action='append', default=[], metavar='PORT', help='a port not to compare')
    parser.add_argument('--reset-x', action='store_true',
                        help='before rst_n and s_axil_aresetn first stand high together, judge only known values')
    parser.add_argument('--flip', metavar='CYCLE:PORT:BIT', help='invert one bit in a copy of the trace')
    parser.add_argument('--out', help='the copy that --flip writes')
    args = parser.parse_args()

    try:
        if args.flip:
            if len(args.traces) != 1 or not args.out:
                parser.error('--flip takes one trace and --out')
            flip(args.traces[0], args.flip, args.out)
            return
        if len(args.traces) != 2:
            parser.error('give a reference trace and a candidate trace')
        verdict = compare(args.traces[0], args.traces[1], args.show, args.skip, args.reset_x)
    except (TraceError, ValueError) as error:
        print(f'PORT TRACE FAIL: {error}')
        sys.exit(1)
    print(verdict)
    sys.exit(0 if verdict.startswith('PORT TRACE MATCH') else 1)


if __name__ == '__main__':
    main()
