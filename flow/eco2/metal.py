#!/usr/bin/env python3

import argparse
import itertools
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco'))
import cones  # noqa: E402

# Signatures need fewer patterns here than in a patch search, because every result is proved afterwards.
cones.PATTERNS = 2048
cones.WORDS = 3 * cones.PATTERNS

SPARE_KINDS = ('nand2', 'nor2', 'inv', 'buf', 'aoi22', 'oai22', 'xor2', 'nand3')
LOW = '<low>'


# PLACEMENT
def read_places(path):
    places = {}
    inside = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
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
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise SystemExit('no placed components in ' + path)
    return places


# SPARE INVENTORY
def read_spares(path, instances, prefix):
    groups = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:4] != ['instance', 'cell', 'x_um', 'y_um']:
            raise SystemExit('unexpected header in ' + path)
        for line in handle:
            name, master, x, y = line.split()[:4]
            match = re.match(r'(spare_(\w+?)_(\d+))_(tie|(%s)_(\d+))$' % '|'.join(SPARE_KINDS + ('flop',)), name)
            if not match:
                raise SystemExit('unparsed spare cell ' + name)
            group = match.group(1)
            if not group.startswith(prefix):
                continue
            entry = groups.setdefault(group, {'cells': [], 'low': None, 'x': 0.0, 'y': 0.0})
            if match.group(4) == 'tie':
                entry['low'] = group + '_low'
                continue
            kind = match.group(5)
            if kind is None:
                continue
            instance = instances.get(name)
            if instance is None:
                raise SystemExit('spare cell %s is not in the netlist' % name)
            used = any(net != group + '_low' for net in instance['pins'].values())
            entry['cells'].append({'name': name, 'kind': kind, 'master': master,
                                   'x': float(x), 'y': float(y), 'used': used})
    for group, entry in groups.items():
        entry['x'] = sum(cell['x'] for cell in entry['cells']) / len(entry['cells'])
        entry['y'] = sum(cell['y'] for cell in entry['cells']) / len(entry['cells'])
    return groups


# NETLIST VIEWS
def fanout(instances, cells):
    loads = {}
    for name, instance in instances.items():
        cell = cells[instance['master']]
        for pin, net in instance['pins'].items():
            info = cell['pins'].get(pin) or cell['pins'].get(pin.split('[')[0])
            if info and info['direction'] == 'input':
                loads.setdefault(net, []).append((name, pin))
    return loads


def register_polarity(evaluator, name):
    """1 if a register stores its D pin, 0 if it stores the complement."""
    instance = evaluator.instances[name]
    cell = evaluator.cells[instance['master']]
    variables = {pin: 0 for pin, info in cell['pins'].items() if info['direction'] == 'input'}
    variables['D'] = 1
    return evaluator.apply(cell['ff']['next'], variables) & 1


def data_next(evaluator, name):
    """Next value of a register as its D pin sees it, with scan held."""
    value = evaluator.next_state(name)
    return value if register_polarity(evaluator, name) else value ^ evaluator.mask


def register_value(evaluator, name):
    """A register's present value as its D pin wrote it."""
    key = 'state:' + cones.base_name(name)
    value = evaluator.source(key)
    return value if register_polarity(evaluator, name) else value ^ evaluator.mask


# HOLD FUNCTION
def hold_codes(old, new, state_bits, mask):
    """Smallest set of state codes under which new == old & ~hold, or None."""
    width = len(state_bits)
    decode = []
    for code in range(1 << width):
        term = mask
        for bit, value in enumerate(state_bits):
            term &= value if (code >> bit) & 1 else value ^ mask
        decode.append(term)
    for size in range(1, 1 << width):
        for codes in itertools.combinations(range(1 << width), size):
            hold = 0
            for code in codes:
                hold |= decode[code]
            if new == old & (hold ^ mask):
                return codes, hold
    return None


