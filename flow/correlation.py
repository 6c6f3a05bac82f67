#!/usr/bin/env python3
import argparse
import os
import sys

CLASSES = ['core_clk', 'hclk', 'tclk_path', 'scan_en', 'signal']
FIGURES = [('core_clk_latest', 'core_clk latest'), ('core_clk_nominal_mean', 'core_clk nominal mean'),
           ('tclk_latest', 'tclk latest'), ('hclk_latest', 'hclk latest')]
REFERENCE = 'signoff'
HEADER_KEYS = {'*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW', '*DIVIDER',
               '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*L_UNIT'}
CAPACITANCE_UNITS = {'FF': 1.0, 'PF': 1e3, 'NF': 1e6}      # to fF
RESISTANCE_UNITS = {'OHM': 1.0, 'KOHM': 1e3}
DIRECTIONS = {'I', 'O', 'B'}


def fail(message):
    sys.exit(f'correlation.py: {message}')


def plain(name):
    return name.replace('\\', '')


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


def read_classes(path):
    members = {name: [] for name in CLASSES}
    class_of = {}
    with open_input(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2 or fields[0] not in members:
                fail(f'{path}:{number}: cannot read {line.strip()!r}')
            name = plain(fields[1])
            if name in class_of:
                fail(f'{path}:{number}: {name} is listed twice')
            class_of[name] = fields[0]
            members[fields[0]].append(name)
    for name, nets in members.items():
        if not nets:
            fail(f'{path}: no nets in the class {name}')
    return members, class_of


# Total capacitance in fF and summed resistance in ohm of each net. Every line must be understood.
def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    capacitance_unit = None
    resistance_unit = None
    with open_input(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith('//'):
                continue
            key = fields[0]
            try:
                if key in HEADER_KEYS:
                    pass
                elif key == '*C_UNIT' and len(fields) == 3:
                    capacitance_unit = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
                elif key == '*R_UNIT' and len(fields) == 3:
                    resistance_unit = float(fields[1]) * RESISTANCE_UNITS[fields[2].upper()]
                elif key in ('*NAME_MAP', '*PORTS') and len(fields) == 1 and net is None:
                    section = key
                elif key == '*D_NET' and len(fields) == 3 and net is None:
                    if capacitance_unit is None or resistance_unit is None:
                        fail(f'{path}:{number}: a net comes before the units')
                    if fields[1].startswith('*') and fields[1] not in names:
                        fail(f'{path}:{number}: {fields[1]} is not in the name map')
                    name = plain(names.get(fields[1], fields[1]))
                    if name in nets:
                        fail(f'{path}:{number}: {name} is given twice')
                    net = nets[name] = [float(fields[2]) * capacitance_unit, 0.0]
                    section = key
                elif key in ('*CONN', '*CAP', '*RES') and len(fields) == 1 and net is not None:
                    section = key
                elif key == '*END' and len(fields) == 1 and net is not None:
                    net = None
                    section = None
                elif section == '*NAME_MAP' and len(fields) == 2 and key.startswith('*'):
                    names[key] = fields[1]
                elif section == '*PORTS' and len(fields) >= 2 and fields[1] in DIRECTIONS:
                    pass
                elif section == '*CONN' and key in ('*P', '*I') and len(fields) >= 3 and fields[2] in DIRECTIONS:
                    pass
                elif section == '*CAP' and len(fields) in (3, 4):
                    float(fields[-1])
                elif section == '*RES' and len(fields) == 4:
                    net[1] += float(fields[3]) * resistance_unit
                else:
                    fail(f'{path}:{number}: cannot read {line.strip()!r}')
            except (ValueError, KeyError):
                fail(f'{path}:{number}: cannot read {line.strip()!r}')
    if net is not None:
        fail(f'{path}: the file ends inside a net')
    if not nets:
        fail(f'{path}: no nets')
    return nets


def read_figures(paths, sources):
    figures = {}
    for path in paths:
        with open_input(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip('\n').split('\t')
                try:
                    source, name, value = fields
                    figures[source, name] = float(value)
                except ValueError:
                    fail(f'{path}:{number}: cannot read {line.strip()!r}')
    for source in sources:
        for name, title in FIGURES:
            if (source, name) not in figures:
                fail(f'no {title} with the {source} parasitics in {" ".join(paths)}')
    return figures


def change(value, reference):
    return f'{100 * (value / reference - 1):+.1f}%' if reference else '-'


def spef_argument(text):
    label, separator, path = text.partition('=')
    if not separator or not label or not path:
        raise argparse.ArgumentTypeError(f'{text!r} is not SOURCE=SPEF')
    return label, path


parser = argparse.ArgumentParser(description='Parasitics and clock arrivals of several sources by net class.')
parser.add_argument('--layout', required=True, help='name of the layout, for the title')
parser.add_argument('--corner', required=True, help='corner of the timing, for the title')
parser.add_argument('--classes', required=True, help='net class and net name on each line')
parser.add_argument('--spef', action='append', type=spef_argument, required=True, metavar='SOURCE=SPEF')
parser.add_argument('--figures', action='append', required=True, help='source, figure and value in ps on each line')
parser.add_argument('--output', required=True)
arguments = parser.parse_args()
sources = [source for source, path in arguments.spef]
if REFERENCE not in sources:
    parser.error(f'no --spef {REFERENCE}=...')
if len(set(sources)) != len(sources):
    parser.error(f'a source is given twice: {" ".join(sources)}')

members, class_of = read_classes(arguments.classes)
figures = read_figures(arguments.figures, sources)
parasitics = {}
for source, path in arguments.spef:
    nets = read_spef(path)
    strangers = [name for name in nets if name not in class_of]
    if strangers:
        fail(f'{path}: {len(strangers)} nets are not in the layout, such as {" ".join(strangers[:3])}')
    parasitics[source] = nets

# NET CLASSES
rows = {}
for name in CLASSES:
    for source in sources:
        found = [parasitics[source][net] for net in members[name] if net in parasitics[source]]
        if not found:
            fail(f'the {source} parasitics hold no net of the class {name}')
        rows[name, source] = (len(found), sum(net[0] for net in found), sum(net[1] for net in found) / len(found))

lines = [f'Parasitics of {arguments.layout} by net class, with the timing at {arguments.corner}', '',
         f'{"class":<10} {"source":<13} {"nets":>11} {"total C fF":>11} {"to sign-off":>12} '
         f'{"mean R ohm":>11} {"to sign-off":>12}']
for name in CLASSES:
    for source in sources:
        count, capacitance, resistance = rows[name, source]
        _, reference_capacitance, reference_resistance = rows[name, REFERENCE]
        changes = ['', ''] if source == REFERENCE else [change(capacitance, reference_capacitance),
                                                         change(resistance, reference_resistance)]
        lines.append(f'{name:<10} {source:<13} {f"{count}/{len(members[name])}":>11} {capacitance:>11.1f} '
                     f'{changes[0]:>12} {resistance:>11.1f} {changes[1]:>12}'.rstrip())

# CLOCK ARRIVALS
lines += ['', f'Clock arrivals in ps, the late arrival of the rising edge at {arguments.corner} (tclk in shift mode)', '',
          f'{"source":<13}' + ''.join(f' {title:>22}' for name, title in FIGURES)]
for source in sources:
    cells = []
    for name, title in FIGURES:
        value = figures[source, name]
        offset = value - figures[REFERENCE, name]
        cells.append(f'{value:.1f}' if source == REFERENCE else f'{value:.1f} ({offset:+.1f})')
    lines.append(f'{source:<13}' + ''.join(f' {cell:>22}' for cell in cells))

lines += ['',
          'Nets counts the nets of the class that each source holds, against those of the layout. Total C is',
          'the sum of each net\'s capacitance in its SPEF, couplings included, and mean R the mean over the nets',
          'of the sum of their resistors. The clock trees run from the clock mux outputs to the clock pins, the',
          'tclk path from its port to the core mux, and the scan_en tree from its port through buffers and',
          'inverters. The figures in brackets are the difference from sign-off.']
os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, 'w') as output:
    output.write('\n'.join(lines) + '\n')
print('\n'.join(lines))
