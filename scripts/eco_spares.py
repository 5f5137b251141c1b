#!/usr/bin/env python3
"""Metal-only patch between two synthesized netlists of the block.

Compares the netlist that the layout was built from with the one synthesized
from the changed RTL, endpoint by endpoint (register, clock gate and macro
inputs, output ports), by random simulation with registers, macros and ports
as inputs. The cones of the endpoints that differ, and of registers that the
change adds, are cut where a net equals one of the released netlist (proved by
ABC's SAT sweep), mapped by Yosys onto the kinds of the spare groups, and
written as a Tcl file for the metal-only ECO stage, which puts them on spare
cells.
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.setrecursionlimit(200000)


def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state."""
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        pin_depth = None
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell:
                    pin = match.group(2)
                    pin_depth = depth
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
                if cell and re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', text):
                    sequential.add(cell)
                depth += text.count('{') - text.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return directions, functions, sequential


class Expression:
    """A Liberty function over bit vectors held as integers."""

    def __init__(self, text):
        self.tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^\']', text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f'cannot read the function {text}')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ('+', '|'):
            self.take()
            node = ('or', node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == '^':
            self.take()
            node = ('xor', node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ('*', '&') or (self.peek() not in (None, '+', '|', '^', ')', "'")):
            if self.peek() in ('*', '&'):
                self.take()
            node = ('and', node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == '!':
            self.take()
            return ('not', self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ('not', node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == '(':
            node = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced parentheses')
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        return ('pin', token)

    def build(self, literal, aig, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'pin':
            return literal(node[1])
        if kind == 'const':
            return node[1]
        if kind == 'not':
            return self.build(literal, aig, node[1]) ^ 1
        left = self.build(literal, aig, node[1])
        right = self.build(literal, aig, node[2])
        if kind == 'and':
            return aig.conj(left, right)
        if kind == 'or':
            return aig.disj(left, right)
        return aig.xor(left, right)

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'pin':
            return values(node[1])
        if kind == 'const':
            return mask if node[1] else 0
        if kind == 'not':
            return ~self.evaluate(values, mask, node[1]) & mask
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right


class Aig:
    """An and-inverter graph with structural hashing, written as binary AIGER for ABC."""

    def __init__(self):
        self.nodes = []
        self.inputs = {}
        self.table = {}

    def input(self, name):
        if name not in self.inputs:
            self.nodes.append(None)
            self.inputs[name] = 2 * len(self.nodes)
        return self.inputs[name]

    def conj(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0 or left == (right ^ 1):
            return 0
        if left == 1 or left == right:
            return right
        key = (left, right)
        if key not in self.table:
            self.nodes.append(key)
            self.table[key] = 2 * len(self.nodes)
        return self.table[key]

    def disj(self, left, right):
        return self.conj(left ^ 1, right ^ 1) ^ 1

    def xor(self, left, right):
        return self.disj(self.conj(left, right ^ 1), self.conj(left ^ 1, right))

    def write(self, path, outputs):
        # AIGER numbers the inputs first and then the gates, each after its fan-in
        inputs = [index for index, node in enumerate(self.nodes) if node is None]
        gates = [index for index, node in enumerate(self.nodes) if node is not None]
        number = {0: 0}
        for position, index in enumerate(inputs + gates):
            number[2 * (index + 1)] = 2 * (position + 1)

        def literal(value):
            return number[value & ~1] | (value & 1)

        with open(path, 'wb') as stream:
            stream.write(f'aig {len(self.nodes)} {len(inputs)} 0 {len(outputs)} {len(gates)}\n'.encode())
            for value in outputs:
                stream.write(f'{literal(value)}\n'.encode())
            for index in gates:
                lhs = number[2 * (index + 1)]
                high, low = sorted((literal(operand) for operand in self.nodes[index]), reverse=True)
                for delta in (lhs - high, high - low):
                    while delta & ~0x7f:
                        stream.write(bytes([(delta & 0x7f) | 0x80]))
                        delta >>= 7
                    stream.write(bytes([delta]))


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def random_vector(name):
    """The same random patterns for a register output or port of either netlist."""
    seed = hashlib.sha256(name.encode()).digest()
    value = 0
    while value.bit_length() < PATTERNS:
        seed = hashlib.sha256(seed).digest()
        value = (value << 256) | int.from_bytes(seed, 'big')
    return value & MASK


NET = re.compile(r'\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)')


def net_list(text):
    """Bit nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith('{'):
        text = text[1:text.rindex('}')]
    return [escaped or plain for escaped, plain in NET.findall(text + ' ')]


def read_netlist(path):
    """Ports with their directions, and cells with their masters and pin connections."""
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(');', text.index('module')) + 2:]
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);', body, re.M):
        for name in names.replace(',', ' ').split():
            if width:
                high, low = (int(value) for value in re.findall(r'\d+', width))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{index}]'] = direction
            else:
                ports[name] = direction
    cells = {}
    instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
    pin = re.compile(r'\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)', re.S)
    for master, name, connections in instance.findall(body):
        if master in ('input', 'output', 'wire', 'module', 'assign'):
            continue
        name = name[1:] if name.startswith('\\') else name
        pins = {}
        for pin_name, expression in pin.findall(connections):
            bits = net_list(expression)
            if len(bits) == 1:
                pins[pin_name] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f'{pin_name}[{len(bits) - 1 - index}]'] = bit
        cells[name] = (master, pins)
    return ports, cells


def register_key(name):
    """A register's name without the cell-type suffix that synthesis appends."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def bus_base(pin):
    return pin.split('[')[0]


def function_of(master):
    """A cell's function, which sizes of one cell share."""
    return re.sub(r'_\d+$', '', master)


BUFFERS = ('sg13g2_buf',)


class Design:
    def __init__(self, path, directions, functions, sequential):
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.expressions = {}
        self.values = {}
        self.literals = {}
        self.sequential = sequential
        self.driver = {}
        self.loads = defaultdict(list)
        self.keys = {}
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name)
            else:
                self.loads[name].append(('port', name))
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f'eco_cones: no Liberty cell for {master} ({name})')
            if self.holds_state(master):
                key = register_key(name)
                if key in self.keys:
                    sys.exit(f'eco_cones: two registers share the name {key}')
                self.keys[key] = name
            for pin_name, net in pins.items():
                direction = directions[master].get(bus_base(pin_name))
                if direction is None:
                    sys.exit(f'eco_cones: {master} has no pin {pin_name}')
                if direction == 'output':
                    if net in self.driver:
                        sys.exit(f'eco_cones: net {net} has two drivers')
                    self.driver[net] = (name, pin_name)
                else:
                    self.loads[net].append((name, pin_name))
        self.signatures = {}

    def holds_state(self, master):
        return master in self.sequential or master.startswith('RM_')

    def signature(self, net):
        """Structure of the cone that drives a net, with registers and ports by name."""
        if net in self.signatures:
            return self.signatures[net]
        self.signatures[net] = 'loop'
        source = self.driver.get(net)
        if source is None:
            text = 'undriven'
        elif source[0] == 'port':
            text = f'port {source[1]}'
        else:
            name, pin_name = source
            master, pins = self.cells[name]
            if self.holds_state(master):
                text = f'state {register_key(name)} {pin_name}'
            elif function_of(master) in BUFFERS:
                # buffers that timing repair adds or sizes carry the cone through unchanged
                self.signatures[net] = self.signature(pins['A'])
                return self.signatures[net]
            else:
                inputs = sorted((p, n) for p, n in pins.items() if p != pin_name and
                                self.directions[master][bus_base(p)] != 'output')
                text = function_of(master) + ' ' + pin_name + ' ' + ' '.join(f'{p}={self.signature(n)}' for p, n in inputs)
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.signatures[net] = digest
        return digest

    def value(self, net):
        """Random simulation of a net, with registers, macros and ports as free inputs."""
        if net in self.values:
            return self.values[net]
        source = self.driver.get(net)
        if source is None:
            result = 0
        elif source[0] == 'port':
            result = random_vector('port ' + source[1])
        else:
            name, pin_name = source
            master, pins = self.cells[name]
            if self.holds_state(master):
                if pin_name == 'Q_N':
                    result = ~random_vector(f'state {register_key(name)} Q') & MASK
                else:
                    result = random_vector(f'state {register_key(name)} {pin_name}')
            else:
                key = (master, pin_name)
                if key not in self.expressions:
                    self.expressions[key] = Expression(self.functions[master][pin_name])
                result = self.expressions[key].evaluate(lambda pin: self.value(pins[pin]), MASK)
        self.values[net] = result
        return result

    def literal(self, net, aig):
        """The net in an and-inverter graph, with registers, macros and ports as its inputs."""
        if net in self.literals:
            return self.literals[net]
        source = self.driver.get(net)
        if source is None:
            result = 0
        elif source[0] == 'port':
            result = aig.input('port ' + source[1])
        else:
            name, pin_name = source
            master, pins = self.cells[name]
            if self.holds_state(master):
                if pin_name == 'Q_N':
                    result = aig.input(f'state {register_key(name)} Q') ^ 1
                else:
                    result = aig.input(f'state {register_key(name)} {pin_name}')
            else:
                key = (master, pin_name)
                if key not in self.expressions:
                    self.expressions[key] = Expression(self.functions[master][pin_name])
                result = self.expressions[key].build(lambda pin: self.literal(pins[pin], aig), aig)
        self.literals[net] = result
        return result

    def endpoints(self):
        """Input pins of every register, clock gate and macro, and every output port, with their nets."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.holds_state(master):
                continue
            for pin_name, net in pins.items():
                if self.directions[master][bus_base(pin_name)] != 'output':
                    points[(register_key(name), pin_name)] = net
        for name, direction in self.ports.items():
            if direction == 'output':
                points[('port', name)] = name
        return points

    def cone(self, net, cells):
        """Logic cells of the cone that drives a net, into cells."""
        source = self.driver.get(net)
        if source is None or source[0] == 'port':
            return
        name, _ = source
        master, pins = self.cells[name]
        if self.holds_state(master) or name in cells:
            return
        cells.add(name)
        for pin_name, input_net in pins.items():
            if self.directions[master][bus_base(pin_name)] != 'output':
                self.cone(input_net, cells)



def flop_kind(master):
    # a flip-flop with Q alone is one with Q and Q_N whose Q_N stays open
    return function_of(master).replace('dfrbpq', 'dfrbp')


def tcl_list(items):
    return '{' + ' '.join(items) + '}'


def liberty_cells(paths):
    names = []
    for path in paths:
        with open(path) as stream:
            names += re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', stream.read(), re.M)
    return names


def verilog_expression(node, name_of):
    kind = node[0]
    if kind == 'pin':
        return name_of(node[1])
    if kind == 'const':
        return "1'b1" if node[1] else "1'b0"
    if kind == 'not':
        return '~(' + verilog_expression(node[1], name_of) + ')'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return '(' + verilog_expression(node[1], name_of) + ' ' + operator + ' ' + \
        verilog_expression(node[2], name_of) + ')'


def prove_equal(pairs, old, new, conflicts):
    """The pairs (new net, old net) that ABC's SAT sweep proves equal."""
    aig = Aig()
    miters = [aig.xor(new.literal(new_net, aig), old.literal(old_net, aig)) for new_net, old_net in pairs]
    proved = [pair for pair, value in zip(pairs, miters) if value == 0]
    open_pairs = [pair for pair, value in zip(pairs, miters) if value != 0]
    open_miters = [value for value in miters if value != 0]
    if not open_miters:
        return proved
    with tempfile.TemporaryDirectory() as folder:
        miter = folder + '/miter.aig'
        result = folder + '/miter.blif'
        aig.write(miter, open_miters)
        run = subprocess.run(['yosys-abc', '-c', f'read {miter}; strash; fraig -C {conflicts}; write_blif {result}'],
                             capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit('eco_spares: ABC failed on the miter\n' + run.stdout + run.stderr)
        lines = open(result).read().replace('\\\n', ' ').split('\n')
    outputs = []
    constants = set()
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == '.outputs':
            outputs += words[1:]
        # an output that ABC proves 0 is driven by no input and has no row
        if len(words) == 2 and words[0] == '.names':
            rows = []
            for row in lines[index + 1:]:
                if row.startswith('.') or not row.strip():
                    break
                rows.append(row.strip())
            if rows in ([], ['0']):
                constants.add(words[1])
    if len(outputs) != len(open_pairs):
        sys.exit(f'eco_spares: ABC wrote {len(outputs)} outputs for {len(open_pairs)} miters')
    return proved + [pair for name, pair in zip(outputs, open_pairs) if name in constants]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('released', help='netlist that the layout was built from')
    parser.add_argument('changed', help='netlist synthesized from the changed RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--kinds', required=True, help='combinational cells of a spare group, by spaces')
    parser.add_argument('--flops', required=True, help='flip-flops of a spare group, by spaces')
    parser.add_argument('--conflicts', type=int, default=100000, help="conflict limit of ABC's SAT sweep")
    parser.add_argument('--tcl', required=True, help='patch for the layout stage')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()
    kinds = arguments.kinds.split()
    flops = arguments.flops.split()

    directions, functions, sequential = read_liberty(arguments.liberty)
    old = Design(arguments.released, directions, functions, sequential)
    new = Design(arguments.changed, directions, functions, sequential)
    if old.ports != new.ports:
        sys.exit('eco_spares: the ports differ; a metal-only change keeps them')

    # registers by name: added ones go on spare flip-flops, and none may go or change its kind
    added = sorted(set(new.keys) - set(old.keys))
    removed = sorted(set(old.keys) - set(new.keys))
    retyped = sorted(key for key in set(new.keys) & set(old.keys)
                     if function_of(new.cells[new.keys[key]][0]) != function_of(old.cells[old.keys[key]][0]))
    if removed or retyped:
        sys.exit('eco_spares: registers removed ' + ' '.join(removed) + '; of another function ' +
                 ' '.join(retyped) + '. A metal-only change leaves the released registers in place.')
    for key in added:
        master = new.cells[new.keys[key]][0]
        if not any(flop_kind(master) == flop_kind(flop) for flop in flops):
            sys.exit(f'eco_spares: added register {key} is a {master}, which no spare group holds')

    # endpoints whose function differs on the random patterns; the others keep their released cones,
    # which the equivalence check of the patched layout against the new netlist then proves
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for point in sorted(new_points):
        key, pin_name = point
        if key in added:
            changed.append(point)
        elif point not in old_points:
            sys.exit(f'eco_spares: endpoint {point} is not in the released netlist')
        elif old.value(old_points[point]) != new.value(new_points[point]):
            changed.append(point)
    if not changed:
        sys.exit('eco_spares: the netlists do not differ at any endpoint')

    # nets of the released netlist by their values, for the cut
    old_nets = defaultdict(list)
    for net, source in old.driver.items():
        if source[0] == 'port' or not old.holds_state(old.cells[source[0]][0]):
            old_nets[old.value(net)].append(net)
    # clock and reset pins of an added register take a leaf of the net that a sibling register is on
    sibling_pins = ('CLK', 'RESET_B', 'SET_B', 'GATE_N')

    def edge_of(net):
        """How the layout finds a net at the cone's edge, or None if the net must be built."""
        source = new.driver.get(net)
        if source is None:
            sys.exit(f'eco_spares: net {net} has no driver')
        if source[0] == 'port':
            return ('port', source[1])
        name, pin_name = source
        if new.holds_state(new.cells[name][0]):
            key = register_key(name)
            if key in added:
                return ('added', key, pin_name)
            return ('pin', old.keys[key], pin_name)
        value = new.value(net)
        if value == 0:
            return ('tie', '0')
        if value == MASK:
            return ('tie', '1')
        return None

    # a net that synthesis drives from logic, before one behind a buffer that repair may remove
    def value_match(net):
        candidates = [old_net for old_net in old_nets.get(new.value(net), []) if (net, old_net) not in rejected]
        candidates.sort(key=lambda old_net: (old.driver[old_net][0] != 'port' and
                                             function_of(old.cells[old.driver[old_net][0]][0]) in BUFFERS, old_net))
        return candidates[0] if candidates else None

    # the cut: every net in the cones that the released netlist holds too, once proved
    rejected = set()
    for attempt in range(4):
        matches = {}
        cells = set()
        pending = [new_points[point] for point in changed]
        for key in added:
            master, pins = new.cells[new.keys[key]]
            for pin_name, net in pins.items():
                if directions[master][bus_base(pin_name)] != 'output' and pin_name not in sibling_pins:
                    pending.append(net)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if edge_of(net) is not None:
                continue
            old_net = value_match(net)
            if old_net is not None:
                matches[net] = old_net
                continue
            name, pin_name = new.driver[net]
            master, pins = new.cells[name]
            cells.add(name)
            for input_pin, input_net in pins.items():
                if directions[master][bus_base(input_pin)] != 'output':
                    pending.append(input_net)
        pairs = sorted(matches.items())
        proved = set(prove_equal(pairs, old, new, arguments.conflicts))
        unproved = [pair for pair in pairs if pair not in proved]
        if not unproved:
            break
        rejected.update(unproved)
    else:
        sys.exit('eco_spares: the cut still holds unproved nets after four rounds')

    def layout_ref(net):
        edge = edge_of(net)
        if edge is not None:
            return edge
        if net in matches:
            source = old.driver[matches[net]]
            if source[0] == 'port':
                return ('port', source[1])
            return ('pin', source[0], source[1])
        return None

    # the cones that remain, as a module for Yosys to map onto the spare kinds
    inputs = {}
    outputs = {}
    body = []

    def wire(net):
        return 'n_' + hashlib.sha1(net.encode()).hexdigest()[:12]

    for name in sorted(cells):
        master, pins = new.cells[name]
        for pin_name, net in pins.items():
            if directions[master][bus_base(pin_name)] != 'output':
                if layout_ref(net) is not None:
                    inputs[wire(net)] = layout_ref(net)
                continue
            expression = Expression(functions[master][pin_name])
            body.append(f'  assign {wire(net)} = ' +
                        verilog_expression(expression.tree, lambda pin: wire(pins[pin])) + ';')
    targets = []
    for point in changed:
        key, pin_name = point
        if key in added:
            continue
        net = new_points[point]
        target = ('port', pin_name) if key == 'port' else ('pin', old.keys[key], pin_name)
        targets.append((target, net))
    added_pins = []
    for key in added:
        master, pins = new.cells[new.keys[key]]
        for pin_name, net in sorted(pins.items()):
            if directions[master][bus_base(pin_name)] == 'output':
                continue
            if pin_name in sibling_pins:
                siblings = sorted(old.keys[register_key(load)] for load, load_pin in new.loads[net]
                                  if load_pin == pin_name and register_key(load) in old.keys)
                if not siblings:
                    sys.exit(f'eco_spares: no released register shares the {pin_name} net of {key}')
                added_pins.append((key, pin_name, ('leaf', siblings[0], pin_name)))
            else:
                added_pins.append((key, pin_name, net))
    for net in [net for _, net in targets] + [net for _, _, net in added_pins if isinstance(net, str)]:
        reference = layout_ref(net)
        if reference is not None:
            inputs[wire(net)] = reference
        outputs[wire(net) + '_out'] = net
        body.append(f'  assign {wire(net)}_out = {wire(net)};')

    mapped_cells = []
    with tempfile.TemporaryDirectory() as folder:
        source = folder + '/cone.v'
        with open(source, 'w') as stream:
            stream.write('module cone (' + ', '.join(sorted(inputs) + sorted(outputs)) + ');\n')
            for name in sorted(inputs):
                stream.write(f'  input {name};\n')
            for name in sorted(outputs):
                stream.write(f'  output {name};\n')
            for name in sorted({wire(net) for name_ in cells for pin_name, net in new.cells[name_][1].items()
                                if directions[new.cells[name_][0]][bus_base(pin_name)] == 'output'}):
                stream.write(f'  wire {name};\n')
            stream.write('\n'.join(body) + '\nendmodule\n')
        dont_use = ' '.join(f'-dont_use {cell}' for cell in liberty_cells(arguments.liberty[:1]) if cell not in kinds)
        script = (f'read_verilog {source}; synth -top cone -flatten; '
                  f'abc -liberty {arguments.liberty[0]} {dont_use}; opt_clean -purge; '
                  f'write_json {folder}/cone.json')
        run = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True,
                             env=dict(os.environ, TMPDIR='/tmp'))
        if run.returncode != 0:
            sys.exit('eco_spares: Yosys failed on the cones\n' + run.stdout + run.stderr)
        design = json.load(open(folder + '/cone.json'))['modules']['cone']
    # a bit that an input port carries is that input, whatever else it is named
    bit_name = {}
    for name, net in design['netnames'].items():
        for bit in net['bits']:
            bit_name.setdefault(bit, name)
    for name, port in design['ports'].items():
        if port['direction'] == 'input':
            bit_name[port['bits'][0]] = name

    def bit_ref(bit):
        if bit in ('0', '1'):
            return ['tie', bit]
        name = bit_name[bit]
        if name in inputs:
            return list(inputs[name])
        return ['new', f'b{bit}']

    with open(arguments.tcl, 'w') as stream:
        stream.write(f'# generated by scripts/eco_spares.py from {arguments.released} and {arguments.changed}\n')
        stream.write('set eco_gates [list \\\n')
        for name, cell in sorted(design['cells'].items()):
            if cell['type'] not in kinds:
                sys.exit(f'eco_spares: Yosys used {cell["type"]}, which no spare group holds')
            connections = []
            for pin_name, bits in sorted(cell['connections'].items()):
                direction = directions[cell['type']][pin_name]
                reference = ['new', f'b{bits[0]}'] if direction == 'output' else bit_ref(bits[0])
                connections.append(tcl_list([pin_name, tcl_list(reference)]))
            mapped_cells.append(cell['type'])
            stream.write(f'  [list {cell["type"]} {tcl_list(connections)}] \\\n')
        stream.write(']\n')
        # outputs of the cone, to the endpoints and the added registers
        output_ref = {}
        for name, port in design['ports'].items():
            if port['direction'] == 'output':
                output_ref[outputs[name]] = bit_ref(port['bits'][0])
        stream.write('set eco_targets [list \\\n')
        for target, net in targets:
            stream.write(f'  [list {tcl_list(target)} {tcl_list(output_ref[net])}] \\\n')
        stream.write(']\n')
        stream.write('set eco_registers [list \\\n')
        for key in added:
            master = new.cells[new.keys[key]][0]
            flop = next(flop for flop in flops if flop_kind(flop) == flop_kind(master))
            connections = []
            for _, pin_name, net in [entry for entry in added_pins if entry[0] == key]:
                reference = list(net) if isinstance(net, tuple) else output_ref[net]
                connections.append(tcl_list([pin_name, tcl_list(reference)]))
            for pin_name, net in new.cells[new.keys[key]][1].items():
                if directions[master][bus_base(pin_name)] == 'output':
                    connections.append(tcl_list([pin_name, tcl_list(['added', key, pin_name])]))
            stream.write(f'  [list {tcl_list([key])} {flop} {tcl_list(connections)}] \\\n')
        stream.write(']\n')

    with open(arguments.report, 'w') as stream:
        stream.write(f'released netlist {arguments.released}: {len(old.cells)} cells\n')
        stream.write(f'changed netlist {arguments.changed}: {len(new.cells)} cells\n')
        stream.write(f'endpoints: {len(new_points)}, differing or added: {len(changed)}\n')
        stream.write(f'added registers: {" ".join(added) if added else "none"}\n')
        stream.write(f'cells in the new cones below the cut: {len(cells)}, nets cut at released nets: '
                     f'{len(matches)} (proved equal), rejected by the proof: {len(rejected)}\n')
        stream.write(f'spare cells for the cones: {len(mapped_cells)} ' +
                     ' '.join(f'{kind} {mapped_cells.count(kind)}' for kind in sorted(set(mapped_cells))) + '\n\n')
        stream.write('differing endpoints\n')
        for key, pin_name in changed:
            stream.write(f'  {key} {pin_name}\n')
        stream.write('\nnets cut at released nets\n')
        for net, old_net in sorted(matches.items()):
            stream.write(f'  {net} = {old_net}\n')
    print(f'eco_spares: {len(changed)} endpoints differ, {len(added)} registers added, '
          f'{len(mapped_cells)} spare cells for the cones')


if __name__ == '__main__':
    main()
