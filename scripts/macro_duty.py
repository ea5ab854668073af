#!/usr/bin/env python3
"""Access duty of every SRAM macro port in the workload, and the SRAM power it gives."""

import argparse
import re
import sys
import tomllib

# Clock pin of each macro and the access pin that enables it
CLOCK_ACCESS = {
    'fakeram_256x128': {'clk': 'ce_in'},
    'fakeregfile_128x64': {'rclk': 'ren_in', 'wclk': 'wen_in'},
    'fakeram7_256x32': {'clk': 'ce_in'},
}

# Summary groups: name, macro and access pin. A write of a single-port
# macro is counted only while ce_in is high and enables no clock of its own.
KINDS = [
    ('banks', 'fakeram_256x128', 'ce_in'),
    ('banks, writes', 'fakeram_256x128', 'we_in'),
    ('spectrum read', 'fakeregfile_128x64', 'ren_in'),
    ('spectrum write', 'fakeregfile_128x64', 'wen_in'),
    ('pixel', 'fakeram7_256x32', 'ce_in'),
    ('pixel, writes', 'fakeram7_256x32', 'we_in'),
]

CAPACITANCE_PF = {'pf': 1.0, 'ff': 1e-3}
VOLTAGE_V = {'1V': 1.0, '1mV': 1e-3}
LEAKAGE_UW = {'1mW': 1e3, '1uW': 1.0, '1nW': 1e-3, '1pW': 1e-6}


class InputError(Exception):
    pass


def liberty_groups(text):
    """Liberty as nested (kind, name, attributes, children) groups."""
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;?|(\}))', re.S)
    root = ('', '', {}, [])
    stack = [root]
    position = 0
    while position < len(text.rstrip()):
        match = token.match(text, position)
        if not match:
            raise InputError(f'Liberty text not understood near {text[position:position + 60]!r}')
        position = match.end()
        group, group_name, attribute, value, complex_name, complex_value, close = match.groups()
        if group:
            child = (group, group_name.strip().strip('"'), {}, [])
            stack[-1][3].append(child)
            stack.append(child)
        elif attribute:
            stack[-1][2][attribute] = value.strip().strip('"')
        elif complex_name:
            stack[-1][2][complex_name] = complex_value.strip()
        elif close:
            if len(stack) == 1:
                raise InputError('Liberty closes a group that was never opened')
            stack.pop()
    if len(stack) != 1:
        raise InputError('Liberty ends inside a group')
    return root


def table_values(group):
    numbers = [float(v) for v in re.findall(r'[-+\d.eE]+', group[2].get('values', ''))]
    if not numbers:
        raise InputError(f'{group[0]} has no values')
    return numbers


