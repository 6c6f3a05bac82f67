#!/usr/bin/env python3

import argparse
import collections
import re
import sys


# PLACES
def read_places(path, pattern):
    places = {}
    inside = False
    line_pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = line_pattern.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    if re.search(pattern, name):
                        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description='Spare groups of a unit against the registers that a change touches.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spares', default=r'^spare_move_ctrl_\d+_')
    parser.add_argument('--registers', required=True, help='regular expression with the context number as group 1')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    spares = read_places(arguments.def_file, arguments.spares)
    registers = read_places(arguments.def_file, arguments.registers)
    if not spares or not registers:
        raise SystemExit('no spare cells or no registers in ' + arguments.def_file)

    groups = collections.defaultdict(list)
    for name, (master, x, y) in spares.items():
        match = re.match(r'(spare_\w+?_\d+)_(\w+?)_\d+$', name)
        if not match:
            if name.endswith('_tie'):
                continue
            raise SystemExit('unparsed spare cell ' + name)
        groups[match.group(1)].append((match.group(2), x, y))
    contexts = collections.defaultdict(list)
    for name, (master, x, y) in registers.items():
        contexts[int(re.search(arguments.registers, name).group(1))].append((x, y))
    centres = {context: (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for context, places in contexts.items()}

    with open(arguments.output, 'w') as handle:
        handle.write('group\tcells\tx_um\ty_um\t' + '\t'.join('context_%d_um' % c for c in sorted(centres)) + '\n')
        for group, cells in sorted(groups.items()):
            x = sum(cell[1] for cell in cells) / len(cells)
            y = sum(cell[2] for cell in cells) / len(cells)
            kinds = collections.Counter(cell[0] for cell in cells)
            distances = ['%.1f' % (abs(x - cx) + abs(y - cy)) for _, (cx, cy) in sorted(centres.items())]
            handle.write('%s\t%s\t%.1f\t%.1f\t%s\n' % (group, ' '.join('%s:%d' % item for item in sorted(kinds.items())),
                                                      x, y, '\t'.join(distances)))
        handle.write('context centres\t\t\t\t' + '\t'.join('%.1f,%.1f' % centres[c] for c in sorted(centres)) + '\n')
    print('%d spare groups, %d contexts written to %s' % (len(groups), len(centres), arguments.output))


if __name__ == '__main__':
    sys.exit(main())
