#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys

PATTERNS = 8192  # random patterns of each kind in a signature
WORDS = 3 * PATTERNS
PROOF_INPUTS = 18  # inputs of a reused net, each of whose assignments is tried


# LIBERTY
def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            character = text[index]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        cell = {'pins': {}, 'ff': None, 'gate': 'clock_gating_integrated_cell' in body}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body.split('timing')[0])
            cell['pins'][pin.group(1)] = {
                'direction': direction.group(1) if direction else 'input',
                'function': function.group(1) if function else None}
        for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            bus_body = body[bus.end():bus.end() + 600]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
            cell['pins'][bus.group(1)] = {'direction': direction.group(1) if direction else 'input', 'function': None}
        flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
        if flop:
            fields = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', flop.group(3)))
            cell['ff'] = {'state': flop.group(1), 'inverse': flop.group(2),
                          'next': fields.get('next_state'), 'clock': fields.get('clocked_on')}
        cells[name] = cell


def compile_function(expression):
    """Liberty boolean expression to a Python expression over names, with & | ^ and ~."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|\s+|1|0", expression)
    output = []
    previous = None
    for token in tokens:
        if token.isspace():
            previous = previous if previous is None else ('space', previous[1])
            continue
        operand_start = token == '(' or token == '!' or re.match(r'[A-Za-z_01]', token)
        if previous is not None and previous[1] in ('operand', ')') and operand_start:
            output.append('&')
        if token == '!':
            output.append('~')
            previous = ('op', 'op')
        elif token == "'":
            output[-1] = '(~' + output[-1] + ')' if output[-1] != ')' else output[-1]
            if output[-1] == ')':
                raise ValueError('postfix complement after a group: ' + expression)
            previous = ('op', 'operand')
        elif token in ('*', '&'):
            output.append('&')
            previous = ('op', 'op')
        elif token in ('+', '|'):
            output.append('|')
            previous = ('op', 'op')
        elif token == '^':
            output.append('^')
            previous = ('op', 'op')
        elif token == '(':
            output.append('(')
            previous = ('op', 'op')
        elif token == ')':
            output.append(')')
            previous = ('op', ')')
        elif token == '1':
            output.append('ONE')
            previous = ('op', 'operand')
        elif token == '0':
            output.append('0')
            previous = ('op', 'operand')
        else:
            output.append('v[%r]' % token)
            previous = ('op', 'operand')
    return compile(''.join(output), expression, 'eval')


# NETLIST
def split_connection(text):
    text = text.strip()
    if text.startswith('{'):
        return [part.strip() for part in text[1:-1].split(',')]
    return [text]


# Fill and taps have no pins and stay out.
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        low, high = 0, 0
        if width:
            high, low = map(int, width[1:-1].split(':'))
        for name in names.split(','):
            name = name.strip()
            if width:
                for bit in range(min(low, high), max(low, high) + 1):
                    ports['%s[%d]' % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    body_start = text.index(';', text.index('module'))
    for master, name, body in pattern.findall(text[body_start:]):
        if master in ('input', 'output', 'wire', 'module', 'assign'):
            continue
        name = name[1:] if name.startswith('\\') else name
        pins = {}
        for pin, connection in re.findall(r'\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)', body):
            nets = [normal_net(net) for net in split_connection(connection) if net]
            if not nets:
                continue
            if len(nets) == 1 and not connection.strip().startswith('{'):
                pins[pin] = nets[0]
            else:
                width = len(nets)
                for position, net in enumerate(nets):
                    pins['%s[%d]' % (pin, width - 1 - position)] = net
        if pins:
            instances[name] = {'master': master, 'pins': pins}
    return ports, instances


def normal_net(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].strip()
    return net


def base_name(instance):
    return instance.split('$')[0]


# SIGNATURES
class Evaluator:
    """Random simulation of the combinational logic between registers, ports and macros."""

    def __init__(self, cells, ports, instances, held, seed):
        self.cells = cells
        self.instances = instances
        self.mask = (1 << WORDS) - 1
        self.values = {}
        self.driver = {}
        self.boundary = {}
        self.compiled = {}
        self.stack_limit = 0
        for name, instance in instances.items():
            cell = cells.get(instance['master'])
            if cell is None:
                raise SystemExit('no Liberty view of cell %s (%s)' % (instance['master'], name))
            for pin, net in instance['pins'].items():
                info = cell['pins'].get(pin) or cell['pins'].get(pin.split('[')[0])
                if info and info['direction'] == 'output':
                    if net in self.driver:
                        raise SystemExit('net %s has two drivers' % net)
                    self.driver[net] = (name, pin)
        for port, direction in ports.items():
            if direction == 'input':
                self.boundary[port] = 'port:' + port
        self.held = held
        self.seed = seed

    # Each signal takes even, sparse and dense patterns, so that nets which differ only where many inputs
    # are all 0 or all 1 (a zero detect of a whole field, say) still get different signatures.
    def random(self, key):
        generator = random.Random('%s/%s' % (self.seed, key))
        even = generator.getrandbits(PATTERNS)
        sparse = even
        dense = even
        for _ in range(4):
            sparse &= generator.getrandbits(PATTERNS)
            dense |= generator.getrandbits(PATTERNS)
        return even | sparse << PATTERNS | dense << 2 * PATTERNS

    def source(self, key):
        if key in self.held:
            return self.mask if self.held[key] else 0
        return self.random(key)

    def kind(self, name):
        instance = self.instances[name]
        cell = self.cells[instance['master']]
        if cell['ff']:
            return 'register'
        if cell['gate']:
            return 'gate'
        if not any(info['function'] for info in cell['pins'].values() if info['direction'] == 'output'):
            return 'macro'
        return 'logic'

    def net_key(self, net):
        """Name of the boundary that drives a net, or None for logic."""
        if net in self.boundary:
            return self.boundary[net]
        if net not in self.driver:
            return 'undriven:' + net
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == 'register':
            return 'register:%s:%s' % (base_name(name), pin)
        if kind in ('macro', 'gate'):
            return '%s:%s:%s' % (kind, name, pin)
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        order = [net]
        while order:
            current = order[-1]
            if current in self.values:
                order.pop()
                continue
            key = self.net_key(current)
            if key is not None:
                self.values[current] = self.boundary_value(key, current)
                order.pop()
                continue
            name, pin = self.driver[current]
            instance = self.instances[name]
            pending = [input_net for input_pin, input_net in instance['pins'].items()
                       if input_net not in self.values and self.is_input(instance, input_pin)]
            if pending:
                order.extend(pending)
                continue
            self.values[current] = self.evaluate(name, pin)
            order.pop()
        return self.values[net]

    def boundary_value(self, key, net):
        if key.startswith('register:'):
            _, register, pin = key.split(':', 2)
            name, _ = self.driver[net]
            cell = self.cells[self.instances[name]['master']]
            state = self.source('state:' + register)
            variables = {cell['ff']['state']: state, cell['ff']['inverse']: state ^ self.mask}
            return self.apply(cell['pins'][pin]['function'], variables)
        return self.source(key)

    def is_input(self, instance, pin):
        cell = self.cells[instance['master']]
        info = cell['pins'].get(pin) or cell['pins'].get(pin.split('[')[0])
        return info is not None and info['direction'] == 'input'

    def apply(self, function, variables):
        if function not in self.compiled:
            self.compiled[function] = compile_function(function)
        return eval(self.compiled[function], {'ONE': self.mask}, {'v': variables}) & self.mask

    def evaluate(self, name, pin):
        instance = self.instances[name]
        cell = self.cells[instance['master']]
        variables = {input_pin: self.values[net] for input_pin, net in instance['pins'].items()
                     if self.is_input(instance, input_pin)}
        for input_pin, info in cell['pins'].items():
            if info['direction'] == 'input' and input_pin not in variables:
                variables[input_pin] = 0
        return self.apply(cell['pins'][pin]['function'], variables)

    def support(self, net, limit):
        """Boundary keys that a net depends on, or None past the limit."""
        seen = set()
        keys = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.net_key(current)
            if key is not None:
                if key in self.held:
                    continue
                keys.add(key)
                if len(keys) > limit:
                    return None
                continue
            name, _ = self.driver[current]
            instance = self.instances[name]
            stack.extend(input_net for input_pin, input_net in instance['pins'].items()
                         if self.is_input(instance, input_pin))
        return frozenset(keys)

    def unbuffered(self, net):
        """The net ahead of any chain of buffers that drives a net."""
        while net in self.driver:
            name, pin = self.driver[net]
            instance = self.instances[name]
            cell = self.cells[instance['master']]
            function = (cell['pins'][pin]['function'] or '').strip('() ')
            if function not in instance['pins'] or not self.is_input(instance, function):
                break
            net = instance['pins'][function]
        return net

    def cut(self, net, stop, limit):
        """Nets that bound a net's cone: boundaries and nets that stop() names, or None past the limit."""
        seen = set()
        found = {}
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            label = stop(current) if current != net else None
            key = self.net_key(current)
            if label is None and key is not None:
                if key in self.held:
                    continue
                label = key
            if label is not None:
                found[current] = label
                if len(set(found.values())) > limit or len(seen) > 40 * limit:
                    return None
                continue
            if len(seen) > 40 * limit:
                return None
            name, _ = self.driver[current]
            instance = self.instances[name]
            stack.extend(input_net for input_pin, input_net in instance['pins'].items()
                         if self.is_input(instance, input_pin))
        return found

    def cut_table(self, net, found, order):
        """A net's value over every assignment of the labels of its cut, in order."""
        width = 1 << len(order)
        columns = {}
        for index, label in enumerate(order):
            block = 1 << index
            pattern = 0
            for start in range(block, width, 2 * block):
                pattern |= ((1 << block) - 1) << start
            columns[label] = pattern
        full = (1 << width) - 1
        saved = (self.values, self.mask)
        self.values = {cut_net: columns[label] for cut_net, label in found.items()}
        self.mask = full
        try:
            return self.value(net)
        finally:
            self.values, self.mask = saved

    def next_state(self, name):
        """Next state of a register with its scan enable held, as a signature."""
        instance = self.instances[name]
        cell = self.cells[instance['master']]
        variables = {}
        for pin, info in cell['pins'].items():
            if info['direction'] != 'input':
                continue
            net = instance['pins'].get(pin)
            variables[pin] = self.value(net) if net is not None else 0
        if 'SE' in variables:
            variables['SE'] = 0
        return self.apply(cell['ff']['next'], variables)


