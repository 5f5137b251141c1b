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
        self.substitute = {}
        self.substitute_design = None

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
        if net in self.substitute:
            result = self.substitute_design.literal(self.substitute[net], aig)
        elif source is None:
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


# spare cells of each kind in a group; the second inverter is the larger one, which the layout stage
# takes where no small one is free
GROUP_SUPPLY = {'sg13g2_inv_1': 2, 'sg13g2_buf_1': 2}


def write_kind_library(path, weights, output):
    """A copy of the Liberty file with only the spare kinds, each at the area of its weight."""
    lines = []
    depth = 0
    cell = None
    keep = True
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and depth == 1:
                cell = match.group(1)
                keep = cell in weights
            if cell is None or keep:
                if cell is not None and re.match(r'\s*area\s*:', line):
                    line = re.sub(r'area\s*:\s*[0-9.eE+-]+', f'area : {weights[cell]:.3f}', line)
                lines.append(line)
            depth += line.count('{') - line.count('}')
            if cell is not None and depth == 1:
                cell = None
                keep = True
    with open(output, 'w') as stream:
        stream.writelines(lines)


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
    # literals belong to one graph
    old.literals = {}
    new.literals = {}
    miters = [aig.xor(new.literal(new_net, aig), old.literal(old_net, aig)) for new_net, old_net in pairs]
    return [pair for pair, zero in zip(pairs, sweep(aig, miters, conflicts)) if zero]


def sweep(aig, miters, conflicts):
    """For each miter, whether ABC's SAT sweep proves it 0."""
    open_index = [index for index, value in enumerate(miters) if value != 0]
    zero = [value == 0 for value in miters]
    if not open_index:
        return zero
    open_miters = [miters[index] for index in open_index]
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
    if len(outputs) != len(open_miters):
        sys.exit(f'eco_spares: ABC wrote {len(outputs)} outputs for {len(open_miters)} miters')
    for name, index in zip(outputs, open_index):
        zero[index] = name in constants
    return zero


COMMUTATIVE = ('sg13g2_nand2', 'sg13g2_nor2', 'sg13g2_and2', 'sg13g2_or2', 'sg13g2_xor2', 'sg13g2_xnor2',
               'sg13g2_nand3', 'sg13g2_nor3', 'sg13g2_and3', 'sg13g2_or3', 'sg13g2_nand4', 'sg13g2_nor4',
               'sg13g2_and4', 'sg13g2_or4')


def through_buffers(design, net):
    while True:
        source = design.driver.get(net)
        if source is None or source[0] == 'port':
            return net
        master, pins = design.cells[source[0]]
        if function_of(master) not in BUFFERS:
            return net
        net = pins['A']


DELTA_FORMS = (('or', 0), ('or', 1), ('and', 0), ('and', 1), ('xor', 0))


def find_deltas(old, new, points, conflicts, twins, limit=400):
    """Changed endpoints whose new function is the released one joined by one gate with a released net
    that the new cone also holds, such as a term added to a read multiplexer. Returns, for each such
    endpoint, the form (operation, inversion of the second input) and the released net."""
    directions = old.directions
    old_points = old.endpoints()
    new_points = new.endpoints()
    trials = []
    for point in points:
        candidates = []
        pending = [new_points[point]]
        seen = set()
        while pending and len(seen) < limit:
            net = pending.pop(0)
            if net in seen:
                continue
            seen.add(net)
            twin = twins(net)
            if twin is not None and twin != old_points[point]:
                candidates.append(twin)
            source = new.driver.get(net)
            if source is None or source[0] == 'port':
                continue
            master, pins = new.cells[source[0]]
            if new.holds_state(master):
                continue
            pending += [n for p, n in sorted(pins.items()) if directions[master][bus_base(p)] != 'output']
        for candidate in dict.fromkeys(candidates):
            for form in DELTA_FORMS:
                trials.append((point, form, candidate))
    if not trials:
        return {}
    aig = Aig()
    old.literals = {}
    new.literals = {}
    miters = []
    for point, (operation, inverted), candidate in trials:
        released = old.literal(old_points[point], aig)
        other = old.literal(candidate, aig) ^ inverted
        joined = {'or': aig.disj, 'and': aig.conj, 'xor': aig.xor}[operation](released, other)
        miters.append(aig.xor(joined, new.literal(new_points[point], aig)))
    zero = sweep(aig, miters, conflicts)
    old.literals = {}
    new.literals = {}
    deltas = {}
    for (point, form, candidate), proved in zip(trials, zero):
        if proved and point not in deltas:
            deltas[point] = (form, candidate)
    return deltas


