#!/usr/bin/env python3

import argparse
import re
import sys


# ROUTED WIRES OF SOME NETS
def wires(path, names):
    """Length in um on each layer of each named net's routing in a DEF."""
    lengths = {}
    units = 1000.0
    inside = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('NETS '):
                inside = True
            elif line.startswith('END NETS'):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith('- '):
                    current = stripped.split()[1].replace('\\', '')
                    text = []
                if names is None or current in names:
                    text.append(stripped)
                if stripped.endswith(';') and current is not None:
                    if names is None or current in names:
                        lengths[current] = segments(' '.join(text), units)
                    current = None
    return lengths


def segments(text, units):
    per_layer = {}
    for part in re.split(r'\+ ROUTED|\bNEW\b', text)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', part)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
            per_layer[layer] = per_layer.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last = point
    return per_layer


def main():
    parser = argparse.ArgumentParser(description='Wire length of the changed nets before and after a metal-only change.')
    parser.add_argument('--before', required=True, help='routed DEF before the change')
    parser.add_argument('--after', required=True, help='routed DEF after the change')
    parser.add_argument('--nets', required=True, help='file of changed net names, one a line')
    parser.add_argument('--output', required=True)
    parser.add_argument('--layers-output', required=True, help='per layer, the nets whose wires on it changed')
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        raise SystemExit('no changed nets in ' + arguments.nets)
    before = wires(arguments.before, names)
    after = wires(arguments.after, names)
    unrouted = sorted(name for name in names if name not in after or not after[name])
    with open(arguments.output, 'w') as handle:
        handle.write('net\tbefore_um\tafter_um\tadded_um\tlayers_after\n')
        for name in sorted(names):
            old = sum(before.get(name, {}).values())
            new = sum(after.get(name, {}).values())
            layers = ' '.join('%s:%.1f' % (layer, length) for layer, length in sorted(after.get(name, {}).items()))
            handle.write('%s\t%.1f\t%.1f\t%.1f\t%s\n' % (name, old, new, new - old, layers))
    # Every net of the block, for the layers that the change touched
    all_before = wires(arguments.before, None)
    all_after = wires(arguments.after, None)
    changed_layers = {}
    for name in set(all_before) | set(all_after):
        old_wires = all_before.get(name, {})
        new_wires = all_after.get(name, {})
        for layer in set(old_wires) | set(new_wires):
            if abs(old_wires.get(layer, 0.0) - new_wires.get(layer, 0.0)) > 0.0005:
                changed_layers.setdefault(layer, set()).add(name)
    with open(arguments.layers_output, 'w') as handle:
        handle.write('layer\tnets_changed\n')
        for layer in sorted(changed_layers):
            handle.write('%s\t%d\n' % (layer, len(changed_layers[layer])))

    total = sum(sum(after.get(name, {}).values()) - sum(before.get(name, {}).values()) for name in names)
    print('%d changed nets, %.1f um of wire added in all' % (len(names), total))
    if unrouted:
        print('changed nets without routing after the change: ' + ' '.join(unrouted))
        sys.exit(1)


if __name__ == '__main__':
    main()
