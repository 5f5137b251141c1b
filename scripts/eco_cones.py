#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the block.

Compares the released netlist with the one synthesized from the changed RTL,
endpoint by endpoint (register, clock gate and macro inputs, output ports), by
the structure of each endpoint's fan-in cone down to registers, macros and
ports. Writes the cones of the endpoints that differ, taken from the new
netlist, as a Tcl file for the patch stage of the layout.
"""

import argparse
import fnmatch
import hashlib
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


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('released', help='netlist that the layout was built from')
    parser.add_argument('changed', help='netlist synthesized from the changed RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--unit', action='append', required=True,
                        help='instances whose RTL changed, as a pattern of cell names')
    parser.add_argument('--prefix', default='eco_', help='prefix of new cell and net names')
    parser.add_argument('--conflicts', type=int, default=100000, help="conflict limit of ABC's SAT sweep")
    parser.add_argument('--tcl', required=True, help='patch for the layout stage')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    directions, functions, sequential = read_liberty(arguments.liberty)
    old = Design(arguments.released, directions, functions, sequential)
    new = Design(arguments.changed, directions, functions, sequential)
    if old.ports != new.ports:
        sys.exit('eco_cones: the ports differ; a functional patch keeps them')

    # registers by name; one that is added or removed needs a placement and a scan position of its own
    added = sorted(set(new.keys) - set(old.keys))
    removed = sorted(set(old.keys) - set(new.keys))
    resized = sorted(key for key in set(new.keys) & set(old.keys)
                     if function_of(new.cells[new.keys[key]][0]) != function_of(old.cells[old.keys[key]][0]))
    if added or removed or resized:
        sys.exit('eco_cones: registers added ' + ' '.join(added) + '; removed ' + ' '.join(removed) +
                 '; of another function ' + ' '.join(resized) + '. The patch stage takes changed cones only.')

    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        sys.exit('eco_cones: the endpoints differ in name')
    # Synthesis restructures logic outside the changed units too, so only endpoints in those units or
    # fed through them are compared. The others keep the released cones, which the equivalence checks
    # of the patched layout against the new netlist and the RTL then prove.
    # brackets in the patterns are literal, as in the cell names
    patterns = [pattern.replace('[', '[[]') for pattern in arguments.unit]

    def in_unit(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    candidates = []
    for point in sorted(new_points):
        key, pin_name = point
        cones = (set(), set())
        new.cone(new_points[point], cones[0])
        old.cone(old_points[point], cones[1])
        if (key != 'port' and in_unit(new.keys[key])) or any(in_unit(name) for name in cones[0] | cones[1]):
            candidates.append(point)
    # An endpoint whose cone synthesis only restructured simulates alike on every pattern and keeps its
    # released cone. The patterns cannot prove that, and the equivalence checks of the patched layout do.
    restructured = [point for point in candidates
                    if old.signature(old_points[point]) != new.signature(new_points[point])]
    changed = [point for point in restructured
               if old.value(old_points[point]) != new.value(new_points[point])]

    # The rest are proved equal by ABC's SAT sweep on a miter of both cones. One that it does not
    # reduce to 0 in its conflict limit is taken as changed, so that its new cone goes in.
    alike = [point for point in restructured if point not in set(changed)]
    aig = Aig()
    miters = [aig.xor(old.literal(old_points[point], aig), new.literal(new_points[point], aig)) for point in alike]
    open_points = [point for point, value in zip(alike, miters) if value != 0]
    open_miters = [value for value in miters if value != 0]
    unproved = []
    if open_miters:
        with tempfile.TemporaryDirectory() as folder:
            miter = folder + '/miter.aig'
            result = folder + '/miter.blif'
            aig.write(miter, open_miters)
            run = subprocess.run(['yosys-abc', '-c', f'read {miter}; strash; fraig -C {arguments.conflicts}; '
                                  f'write_blif {result}'], capture_output=True, text=True)
            if run.returncode != 0:
                sys.exit('eco_cones: ABC failed on the miter\n' + run.stdout + run.stderr)
            # An output that ABC drives from no input is a constant, 0 with no row or a row ' 0'. An
            # output may also be another one through a buffer or an inverter.
            text = open(result).read().replace('\\\n', ' ')
            lines = text.split('\n')
            outputs = []
            drivers = {}
            for index, line in enumerate(lines):
                words = line.split()
                if words and words[0] == '.outputs':
                    outputs += words[1:]
                if len(words) in (2, 3) and words[0] == '.names':
                    rows = []
                    for row in lines[index + 1:]:
                        if row.startswith('.') or not row.strip():
                            break
                        rows.append(row.split())
                    drivers[words[-1]] = (words[1:-1], rows)

            def constant(name, depth=0):
                if name not in drivers or depth > 100:
                    return None
                inputs, rows = drivers[name]
                if not inputs:
                    return 1 if ['1'] in rows else 0
                if rows == [['1', '1']]:
                    return constant(inputs[0], depth + 1)
                if rows == [['0', '1']]:
                    value = constant(inputs[0], depth + 1)
                    return None if value is None else 1 - value
                return None

            if len(outputs) != len(open_points):
                sys.exit(f'eco_cones: ABC wrote {len(outputs)} outputs for {len(open_points)} miters')
            for name, point in zip(outputs, open_points):
                if constant(name) != 0:
                    unproved.append(point)
    changed += unproved
    proved = len(alike) - len(unproved)
    outside = sum(1 for point in new_points if point not in candidates and
                  old.signature(old_points[point]) != new.signature(new_points[point]))
    if not changed:
        sys.exit('eco_cones: the netlists do not differ at any endpoint')

    # the new cones, cells shared between endpoints taken once
    cells = set()
    for point in changed:
        new.cone(new_points[point], cells)

    # nets inside the cones get new names, nets at their edge are found in the layout by their driver
    inner = {}
    for name in sorted(cells):
        master, pins = new.cells[name]
        parent = name.rpartition('.')[0]
        for pin_name, net in pins.items():
            if directions[master][bus_base(pin_name)] == 'output':
                inner[net] = (parent + '.' if parent else '') + arguments.prefix + 'net' + str(len(inner))
    edges = {}
    for name in sorted(cells):
        master, pins = new.cells[name]
        for pin_name, net in pins.items():
            if directions[master][bus_base(pin_name)] != 'output' and net not in inner:
                edges[net] = new.driver.get(net)
    for point in changed:
        net = new_points[point]
        if net not in inner:
            edges[net] = new.driver.get(net)

    def layout_source(net):
        if net in inner:
            return ['new', inner[net]]
        source = edges[net]
        if source is None:
            sys.exit(f'eco_cones: net {net} at the edge of a cone has no driver')
        if source[0] == 'port':
            return ['port', source[1]]
        name, pin_name = source
        return ['pin', old.keys[register_key(name)], pin_name]

    new_names = {}
    with open(arguments.tcl, 'w') as stream:
        stream.write('# generated by scripts/eco_cones.py from ' + arguments.released + ' and ' +
                     arguments.changed + '\n')
        stream.write('set eco_nets [list \\\n')
        for net, name in inner.items():
            stream.write('  ' + tcl_word(name) + ' \\\n')
        stream.write(']\n')
        stream.write('set eco_cells [list \\\n')
        for name in sorted(cells):
            master, pins = new.cells[name]
            parent, _, leaf = name.rpartition('.')
            new_name = (parent + '.' if parent else '') + arguments.prefix + leaf.strip('_')
            if new_name in new_names.values() or new_name in old.cells:
                sys.exit(f'eco_cones: new name {new_name} is taken')
            new_names[name] = new_name
            connections = []
            for pin_name in sorted(pins):
                connections.append('{' + pin_name + ' {' + ' '.join(layout_source(pins[pin_name])) + '}}')
            stream.write('  [list ' + tcl_word(new_name) + ' ' + master + ' [list ' + ' '.join(connections) +
                         ']] \\\n')
        stream.write(']\n')
        stream.write('set eco_endpoints [list \\\n')
        for point in changed:
            key, pin_name = point
            target = ['port', pin_name] if key == 'port' else ['pin', old.keys[key], pin_name]
            stream.write('  [list {' + ' '.join(target) + '} {' + ' '.join(layout_source(new_points[point])) +
                         '}] \\\n')
        stream.write(']\n')

    with open(arguments.report, 'w') as stream:
        stream.write(f'released netlist {arguments.released}: {len(old.cells)} cells\n')
        stream.write(f'changed netlist {arguments.changed}: {len(new.cells)} cells\n')
        stream.write(f'endpoints: {len(new_points)}, in or fed through the changed units: {len(candidates)}, '
                     f'of these restructured: {len(restructured)}\n')
        stream.write(f'restructured endpoints differing on {PATTERNS} random patterns: '
                     f'{len(changed) - len(unproved)}, proved equal by the SAT sweep: {proved}, '
                     f'not proved and taken as changed: {len(unproved)}\n')
        stream.write(f'endpoints outside the units whose cone synthesis restructured: {outside} '
                     f'(kept, for the equivalence checks)\n')
        stream.write(f'cells in the new cones: {len(cells)}, nets inside them: {len(inner)}, '
                     f'nets at their edge: {len(edges)}\n\n')
        stream.write('differing endpoints\n')
        for key, pin_name in changed:
            stream.write(f'  {key} {pin_name}\n')
        stream.write('\nnew cells\n')
        for name in sorted(cells):
            stream.write(f'  {new_names[name]} {new.cells[name][0]} (from {name})\n')
    print(f'eco_cones: {len(changed)} endpoints differ, {len(cells)} cells in their cones')


if __name__ == '__main__':
    main()