def endpoints(evaluator, ports, ignored):
    """Signature of every register's next state, macro and clock-gate input and output port."""
    result = {}
    for name, instance in evaluator.instances.items():
        kind = evaluator.kind(name)
        if kind == 'register':
            result['register:' + base_name(name)] = ('register', name, evaluator.next_state(name))
        elif kind in ('macro', 'gate'):
            for pin, net in instance['pins'].items():
                if evaluator.is_input(instance, pin) and not pin.lower().endswith('clk') and pin != 'SE':
                    result['%s:%s:%s' % (kind, name, pin)] = (kind, name, evaluator.value(net))
    for port, direction in ports.items():
        if direction == 'output' and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored):
            result['port:' + port] = ('port', port, evaluator.value(port) if port in evaluator.driver else 0)
    return result


# PATCH
def build_patch(base, patched, base_ports, prefix, ignored):
    mask = base.mask
    base_signatures = {}
    for net in list(base.driver) + list(base.boundary):
        try:
            signature = base.value(net)
        except KeyError:
            continue
        if bin(signature).count('1') < 64 or bin(signature ^ mask).count('1') < 64:
            continue
        candidates = base_signatures.setdefault(signature, [])
        if len(candidates) < 8:
            candidates.append(net)

    # Clock gates that the tree builder cloned answer for the gate of the new netlist.
    base_points = endpoints(base, base_ports, ignored)
    patched_points = endpoints(patched, base_ports, ignored)
    counterpart = {key: re.sub(r'_copy_\d+(:[^:]+)$', r'\1', key) for key in base_points}
    removed = sorted(key for key in base_points if counterpart[key] not in patched_points
                     and not any(fnmatch.fnmatchcase(key.split(':', 1)[1], pattern) for pattern in ignored))
    if removed:
        raise SystemExit('endpoints of the routed netlist missing from the new one: %s' % removed[:10])
    changed = sorted(key for key in patched_points if key not in counterpart.values())
    changed += sorted(key for key in base_points if counterpart[key] in patched_points
                      and base_points[key][2] != patched_points[counterpart[key]][2])

    # An endpoint that a new register reaches has changed, even where the signatures agree.
    old_registers = {base_name(name) for name in base.instances if base.kind(name) == 'register'}
    new_keys = {'register:%s:QN' % base_name(name) for name in patched.instances
                if patched.kind(name) == 'register' and base_name(name) not in old_registers}
    for key in sorted(set(base_points) - set(changed)):
        kind, name, _ = patched_points[counterpart[key]]
        instance = patched.instances.get(name)
        inputs = [net for pin, net in instance['pins'].items()
                  if patched.is_input(instance, pin) and not pin.lower().endswith('clk')] if instance else [name]
        if any(new_keys & (patched.support(net, 1 << 30) or set()) for net in inputs if net in patched.driver):
            changed.append(key)
    changed.sort()

    base_registers = {base_name(name): name for name in base.instances if base.kind(name) == 'register'}
    new_registers = sorted(name for name in patched.instances
                           if patched.kind(name) == 'register' and base_name(name) not in base_registers)

    cells = {}
    nets = {}

    # A net of the routed netlist is reused only when it has the same inputs and the same value under
    # every assignment of them. Signatures alone miss differences that need a rare input, such as one
    # address.
    # The proof cuts each cone at nets already proven equal, so that a wide function, such as a read
    # multiplexer, is proven a level at a time.
    proven = {}
    proven_base = {}
    proving = set()

    def keep(label, allowed):
        if label is None or allowed is None or not label.startswith('pair:'):
            return label
        return label if label in allowed else None

    def base_label(net):
        net = base.unbuffered(net)
        key = base.net_key(net)
        if key is not None:
            return None if key in base.held else key
        return 'pair:' + net if net in proven_base else None

    def proven_equal(patched_net, base_net):
        if (patched_net, base_net) in proven:
            return proven[(patched_net, base_net)]
        if patched_net in proving:
            return False
        proving.add(patched_net)

        def patched_stop(net):
            if patched.net_key(net) is not None:
                return None
            for candidate in base_signatures.get(patched.value(net), []):
                if proven_equal(net, candidate):
                    return base_label(candidate)
            return None

        # Where the two cones were cut at different proven nets, the cut is tried again at the nets
        # that both have, the others being opened up.
        result = False
        allowed = None
        for _ in range(4):
            patched_cut = patched.cut(patched_net, lambda net: keep(patched_stop(net), allowed), PROOF_INPUTS)
            base_cut = base.cut(base_net, lambda net: keep(base_label(net), allowed), PROOF_INPUTS)
            if patched_cut is None or base_cut is None:
                break
            labels = set(patched_cut.values())
            if labels == set(base_cut.values()):
                order = sorted(labels)
                result = (patched.cut_table(patched_net, patched_cut, order)
                          == base.cut_table(base_net, base_cut, order))
                break
            common = {label for label in labels & set(base_cut.values()) if label.startswith('pair:')}
            if allowed is not None and common == allowed:
                break
            allowed = common
        proving.discard(patched_net)
        proven[(patched_net, base_net)] = result
        if result:
            proven_base[base.unbuffered(base_net)] = patched_net
        return result

    # A net too wide for the proof is reused when its signature and its inputs are those of the routed
    # net. Sign-off's equivalence check then proves the whole netlist.
    def same_inputs(patched_net, base_net):
        if patched.net_key(patched_net) is not None or base.net_key(base_net) is not None:
            return False
        return patched.support(patched_net, 1 << 30) == base.support(base_net, 1 << 30)

    def map_net(net):
        if net in nets:
            return nets[net]
        key = patched.net_key(net)
        if key is not None and key.startswith('register:'):
            _, register, pin = key.split(':', 2)
            if register in base_registers:
                nets[net] = {'pin': [base_registers[register], pin]}
            else:
                nets[net] = {'new': prefix + 'net_' + str(len(nets))}
                add_cell(patched.driver[net][0])
            return nets[net]
        if key is not None and key.startswith('port:'):
            nets[net] = {'port': key[5:]}
            return nets[net]
        if key is not None and key.startswith(('macro:', 'gate:')):
            _, name, pin = key.split(':', 2)
            nets[net] = {'pin': [name, pin]}
            return nets[net]
        if key is not None:
            raise SystemExit('cannot map net %s (%s)' % (net, key))
        for candidate in base_signatures.get(patched.value(net), []):
            if proven_equal(net, candidate) or same_inputs(net, candidate):
                nets[net] = {'net': candidate}
                return nets[net]
        nets[net] = {'new': prefix + 'net_' + str(len(nets))}
        add_cell(patched.driver[net][0])
        return nets[net]

    def add_cell(name):
        if name in cells:
            return
        instance = patched.instances[name]
        cells[name] = None
        pins = {}
        for pin, net in instance['pins'].items():
            if patched.is_input(instance, pin) and patched.kind(name) == 'register' and pin.startswith('CLK'):
                continue
            if patched.is_input(instance, pin):
                pins[pin] = map_net(net)
            elif net in nets:
                pins[pin] = nets[net]
            else:
                nets[net] = {'new': prefix + 'net_' + str(len(nets))}
                pins[pin] = nets[net]
        cells[name] = {'master': instance['master'], 'pins': pins}

    for name in new_registers:
        add_cell(name)

    connections = []
    for key in changed:
        kind, name, _ = patched_points[counterpart.get(key, key)]
        if kind == 'register':
            instance = patched.instances[name]
            target = base_registers.get(base_name(name))
            for pin, net in instance['pins'].items():
                if patched.is_input(instance, pin) and not pin.startswith('CLK'):
                    if target is None:
                        map_net(net)
                    else:
                        connections.append({'inst': target, 'pin': pin, 'net': map_net(net)})
        elif kind in ('macro', 'gate'):
            pin = key.split(':', 2)[2]
            target = key.split(':', 2)[1]
            connections.append({'inst': target, 'pin': pin, 'net': map_net(patched.instances[name]['pins'][pin])})
        else:
            connections.append({'port': name, 'net': map_net(name)})

    # A new register's clock comes from the nearest register on the same clock net of the new netlist.
    siblings = {}
    for name in new_registers:
        clock = patched.instances[name]['pins']['CLK']
        siblings[name] = sorted(base_registers[base_name(other)] for other, instance in patched.instances.items()
                                if instance['pins'].get('CLK') == clock and base_name(other) in base_registers
                                and patched.kind(other) == 'register')
        if not siblings[name]:
            raise SystemExit('no register of the routed netlist shares the clock of %s' % name)

    named = {}
    for index, name in enumerate(sorted(cells)):
        named[name] = name if name in new_registers else '%scell_%d' % (prefix, index)
    for net, target in nets.items():
        if 'new' in target and net in patched.driver and patched.driver[net][0] in new_registers:
            target['driver'] = [patched.driver[net][0], patched.driver[net][1]]
    return {
        'changed': changed,
        'new_registers': new_registers,
        'cells': [{'name': named[name], 'source': name, **cells[name]} for name in sorted(cells)],
        'connections': connections,
        'clock_siblings': siblings,
    }


