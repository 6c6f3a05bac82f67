#!/usr/bin/env python3
import argparse
import collections
import re
import sys

COLUMNS = ['cell', 'master', 'area_um2', 'start', 'ends', 'class', 'launch', 'capture', 'note']
REGISTER_CLASSES = ['gated to gated', 'gated to ungated', 'ungated to gated', 'ungated to ungated']
CLASSES = ['demapper input', 'scan hop', 'macro pin', 'output'] + REGISTER_CLASSES + ['other']
WIDTH = 8


def fail(message):
    sys.exit(f'hold_cells.py: {message}')


def read_table(path):
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    if lines and lines[-1] == '':
        lines.pop()
    if not lines or lines[0].split('\t') != COLUMNS:
        fail(f'{path}:1: header is not {" ".join(COLUMNS)}')
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(COLUMNS):
            fail(f'{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected')
        row = dict(zip(COLUMNS, fields))
        if not re.fullmatch(r'hold_?\d+', row['cell']):
            fail(f'{path}:{number}: {row["cell"]!r} is no hold cell name')
        if row['cell'] in rows:
            fail(f'{path}:{number}: {row["cell"]} is listed twice')
        try:
            row['area_um2'] = float(row['area_um2'])
        except ValueError:
            fail(f'{path}:{number}: area {row["area_um2"]!r} is no number')
        if not row['area_um2'] > 0:
            fail(f'{path}:{number}: area {row["area_um2"]} is not positive')
        if row['class'] not in CLASSES:
            fail(f'{path}:{number}: unknown class {row["class"]!r}')
        if not row['master'] or not row['start'] or not row['ends']:
            fail(f'{path}:{number}: empty master, start or ends')
        rows[row['cell']] = row
    return rows


def print_row(title, chosen):
    line = f'{title:<22}'
    for index in range(len(labels)):
        added = [cell for cell in chosen if cell['added'] == index]
        line += f'{len(added):>{WIDTH}}{sum(cell["rows"][0]["area_um2"] for cell in added):>{WIDTH}.1f}'
    line += f'{len(chosen):>{WIDTH}}{sum(cell["rows"][0]["area_um2"] for cell in chosen):>{WIDTH}.1f}'
    print(line)


def pass_argument(text):
    label, separator, path = text.partition('=')
    if not separator or not label or not path:
        raise argparse.ArgumentTypeError(f'{text!r} is not LABEL=TABLE')
    return label, path


parser = argparse.ArgumentParser(description='Hold cells added by each layout pass, by endpoint class.')
parser.add_argument('--pass', dest='passes', action='append', type=pass_argument, metavar='LABEL=TABLE',
                    help='hold cell table of one database, in pass order')
arguments = parser.parse_args()
if not arguments.passes:
    parser.error('no --pass given')
labels = [label for label, path in arguments.passes]
if len(set(labels)) != len(labels):
    parser.error(f'a pass is given twice: {" ".join(labels)}')
tables = [read_table(path) for label, path in arguments.passes]

# CELLS BY THE PASS THAT ADDED THEM
# A name that is missing from a database and comes back later is counted as a new cell.
cells = []
alive = {}
for index, table in enumerate(tables):
    for name, row in table.items():
        cell = alive.get(name)
        if cell and cell['last'] == index - 1:
            cell['last'] = index
            cell['rows'].append(row)
        else:
            cell = {'name': name, 'added': index, 'last': index, 'rows': [row]}
            alive[name] = cell
            cells.append(cell)
last = len(tables) - 1

# TABLE
print(f'{"class":<22}' + ''.join(f'{label:>{2 * WIDTH}}' for label in labels) + f'{"total":>{2 * WIDTH}}')
print(f'{"":<22}' + f'{"cells":>{WIDTH}}{"um2":>{WIDTH}}' * (len(labels) + 1))
for name in CLASSES:
    if name == REGISTER_CLASSES[0]:
        print('register to register')
    title = f'  {name}' if name in REGISTER_CLASSES else name
    print_row(title, [cell for cell in cells if cell['rows'][0]['class'] == name])
print_row('total', cells)
print()

# NOTES
print('Class, master and area are those of the database that first holds the cell.')
print('Hold repair names its cells hold_<n>, and setup repair names its hold buffers hold<n>:')
for index, label in enumerate(labels):
    added = [cell for cell in cells if cell['added'] == index]
    plain = sum(1 for cell in added if not cell['name'].startswith('hold_'))
    print(f'  {label}: {len(added) - plain} hold_<n>, {plain} hold<n>')

removed = [cell for cell in cells if cell['last'] < last]
print(f'Removed by a later pass: {len(removed)} cells')
for cell in removed:
    print(f'  {cell["name"]} ({cell["rows"][0]["class"]}) added in {labels[cell["added"]]}, '
          f'gone from {labels[cell["last"] + 1]}')

changed = collections.Counter()
for cell in cells:
    for column in ('master', 'class', 'start', 'ends'):
        if any(row[column] != cell['rows'][0][column] for row in cell['rows'][1:]):
            changed[column] += 1
print(f'Cells whose master changed in a later database: {changed["master"]}')
for cell in cells:
    masters = [cell['rows'][0]['master']]
    for index, (before, row) in enumerate(zip(cell['rows'], cell['rows'][1:]), cell['added'] + 1):
        if row['master'] != before['master']:
            masters.append(f'{row["master"]} in {labels[index]}')
    if len(masters) > 1:
        print(f'  {cell["name"]}: {", ".join(masters)}')
for column in ('class', 'start', 'ends'):
    print(f'Cells whose {column} changed in a later database: {changed[column]}')

kept = [cell for cell in cells if cell['last'] == last]
print(f'In {labels[last]}: {len(kept)} hold cells, {sum(cell["rows"][-1]["area_um2"] for cell in kept):.1f} um2')

notes = collections.Counter((cell['rows'][0]['class'], cell['rows'][0]['note'])
                            for cell in cells if cell['rows'][0]['note'] != '-')
if notes:
    print('Cells classed by the worst hold path through them, by class and path:')
    for (name, note), count in sorted(notes.items()):
        print(f'  {count:5d}  {name}: {note}')
