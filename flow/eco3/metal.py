#!/usr/bin/env python3

import argparse
import importlib.util
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco'))
import cones  # noqa: E402

# ECO 2's mapping is read under a name of its own, since this file has the same name.
_spec = importlib.util.spec_from_file_location(
    'eco2_metal', os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco2', 'metal.py'))
eco2_metal = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(eco2_metal)
LOW = eco2_metal.LOW
buffer_roots = eco2_metal.buffer_roots
cell_pins = eco2_metal.cell_pins
data_next = eco2_metal.data_next
exclusive_cone = eco2_metal.exclusive_cone
fanout = eco2_metal.fanout
implementations = eco2_metal.implementations
reaches = eco2_metal.reaches
read_places = eco2_metal.read_places
read_spares = eco2_metal.read_spares
register_value = eco2_metal.register_value
rewired_instances = eco2_metal.rewired_instances
strength = eco2_metal.strength
truth_columns = eco2_metal.truth_columns


# HOLD FUNCTION
def hold_codes_extra(old, new, state_bits, mask, extra):
    """Smallest set of state codes that, joined with the extra hold, gives new == old & ~hold, or None."""
    width = len(state_bits)
    decode = []
    for code in range(1 << width):
        term = mask
        for bit, value in enumerate(state_bits):
            term &= value if (code >> bit) & 1 else value ^ mask
        decode.append(term)
    for size in range(0 if extra else 1, 1 << width):
        for codes in itertools.combinations(range(1 << width), size):
            hold = extra
            for code in codes:
                hold |= decode[code]
            if new == old & (hold ^ mask):
                return codes, hold
    return None


# SHARED CLEAR OF A REGISTER GROUP
def extra_holds(evaluator, loads, roots, members, changed_registers):
    """Buffer trees that clear every member register, as (root, hold value), leaving out the trees that
    already enter the changed registers, such as the reset."""
    own_cone, own_frontier = exclusive_cone(evaluator, loads, changed_registers)
    own_roots = {roots.get(net, (net, 0))[0] for _, _, net in own_frontier}
    cone, frontier = exclusive_cone(evaluator, loads, members)
    next_values = {name: data_next(evaluator, name) for name in members}
    covers = {}
    for gate, _, net in frontier:
        root = roots.get(net, (net, 0))[0]
        covers.setdefault(root, set()).update(name for name in members
                                              if gate == name or reaches(evaluator, loads, net, cone, name))
    found = []
    mask = evaluator.mask
    for root, covered in sorted(covers.items()):
        if len(covered) != len(members) or root in own_roots:
            continue
        value = evaluator.value(root)
        for polarity in (0, 1):
            keep = value ^ (mask if polarity else 0)
            if all(next_values[name] & (keep ^ mask) == 0 for name in members):
                found.append((root, keep ^ mask))
                break
    return found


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
    parser.add_argument('--extra-hold', help='registers of a group, with {} for the group, whose shared clear may join '
                        'the state decode in a hold')
    parser.add_argument('--bias', action='append', default=[],
                        help='REGISTERS=0, 1 or {N}: registers held while a group is judged, {N} giving bit i of a '
                        "register bit i + N of the group's number, so that rare conditions such as an owner match or "
                        'a command to the context are seen')
    parser.add_argument('--keep-root', help='registers whose signal alone may take a hold, such as the reset')
    parser.add_argument('--prefix', default='eco3_')
    parser.add_argument('--output', help='the rewiring as JSON')
    parser.add_argument('--tcl-output', help='the rewiring as lines of Tcl lists')
    parser.add_argument('--groups-output', required=True, help='registers and nets of each group, for the timing stages')
    parser.add_argument('--slack', help="the start's setup slack through each candidate, from the timing stage; "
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
    base = cones.Evaluator(cells, base_ports, base_instances, held, 'eco3')
    patched = cones.Evaluator(cells, patched_ports, patched_instances, held, 'eco3')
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
    # A change that shows only where an owner matches and two multiframe numbers are equal is too rare for
    # random patterns, so each group is judged again with the bias registers held for it.
    evaluators = {}
    evaluator_ports = {id(base): base_ports, id(patched): patched_ports}

    def group_evaluators(group):
        if group not in evaluators:
            pair = []
            for evaluator, registers in ((base, base_registers), (patched, patched_registers)):
                held_group = dict(held)
                for item in arguments.bias:
                    pattern, level = item.rsplit('=', 1)
                    matched = [key for key in registers if re.fullmatch(pattern, key)]
                    if not matched:
                        raise SystemExit('bias %s names no register' % pattern)
                    for key in matched:
                        shift = re.fullmatch(r'\{(\d*)\}', level)
                        if shift:
                            bit = int(re.search(r'\[(\d+)\]$', key).group(1)) - int(shift.group(1) or 0)
                            value = (int(group) >> bit) & 1
                        else:
                            value = int(level)
                        # A register that stores the complement of its D pin is held at the complement.
                        polarity = eco2_metal.register_polarity(evaluator, registers[key])
                        held_group['state:' + key] = value if polarity else 1 - value
                pair.append((cones.Evaluator(cells, evaluator_ports[id(evaluator)], evaluator.instances, held_group,
                                             'eco3-' + group), held_group))
            evaluators[group] = (pair[0][0], pair[1][0], pair[0][1])
        return evaluators[group]

    changed = {}
    for key, name in sorted(patched_registers.items()):
        match = re.search(arguments.group, key)
        evaluator_pair = group_evaluators(match.group(1)) if match and arguments.bias else (base, patched)
        old = data_next(evaluator_pair[0], base_registers[key])
        new = data_next(evaluator_pair[1], name)
        if old != new:
            changed[key] = (base_registers[key], old, new)
    if not changed:
        raise SystemExit('no register changed')

    # HOLD OF EACH CHANGED REGISTER
    # A hold is a set of state codes or, where no set is enough, the codes joined by the clear that the
    # extra registers of the group share (a command that the state register sees only a cycle later).
    roots = buffer_roots(base)
    by_group = {}
    for key in changed:
        match = re.search(arguments.group, key)
        if not match:
            raise SystemExit('changed register %s is in no group' % key)
        by_group.setdefault(match.group(1), []).append(key)
    groups = {}
    for group, keys in sorted(by_group.items()):
        group_base = group_evaluators(group)[0] if arguments.bias else base
        state_bits = []
        for bit in itertools.count():
            state_key = arguments.state.format(group) + '[%d]' % bit
            if state_key not in base_registers:
                break
            state_bits.append(register_value(group_base, base_registers[state_key]))
        if not state_bits:
            raise SystemExit('no state register %s' % arguments.state.format(group))
        extras = None
        for key in sorted(keys):
            name, old, new = changed[key]
            found = hold_codes_extra(old, new, state_bits, mask, 0)
            extra = None
            if found is None and arguments.extra_hold:
                if extras is None:
                    pattern = arguments.extra_hold.replace('{}', re.escape(group))
                    members = [register for register_key, register in sorted(base_registers.items())
                               if re.fullmatch(pattern, register_key)]
                    if not members:
                        raise SystemExit('group %s: no register matches %s' % (group, pattern))
                    extras = extra_holds(group_base, loads, roots, members, [changed[other][0] for other in keys])
                for root, value in extras:
                    found = hold_codes_extra(old, new, state_bits, mask, value)
                    if found is not None:
                        extra = (root, value)
                        break
            if found is None:
                raise SystemExit('changed register %s is not its old next state held at 0 by a state decode' % key)
            codes, hold = found
            kind = re.sub(r'\[\d+\]$', '', key[re.search(arguments.group, key).end():].lstrip('.'))
            entry = groups.setdefault((group, codes, extra[0] if extra else ''), {
                'label': '%s.%s' % (group, kind), 'registers': [], 'hold': hold, 'state_bits': state_bits,
                'extra': extra, 'evaluator': group_base})
            entry['registers'].append(name)
            entry.setdefault('kinds', set()).add(kind)
            entry['label'] = '%s.%s' % (group, '+'.join(sorted(entry['kinds'])))

    # BUFFER TREES OF THE BASE NETS
    # Nets are taken as one signal only where buffers and inverters join them, never on equal signatures,
    # since a signature can miss a rare difference such as a command against a reset.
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

    for (group, codes, _), entry in sorted(groups.items(), key=lambda item: (int(item[0][0]) if item[0][0].isdigit() else item[0][0], item[1]['label'])):
        registers = sorted(entry['registers'])
        hold = entry['hold']
        label = entry['label']
        extra = entry['extra']
        group_base = entry['evaluator']
        print('group %s: %d registers held in state codes %s%s' % (
            label, len(registers), list(codes), ' or by the clear %s' % extra[0] if extra else ''))
        cone, frontier = exclusive_cone(base, loads, registers)
        next_values = {name: data_next(group_base, name) for name in registers}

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
            if arguments.keep_root:
                support = base.support(root, 2)
                if not support or not all(re.fullmatch(arguments.keep_root, key.split(':')[1]) for key in support):
                    continue
            value = group_base.value(root)
            for root_polarity in (0, 1):
                keep = value ^ (mask if root_polarity else 0)
                if all(next_values[name] & (keep ^ mask) == 0 for name in registers):
                    usable.append((root, root_polarity, keep, family))
                    break
        if not usable:
            raise SystemExit('group %s: no single signal keeps or clears all of %d changed registers' % (label, len(registers)))
        state_bits = entry['state_bits']
        state_keys = {'register:%s:%s' % (cones.base_name(base_registers[arguments.state.format(group) + '[%d]' % bit]), pin)
                      for bit in range(len(state_bits)) for pin in ('Q', 'QN')}
        inputs = set()
        for support, nets in small_supports.items():
            if support <= state_keys:
                inputs.update(net for net in nets if base.driver[net][0] not in cone)
        for root in [item[0] for item in usable] + ([extra[0]] if extra else []):
            for net, _ in trees[root]:
                driver = base.driver.get(net)
                if driver is None or (driver[0] not in cone and not driver[0].startswith(arguments.spare_prefix)):
                    inputs.add(net)
        candidates_found.append((label, registers, usable, sorted(inputs)))
        if slack is None:
            continue

        def family_slack(item):
            values = []
            for _, _, net, _ in item[3]['pins']:
                if (label, net) not in slack:
                    raise SystemExit('group %s: no slack of the start through %s' % (label, net))
                values.append(slack[(label, net)])
            return min(values)

        chosen = max(usable, key=lambda item: (family_slack(item), -len(item[3]['pins']), item[0]))
        root, root_polarity, keep, family = chosen
        keep_pins = [(gate, pin, net) for gate, pin, net, parity in family['pins'] if parity == root_polarity]
        clear_pins = [(gate, pin, net) for gate, pin, net, parity in family['pins'] if parity != root_polarity]

        # Signals that the new logic may read, as functions of the keep and the state bits
        state_bits = entry['state_bits']
        columns, full = truth_columns(1 + len(state_bits) + (1 if extra else 0))
        tables = {}

        def small_table(value):
            """The value as a function of keep and state bits over the patterns, or None."""
            inputs = [keep] + state_bits + ([extra[1]] if extra else [])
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
        if extra:
            for net, _ in trees[extra[0]]:
                driver = base.driver.get(net)
                if driver is not None and driver[0] not in cone and not driver[0].startswith(arguments.spare_prefix):
                    candidates.append(net)
        # Of equal signals the one with the strongest driver stands for them, and the spare group's own
        # choice among them is made when the groups are timed.
        equivalents = {}
        for net in sorted(candidates, key=lambda net: (-strength(base, net), arrivals.get((label, net), float('inf')), distance(net))):
            result = small_table(group_base.value(net))
            if result is None:
                continue
            table, filled = result
            tables.setdefault(table, net)
            equivalents.setdefault(table, []).append(net)
        hold_result = small_table(hold)
        if hold_result is None:
            raise SystemExit('group %s: hold is not a function of the state bits and the extra clear' % label)
        keep_small, filled = small_table(keep)
        hold_small = hold_result[0]
        # Rows that no pattern reaches are left free, since the extra clear already implies the reset.
        full = sum(1 << index for index in filled)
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
        elif extra:
            # With an extra clear the parts are the clear itself and the decode of the state codes, so the
            # circuits read those, and the kept signal, alone.
            decode = 0
            for code in codes:
                term = mask
                for bit, value in enumerate(state_bits):
                    term &= value if (code >> bit) & 1 else value ^ mask
                decode |= term
            parts = [small_table(extra[1])[0], small_table(decode)[0]]
            wanted = {0, keep_small, ~keep_small & full, hold_small, ~hold_small & full}
            for part in parts:
                wanted.update({part, ~part & full})
            core = {table: net for table, net in available.items() if table in wanted}
            if all(set(core) & {part, ~part & full} for part in parts):
                available = core
        requests.append({'equivalents': {tables[table]: equivalents[table] for table in tables},
                         'tree_nets': {net for net, _ in trees[root]},
                         'group': label, 'context': group, 'extra': extra, 'evaluator': group_base, 'codes': list(codes), 'registers': registers, 'keep_pins': keep_pins,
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
            if os.environ.get('ECO3_DEBUG'):
                print('  targets %s full %x' % ({role: '%x' % table for role, table in request['targets'].items()}, request['full']))
                for table, net in sorted(request['available'].items()):
                    print('  available %x %s' % (table, net))
    # Each circuit is timed roughly in each group: its latest input, the wires to the group and back, and
    # one stage a cell. A wire costs more behind a weaker driver, and a driver under x1 may not reach a
    # group further than weak_reach_um, since its slew would pass the limit.
    wire_ps_per_um = 4.0
    # An x1 spare drove 75 um back to its register in 409 ps in R77, so the way back costs more.
    back_ps_per_um = 5.0
    input_margin_ps = 20.0
    cell_ps = 60.0
    weak_reach_um = 10.0

    # Of the nets that carry one signal (a buffer tree, or equal state decodes) each group reads the one
    # whose arrival and wire to the group cost least, so that a far group does not load a busy net of the
    # tree with a long wire.
    def input_net(request, signal, entry):
        best = None
        for net in request['equivalents'].get(signal, [signal]):
            driver = base.driver.get(net)
            x, y = places.get(driver[0], (entry['x'], entry['y'])) if driver else (entry['x'], entry['y'])
            reach = abs(x - entry['x']) + abs(y - entry['y'])
            drive = max(strength(base, net), 0.33)
            if drive < 1.0 and reach > weak_reach_um:
                continue
            # A new branch loads a net that already drives its own loads, so a strong driver earns no
            # shorter wire here (R78 took the reset root, x6, for every group and failed on slew).
            cost = arrivals.get((request['group'], net), 0.0) + wire_ps_per_um * reach / min(drive, 1.0)
            # The branch also slows the net's own paths, which must keep their margin (R79 lost 132 ps on a
            # state decode that an x1 inverter drove into a map clock gate). The reset's tree is left out,
            # since its worst path is release 2.2's own and a branch from a leaf near the group costs little.
            if net not in request['tree_nets'] and (request['group'], net) in slack and \
                    slack[(request['group'], net)] - wire_ps_per_um * reach / min(drive, 1.0) < input_margin_ps:
                continue
            if best is None or cost < best[0]:
                best = (cost, net)
        return best

    def estimate(request, group, cells_used):
        entry = spare_groups[group]
        latest = 0.0
        for _, pin_map in cells_used:
            for signal in pin_map.values():
                if signal == LOW or isinstance(signal, tuple):
                    continue
                chosen = input_net(request, signal, entry)
                if chosen is None:
                    return None
                latest = max(latest, chosen[0])
        back = abs(entry['x'] - request['x']) + abs(entry['y'] - request['y'])
        return latest + cell_ps * len(cells_used) + back_ps_per_um * back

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
    for index, request in enumerate(requests):
        print('group %s: %d circuits, %d options in the spare groups%s' % (
            request['group'], len(request['circuits']), len(options[index]),
            ', earliest estimate %.1f ps' % options[index][0][0] if options[index] else ''))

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
                  'x_um': round(request['x'], 2), 'y_um': round(request['y'], 2),
                  'extra_hold': request['extra'][0] if request['extra'] else None}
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
                    target = input_net(request, signal, spare_groups[group])[1]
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
    check = cones.Evaluator(cells, base_ports, rewired, held, 'eco3')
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
            name = cones.base_name(base_registers[arguments.state.format(request['context']) + '[%d]' % bit])
            state_labels[bit] = name
        for role, pins in (('keep', request['keep_pins']), ('clear', request['clear_pins'])):
            if not pins:
                continue
            new_net = request['outputs'][role_cell[role]]
            old_net = pins[0][2]
            extra_labels = {}
            if request['extra']:
                root, value = request['extra']
                flip = 0 if value == request['evaluator'].value(root) else 1
                for net, parity in trees[root]:
                    extra_labels[net] = 'extra:%d' % (parity ^ flip)
            new_cut = check.cut(new_net, extra_labels.get, 16)
            old_cut = base.cut(old_net, extra_labels.get, 16)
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
            for extra_label in ('extra:0', 'extra:1'):
                if extra_label in order:
                    column = columns[order.index(extra_label)]
                    hold_table |= column if extra_label == 'extra:0' else full & ~column
            expected = old_table & ~hold_table & full if role == 'keep' else (old_table | hold_table) & full
            if new_table != expected:
                inexact.append(new_net)
    plan['inexact'] = inexact

    second = cones.Evaluator(cells, base_ports, rewired, held, 'eco3-second')
    second_patched = cones.Evaluator(cells, patched_ports, patched_instances, held, 'eco3-second')
    for key, name in sorted(patched_registers.items()):
        if missing and key in changed:
            continue
        if data_next(second, base_registers[key]) != data_next(second_patched, name) and key not in wrong:
            wrong.append(key)
    # Each group's registers again with its bias, where the changed condition is common
    for group, (_, group_patched, held_group) in sorted(evaluators.items()):
        group_check = cones.Evaluator(cells, base_ports, rewired, held_group, 'eco3-' + group)
        for key, name in sorted(patched_registers.items()):
            match = re.search(arguments.group, key)
            if not match or match.group(1) != group or (missing and key in changed) or key in wrong:
                continue
            if data_next(group_check, base_registers[key]) != data_next(group_patched, name):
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