def read_liberty(path, macro):
    """Leakage in uW and, for each clock pin, the energy in pJ of a rising and a falling edge."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'{path}: {error.strerror}')
    try:
        root = liberty_groups(text)
    except InputError as error:
        raise InputError(f'{path}: {error}')
    libraries = [g for g in root[3] if g[0] == 'library']
    if len(libraries) != 1:
        raise InputError(f'{path}: {len(libraries)} library groups')
    library = libraries[0]
    units = library[2]
    capacitance = re.fullmatch(r'1\s*,\s*(\w+)', units.get('capacitive_load_unit', ''))
    voltage = units.get('voltage_unit')
    leakage_unit = units.get('leakage_power_unit')
    if not capacitance or capacitance.group(1).lower() not in CAPACITANCE_PF or voltage not in VOLTAGE_V \
            or leakage_unit not in LEAKAGE_UW:
        raise InputError(f'{path}: units not understood (capacitance {units.get("capacitive_load_unit")}, '
                         f'voltage {voltage}, leakage {leakage_unit})')
    energy_pj = CAPACITANCE_PF[capacitance.group(1).lower()] * VOLTAGE_V[voltage] ** 2

    cells = [g for g in library[3] if g[0] == 'cell' and g[1] == macro]
    if len(cells) != 1:
        raise InputError(f'{path}: no cell {macro}')
    cell = cells[0]
    if 'cell_leakage_power' not in cell[2]:
        raise InputError(f'{path}: {macro} has no cell_leakage_power')
    leakage_uw = float(cell[2]['cell_leakage_power']) * LEAKAGE_UW[leakage_unit]

    clocks = {}
    for pin in cell[3]:
        if pin[0] != 'pin' or pin[2].get('clock') != 'true':
            continue
        powers = [g for g in pin[3] if g[0] == 'internal_power']
        if len(powers) != 1 or 'when' in powers[0][2]:
            raise InputError(f'{path}: clock pin {pin[1]} has {len(powers)} internal_power groups, '
                             'expected one without a condition')
        edges = {}
        for edge in ('rise_power', 'fall_power'):
            tables = [g for g in powers[0][3] if g[0] == edge]
            if len(tables) != 1:
                raise InputError(f'{path}: clock pin {pin[1]} has no {edge}')
            values = table_values(tables[0])
            edges[edge] = (max(values) * energy_pj, min(values) * energy_pj)
        clocks[pin[1]] = edges
    if set(clocks) != set(CLOCK_ACCESS[macro]):
        raise InputError(f'{path}: clock pins {sorted(clocks)}, expected {sorted(CLOCK_ACCESS[macro])}')
    return leakage_uw, clocks


def read_allowances(paths):
    allowances = {}
    for path in paths:
        try:
            with open(path, 'rb') as handle:
                limits = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f'{path}: {error}')
        for macro, value in limits.get('power', {}).get('macro_mw', {}).items():
            allowances[macro] = float(value)
    return allowances


def read_counts(path):
    """Windows (first, last, cycles) and the high count of every instance's access pins in each."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f'{path}: {error.strerror}')
    if not lines or not lines[0].startswith('# macro_duty '):
        raise InputError(f'{path}: no macro-duty title')
    if lines[-1] != '# end':
        raise InputError(f'{path}: no end line, so the run stopped early')
    windows = {}
    counts = {}
    macros = {}
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        try:
            if words[0] == 'cycles' and len(words) == 2:
                int(words[1])
            elif words[0] == 'window' and len(words) == 5:
                windows[words[1]] = tuple(int(w) for w in words[2:])
            elif words[0] == 'count' and len(words) in (6, 7):
                window, instance, macro, pin, high = words[1:6]
                if len(words) == 7 and int(words[6]) != 0:
                    raise InputError(f'{path}:{number}: {instance} {pin} unknown in {words[6]} cycles')
                counts[window, instance, pin] = int(high)
                macros[instance] = macro
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise InputError(f'{path}:{number}: unparsed line {line!r}')
    if 'run' not in windows:
        raise InputError(f'{path}: no window after reset (rst_n never rose)')
    for name, (first, last, cycles) in windows.items():
        if cycles <= 0 or last - first + 1 != cycles:
            raise InputError(f'{path}: window {name} from {first} to {last} holds {cycles} cycles')
    for (window, instance, pin), high in counts.items():
        if window not in windows:
            raise InputError(f'{path}: counts for window {window}, which is not given')
        if not 0 <= high <= windows[window][2]:
            raise InputError(f'{path}: {instance} {pin} high in {high} of {windows[window][2]} cycles')
    for instance, macro in macros.items():
        if macro not in CLOCK_ACCESS:
            raise InputError(f'{path}: {instance} is a {macro}, which has no clock pins listed here')
        for window in windows:
            for pin in CLOCK_ACCESS[macro].values():
                if (window, instance, pin) not in counts:
                    raise InputError(f'{path}: no {window} count of {instance} {pin}')
    return windows, counts, macros