# EXCLUSIVE CONE
def exclusive_cone(evaluator, loads, registers):
    """Logic that feeds only the D pins of the given registers, and the pins where other logic enters it."""
    cone = set()
    stack = [evaluator.instances[name]['pins']['D'] for name in registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if evaluator.net_key(net) is not None:
            continue
        gate, _ = evaluator.driver[net]
        cone.add(gate)
        instance = evaluator.instances[gate]
        stack.extend(input_net for pin, input_net in instance['pins'].items() if evaluator.is_input(instance, pin))
    targets = {(name, 'D') for name in registers}
    changed = True
    while changed:
        changed = False
        for gate in list(cone):
            for pin, net in evaluator.instances[gate]['pins'].items():
                if evaluator.is_input(evaluator.instances[gate], pin):
                    continue
                for load in loads.get(net, []):
                    if load[0] not in cone and load not in targets:
                        cone.discard(gate)
                        changed = True
                        break
                if gate not in cone:
                    break
    frontier = []
    for gate in sorted(cone):
        instance = evaluator.instances[gate]
        for pin, net in sorted(instance['pins'].items()):
            if not evaluator.is_input(instance, pin):
                continue
            driver = evaluator.driver.get(net)
            if driver is None or driver[0] not in cone:
                frontier.append((gate, pin, net))
    for name in registers:
        net = evaluator.instances[name]['pins']['D']
        driver = evaluator.driver.get(net)
        if driver is None or driver[0] not in cone:
            frontier.append((name, 'D', net))
    return cone, frontier


def reaches(evaluator, loads, start_net, cone, register):
    """True if a net reaches a register's D pin through the cone."""
    target = evaluator.instances[register]['pins']['D']
    stack = [start_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net == target:
            return True
        if net in seen:
            continue
        seen.add(net)
        for gate, _ in loads.get(net, []):
            if gate in cone:
                instance = evaluator.instances[gate]
                stack.extend(out for pin, out in instance['pins'].items() if not evaluator.is_input(instance, pin))
    return False


# BUFFER TREES
def buffer_roots(evaluator):
    """Each net's root ahead of any chain of buffers and inverters, with the number of inversions mod 2."""
    roots = {}

    def walk(net):
        chain = []
        parity = 0
        while net not in roots:
            driver = evaluator.driver.get(net)
            if driver is None:
                break
            name, pin = driver
            instance = evaluator.instances[name]
            cell = evaluator.cells[instance['master']]
            inputs = [input_pin for input_pin in instance['pins'] if evaluator.is_input(instance, input_pin)]
            if cell['ff'] or cell['gate'] or len(inputs) != 1:
                break
            function = (cell['pins'][pin]['function'] or '').replace(' ', '').strip('()')
            if function == inputs[0]:
                step = 0
            elif function in ('!' + inputs[0], inputs[0] + "'"):
                step = 1
            else:
                break
            chain.append((net, step))
            net = instance['pins'][inputs[0]]
        root, parity = roots.get(net, (net, 0))
        roots[net] = (root, parity)
        for chained, step in reversed(chain):
            parity ^= step
            roots[chained] = (root, parity)

    for net in list(evaluator.driver) + list(evaluator.boundary):
        walk(net)
    return roots


def strength(evaluator, net):
    """Drive strength of a net's driver from its cell name (x1 is 1), or 0 for a port."""
    driver = evaluator.driver.get(net)
    if driver is None:
        return 0.0
    match = re.search(r'x(p?)(\d+)', evaluator.instances[driver[0]]['master'].split('_')[0])
    if not match:
        return 0.0
    return float('0.' + match.group(2)) if match.group(1) else float(match.group(2))


# CELL FUNCTIONS OVER A SMALL DOMAIN
def truth_columns(count):
    width = 1 << count
    columns = []
    for index in range(count):
        block = 1 << index
        pattern = 0
        for start in range(block, width, 2 * block):
            pattern |= ((1 << block) - 1) << start
        columns.append(pattern)
    return columns, (1 << width) - 1


def cell_table(evaluator, master, inputs, full):
    cell = evaluator.cells[master]
    pins = sorted(pin for pin, info in cell['pins'].items() if info['direction'] == 'input')
    outputs = [pin for pin, info in cell['pins'].items() if info['direction'] == 'output' and info['function']]
    if len(outputs) != 1 or len(pins) != len(inputs):
        raise SystemExit('spare cell %s does not have one output and %d inputs' % (master, len(inputs)))
    saved = evaluator.mask
    evaluator.mask = full
    try:
        return evaluator.apply(cell['pins'][outputs[0]]['function'], dict(zip(pins, inputs))) & full
    finally:
        evaluator.mask = saved


def cell_pins(evaluator, master):
    cell = evaluator.cells[master]
    inputs = sorted(pin for pin, info in cell['pins'].items() if info['direction'] == 'input')
    output = [pin for pin, info in cell['pins'].items() if info['direction'] == 'output'][0]
    return inputs, output


def implementations(evaluator, masters, available, targets, full):
    """Circuits of one or two spare cells that give every target, fewest cells first.

    available: {table: signal}, targets: {role: table}. A circuit is a list of cells, each (kind, {pin:
    signal or ('cell', index)}), and a map of role to the cell that gives it."""
    def tables_of(signals):
        found = {}
        for kind, master in sorted(masters.items()):
            pins, _ = cell_pins(evaluator, master)
            for choice in itertools.product(sorted(signals.items()), repeat=len(pins)):
                table = cell_table(evaluator, master, [entry[0] for entry in choice], full)
                found.setdefault(table, {}).setdefault(kind, dict(zip(pins, [entry[1] for entry in choice])))
        return found

    one = tables_of(available)
    roles = sorted(targets)
    circuits = []
    if all(targets[role] in one for role in roles):
        for kinds in itertools.product(*[sorted(one[targets[role]].items()) for role in roles]):
            circuits.append((list(kinds), {role: index for index, role in enumerate(roles)}))
    for first_role in roles:
        table = targets[first_role]
        if table not in one:
            continue
        others = [role for role in roles if role != first_role]
        if not others:
            continue
        extended = dict(available)
        extended[table] = ('cell', 0)
        second = tables_of(extended)
        if any(targets[role] != targets[others[0]] for role in others) or targets[others[0]] not in second:
            continue
        for first in sorted(one[table].items()):
            for kind, pin_map in sorted(second[targets[others[0]]].items()):
                if ('cell', 0) not in pin_map.values():
                    continue
                role_cell = {first_role: 0}
                role_cell.update({role: 1 for role in others})
                circuits.append(([first, (kind, pin_map)], role_cell))
    # A first cell that inverts an input, then one cell for each role. These are offered beside the
    # circuits of one cell, since a near group may hold the kinds of the longer circuit only. Other
    # helper signals are tried only where nothing else gives the change.
    inverted = [full & ~table for table in sorted(available) if full & ~table in one]
    others = [table for table in sorted(one) if table not in inverted]
    direct_circuits = len(circuits)
    for helpers in (inverted, others):
        if helpers is others and circuits:
            break
        for helper_table in helpers:
            helper_kinds = one[helper_table]
            extended = dict(available)
            extended[helper_table] = ('cell', 0)
            second = tables_of(extended)
            if not all(targets[role] in second for role in roles):
                continue
            for helper in sorted(helper_kinds.items()):
                for kinds in itertools.product(*[sorted(second[targets[role]].items()) for role in roles]):
                    if not any(('cell', 0) in pin_map.values() for _, pin_map in kinds):
                        continue
                    circuits.append(([helper] + list(kinds), {role: index + 1 for index, role in enumerate(roles)}))
            if helpers is others and len(circuits) > direct_circuits:
                break
    circuits.sort(key=lambda circuit: len(circuit[0]))
    return circuits


# REWIRED SIMULATION
def rewired_instances(instances, connections):
    rewired = {name: {'master': instance['master'], 'pins': dict(instance['pins'])}
               for name, instance in instances.items()}
    for name, pin, net in connections:
        rewired[name]['pins'][pin] = net
    return rewired


def main():
    parser = argparse.ArgumentParser(description='Metal-only rewiring of a routed netlist onto its spare cells.')
    parser.add_argument('--base', required=True, help='netlist of the routed database')
    parser.add_argument('--patched', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF, for the places of cells')
    parser.add_argument('--spares', required=True, help='spare cell list of the database')
    parser.add_argument('--spare-prefix', default='spare_move_ctrl_', help='groups that the change may use')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=0 or PORT=1 during the comparison')
    parser.add_argument('--ignore-register', action='append', default=[], help='registers only the layout has')
    parser.add_argument('--group', required=True, help='regular expression whose first group names a register group')
    parser.add_argument('--state', required=True, help='state register of a group, with {} for the group')
    parser.add_argument('--prefix', default='eco2_')
    parser.add_argument('--output', help='the rewiring as JSON')
    parser.add_argument('--tcl-output', help='the rewiring as lines of Tcl lists')
    parser.add_argument('--groups-output', required=True, help='registers and nets of each group, for the timing stages')
    parser.add_argument('--slack', help="release 1.1's setup slack through each candidate, from the timing stage; "
                        'without it, only the candidates are written to the groups output')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        cones.read_liberty(path, cells)
    held = {}
    for item in arguments.hold:
        port, level = item.split('=')
        held['port:' + port] = int(level)
    sys.setrecursionlimit(100000)

    base_ports, base_instances = cones.read_netlist(arguments.base)
    patched_ports, patched_instances = cones.read_netlist(arguments.patched)
    if base_ports != patched_ports:
        raise SystemExit('the two netlists have different ports')
    base = cones.Evaluator(cells, base_ports, base_instances, held, 'eco2')
    patched = cones.Evaluator(cells, patched_ports, patched_instances, held, 'eco2')
    mask = base.mask
    loads = fanout(base_instances, cells)
    places = read_places(arguments.def_file)

    # CHANGED REGISTERS
    base_registers = {cones.base_name(name): name for name in base_instances if base.kind(name) == 'register'}
    patched_registers = {cones.base_name(name): name for name in patched_instances if patched.kind(name) == 'register'}
    ignored = [pattern for pattern in arguments.ignore_register]
    for key in sorted(set(base_registers) ^ set(patched_registers)):
        if key in base_registers and any(re.fullmatch(pattern, key) for pattern in ignored):
            continue
        raise SystemExit('register %s is in only one netlist, so the change is not metal-only' % key)
    changed = {}
    for key, name in sorted(patched_registers.items()):
        old = data_next(base, base_registers[key])
        new = data_next(patched, name)
        if old != new:
            changed[key] = (base_registers[key], old, new)
    if not changed:
        raise SystemExit('no register changed')

    # HOLD OF EACH CHANGED REGISTER
    groups = {}
    for key, (name, old, new) in changed.items():
        match = re.search(arguments.group, key)
        if not match:
            raise SystemExit('changed register %s is in no group' % key)
        group = match.group(1)
        state_bits = []
        for bit in itertools.count():
            state_key = arguments.state.format(group) + '[%d]' % bit
            if state_key not in base_registers:
                break
            state_bits.append(register_value(base, base_registers[state_key]))
        if not state_bits:
            raise SystemExit('no state register %s' % arguments.state.format(group))
        found = hold_codes(old, new, state_bits, mask)
        if found is None:
            raise SystemExit('changed register %s is not its old next state held at 0 by a state decode' % key)
        codes, hold = found
        groups.setdefault((group, codes), {'registers': [], 'hold': hold, 'state_bits': state_bits})
        groups[(group, codes)]['registers'].append(name)

    # BUFFER TREES OF THE BASE NETS
    # Nets are taken as one signal only where buffers and inverters join them, never on equal signatures,
    # since a signature can miss a rare difference such as a command against a reset.
    roots = buffer_roots(base)
    trees = {}
    for net, (root, parity) in roots.items():
        trees.setdefault(root, []).append((net, parity))

    # Nets that read three registers or fewer, by the registers they read
    small_supports = {}
    for net in base.driver:
        if net.startswith(arguments.spare_prefix):
            continue
        support = base.support(net, 3)
        if support:
            small_supports.setdefault(support, []).append(net)

    spare_groups = read_spares(arguments.spares, base_instances, arguments.spare_prefix)
    masters = {}
    for entry in spare_groups.values():
        for cell in entry['cells']:
            masters.setdefault(cell['kind'], cell['master'])

    plan = {'changed': sorted(changed), 'groups': [], 'connections': [], 'nets': [], 'spares_used': []}
    connections = []
    remaining = {group: [cell for cell in entry['cells'] if not cell['used'] and cell['kind'] != 'flop']
                 for group, entry in spare_groups.items()}
    requests = []
    candidates_found = []
    slack = None
    arrivals = {}
    if arguments.slack:
        if not arguments.output or not arguments.tcl_output:
            raise SystemExit('the rewiring needs --output and --tcl-output')
        slack = {}
        with open(arguments.slack) as handle:
            if handle.readline().rstrip('\n').split('\t') != ['group', 'paths', 'setup_ps', 'hold_ps', 'arrival_ps']:
                raise SystemExit('unexpected header in ' + arguments.slack)
            for line in handle:
                group_name, path, setup, _, late = line.rstrip('\n').split('\t')
                if setup != '':
                    slack[(group_name, path)] = float(setup)
                if late != '':
                    arrivals[(group_name, path)] = float(late)

    for (group, codes), entry in sorted(groups.items(), key=lambda item: (int(item[0][0]) if item[0][0].isdigit() else item[0][0], item[0][1])):
        registers = sorted(entry['registers'])
        hold = entry['hold']
        cone, frontier = exclusive_cone(base, loads, registers)
        next_values = {name: data_next(base, name) for name in registers}

        # Frontier signals, each a buffer tree, that every changed D value needs (keep) or that clear it
        families = {}
        for gate, pin, net in frontier:
            root, parity = roots.get(net, (net, 0))
            family = families.setdefault(root, {'pins': [], 'covers': set()})
            family['pins'].append((gate, pin, net, parity))
            family['covers'].update(name for name in registers
                                    if gate == name or reaches(base, loads, net, cone, name))

        # Every signal that keeps or clears all the changed registers is a candidate. Release 1.1's slack
        # through each decides, since the new gate stands in series with the one taken.
        usable = []
        for root, family in sorted(families.items()):
            if len(family['covers']) != len(registers):
                continue
            value = base.value(root)
            for root_polarity in (0, 1):
                keep = value ^ (mask if root_polarity else 0)
                if all(next_values[name] & (keep ^ mask) == 0 for name in registers):
                    usable.append((root, root_polarity, keep, family))
                    break
        if not usable:
            raise SystemExit('group %s: no single signal keeps or clears all of %d changed registers' % (group, len(registers)))
        state_bits = entry['state_bits']
        state_keys = {'register:%s:%s' % (cones.base_name(base_registers[arguments.state.format(group) + '[%d]' % bit]), pin)
                      for bit in range(len(state_bits)) for pin in ('Q', 'QN')}
        inputs = set()
        for support, nets in small_supports.items():
            if support <= state_keys:
                inputs.update(net for net in nets if base.driver[net][0] not in cone)
        for root, _, _, _ in usable:
            for net, _ in trees[root]:
                driver = base.driver.get(net)
                if driver is None or (driver[0] not in cone and not driver[0].startswith(arguments.spare_prefix)):
                    inputs.add(net)
        candidates_found.append((group, registers, usable, sorted(inputs)))
        if slack is None:
            continue

        def family_slack(item):
            values = []
            for _, _, net, _ in item[3]['pins']:
                if (group, net) not in slack:
                    raise SystemExit('group %s: no slack of release 1.1 through %s' % (group, net))
                values.append(slack[(group, net)])
            return min(values)

        chosen = max(usable, key=lambda item: (family_slack(item), -len(item[3]['pins']), item[0]))
        root, root_polarity, keep, family = chosen
        keep_pins = [(gate, pin, net) for gate, pin, net, parity in family['pins'] if parity == root_polarity]
        clear_pins = [(gate, pin, net) for gate, pin, net, parity in family['pins'] if parity != root_polarity]

        # Signals that the new logic may read, as functions of the keep and the state bits
        state_bits = entry['state_bits']
        columns, full = truth_columns(1 + len(state_bits))
        tables = {}

        def small_table(value):
            """The value as a function of keep and state bits over the patterns, or None."""
            inputs = [keep] + state_bits
            table = 0
            filled = {}
            for index in range(1 << len(inputs)):
                selector = mask
                for bit, signal in enumerate(inputs):
                    selector &= signal if (index >> bit) & 1 else signal ^ mask
                if selector == 0:
                    continue
                ones = value & selector
                if ones == selector:
                    table |= 1 << index
                elif ones != 0:
                    return None
                filled[index] = True
            return table, filled

        def distance(net):
            driver = base.driver.get(net)
            if driver is None or driver[0] not in places:
                return float('inf')
            x, y = places[driver[0]]
            return abs(x - centre[0]) + abs(y - centre[1])

        pins_here = [places[gate] for gate, _, _ in keep_pins + clear_pins if gate in places]
        centre = (sum(x for x, _ in pins_here) / len(pins_here), sum(y for _, y in pins_here) / len(pins_here))
        candidates = []
        for net, parity in trees[root]:
            driver = base.driver.get(net)
            if driver is not None and (driver[0] in cone or driver[0].startswith(arguments.spare_prefix)):
                continue
            candidates.append(net)
        state_keys = {'register:%s:%s' % (cones.base_name(base_registers[arguments.state.format(group) + '[%d]' % bit]), pin)
                      for bit in range(len(state_bits)) for pin in ('Q', 'QN')}
        for support, nets in small_supports.items():
            if support <= state_keys:
                candidates.extend(net for net in nets if base.driver[net][0] not in cone)
        # Of equal signals the one with the strongest driver is read, since the new gate's wire loads it,
        # and then the earliest, so that the gate adds least to the latest path.
        for net in sorted(candidates, key=lambda net: (-strength(base, net), arrivals.get((group, net), float('inf')), distance(net))):
            result = small_table(base.value(net))
            if result is None:
                continue
            table, filled = result
            tables.setdefault(table, net)
        hold_result = small_table(hold)
        if hold_result is None:
            raise SystemExit('group %s: hold is not a function of the state bits' % group)
        keep_small = small_table(keep)[0]
        hold_small = hold_result[0]
        targets = {}
        if keep_pins:
            targets['keep'] = keep_small & ~hold_small & full
        if clear_pins:
            targets['clear'] = (~keep_small | hold_small) & full
        hold_tables = {hold_small, ~hold_small & full}
        available = {table: net for table, net in tables.items()}
        available[0] = LOW
        # Where the kept signal and the decode stand as nets, the circuits read those alone.
        core = {table: net for table, net in available.items()
                if table in (0, keep_small, ~keep_small & full, hold_small, ~hold_small & full)}
        if set(core) & {keep_small, ~keep_small & full} and set(core) & {hold_small, ~hold_small & full}:
            available = core
        requests.append({'group': group, 'codes': list(codes), 'registers': registers, 'keep_pins': keep_pins,
                         'clear_pins': clear_pins, 'available': available, 'targets': targets, 'full': full,
                         'hold_tables': hold_tables, 'state_bits': state_bits})

    if slack is None:
        with open(arguments.groups_output, 'w') as handle:
            handle.write('group\tfield\tnames\n')
            for group, registers, usable, inputs in candidates_found:
                handle.write('%s\tregister_names\t%s\n' % (group, ' '.join(registers)))
                handle.write('%s\tinputs\t%s\n' % (group, ' '.join(inputs)))
                for root, _, _, family in usable:
                    nets = sorted({net for _, _, net, _ in family['pins']})
                    handle.write('%s\tsignal_%s\t%s\n' % (group, re.sub(r'\W', '_', root), ' '.join(nets)))
        print('%d registers changed in %d groups, %d candidate signals written to %s' % (
            len(changed), len(candidates_found), sum(len(item[2]) for item in candidates_found), arguments.groups_output))
        return

    # SPARE CHOICE
    # Each request takes the nearest group that holds the cells of its smallest circuit.
    for request in requests:
        pins = request['keep_pins'] + request['clear_pins']
        xs = [places[gate][0] for gate, _, _ in pins if gate in places]
        ys = [places[gate][1] for gate, _, _ in pins if gate in places]
        if not xs:
            raise SystemExit('group %s: its pins have no place' % request['group'])
        request['x'] = sum(xs) / len(xs)
        request['y'] = sum(ys) / len(ys)
        request['circuits'] = implementations(base, {kind: masters[kind] for kind in masters if kind != 'flop'},
                                              request['available'], request['targets'], request['full'])
        if not request['circuits']:
            print('group %s: no circuit of one or two spare cells gives the change' % request['group'])
    # Each circuit is timed roughly in each group: its latest input, the wires to the group and back, and
    # one stage a cell. A wire costs more behind a weaker driver, and a driver under x1 may not reach a
    # group further than weak_reach_um, since its slew would pass the limit.
    wire_ps_per_um = 4.0
    cell_ps = 60.0
    weak_reach_um = 10.0

    def estimate(request, group, cells_used):
        entry = spare_groups[group]
        latest = 0.0
        for _, pin_map in cells_used:
            for signal in pin_map.values():
                if signal == LOW or isinstance(signal, tuple):
                    continue
                driver = base.driver.get(signal)
                x, y = places.get(driver[0], (entry['x'], entry['y'])) if driver else (entry['x'], entry['y'])
                reach = abs(x - entry['x']) + abs(y - entry['y'])
                drive = max(strength(base, signal), 0.33)
                if drive < 1.0 and reach > weak_reach_um:
                    return None
                latest = max(latest, arrivals.get((request['group'], signal), 0.0) + wire_ps_per_um * reach / drive)
        back = abs(entry['x'] - request['x']) + abs(entry['y'] - request['y'])
        return latest + cell_ps * len(cells_used) + wire_ps_per_um * back

    def fit(request, group, cells_used):
        pool = list(remaining[group])
        picked = []
        for kind, _ in cells_used:
            matches = [cell for cell in pool if cell['kind'] == kind]
            if not matches:
                return None
            matches.sort(key=lambda cell: abs(cell['x'] - request['x']) + abs(cell['y'] - request['y']))
            picked.append(matches[0])
            pool.remove(matches[0])
        return picked, pool

    # The choice minimizes the latest estimate over all contexts: the smallest bound under which every
    # context finds cells is searched, each bound by a search that gives the context with fewest options
    # its cells first.
    options = {}
    for index, request in enumerate(requests):
        options[index] = []
        for group in spare_groups:
            for cells_used, role_cell in request['circuits']:
                late = estimate(request, group, cells_used)
                if late is not None and fit(request, group, cells_used) is not None:
                    options[index].append((late, group, cells_used, role_cell))
        # One option for each group and set of kinds, the earliest
        best_options = {}
        for option in options[index]:
            key = (option[1], tuple(sorted(kind for kind, _ in option[2])))
            if key not in best_options or option[0] < best_options[key][0]:
                best_options[key] = option
        options[index] = sorted(best_options.values(), key=lambda option: option[0])
    placeable = [index for index in options if options[index]]

    def search(bound, order, chosen, budget):
        if not order:
            return dict(chosen)
        if budget[0] <= 0:
            return None
        budget[0] -= 1
        index = order[0]
        request = requests[index]
        for late, group, cells_used, role_cell in options[index]:
            if late > bound:
                break
            found = fit(request, group, cells_used)
            if found is None:
                continue
            picked, pool = found
            saved = remaining[group]
            remaining[group] = pool
            chosen[index] = (late, group, cells_used, role_cell, picked)
            result = search(bound, order[1:], chosen, budget)
            remaining[group] = saved
            del chosen[index]
            if result is not None:
                return result
        return None

    assigned = {}
    bounds = sorted({option[0] for index in placeable for option in options[index]})
    best = None
    low, high = 0, len(bounds) - 1
    while low <= high:
        middle = (low + high) // 2
        bound = bounds[middle]
        order = sorted(placeable, key=lambda index: (sum(1 for option in options[index] if option[0] <= bound), index))
        result = search(bound, order, {}, [50000])
        if result is not None:
            best = result
            high = middle - 1
        else:
            low = middle + 1
    if best is not None:
        for index, (late, group, cells_used, role_cell, picked) in best.items():
            request = requests[index]
            used = {cell['name'] for cell in picked}
            remaining[group] = [cell for cell in remaining[group] if cell['name'] not in used]
            distance = abs(spare_groups[group]['x'] - request['x']) + abs(spare_groups[group]['y'] - request['y'])
            assigned[index] = (group, distance, cells_used, role_cell, picked)
            request['estimate_ps'] = round(late, 1)

    missing = [requests[index]['group'] for index in range(len(requests)) if index not in assigned]

    for index, request in enumerate(requests):
        record = {'group': request['group'], 'hold_codes': request['codes'], 'registers': len(request['registers']),
                  'register_names': request['registers'],
                  'keep_nets': sorted({net for _, _, net in request['keep_pins'] + request['clear_pins']}),
                  'hold_nets': sorted(net for table, net in request['available'].items()
                                      if net != LOW and table in request['hold_tables']),
                  'keep_pins': len(request['keep_pins']), 'clear_pins': len(request['clear_pins']),
                  'x_um': round(request['x'], 2), 'y_um': round(request['y'], 2)}
        if index not in assigned:
            record['spares'] = None
            plan['groups'].append(record)
            continue
        group, distance, cells_used, role_cell, picked = assigned[index]
        low = spare_groups[group]['low']
        outputs = []
        for position, ((kind, pin_map), cell) in enumerate(zip(cells_used, picked)):
            net = '%s%s_%s_%d' % (arguments.prefix, re.sub(r'\W', '_', request['group']), kind, position)
            outputs.append(net)
            inputs, output_pin = cell_pins(base, cell['master'])
            for pin in inputs:
                signal = pin_map[pin]
                if signal == LOW:
                    target = low
                elif isinstance(signal, tuple):
                    target = outputs[signal[1]]
                else:
                    target = signal
                connections.append((cell['name'], pin, target))
            connections.append((cell['name'], output_pin, net))
            plan['nets'].append(net)
            plan['spares_used'].append({'cell': cell['name'], 'group': group, 'kind': kind,
                                        'x_um': cell['x'], 'y_um': cell['y'], 'output': net,
                                        'inputs': {pin: connections[-1 - len(inputs) + offset][2]
                                                   for offset, pin in enumerate(inputs)},
                                        'for': request['group']})
        for role, pins in (('keep', request['keep_pins']), ('clear', request['clear_pins'])):
            for gate, pin, net in pins:
                connections.append((gate, pin, outputs[role_cell[role]]))
        record['spares'] = [cell['name'] for cell in picked]
        record['estimate_ps'] = request['estimate_ps']
        record['new_nets'] = outputs
        request['outputs'] = outputs
        record['spare_group'] = group
        record['distance_um'] = round(distance, 2)
        plan['groups'].append(record)

    plan['connections'] = [list(item) for item in connections]
    plan['left'] = {group: sorted(cell['kind'] for cell in cells_left) for group, cells_left in sorted(remaining.items())}
    plan['missing'] = missing

    # PROOF BY SIGNATURES
    rewired = rewired_instances(base_instances, connections)
    check = cones.Evaluator(cells, base_ports, rewired, held, 'eco2')
    wrong = []
    for key, name in sorted(patched_registers.items()):
        if missing and key in changed:
            continue
        if data_next(check, base_registers[key]) != data_next(patched, name):
            wrong.append(key)
    plan['signature_mismatches'] = wrong

    # EXACT CHECK OF EACH NEW SIGNAL
    # Every new net is compared over all values of the registers it reads with the signal it replaces held
    # by the state decode, and the whole netlist again on patterns of another seed.
    inexact = []
    for index, (group, _, cells_used, role_cell, picked) in assigned.items():
        request = requests[index]
        state_labels = {}
        for bit in range(len(request['state_bits'])):
            name = cones.base_name(base_registers[arguments.state.format(request['group']) + '[%d]' % bit])
            state_labels[bit] = name
        for role, pins in (('keep', request['keep_pins']), ('clear', request['clear_pins'])):
            if not pins:
                continue
            new_net = request['outputs'][role_cell[role]]
            old_net = pins[0][2]
            new_cut = check.cut(new_net, lambda net: None, 16)
            old_cut = base.cut(old_net, lambda net: None, 16)
            if new_cut is None or old_cut is None:
                inexact.append('%s (support too wide to check)' % new_net)
                continue
            order = sorted(set(new_cut.values()) | set(old_cut.values()) |
                           {'register:%s:%s' % (name, pin) for name in state_labels.values() for pin in ('QN',)})
            new_table = check.cut_table(new_net, new_cut, order)
            old_table = base.cut_table(old_net, old_cut, order)
            width = 1 << len(order)
            full = (1 << width) - 1
            columns, _ = truth_columns(len(order))
            hold_table = 0
            for code in request['codes']:
                term = full
                for bit, name in state_labels.items():
                    column = columns[order.index('register:%s:QN' % name)]
                    value = full & ~column
                    term &= value if (code >> bit) & 1 else full & ~value
                hold_table |= term
            expected = old_table & ~hold_table & full if role == 'keep' else (old_table | hold_table) & full
            if new_table != expected:
                inexact.append(new_net)
    plan['inexact'] = inexact

    second = cones.Evaluator(cells, base_ports, rewired, held, 'eco2-second')
    second_patched = cones.Evaluator(cells, patched_ports, patched_instances, held, 'eco2-second')
    for key, name in sorted(patched_registers.items()):
        if missing and key in changed:
            continue
        if data_next(second, base_registers[key]) != data_next(second_patched, name) and key not in wrong:
            wrong.append(key)

    with open(arguments.output, 'w') as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    with open(arguments.tcl_output, 'w') as handle:
        for name, pin, net in connections:
            handle.write('{%s} %s {%s}\n' % (name, pin, net))

    with open(arguments.groups_output, 'w') as handle:
        handle.write('group\tfield\tnames\n')
        for record in plan['groups']:
            for field in ('register_names', 'keep_nets', 'hold_nets', 'new_nets'):
                handle.write('%s\t%s\t%s\n' % (record['group'], field, ' '.join(record.get(field) or [])))

    print('%d registers changed in %d groups, %d spare cells used, %d connections' % (
        len(changed), len(requests), len(plan['spares_used']), len(connections)))
    for record in plan['groups']:
        print('group %s hold %s: %d registers, %d keep and %d clear pins, spares %s' % (
            record['group'], record['hold_codes'], record['registers'], record['keep_pins'], record['clear_pins'],
            record.get('spares')))
    for group, kinds in plan['left'].items():
        print('left in %s: %s' % (group, ' '.join(kinds)))
    if missing:
        print('no spare circuit for groups: ' + ' '.join(missing))
    if wrong:
        print('%d registers differ from the patched netlist after rewiring: %s' % (len(wrong), ' '.join(wrong[:10])))
    if inexact:
        print('%d new signals differ from the held signal they replace: %s' % (len(inexact), ' '.join(inexact)))
    else:
        print('every new signal equals the signal it replaces held by the state decode, over all its inputs')
    if missing or wrong or inexact:
        sys.exit(1)


if __name__ == '__main__':
    main()