# One Tcl list a line: cell NAME MASTER, pin CELL PIN REFERENCE, connect INSTANCE PIN REFERENCE,
# output PORT REFERENCE, clock REGISTER CANDIDATES. A reference is new NAME, net NAME, pin INSTANCE PIN
# or port NAME, with names as the netlists spell them.
def tcl_list(items):
    return ' '.join('{%s}' % item for item in items)


def reference(target):
    for kind in ('new', 'net', 'port'):
        if kind in target:
            return [kind, target[kind]]
    return ['pin'] + list(target['pin'])


def write_tcl(patch, handle):
    for cell in patch['cells']:
        handle.write(tcl_list(['cell', cell['name'], cell['master']]) + '\n')
    for cell in patch['cells']:
        for pin, target in sorted(cell['pins'].items()):
            handle.write(tcl_list(['pin', cell['name'], pin] + reference(target)) + '\n')
    for connection in patch['connections']:
        if 'port' in connection:
            handle.write(tcl_list(['output', connection['port']] + reference(connection['net'])) + '\n')
        else:
            handle.write(tcl_list(['connect', connection['inst'], connection['pin']] + reference(connection['net'])) + '\n')
    for register, candidates in sorted(patch['clock_siblings'].items()):
        handle.write(tcl_list(['clock', register] + candidates) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Functional patch between a routed netlist and the resynthesized netlist of the changed RTL.')
    parser.add_argument('--base', required=True, help='netlist of the routed database')
    parser.add_argument('--patched', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=0 or PORT=1 during the comparison')
    parser.add_argument('--ignore-port', action='append', default=[],
                        help='outputs that only the layout drives, and registers that only it has')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--output', required=True, help='the patch as JSON')
    parser.add_argument('--tcl-output', required=True, help='the patch as lines of Tcl lists')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    held = {}
    for item in arguments.hold:
        port, level = item.split('=')
        held['port:' + port] = int(level)

    base_ports, base_instances = read_netlist(arguments.base)
    patched_ports, patched_instances = read_netlist(arguments.patched)
    if base_ports != patched_ports:
        raise SystemExit('the two netlists have different ports')
    sys.setrecursionlimit(100000)
    base = Evaluator(cells, base_ports, base_instances, held, 'eco')
    patched = Evaluator(cells, patched_ports, patched_instances, held, 'eco')
    patch = build_patch(base, patched, base_ports, arguments.prefix, arguments.ignore_port)
    with open(arguments.output, 'w') as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    with open(arguments.tcl_output, 'w') as handle:
        write_tcl(patch, handle)
    print('%d endpoints changed, %d new registers, %d cells to add, %d connections' % (
        len(patch['changed']), len(patch['new_registers']), len(patch['cells']), len(patch['connections'])))
    for key in patch['changed']:
        print('changed ' + key)


if __name__ == '__main__':
    main()