def format_table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    lines = [rule, '  '.join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(c).rjust(w) if re.fullmatch(r'[-+\d.,/ ]+', str(c)) else str(c).ljust(w)
                               for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--counts', required=True, help="the macro-duty monitor's result file")
    parser.add_argument('--lib', action='append', default=[], metavar='MACRO=LIBERTY', required=True)
    parser.add_argument('--limits', action='append', default=[], required=True,
                        help='limits file whose [power] macro_mw gives the allowances')
    parser.add_argument('--clock-ghz', type=float, required=True)
    parser.add_argument('--expected-mw', type=float, help='SRAM power at duty 1 to compare with')
    parser.add_argument('--expected-source', default='', help='where --expected-mw comes from')
    parser.add_argument('--instances', type=int, help='number of SRAM macros the counts must hold')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        windows, counts, macros = read_counts(args.counts)
        if args.instances is not None and len(macros) != args.instances:
            raise InputError(f'{args.counts}: {len(macros)} SRAM macros, expected {args.instances}')
        libraries = {}
        for item in args.lib:
            macro, _, path = item.partition('=')
            libraries[macro] = read_liberty(path, macro)
        allowances = read_allowances(args.limits)
        for macro in sorted(set(macros.values())):
            if macro not in libraries:
                raise InputError(f'no Liberty given for {macro}')
            if macro not in allowances:
                raise InputError(f'no macro_mw for {macro} in {", ".join(args.limits)}')
    except InputError as error:
        sys.exit(f'macro_duty: {error}')

    names = [w for w in ('run', 'stream') if w in windows]
    lines = [f'SRAM access duty and power of the workload at {args.clock_ghz:g} GHz', '']
    lines += format_table([[name, first, last, cycles] for name, (first, last, cycles) in windows.items()],
                          ['window', 'first cycle', 'last cycle', 'cycles'])
    lines.append('')

    def duty(window, instance, pin):
        return counts[window, instance, pin] / windows[window][2]

    # A gated clock pin toggles only in cycles with its access pin high, and
    # each such cycle costs its rise and its fall energy. Duty 1 (window None)
    # is the free-running clock of release 1.3.
    def pin_mw(instance, clock, window):
        macro = macros[instance]
        edges = libraries[macro][1][clock]
        energy = edges['rise_power'][0] + edges['fall_power'][0]
        access = CLOCK_ACCESS[macro][clock]
        return energy * args.clock_ghz * (1.0 if window is None else duty(window, instance, access))

    def clock_mw(instance, window):
        return sum(pin_mw(instance, clock, window) for clock in CLOCK_ACCESS[macros[instance]])

    # Per instance, banks first
    order = list(dict.fromkeys(macro for _, macro, _ in KINDS))
    rows = []
    for instance in sorted(macros, key=lambda name: (order.index(macros[name]), name)):
        macro = macros[instance]
        pins = [pin for _, m, pin in KINDS if m == macro]
        row = [instance, macro, ' / '.join(pins)]
        for window in names:
            row.append(' / '.join(f'{100 * duty(window, instance, pin):.2f}' for pin in pins))
        power = allowances[macro] + clock_mw(instance, 'run') + libraries[macro][0] / 1000.0
        rows.append(row + [f'{power:.2f}'])
    lines += format_table(rows, ['instance', 'macro', 'pins'] + [f'duty % ({w})' for w in names]
                          + ['mW, gated (run)'])
    lines.append('')

    # By kind, with the power of the clock pins that each access pin enables
    rows = []
    for kind, macro, pin in KINDS:
        instances = [name for name, m in macros.items() if m == macro]
        if not instances:
            continue
        row = [kind, len(instances)]
        for window in names:
            duties = [100 * duty(window, name, pin) for name in instances]
            row += [f'{sum(duties) / len(duties):.2f}', f'{min(duties):.2f}', f'{max(duties):.2f}']
        clocks = [clock for clock, access in CLOCK_ACCESS[macro].items() if access == pin]
        for window in ('run', None):
            row.append(f'{sum(pin_mw(name, c, window) for name in instances for c in clocks):.1f}' if clocks else '')
        rows.append(row)
    header = ['kind', 'macros']
    for window in names:
        header += [f'mean % ({window})', 'min %', 'max %']
    lines += format_table(rows, header + ['clock mW, gated (run)', 'clock mW, duty 1'])
    lines.append('')

    # Power
    fixed = sum(allowances[macros[name]] for name in macros)
    leakage = sum(libraries[macros[name]][0] for name in macros) / 1000.0
    clock_pins = sum(len(CLOCK_ACCESS[macros[name]]) for name in macros)
    rows = []
    for label, window in [(f'gated, {w} window', w) for w in names] + [('duty 1, free-running clocks', None)]:
        clock = sum(clock_mw(name, window) for name in macros)
        rows.append([label, f'{fixed:.1f}', f'{clock:.1f}', f'{leakage:.2f}', f'{fixed + clock + leakage:.1f}'])
    lines.append(f'{len(macros)} SRAM macros, {clock_pins} clock pins. Clock-pin energy a cycle (rise + fall):')
    for macro in sorted(libraries):
        for clock, edges in sorted(libraries[macro][1].items()):
            spread = '' if all(e[0] == e[1] for e in edges.values()) else ' (largest value of the table)'
            lines.append(f'  {macro} {clock}: {edges["rise_power"][0]:.3f} + {edges["fall_power"][0]:.3f} pJ{spread}, '
                         f'leakage {libraries[macro][0]:.1f} uW, allowance {allowances[macro]:g} mW')
    lines.append('')
    lines += format_table(rows, ['model', 'allowance mW', 'clock pins mW', 'leakage mW', 'total mW'])
    if args.expected_mw is not None:
        free = fixed + leakage + sum(clock_mw(name, None) for name in macros)
        difference = free - args.expected_mw
        source = f' ({args.expected_source})' if args.expected_source else ''
        lines.append('')
        lines.append(f'Duty 1 gives {free:.2f} mW against {args.expected_mw:g} mW{source}: '
                     f'{difference:+.2f} mW ({100 * difference / args.expected_mw:+.2f}%). '
                     'The model leaves out the data and address pins.')

    report = '\n'.join(lines) + '\n'
    with open(args.out, 'w') as out:
        out.write(report)
    sys.stdout.write(report)


if __name__ == '__main__':
    main()