def rectify(old, new, points, conflicts):
    """Released nets whose driver the change replaces, found where the cones of the changed endpoints
    first differ in structure, and proved by a SAT sweep of every endpoint that the replacements reach.
    Returns the replacements (released net: changed net) and the endpoints left to patch whole."""
    directions = old.directions

    def walk(old_net, new_net, found, seen):
        old_net = through_buffers(old, old_net)
        new_net = through_buffers(new, new_net)
        if (old_net, new_net) in seen or old.signature(old_net) == new.signature(new_net):
            return True
        seen.add((old_net, new_net))
        old_source = old.driver.get(old_net)
        new_source = new.driver.get(new_net)
        if (old_source is not None and new_source is not None and old_source[0] != 'port'
                and new_source[0] != 'port'):
            old_master, old_pins = old.cells[old_source[0]]
            new_master, new_pins = new.cells[new_source[0]]
            if (not old.holds_state(old_master) and not new.holds_state(new_master)
                    and function_of(old_master) == function_of(new_master) and old_source[1] == new_source[1]):
                inputs = sorted(pin for pin in old_pins if directions[old_master][bus_base(pin)] != 'output')
                pairs = [(old_pins[pin], new_pins[pin]) for pin in inputs]
                if function_of(old_master) in COMMUTATIVE:
                    # inputs that synthesis swapped pair up by structure
                    unmatched = [new_pins[pin] for pin in inputs]
                    pairs = []
                    for pin in inputs:
                        twin = next((net for net in unmatched
                                     if new.signature(net) == old.signature(old_pins[pin])), None)
                        if twin is not None:
                            unmatched.remove(twin)
                            pairs.append((old_pins[pin], twin))
                    rest = [old_pins[pin] for pin in inputs if not any(pair[0] == old_pins[pin] for pair in pairs)]
                    pairs += list(zip(rest, unmatched))
                return all(walk(old_input, new_input, found, seen) for old_input, new_input in pairs)
        if old_net in found and found[old_net] != new_net:
            return False
        found[old_net] = new_net
        return True

    def reached_endpoints(nets):
        """Endpoints of the released netlist in the fan-out of nets."""
        reached = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin_name in old.loads.get(net, []):
                if load == 'port':
                    reached.add(('port', pin_name))
                    continue
                master, pins = old.cells[load]
                if old.holds_state(master):
                    reached.add((register_key(load), pin_name))
                    continue
                for output_pin, output_net in pins.items():
                    if directions[master][bus_base(output_pin)] == 'output':
                        pending.append(output_net)
        return reached

    old_points = old.endpoints()
    new_points = new.endpoints()
    whole = set()
    for round_number in range(8):
        replacements = {}
        walks = {}
        for point in points:
            if point in whole:
                continue
            found = {}
            if walk(old_points[point], new_points[point], found, set()) and all(
                    replacements.get(net, found[net]) == found[net] for net in found):
                replacements.update(found)
                walks[point] = found
            else:
                whole.add(point)
        # a released net that feeds a replacement's own cone cannot be replaced
        reached = reached_endpoints(replacements) - whole
        old.substitute = replacements
        old.substitute_design = new
        aig = Aig()
        old.literals = {}
        new.literals = {}
        checked = sorted(point for point in reached if point in new_points)
        miters = [aig.xor(old.literal(old_points[point], aig), new.literal(new_points[point], aig))
                  for point in checked]
        missing = sorted(point for point in reached if point not in new_points)
        zero = sweep(aig, miters, conflicts) if miters else []
        old.substitute = {}
        old.literals = {}
        new.literals = {}
        failing = [point for point, proved in zip(checked, zero) if not proved] + missing
        if not failing:
            return replacements, sorted(whole), reached
        # the changed endpoints whose walks gave a replacement that reaches a failing endpoint are patched whole
        failing_set = set(failing)
        culprits = [point for point, found in walks.items()
                    if reached_endpoints(found) & failing_set]
        if not culprits:
            sys.exit('eco_spares: replacements fail at endpoints outside the changed ones: ' +
                     ' '.join(f'{key} {pin}' for key, pin in failing[:10]))
        whole.update(culprits)
    sys.exit('eco_spares: the replacements did not settle in eight rounds')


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
    unsettled = []
    for point in sorted(new_points):
        key, pin_name = point
        if key in added:
            changed.append(point)
        elif point not in old_points:
            sys.exit(f'eco_spares: endpoint {point} is not in the released netlist')
        elif old.value(old_points[point]) != new.value(new_points[point]):
            changed.append(point)
        elif old.signature(old_points[point]) != new.signature(new_points[point]):
            unsettled.append(point)

    # Random patterns rarely reach logic behind a wide decode, such as a frame start or a register
    # address, so an endpoint whose cone differs in structure is equal only once the SAT sweep proves it.
    pairs = [(new_points[point], old_points[point]) for point in unsettled]
    proved = set(prove_equal(pairs, old, new, arguments.conflicts)) if pairs else set()
    found_by_proof = [point for point, pair in zip(unsettled, pairs) if pair not in proved]
    changed = sorted(changed + found_by_proof)
    if not changed:
        sys.exit('eco_spares: the netlists do not differ at any endpoint')

    # The change goes in where the cones first differ: the loads of each replaced released net move to
    # the changed logic, and an endpoint whose replacements fail the proof is patched whole.
    points = [point for point in changed if point[0] not in added]
    first_twin = {}
    for net in old.driver:
        if old.driver[net][0] == 'port' or not old.holds_state(old.cells[old.driver[net][0]][0]):
            first_twin.setdefault(old.signature(net), net)
    deltas = find_deltas(old, new, points, arguments.conflicts, lambda net: first_twin.get(new.signature(net)))
    points = [point for point in points if point not in deltas]
    replacements, whole, reached = rectify(old, new, points, arguments.conflicts)

    # released nets that a replacement feeds without a register between may not serve as cut points,
    # or the patch would close a loop
    tainted = set()
    pending = list(replacements)
    while pending:
        net = pending.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for load, _ in old.loads.get(net, []):
            if load != 'port' and not old.holds_state(old.cells[load][0]):
                master, pins = old.cells[load]
                pending += [n for p, n in pins.items() if directions[master][bus_base(p)] == 'output']

    # a one-gate change reads released nets that the replacements must leave as they are
    old_points_all = old.endpoints()
    for point, (form, candidate) in deltas.items():
        cone = set()
        for net in (old_points_all[point], candidate):
            old.cone(net, cone)
        driven = set()
        for name in cone:
            master, pins = old.cells[name]
            driven.update(net for pin_name, net in pins.items() if directions[master][bus_base(pin_name)] == 'output')
        if driven & tainted or {old_points_all[point], candidate} & tainted:
            sys.exit(f'eco_spares: the one-gate change of {point} reads nets that a replacement changes')

    # nets of the released netlist by their values, for the cut
    old_nets = defaultdict(list)
    for net, source in old.driver.items():
        if net in tainted:
            continue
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
    # A net of the same structure is the first choice: random patterns rarely set logic behind a frame
    # start, so its values match many released nets.
    old_by_structure = {}
    for values in old_nets.values():
        for old_net in values:
            old_by_structure.setdefault(old.signature(old_net), old_net)

    def value_match(net):
        twin = old_by_structure.get(new.signature(net))
        if twin is not None and (net, twin) not in rejected:
            return twin
        # a net whose first candidates all failed the proof is built anew
        if sum(1 for pair in rejected if pair[0] == net) >= 3:
            return None
        candidates = [old_net for old_net in old_nets.get(new.value(net), []) if (net, old_net) not in rejected]
        candidates.sort(key=lambda old_net: (old.driver[old_net][0] != 'port' and
                                             function_of(old.cells[old.driver[old_net][0]][0]) in BUFFERS, old_net))
        return candidates[0] if candidates else None

    # the cut: every net in the cones that the released netlist holds too, once proved
    rejected = set()
    for attempt in range(12):
        matches = {}
        cells = set()
        pending = [new_points[point] for point in whole] + sorted(set(replacements.values()))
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
        sys.exit('eco_spares: the cut still holds unproved nets after twelve rounds')

    def layout_ref(net):
        if net.startswith('delta '):
            return None
        edge = edge_of(net)
        if edge is not None:
            return edge
        if net in matches:
            # synthesis buffers may be gone from the layout, so their input stands for them
            source = old.driver[through_buffers(old, matches[net])]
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
    for point in whole:
        key, pin_name = point
        net = new_points[point]
        target = ('port', pin_name) if key == 'port' else ('pin', old.keys[key], pin_name)
        targets.append((target, net))

    # one gate joins the released endpoint net with another released net
    delta_wires = []
    for point, ((operation, inverted), candidate) in sorted(deltas.items()):
        key, pin_name = point
        net = f'delta {key} {pin_name}'
        operands = []
        for released in (old_points_all[point], candidate):
            source = old.driver[through_buffers(old, released)]
            inputs[wire('released ' + released)] = ('port', source[1]) if source[0] == 'port' else \
                ('pin', source[0], source[1])
            operands.append(wire('released ' + released))
        symbol = {'or': '|', 'and': '&', 'xor': '^'}[operation]
        body.append(f'  assign {wire(net)} = {operands[0]} {symbol} {"~" if inverted else ""}{operands[1]};')
        delta_wires.append(wire(net))
        target = ('port', pin_name) if key == 'port' else ('pin', old.keys[key], pin_name)
        targets.append((target, net))

    # the loads of a replaced net, seen through the buffers of the released netlist
    def final_loads(net):
        result = []
        for load, pin_name in old.loads.get(net, []):
            if load == 'port':
                result.append(('port', pin_name))
                continue
            master, pins = old.cells[load]
            if function_of(master) in BUFFERS:
                result += final_loads(next(n for p, n in pins.items() if directions[master][bus_base(p)] == 'output'))
            else:
                result.append(('pin', load, pin_name))
        return result

    for old_net, new_net in sorted(replacements.items()):
        for target in final_loads(old_net):
            targets.append((target, new_net))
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
    cone_outputs = [net for _, net in targets] + [net for _, _, net in added_pins if isinstance(net, str)]
    for net in sorted(set(cone_outputs)):
        reference = layout_ref(net)
        if reference is not None:
            inputs[wire(net)] = reference
        outputs[wire(net) + '_out'] = net
        body.append(f'  assign {wire(net)}_out = {wire(net)};')

    mapped_cells = []
    mapping_log = []
    with tempfile.TemporaryDirectory() as folder:
        source = folder + '/cone.v'
        with open(source, 'w') as stream:
            stream.write('module cone (' + ', '.join(sorted(inputs) + sorted(outputs)) + ');\n')
            for name in sorted(inputs):
                stream.write(f'  input {name};\n')
            for name in sorted(outputs):
                stream.write(f'  output {name};\n')
            for name in sorted({wire(net) for name_ in cells for pin_name, net in new.cells[name_][1].items()
                                if directions[new.cells[name_][0]][bus_base(pin_name)] == 'output'} | set(delta_wires)):
                stream.write(f'  wire {name};\n')
            stream.write('\n'.join(body) + '\nendmodule\n')
        # Each group holds one of every kind and two inverters, so the mapping that needs the fewest
        # groups wins: a kind in short supply is made dearer and the cones are mapped again.
        weights = {kind: 1.0 for kind in kinds}
        best = None
        for attempt in range(8):
            library = folder + f'/spare_kinds_{attempt}.lib'
            write_kind_library(arguments.liberty[0], weights, library)
            script = (f'read_verilog {source}; synth -top cone -flatten; '
                      f'abc -liberty {library} -script +strash;dch,-f;map,-a;topo; opt_clean -purge; '
                      f'write_json {folder}/cone_{attempt}.json')
            run = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True,
                                 env=dict(os.environ, TMPDIR='/tmp'))
            if run.returncode != 0:
                sys.exit('eco_spares: Yosys failed on the cones\n' + run.stdout + run.stderr)
            mapped = json.load(open(folder + f'/cone_{attempt}.json'))['modules']['cone']
            counts = defaultdict(int)
            for cell in mapped['cells'].values():
                counts[cell['type']] += 1
            need = {kind: counts[kind] / GROUP_SUPPLY.get(kind, 1) for kind in kinds}
            groups = max(need.values())
            mapping_log.append(f'mapping {attempt + 1}: {sum(counts.values())} cells, {groups:.0f} groups at least, ' +
                               ' '.join(f'{kind} {counts[kind]}' for kind in kinds if counts[kind]))
            if best is None or (groups, sum(counts.values())) < best[0]:
                best = ((groups, sum(counts.values())), mapped)
            scarce = max(need, key=need.get)
            weights[scarce] *= 1.5
        design = best[1]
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
        stream.write(f'endpoints: {len(new_points)}, differing or added: {len(changed)}, '
                     f'of another structure but equal on the random patterns: {len(unsettled)}, '
                     f'of which the SAT sweep did not prove equal: {len(found_by_proof)}\n')
        stream.write(f'added registers: {" ".join(added) if added else "none"}\n')
        stream.write(f'cells in the new cones below the cut: {len(cells)}, nets cut at released nets: '
                     f'{len(matches)} (proved equal), rejected by the proof: {len(rejected)}\n')
        stream.write(f'spare cells for the cones: {len(mapped_cells)} ' +
                     ' '.join(f'{kind} {mapped_cells.count(kind)}' for kind in sorted(set(mapped_cells))) + '\n\n')
        stream.write('\n'.join(mapping_log) + '\n')
        stream.write(f'endpoints changed by one gate with a released net: {len(deltas)}\n')
        for point, ((operation, inverted), candidate) in sorted(deltas.items()):
            stream.write(f'  {point[0]} {point[1]} = released {operation} {"not " if inverted else ""}{candidate}\n')
        stream.write(f'released nets replaced: {len(replacements)}, moving {len(targets) - len(whole)} loads; '
                     f'endpoints patched whole: {len(whole)}; endpoints that the replacements reach, '
                     f'proved equal to the changed netlist: {len(reached)}\n\n')
        stream.write('differing endpoints\n')
        for key, pin_name in changed:
            stream.write(f'  {key} {pin_name}\n')
        stream.write('\nreplaced released nets (released = changed) and the loads that move\n')
        for old_net, new_net in sorted(replacements.items()):
            stream.write(f'  {old_net} = {new_net}: ' +
                         ' '.join('/'.join(target[1:]) for target, net in targets if net == new_net) + '\n')
        stream.write('\nendpoints patched whole\n')
        for key, pin_name in whole:
            stream.write(f'  {key} {pin_name}\n')
        stream.write('\ncells of the changed netlist in the new cones\n')
        for name in sorted(cells):
            master, pins = new.cells[name]
            stream.write(f'  {name} {master} ' + ' '.join(f'{p}={n}' for p, n in sorted(pins.items())) + '\n')
        stream.write('\nnets cut at released nets\n')
        for net, old_net in sorted(matches.items()):
            stream.write(f'  {net} = {old_net}\n')
    print(f'eco_spares: {len(changed)} endpoints differ, {len(added)} registers added, '
          f'{len(mapped_cells)} spare cells for the cones')


if __name__ == '__main__':
    main()
