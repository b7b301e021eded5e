#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional ECO edits for the routed layout
# ============================================================================

import argparse
import fnmatch
import gzip
import random
import re
import sys
import time
from collections import defaultdict, deque

sys.setrecursionlimit(100000)


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# ============================================================================
# Liberty
# ============================================================================

class LibCell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.pins = {}           # pin or bus -> direction, function, clock, role
        self.buses = {}
        self.registers = []      # ff groups: variables, next_state, clocked_on
        self.latches = 0
        self.clock_gate = False
        self.three_state = False
        self.kind = None
        self.functions = {}      # output pin -> Function
        self.data_pin = None
        self.output_polarity = {}

    def pin(self, name):
        if name in self.pins:
            return self.pins[name]
        return self.buses.get(name.split('[', 1)[0])

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin['direction'] == 'input']

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin['direction'] == 'output']


LIB_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIB_ATTR = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
LIB_KEEP = {'cell', 'pin', 'bus', 'ff', 'latch'}


def read_liberty(paths, macro_paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        stack = []
        cell = pin = None
        with opener(path, 'rt', errors='replace') as handle:
            for line in handle:
                opens = line.count('{')
                closes = line.count('}')
                if opens:
                    match = LIB_GROUP.match(line)
                    kind = match.group(1) if match else '?'
                    name = match.group(2).strip() if match else ''
                    parent = stack[-1][0] if stack else None
                    if kind == 'cell':
                        cell = cells[name] = LibCell(name, path in macro_paths)
                    elif kind in ('pin', 'bus') and parent in ('cell', 'bus') and cell:
                        pin = {'direction': None, 'function': None, 'clock': False, 'role': None}
                        if kind == 'bus':
                            cell.buses[name] = pin
                        elif parent == 'cell':
                            cell.pins[name] = pin
                        else:
                            pin = cell.buses[stack[-1][1]]
                    elif kind in ('ff', 'latch') and parent == 'cell':
                        variables = [part.strip() for part in name.split(',')]
                        if kind == 'ff':
                            cell.registers.append({'vars': variables})
                        else:
                            cell.latches += 1
                    elif kind not in LIB_KEEP:
                        kind = '?'
                    stack.append((kind, name))
                    for _ in range(opens - 1):
                        stack.append(('?', ''))
                elif ':' in line and stack and stack[-1][0] in LIB_KEEP:
                    match = LIB_ATTR.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        top = stack[-1][0]
                        if top == 'cell':
                            if key == 'clock_gating_integrated_cell':
                                cell.clock_gate = True
                        elif top in ('pin', 'bus') and pin is not None:
                            if key == 'direction':
                                pin['direction'] = value
                            elif key == 'function':
                                pin['function'] = value
                            elif key == 'clock' and value == 'true':
                                pin['clock'] = True
                            elif key in ('clock_gate_enable_pin', 'clock_gate_test_pin') and value == 'true':
                                pin['role'] = 'enable'
                            elif key == 'clock_gate_clock_pin' and value == 'true':
                                pin['role'] = 'clock'
                                pin['clock'] = True
                            elif key == 'clock_gate_out_pin' and value == 'true':
                                pin['role'] = 'gated'
                            elif key == 'three_state':
                                cell.three_state = True
                        elif top == 'ff' and cell.registers:
                            if key in ('next_state', 'clocked_on'):
                                cell.registers[-1][key] = value
                for _ in range(closes):
                    if stack:
                        kind = stack.pop()[0]
                        if kind == 'cell':
                            cell = None
                        elif kind in ('pin', 'bus'):
                            pin = cell.buses[stack[-1][1]] if stack and stack[-1][0] == 'bus' else None
    for cell in cells.values():
        classify(cell)
    return cells


def classify(cell):
    outputs = cell.outputs() + [name for name, bus in cell.buses.items() if bus['direction'] == 'output']
    inputs = cell.inputs() + [name for name, bus in cell.buses.items() if bus['direction'] == 'input']
    if not outputs and not inputs:
        cell.kind = 'physical'
    elif cell.three_state or cell.latches:
        cell.kind = 'unsupported'
    elif cell.registers:
        cell.kind = 'register'
        register_polarity(cell)
    elif cell.clock_gate:
        cell.kind = 'clock_gate'
    elif cell.macro or cell.buses or any(cell.pins[name]['function'] is None for name in cell.outputs()):
        cell.kind = 'macro'
    else:
        cell.kind = 'logic'
        for name in cell.outputs():
            cell.functions[name] = compile_function(cell.pins[name]['function'], cell.name)


# A register's output follows its D pin, or the complement, with every other
# input (scan enable, scan input) held at 0.
def register_polarity(cell):
    register = cell.registers[0]
    if 'D' not in cell.pins or 'next_state' not in register:
        cell.kind = 'unsupported'
        return
    cell.data_pin = 'D'
    next_state = compile_function(register['next_state'], cell.name)
    mask = 1
    values = {name: 0 for name in next_state.inputs}
    values['D'] = 1
    high = next_state.evaluate(mask, values)
    values['D'] = 0
    low = next_state.evaluate(mask, values)
    if (high, low) == (1, 0):
        stored_inverted = False
    elif (high, low) == (0, 1):
        stored_inverted = True
    else:
        cell.kind = 'unsupported'
        return
    variable, inverse = (register['vars'] + ['', ''])[:2]
    for name in cell.outputs():
        function = (cell.pins[name]['function'] or '').strip()
        if function == variable:
            cell.output_polarity[name] = stored_inverted
        elif function == inverse:
            cell.output_polarity[name] = not stored_inverted
        else:
            cell.kind = 'unsupported'
            return


# ============================================================================
# Boolean functions
# ============================================================================

class Function:
    def __init__(self, text, source, inputs):
        self.text = text
        self.inputs = inputs
        self.code = compile(source, text, 'eval')

    def evaluate(self, mask, values):
        return eval(self.code, {'M': mask, 'v': values})


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'&*|+^()]))")


# Operator precedence of Liberty: inversion, then XOR, then AND, then OR.
def compile_function(text, cell_name):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                break
            fail(f"cell {cell_name}: cannot read function '{text}'")
        position = match.end()
        name, constant, operator = match.groups()
        tokens.append(('name', name) if name else ('const', constant) if constant else ('op', operator))
    inputs = []
    at = [0]

    def peek():
        return tokens[at[0]] if at[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        at[0] += 1
        return token

    def parse_or():
        terms = [parse_and()]
        while peek() in (('op', '|'), ('op', '+')):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in (('op', '&'), ('op', '*')):
                take()
            elif not (token[0] in ('name', 'const') or token in (('op', '!'), ('op', '('))):
                break
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ('op', '^'):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_unary():
        if peek() == ('op', '!'):
            take()
            return f'(M ^ {parse_unary()})'
        term = parse_primary()
        while peek() == ('op', "'"):
            take()
            term = f'(M ^ {term})'
        return term

    def parse_primary():
        kind, value = take()
        if kind == 'name':
            if value not in inputs:
                inputs.append(value)
            return f'v[{value!r}]'
        if kind == 'const':
            return 'M' if value == '1' else '0'
        if (kind, value) == ('op', '('):
            inner = parse_or()
            if take() != ('op', ')'):
                fail(f"cell {cell_name}: unbalanced function '{text}'")
            return inner
        fail(f"cell {cell_name}: cannot read function '{text}'")

    source = parse_or()
    if at[0] != len(tokens):
        fail(f"cell {cell_name}: cannot read function '{text}'")
    return Function(text, source, inputs)


# ============================================================================
# Verilog netlists
# ============================================================================

class Netlist:
    def __init__(self, path):
        self.path = path
        self.insts = {}          # name -> [master, {pin: net}]
        self.ports = {}          # port bit -> direction
        self.port_nets = {}      # port bit -> net
        self.constants = {}      # net -> 0 or 1
        self.drivers = {}
        self.loads = {}

    def copy(self):
        other = Netlist(self.path)
        other.insts = {name: [master, dict(pins)] for name, (master, pins) in self.insts.items()}
        other.ports = dict(self.ports)
        other.port_nets = dict(self.port_nets)
        other.constants = dict(self.constants)
        return other


COMMENTS = re.compile(r'/\*.*?\*/|//[^\n]*|\(\*.*?\*\)', re.S)
EXPRESSION_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-F_xXzZ]+|\d+|[\[\]{}:,])")
INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.\s*(\\\S+|\w+)\s*\(([^()]*)\)', re.S)


def plain(identifier):
    return identifier[1:] if identifier.startswith('\\') else identifier


def read_verilog(path, top):
    netlist = Netlist(path)
    with open(path, errors='replace') as handle:
        text = COMMENTS.sub(' ', handle.read())
    match = re.search(r'\bmodule\s+(\\\S+|\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b', text, re.S)
    modules = re.findall(r'\bmodule\s+(\\\S+|\w+)', text)
    if len(modules) != 1 or plain(modules[0]) != top:
        fail(f"{path}: expected one module {top}, found {', '.join(modules) or 'none'}")
    body = match.group(3)
    ranges = {}
    aliases = []

    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
            rest = statement[len(word):].strip()
            rest = re.sub(r'^(wire|reg|logic)\b', '', rest).strip()
            width = None
            range_match = re.match(r'\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]', rest)
            if range_match:
                width = (int(range_match.group(1)), int(range_match.group(2)))
                rest = rest[range_match.end():]
            for name in [plain(part.strip()) for part in rest.split(',') if part.strip()]:
                if width:
                    ranges[name] = width
                if word in ('input', 'output', 'inout'):
                    for bit in bits_of(name, width):
                        netlist.ports[bit] = word
                        netlist.port_nets[bit] = bit
                elif word in ('supply0', 'supply1'):
                    for bit in bits_of(name, width):
                        netlist.constants[bit] = 1 if word == 'supply1' else 0
        elif word == 'assign':
            left, right = statement[len(word):].split('=', 1)
            left_bits = expression_bits(left, ranges, netlist, path)
            right_bits = expression_bits(right, ranges, netlist, path)
            if len(left_bits) != len(right_bits):
                fail(f"{path}: assign of unequal widths: {statement[:80]}")
            aliases.extend(zip(left_bits, right_bits))
        else:
            instance = INSTANCE.match(statement)
            if not instance or '#' in statement.split('(', 1)[0]:
                fail(f"{path}: cannot read statement '{statement[:80]}'")
            master, name, connections = instance.groups()
            pins = {}
            cell = LIBRARY.get(master)
            for pin_match in PIN.finditer(connections):
                pin_name = plain(pin_match.group(1))
                nets = expression_bits(pin_match.group(2), ranges, netlist, path)
                if cell is not None and pin_name in cell.buses:
                    for position, net in enumerate(reversed(nets)):
                        pins[f'{pin_name}[{position}]'] = net
                elif len(nets) == 1:
                    pins[pin_name] = nets[0]
                else:
                    fail(f"{path}: {len(nets)} bits on scalar pin {plain(name)}/{pin_name}")
            netlist.insts[plain(name)] = [master, pins]

    # assign statements join nets; the port keeps its own name only when
    # both sides are ports
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        left, right = find(left), find(right)
        if left == right:
            continue
        if left in netlist.ports and right not in netlist.ports:
            parent[left] = right
        else:
            parent[right] = left
    if parent:
        for master, pins in netlist.insts.values():
            for pin, net in pins.items():
                if net is not None:
                    pins[pin] = find(net)
        for bit in netlist.port_nets:
            netlist.port_nets[bit] = find(bit)
    index(netlist)
    return netlist


def bits_of(name, width):
    if not width:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]


# Bits of a connection, most significant first. Unconnected gives [None].
def expression_bits(text, ranges, netlist, path):
    text = text.strip()
    if not text:
        return [None]
    tokens = []
    position = 0
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            fail(f"{path}: cannot read connection '{text[:80]}'")
        tokens.append(match.group(1))
        position = match.end()
    bits = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in '{},':
            at += 1
            continue
        if "'" in token or token.isdigit():
            bits.extend(constant_bits(token, netlist, path))
            at += 1
            continue
        name = plain(token)
        at += 1
        if at < len(tokens) and tokens[at] == '[':
            if at + 2 < len(tokens) and tokens[at + 2] == ']':
                bits.append(f'{name}[{int(tokens[at + 1])}]')
                at += 3
            elif at + 4 < len(tokens) and tokens[at + 2] == ':' and tokens[at + 4] == ']':
                bits.extend(bits_of(name, (int(tokens[at + 1]), int(tokens[at + 3]))))
                at += 5
            else:
                fail(f"{path}: cannot read select in '{text[:80]}'")
        else:
            bits.extend(bits_of(name, ranges.get(name)))
    return bits


def constant_bits(token, netlist, path):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_xXzZ]+)$", token)
    if not match:
        width, value = 32, int(token)
    else:
        width = int(match.group(1) or 32)
        digits = match.group(3).replace('_', '')
        if re.search('[xXzZ]', digits):
            fail(f"{path}: unknown constant {token}")
        value = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2).lower()])
    bits = []
    for position in range(width - 1, -1, -1):
        bit = (value >> position) & 1
        name = f"1'b{bit}"
        netlist.constants[name] = bit
        bits.append(name)
    return bits


# Drivers and loads of every net, from the cells' Liberty directions
def index(netlist, cells=None):
    cells = cells or LIBRARY
    drivers = {}
    loads = defaultdict(list)
    for net, value in netlist.constants.items():
        drivers[net] = ('<const>', value)
    for bit, direction in netlist.ports.items():
        net = netlist.port_nets.get(bit)
        if net is None:
            continue
        if direction == 'input':
            drivers[net] = ('<port>', bit)
        elif direction == 'output':
            loads[net].append(('<port>', bit))
    for name, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        if cell is None:
            if any(net is not None for net in pins.values()):
                fail(f"{netlist.path}: cell {name} has master {master}, which no Liberty file describes")
            continue
        for pin, net in pins.items():
            if net is None:
                continue
            info = cell.pin(pin)
            if info is None:
                fail(f"{netlist.path}: cell {name} ({master}) has no pin {pin}")
            if info['direction'] == 'output':
                if net in drivers:
                    fail(f"{netlist.path}: net {net} has two drivers, {describe(drivers[net])} and {name}/{pin}")
                drivers[net] = (name, pin)
            elif info['direction'] == 'input':
                loads[net].append((name, pin))
            else:
                fail(f"{netlist.path}: pin {name}/{pin} ({master}) is neither input nor output")
    netlist.drivers = drivers
    netlist.loads = loads


def describe(terminal):
    if terminal[0] in ('<port>', '<const>'):
        return f'{terminal[0][1:-1]} {terminal[1]}'
    return f'{terminal[0]}/{terminal[1]}'


# ============================================================================
# Places from the layout's DEF
# ============================================================================

def read_places(path):
    places = {}
    pins = {}
    units = 1000
    section = None
    entry = []
    with open(path, errors='replace') as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith('UNITS DISTANCE MICRONS'):
                    units = int(stripped.split()[3])
                elif stripped.startswith('COMPONENTS '):
                    section = 'components'
                elif stripped.startswith('PINS '):
                    section = 'pins'
                elif stripped.startswith('NETS ') or stripped.startswith('SPECIALNETS '):
                    if places:
                        break
                continue
            if stripped.startswith('END '):
                section = None
                continue
            entry.append(stripped)
            if not stripped.endswith(';'):
                continue
            text = ' '.join(entry)
            entry = []
            name_match = re.match(r'-\s+(\S+)', text)
            place = re.search(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
            if not name_match or not place:
                continue
            name = name_match.group(1).replace('\\[', '[').replace('\\]', ']')
            (places if section == 'components' else pins)[name] = (int(place.group(1)), int(place.group(2)))
    return places, pins, units


# ============================================================================
# Signatures
# ============================================================================

# Each leaf gets the same vector in both netlists, drawn from its name. Blocks
# of the vector are biased towards 0 or 1, so that wide compares and AND
# trees also see both values.
BIASES = [(0, 0), (0, 0), (0, 0), (0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1),
          (4, 0), (4, 1), (5, 0), (5, 1), (0, 0), (0, 0)]


class Signatures:
    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.mask = (1 << width) - 1
        self.block = max(1, width // len(BIASES))
        self.weak_limit = 8

    def leaf(self, key):
        draw = random.Random(f'{self.seed}:{key}')
        vector = 0
        block_mask = (1 << self.block) - 1
        for index in range(0, self.width, self.block):
            halvings, inverted = BIASES[(index // self.block) % len(BIASES)]
            word = draw.getrandbits(self.block)
            for _ in range(halvings):
                word &= draw.getrandbits(self.block)
            if inverted:
                word ^= block_mask
            vector |= word << index
        return vector & self.mask

    def weak(self, signature):
        ones = bin(signature).count('1')
        return ones < self.weak_limit or self.width - ones < self.weak_limit


def register_key(name):
    return re.sub(r'\$_[A-Z]+_[A-Z0-9]+_$', '', name)


class Model:
    """A netlist with its cell kinds, leaves, sinks and net signatures."""

    def __init__(self, netlist, signatures, skip_ports):
        self.netlist = netlist
        self.signatures = signatures
        self.skip_ports = skip_ports
        self.kinds = {}
        self.registers = {}      # register key -> instance
        for name, (master, pins) in netlist.insts.items():
            cell = LIBRARY.get(master)
            if cell is None:
                self.kinds[name] = 'physical'
                continue
            if cell.kind == 'unsupported':
                fail(f"{netlist.path}: cell {name} ({master}) is a kind of cell this script cannot map")
            self.kinds[name] = cell.kind
            if cell.kind == 'register':
                key = register_key(name)
                if key in self.registers:
                    fail(f"{netlist.path}: registers {self.registers[key]} and {name} share the name {key}")
                self.registers[key] = name
        self.evaluate()

    def master(self, name):
        return LIBRARY[self.netlist.insts[name][0]]

    def leaf_key(self, terminal):
        name, pin = terminal
        if name == '<port>':
            return f'port:{pin}'
        kind = self.kinds[name]
        if kind == 'register':
            return f'reg:{register_key(name)}'
        if kind == 'clock_gate':
            return f'gate:{name}/{pin}'
        if kind == 'macro':
            return f'macro:{name}/{pin}'
        return None

    def evaluate(self):
        netlist = self.netlist
        mask = self.signatures.mask
        signature = {}
        constant = set()
        for net, terminal in netlist.drivers.items():
            if terminal[0] == '<const>':
                signature[net] = mask if terminal[1] else 0
                constant.add(net)
            elif terminal[0] == '<port>':
                signature[net] = self.signatures.leaf(f'port:{terminal[1]}')
            else:
                name, pin = terminal
                kind = self.kinds[name]
                if kind == 'register':
                    vector = self.signatures.leaf(self.leaf_key(terminal))
                    signature[net] = vector ^ mask if self.master(name).output_polarity[pin] else vector
                elif kind in ('clock_gate', 'macro'):
                    signature[net] = self.signatures.leaf(self.leaf_key(terminal))

        # logic in topological order
        waiting = {}
        ready = deque()
        users = defaultdict(list)
        for name, kind in self.kinds.items():
            if kind != 'logic':
                continue
            master, pins = netlist.insts[name]
            cell = LIBRARY[master]
            inputs = cell.inputs()
            for pin in inputs:
                net = pins.get(pin)
                if net is None:
                    fail(f"{netlist.path}: input {name}/{pin} is not connected")
                if net not in netlist.drivers:
                    fail(f"{netlist.path}: net {net} at {name}/{pin} has no driver")
            missing = {pins[pin] for pin in inputs if pins[pin] not in signature}
            waiting[name] = len(missing)
            for net in missing:
                users[net].append(name)
            if not missing:
                ready.append(name)
        done = 0
        while ready:
            name = ready.popleft()
            done += 1
            master, pins = netlist.insts[name]
            cell = LIBRARY[master]
            values = {pin: signature[pins[pin]] for pin in cell.inputs()}
            fixed = all(pins[pin] in constant for pin in cell.inputs())
            for pin, function in cell.functions.items():
                net = pins.get(pin)
                if net is None:
                    continue
                signature[net] = function.evaluate(mask, values)
                if fixed:
                    constant.add(net)
                for user in users.pop(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if done != len(waiting):
            stuck = sorted(name for name, count in waiting.items() if count > 0)
            fail(f"{netlist.path}: {len(stuck)} cells sit on a combinational loop or an undriven net, such as {stuck[:3]}")
        self.signature = signature
        self.constant = constant

    # A net that only rarely differs from a constant cannot be matched by its
    # signature alone; nets that are constant by structure can.
    def weak(self, net):
        return net not in self.constant and self.signatures.weak(self.signature[net])

    # Sinks: register D pins, clock gate enables, macro inputs, output ports
    def sinks(self):
        netlist = self.netlist
        found = {}
        for name, kind in self.kinds.items():
            master, pins = netlist.insts[name]
            cell = LIBRARY.get(master)
            if kind == 'register':
                net = pins.get(cell.data_pin)
                if net is None:
                    fail(f"{netlist.path}: register {name} has no {cell.data_pin} connection")
                found[f'reg:{register_key(name)}'] = ((name, cell.data_pin), net)
            elif kind in ('clock_gate', 'macro'):
                for pin, net in pins.items():
                    info = cell.pin(pin)
                    if info['direction'] != 'input' or info['clock'] or info['role'] == 'clock':
                        continue
                    if net is None:
                        fail(f"{netlist.path}: input {name}/{pin} is not connected")
                    found[f'{"gate" if kind == "clock_gate" else "macro"}:{name}/{pin}'] = ((name, pin), net)
        for bit, direction in netlist.ports.items():
            if direction != 'output' or any(fnmatch.fnmatchcase(bit, pattern) for pattern in self.skip_ports):
                continue
            found[f'port:{bit}'] = (('<port>', bit), netlist.port_nets[bit])
        for key, (terminal, net) in found.items():
            if net not in self.signature:
                fail(f"{netlist.path}: sink {describe(terminal)} is on undriven net {net}")
        return found

    # Clock source of a clock pin: the port or clock gate behind the buffers
    def clock_source(self, net, nets=None):
        netlist = self.netlist
        inverted = False
        seen = set()
        while True:
            if net in seen:
                fail(f"{netlist.path}: clock net {net} loops")
            seen.add(net)
            if nets is not None:
                nets.add(net)
            terminal = netlist.drivers.get(net)
            if terminal is None:
                fail(f"{netlist.path}: clock net {net} has no driver")
            name, pin = terminal
            if name == '<port>':
                return ('port', pin, inverted)
            if name == '<const>':
                return ('const', pin, inverted)
            kind = self.kinds[name]
            if kind == 'clock_gate':
                return ('gate', name, inverted)
            if kind == 'logic':
                cell = self.master(name)
                single = buffer_like(cell)
                if single is not None:
                    inverted ^= single
                    net = netlist.insts[name][1][cell.inputs()[0]]
                    continue
            return ('cell', f'{name}/{pin}', inverted)

    # Root clock port of a source, through clock gates
    def clock_root(self, source):
        while source[0] == 'gate':
            master, pins = self.netlist.insts[source[1]]
            clock_pin = next(pin for pin in pins if LIBRARY[master].pin(pin)['role'] == 'clock')
            source = self.clock_source(pins[clock_pin])
        return source[1] if source[0] == 'port' else None


# True for an inverter, False for a buffer, None otherwise
def buffer_like(cell):
    if cell.kind != 'logic' or len(cell.inputs()) != 1 or len(cell.functions) != 1:
        return None
    function = next(iter(cell.functions.values()))
    values = {cell.inputs()[0]: 1}
    result = function.evaluate(1, values)
    values[cell.inputs()[0]] = 0
    other = function.evaluate(1, values)
    if (result, other) == (1, 0):
        return False
    if (result, other) == (0, 1):
        return True
    return None


# ============================================================================
# Layout: clock network, functional nets and scan chains
# ============================================================================

class Layout(Model):
    def __init__(self, netlist, signatures, skip_ports, places, pin_places):
        super().__init__(netlist, signatures, skip_ports)
        self.places = places
        self.pin_places = pin_places
        self.clock_nets = set()
        self.register_sources = {}
        for key, name in self.registers.items():
            master, pins = netlist.insts[name]
            clock_pin = next(pin for pin in pins if LIBRARY[master].pin(pin)['clock'])
            self.register_sources[key] = self.clock_source(pins[clock_pin], self.clock_nets)
        for name, kind in self.kinds.items():
            if kind in ('clock_gate', 'macro'):
                master, pins = netlist.insts[name]
                for pin, net in pins.items():
                    info = LIBRARY[master].pin(pin)
                    if net is not None and info['direction'] == 'input' and (info['clock'] or info['role'] == 'clock'):
                        self.clock_source(net, self.clock_nets)
        self.clock_cells = {netlist.drivers[net][0] for net in self.clock_nets
                            if netlist.drivers.get(net, ('<port>',))[0] not in ('<port>', '<const>')}

    def place(self, terminal):
        name, pin = terminal
        if name == '<port>':
            return self.pin_places.get(pin)
        return self.places.get(name)

    # Nets in the fan-in of a functional sink, and nets straight from leaves
    def functional_nets(self, sinks):
        netlist = self.netlist
        found = set()
        stack = [net for terminal, net in sinks.values()]
        while stack:
            net = stack.pop()
            if net in found or net in self.clock_nets:
                continue
            found.add(net)
            terminal = netlist.drivers.get(net)
            if terminal and terminal[0] not in ('<port>', '<const>') and self.kinds[terminal[0]] == 'logic':
                master, pins = netlist.insts[terminal[0]]
                stack.extend(pins[pin] for pin in LIBRARY[master].inputs())
        for net, terminal in netlist.drivers.items():
            if terminal[0] == '<port>' or (terminal[0] != '<const>' and self.kinds[terminal[0]] in ('register', 'macro')):
                if net not in self.clock_nets:
                    found.add(net)
        return found

    # From a net through buffers and inverters to the next scan input or
    # scan output port
    def next_in_chain(self, net, scan_out):
        netlist = self.netlist
        found = []
        queue = deque([(net, False)])
        seen = set()
        while queue:
            net, inverted = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for terminal in netlist.loads.get(net, ()):
                name, pin = terminal
                if name == '<port>':
                    if pin == scan_out:
                        found.append((terminal, inverted, net))
                    continue
                kind = self.kinds[name]
                if kind == 'register' and pin == 'SI':
                    found.append((terminal, inverted, net))
                elif kind == 'logic' and name not in self.clock_cells:
                    single = buffer_like(self.master(name))
                    if single is not None:
                        output = next(iter(self.master(name).functions))
                        out_net = netlist.insts[name][1].get(output)
                        if out_net is not None:
                            queue.append((out_net, inverted ^ single))
        return found

    def chains(self, count):
        netlist = self.netlist
        chains = []
        odd_links = 0
        for chain in range(count):
            port = f'scan_in[{chain}]'
            net = netlist.port_nets.get(port)
            if net is None:
                fail(f"layout has no port {port}")
            flops = []
            while True:
                found = self.next_in_chain(net, f'scan_out[{chain}]')
                if len(found) != 1:
                    where = flops[-1] if flops else port
                    fail(f"scan chain {chain} after {where} reaches {len(found)} scan inputs or outputs")
                terminal, inverted, _ = found[0]
                odd_links += inverted
                if terminal[0] == '<port>':
                    if terminal[1] != f'scan_out[{chain}]':
                        fail(f"scan chain {chain} ends on {terminal[1]}")
                    break
                name = terminal[0]
                if name in flops:
                    fail(f"scan chain {chain} loops at {name}")
                flops.append(name)
                net = netlist.insts[name][1].get('QN')
                if net is None:
                    fail(f"scan flop {name} has no QN connection")
            chains.append(flops)
        return chains, odd_links


# ============================================================================
# Patch
# ============================================================================

def read_arrivals(path):
    """Clock arrival of each register, from the base's clock report."""
    arrivals = {}
    if not path:
        return arrivals, {}
    sums = defaultdict(float)
    counts = defaultdict(int)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: expected a clock, a register and an arrival")
            clock, register, value = fields
            try:
                value = float(value)
            except ValueError:
                fail(f"{path}:{number}: arrival {value} is not a number")
            arrivals[register.replace('\\', '')] = (clock, value)
            sums[clock] += value
            counts[clock] += 1
    if not arrivals:
        fail(f"{path} lists no register")
    return arrivals, {clock: sums[clock] / counts[clock] for clock in sums}


class Patch:
    def __init__(self, layout, changed, options):
        self.layout = layout
        self.changed = changed
        self.options = options
        self.tag = options.tag
        self.ops = []
        self.counter = 0
        self.memo = {}           # changed net -> layout net
        self.made = {}           # changed cell -> new layout cell
        self.new_cells = []
        self.new_registers = []
        self.positions = {}
        self.notes = []
        self.arrivals, self.arrival_means = read_arrivals(options.clock_arrivals)
        self.weak_copies = 0
        self.reused = 0
        self.inverted = 0
        existing = set(layout.netlist.insts)
        self.used_names = existing | set(layout.netlist.drivers) | set(layout.netlist.loads)

    # ------------------------------------------------------------------------
    # Names and edits
    # ------------------------------------------------------------------------

    def fresh(self, kind):
        while True:
            self.counter += 1
            name = f'eco_{self.tag}_{kind}{self.counter}'
            if name not in self.used_names:
                self.used_names.add(name)
                return name

    def add_net(self):
        name = self.fresh('net')
        self.ops.append(('net', name))
        return name

    def add_cell(self, master, name=None):
        name = name or self.fresh('cell')
        if name in self.layout.netlist.insts:
            fail(f"new cell {name} already stands in the layout")
        self.ops.append(('cell', master, name))
        self.new_cells.append(name)
        return name

    def connect(self, inst, pin, net):
        self.ops.append(('connect', inst, pin, net))

    # ------------------------------------------------------------------------
    # Matching
    # ------------------------------------------------------------------------

    def build_index(self, functional):
        self.index = defaultdict(list)
        layout = self.layout
        for net in functional:
            signature = layout.signature.get(net)
            if signature is None:
                continue
            terminal = layout.netlist.drivers[net]
            if terminal[0] == '<const>':
                continue
            self.index[signature].append(net)

    def nearest(self, nets, anchor):
        if anchor is None or len(nets) == 1:
            return min(nets)

        def distance(net):
            place = self.layout.place(self.layout.netlist.drivers[net])
            if place is None:
                return (1 << 62, net)
            return (abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]), net)
        return min(nets, key=distance)

    # Layout net that carries a net of the changed netlist, made where needed
    def realize(self, net, anchor):
        if net in self.memo:
            return self.memo[net]
        changed = self.changed
        mask = changed.signatures.mask
        signature = changed.signature[net]
        terminal = changed.netlist.drivers[net]

        if net in changed.constant:
            return self.tie(net, 1 if signature else 0)
        leaf = terminal[0] == '<port>' or changed.kinds[terminal[0]] != 'logic'
        weak = changed.weak(net)
        if not weak or leaf:
            found = self.index.get(signature)
            if found:
                self.reused += 1
                self.memo[net] = self.nearest(found, anchor)
                return self.memo[net]
        if not weak:
            found = self.index.get(signature ^ mask)
            if found:
                source = self.nearest(found, anchor)
                inverter = self.add_cell(self.options.inverter)
                output = self.add_net()
                self.connect(inverter, 'A', source)
                self.connect(inverter, 'Y', output)
                self.inverted += 1
                self.memo[net] = output
                return output
        if leaf:
            fail(f"{describe(terminal)} of the changed netlist has no net in the layout")

        name, pin = terminal
        master, pins = changed.netlist.insts[name]
        cell = LIBRARY[master]
        if name in self.made:
            new = self.made[name]
        else:
            if weak:
                self.weak_copies += 1
            new = self.made[name] = self.add_cell(master)
            for input_pin in cell.inputs():
                self.connect(new, input_pin, self.realize(pins[input_pin], anchor))
        output = self.add_net()
        self.connect(new, pin, output)
        self.memo[net] = output
        return output

    def tie(self, net, value):
        master = self.options.tie_high if value else self.options.tie_low
        cell = LIBRARY.get(master)
        if cell is None:
            fail(f"tie cell {master} is not in the Liberty files")
        pin = cell.outputs()[0]
        new = self.add_cell(master)
        output = self.add_net()
        self.connect(new, pin, output)
        self.memo[net] = output
        return output

    # ------------------------------------------------------------------------
    # Plan
    # ------------------------------------------------------------------------

    def plan(self):
        layout, changed = self.layout, self.changed
        layout_sinks = layout.sinks()
        changed_sinks = changed.sinks()

        other_layout = {key for key in layout_sinks if not key.startswith('reg:')}
        other_changed = {key for key in changed_sinks if not key.startswith('reg:')}
        if other_changed - other_layout:
            missing = sorted(other_changed - other_layout)
            fail(f"{len(missing)} sinks of the changed netlist are not in the layout, such as {missing[:3]}")
        if other_layout - other_changed:
            missing = sorted(other_layout - other_changed)
            fail(f"{len(missing)} sinks of the layout are not in the changed netlist, such as {missing[:3]}")

        self.added = sorted(set(changed.registers) - set(layout.registers))
        self.removed = sorted(set(layout.registers) - set(changed.registers))

        # Registers in both keep their clock
        for key in sorted(set(changed.registers) & set(layout.registers)):
            name = changed.registers[key]
            master, pins = changed.netlist.insts[name]
            clock_pin = next(pin for pin in pins if LIBRARY[master].pin(pin)['clock'])
            source = changed.clock_source(pins[clock_pin])
            if source != layout.register_sources[key]:
                fail(f"register {key} moves from clock {layout.register_sources[key][1]} to {source[1]}; "
                     "a change of clock is not mapped")

        self.changed_sinks = []
        self.weak_equal = []
        for key in sorted(set(layout_sinks) & set(changed_sinks)):
            if key.startswith('reg:') and key[4:] in self.removed:
                continue
            layout_signature = layout.signature[layout_sinks[key][1]]
            changed_signature = changed.signature[changed_sinks[key][1]]
            if layout_signature != changed_signature:
                self.changed_sinks.append(key)
            elif changed.weak(changed_sinks[key][1]):
                self.weak_equal.append(key)
        self.layout_sinks = layout_sinks
        self.changed_sink_nets = changed_sinks

        self.build_index(layout.functional_nets(layout_sinks))

        # New registers first, so that their outputs are known to the cones
        for key in self.added:
            name = changed.registers[key]
            master, pins = changed.netlist.insts[name]
            cell = LIBRARY[master]
            first_stage = re.search(r'(^|[./])first_stage([^A-Za-z0-9_]|$)', name)
            scan_master = master
            if not first_stage:
                match = re.match(r'DFFHQNx(\d)_ASAP7_75t_(\w+)$', master)
                if not match:
                    fail(f"new register {name} is a {master}, which has no scan twin")
                scan_master = f'SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}'
                if scan_master not in LIBRARY:
                    fail(f"scan twin {scan_master} of {master} is not in the Liberty files")
            self.add_cell(scan_master, name)
            register = {'key': key, 'name': name, 'master': scan_master, 'chained': not first_stage}
            for pin, net in pins.items():
                info = cell.pin(pin)
                if info['direction'] == 'output' and net is not None:
                    output = self.add_net()
                    self.connect(name, pin, output)
                    self.memo[net] = output
            if pins.get('QN') is None:
                self.connect(name, 'QN', self.add_net())
            clock_pin = next(pin for pin in pins if cell.pin(pin)['clock'])
            register['source'] = changed.clock_source(pins[clock_pin])
            register['root'] = changed.clock_root(register['source'])
            register['data'] = pins.get(cell.data_pin)
            self.new_registers.append(register)

        # Cones of the changed sinks
        for key in self.changed_sinks:
            terminal, _ = layout_sinks[key]
            net = self.realize(changed_sinks[key][1], layout.place(terminal))
            if terminal[0] == '<port>':
                self.ops.append(('port', terminal[1], net))
            else:
                self.connect(terminal[0], terminal[1], net)
        for register in self.new_registers:
            if register['data'] is None:
                fail(f"new register {register['name']} has no data connection")
            net = self.realize(register['data'], None)
            self.connect(register['name'], LIBRARY[register['master']].data_pin, net)

        self.estimate_positions()
        self.hook_up_registers()
        self.remove_registers()
        self.sweep()

    # ------------------------------------------------------------------------
    # Places of the new cells
    # ------------------------------------------------------------------------

    # Each new cell goes to the mean place of the pins on its nets of up to 16
    # pins, or of all its nets where it has no such net, as the ECO stage
    # places it. Clock nets never pull.
    def estimate_positions(self):
        pins_of = defaultdict(set)
        cell_nets = defaultdict(set)
        netlist = self.layout.netlist
        new = set(self.new_cells)
        for op in self.ops:
            if op[0] == 'connect':
                cell_nets[op[1]].add(op[3])
                pins_of[op[3]].add(op[1])
        for net in list(pins_of):
            for name, pin in netlist.loads.get(net, ()):
                if name != '<port>':
                    pins_of[net].add(name)
            terminal = netlist.drivers.get(net)
            if terminal and terminal[0] not in ('<port>', '<const>'):
                pins_of[net].add(terminal[0])
        positions = {}

        def pull(cell, limit):
            xs, ys = [], []
            for net in cell_nets[cell]:
                if len(pins_of[net]) > limit or net in self.layout.clock_nets:
                    continue
                for other in pins_of[net] - {cell}:
                    place = positions.get(other) if other in new else self.layout.places.get(other)
                    if place is not None:
                        xs.append(place[0])
                        ys.append(place[1])
            return (sum(xs) // len(xs), sum(ys) // len(ys)) if xs else None

        for _ in range(30):
            moved = False
            for cell in self.new_cells:
                place = pull(cell, 16) or pull(cell, len(netlist.insts))
                if place is not None and positions.get(cell) != place:
                    positions[cell] = place
                    moved = True
            if not moved:
                break
        self.positions = positions

    # ------------------------------------------------------------------------
    # Clock, scan enable and chain of new registers
    # ------------------------------------------------------------------------

    def hook_up_registers(self):
        layout = self.layout
        netlist = layout.netlist
        self.chain_list, odd_links = layout.chains(self.options.scan_chains)
        if odd_links:
            self.notes.append(f'{odd_links} scan links invert, so chain parity is not the flop count')
        if self.options.chains:
            counts = read_chain_counts(self.options.chains)
            for chain, flops in enumerate(self.chain_list):
                if counts.get(chain) != len(flops):
                    fail(f"scan chain {chain} holds {len(flops)} flops in the layout and "
                         f"{counts.get(chain)} in {self.options.chains}")
        scan_enable = layout.signature.get(netlist.port_nets.get('scan_en'))

        roots = {}
        for key, name in layout.registers.items():
            roots[name] = layout.clock_root(layout.register_sources[key])
        self.clock_choices = []
        for register in self.new_registers:
            name = register['name']
            place = self.positions.get(name)
            if place is None:
                fail(f"new register {name} connects to nothing placed, so it has no place")

            # Clock: among the registers on the same source within the
            # radius, the one whose arrival lies nearest the mean of its
            # clock; the nearest register where none has an arrival
            candidates = []
            for key, other in layout.registers.items():
                if key in self.removed or layout.register_sources[key] != register['source']:
                    continue
                other_place = layout.places.get(other)
                if other_place is None:
                    continue
                distance = abs(other_place[0] - place[0]) + abs(other_place[1] - place[1])
                candidates.append((distance, other))
            if not candidates:
                fail(f"no register of the layout shares clock {register['source'][1]} with new register {name}")
            nearest = min(candidates)
            best = nearest
            arrival = self.arrivals.get(nearest[1])
            if self.arrivals:
                near = [(abs(self.arrivals[other][1] - self.arrival_means[self.arrivals[other][0]]), distance, other)
                        for distance, other in candidates
                        if distance <= self.options.leaf_radius * layout.units and other in self.arrivals]
                if near:
                    _, distance, other = min(near)
                    best = (distance, other)
                    arrival = self.arrivals[other]
            master, pins = netlist.insts[best[1]]
            clock_pin = next(pin for pin in pins if LIBRARY[master].pin(pin)['clock'])
            self.connect(name, 'CLK', pins[clock_pin])
            self.clock_choices.append((name, pins[clock_pin], best[1], best[0], arrival))
            if not register['chained']:
                continue

            # Chain: between the neighbouring pair of flops nearest to it
            best = None
            for chain, flops in enumerate(self.chain_list):
                for at in range(len(flops) - 1):
                    first, second = flops[at], flops[at + 1]
                    if roots.get(first) != register['root'] or roots.get(second) != register['root']:
                        continue
                    places = [self.positions.get(flop) or layout.places.get(flop) for flop in (first, second)]
                    if None in places:
                        continue
                    distance = sum(abs(p[0] - place[0]) + abs(p[1] - place[1]) for p in places)
                    if best is None or distance < best[0]:
                        best = (distance, chain, at)
            if best is None:
                fail(f"no scan chain has two neighbouring flops clocked from {register['root']} for {name}")
            _, chain, at = best
            second = self.chain_list[chain][at + 1]
            second_pins = self.current_pins(second)
            link = second_pins.get('SI')
            enable = second_pins.get('SE')
            if link is None or enable is None:
                fail(f"scan flop {second} has no SI or SE connection")
            if layout.signature.get(enable) != scan_enable:
                fail(f"the scan enable of {second} does not follow scan_en")
            output = next(net for pin, net in self.pins_made(name).items() if pin == 'QN')
            self.connect(name, 'SE', enable)
            self.connect(name, 'SI', link)
            self.connect(second, 'SI', output)
            self.chain_list[chain].insert(at + 1, name)
            self.positions.setdefault(name, place)
            register['chain'] = (chain, self.chain_list[chain][at], second)

    def pins_made(self, name):
        pins = {}
        for op in self.ops:
            if op[0] == 'connect' and op[1] == name:
                pins[op[2]] = op[3]
        return pins

    def current_pins(self, name):
        pins = dict(self.layout.netlist.insts[name][1]) if name in self.layout.netlist.insts else {}
        pins.update(self.pins_made(name))
        return pins

    # ------------------------------------------------------------------------
    # Removed registers
    # ------------------------------------------------------------------------

    # The next flop of the chain takes the removed flop's scan input, and the
    # link buffers behind it fall to the sweep.
    def remove_registers(self):
        layout = self.layout
        for key in self.removed:
            name = layout.registers[key]
            for chain, flops in enumerate(self.chain_list):
                if name not in flops:
                    continue
                at = flops.index(name)
                link = self.current_pins(name).get('SI')
                if link is None:
                    fail(f"removed scan flop {name} has no SI connection")
                if at + 1 < len(flops):
                    self.connect(flops[at + 1], 'SI', link)
                else:
                    self.ops.append(('port', f'scan_out[{chain}]', link))
                flops.pop(at)
                if not flops:
                    fail(f"removing {name} empties scan chain {chain}")
            self.ops.append(('remove', name))

    # ------------------------------------------------------------------------
    # Sweep
    # ------------------------------------------------------------------------

    # Logic left driving nothing goes, cell by cell back along its inputs.
    # Registers, macros, clock gates, clock tree cells and physical cells stay.
    def sweep(self):
        patched = apply_ops(self.layout.netlist, self.ops)
        index(patched)
        base = self.layout.netlist
        touched = set()
        for op in self.ops:
            if op[0] == 'connect':
                old = base.insts.get(op[1], [None, {}])[1].get(op[2])
                if old is not None:
                    touched.add(old)
            elif op[0] == 'port':
                touched.add(base.port_nets.get(op[1]))
            elif op[0] == 'remove':
                touched.update(net for net in base.insts[op[1]][1].values() if net is not None)
        self.swept = []
        queue = deque(sorted(net for net in touched if net is not None))
        while queue:
            net = queue.popleft()
            if patched.loads.get(net):
                continue
            terminal = patched.drivers.get(net)
            if terminal is None or terminal[0] in ('<port>', '<const>'):
                continue
            name = terminal[0]
            master, pins = patched.insts[name]
            cell = LIBRARY[master]
            if cell.kind != 'logic' or name in self.layout.clock_cells or name in self.new_cells:
                continue
            if any(patched.loads.get(pins[pin]) for pin in cell.outputs() if pins.get(pin) is not None):
                continue
            self.swept.append(name)
            for pin in cell.inputs():
                input_net = pins.get(pin)
                loads = patched.loads.get(input_net, [])
                patched.loads[input_net] = [load for load in loads if load[0] != name]
                queue.append(input_net)
            for pin in cell.outputs():
                if pins.get(pin) is not None:
                    patched.drivers.pop(pins[pin], None)
            del patched.insts[name]
        for name in self.swept:
            self.ops.append(('remove', name))

        # Nets that keep no pin at all go too
        patched = apply_ops(self.layout.netlist, self.ops)
        index(patched)
        used = set(patched.drivers) | {net for net, loads in patched.loads.items() if loads}
        dropped = set()
        for op in self.ops:
            if op[0] == 'remove':
                name = op[1]
                if name in base.insts:
                    dropped.update(net for net in base.insts[name][1].values() if net is not None)
                dropped.update(net for pin, net in self.pins_made(name).items())
            elif op[0] in ('connect',):
                old = base.insts.get(op[1], [None, {}])[1].get(op[2])
                if old is not None:
                    dropped.add(old)
            elif op[0] == 'port':
                dropped.add(base.port_nets.get(op[1]))
        dropped = sorted(net for net in dropped if net is not None and net not in used and net not in base.constants)
        for net in dropped:
            self.ops.append(('drop_net', net))

        # A port takes back a net of its own name where its old net went
        for op in list(self.ops):
            if op[0] != 'port' or base.port_nets.get(op[1]) != op[1] or op[1] not in dropped:
                continue
            if op[2] not in base.port_nets.values() and list(patched.port_nets.values()).count(op[2]) == 1:
                self.ops.append(('rename', op[2], op[1]))


def read_chain_counts(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == 'chain' and fields[3] == 'flops':
                counts[int(fields[1])] = int(fields[2])
    if not counts:
        fail(f"{path} lists no scan chain")
    return counts


# The edits applied to a copy of a netlist, as the database will take them
def apply_ops(netlist, ops):
    patched = netlist.copy()
    for op in ops:
        kind = op[0]
        if kind == 'cell':
            patched.insts[op[2]] = [op[1], {}]
        elif kind == 'connect':
            patched.insts[op[1]][1][op[2]] = op[3]
        elif kind == 'port':
            patched.port_nets[op[1]] = op[2]
        elif kind == 'remove':
            patched.insts.pop(op[1], None)
    return patched


# ============================================================================
# Proof on the patched netlist
# ============================================================================

# The patched layout must give every sink of the changed netlist the same
# signature, and keep its chains whole.
def check_patch(patch, signatures, skip_ports):
    patched = apply_ops(patch.layout.netlist, patch.ops)
    index(patched)
    for net, loads in patched.loads.items():
        if loads and net not in patched.drivers:
            fail(f"patched layout: net {net} has loads such as {describe(loads[0])} and no driver")
    model = Layout(patched, signatures, skip_ports, patch.layout.places, patch.layout.pin_places)
    sinks = model.sinks()
    target = patch.changed_sink_nets
    if set(sinks) != set(target):
        extra = sorted(set(sinks) ^ set(target))
        fail(f"patched layout: sinks differ from the changed netlist, such as {extra[:3]}")
    wrong = [key for key in target
             if model.signature[sinks[key][1]] != patch.changed.signature[target[key][1]]]
    if wrong:
        fail(f"patched layout: {len(wrong)} sinks still differ, such as {wrong[:3]}")
    chains, _ = model.chains(patch.options.scan_chains)
    if chains != patch.chain_list:
        fail("patched layout: scan chains differ from the plan")
    return model, chains


# ============================================================================
# Tcl
# ============================================================================

def tcl_word(text):
    if re.fullmatch(r'[A-Za-z0-9_.:/-]+', text):
        return text
    if '{' in text or '}' in text:
        fail(f"name {text} cannot be written in Tcl braces")
    return '{' + text + '}'


# Instances carry escaped brackets in the database, nets plain ones.
def inst_word(name):
    return tcl_word(name.replace('[', '\\[').replace(']', '\\]'))


TCL_PROCS = r'''
set eco_block [ord::get_db_block]
set ::eco_new_cells     {}
set ::eco_removed_cells {}

proc eco_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
        set bterm [$::eco_block findBTerm $name]
        if {$bterm ne "NULL"} { set net [$bterm getNet] }
    }
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}

proc eco_add_net {name} {
    if {[$::eco_block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    odb::dbNet_create $::eco_block $name
}

proc eco_add_cell {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    if {[$::eco_block findInst $name] ne "NULL"} { error "eco: cell $name exists" }
    odb::dbInst_create $::eco_block $cell $name
    lappend ::eco_new_cells $name
}

proc eco_connect {name pin net} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [eco_net $net]
}

proc eco_port {name net} {
    set bterm [$::eco_block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    $bterm disconnect
    $bterm connect [eco_net $net]
}

# The cells go together. Each output may drive only cells of the same list,
# and no cell is under dont_touch.
proc eco_remove_cells {names} {
    set going {}
    foreach name $names {
        set inst [eco_inst $name]
        dict set going [$inst getName] $inst
    }
    dict for {name inst} $going {
        if {[$inst isDoNotTouch]} { error "eco: $name is dont_touch" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { error "eco: $name still drives a port" }
            foreach load [$net getITerms] {
                if {![dict exists $going [[$load getInst] getName]]} {
                    error "eco: $name still drives [[$load getInst] getName]"
                }
            }
        }
    }
    dict for {name inst} $going {
        lappend ::eco_removed_cells $name
        odb::dbInst_destroy $inst
    }
}

proc eco_rename_net {name new_name} {
    if {[$::eco_block findNet $new_name] ne "NULL"} { error "eco: net $new_name exists" }
    [eco_net $name] rename $new_name
}

proc eco_drop_net {name} {
    set net [eco_net $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "eco: net $name still has pins"
    }
    odb::dbNet_destroy $net
}
'''.strip('\n')


def write_tcl(path, patch):
    lines = ['# ' + '=' * 76,
             f'# {path.rsplit("/", 1)[-1]} : ECO edits {patch.tag} from flow/eco_patch.py',
             '# ' + '=' * 76,
             '',
             TCL_PROCS,
             '']
    titles = {'net': 'New nets', 'cell': 'New cells', 'connect': 'Connections',
              'port': 'Ports', 'remove': 'Removed cells', 'drop_net': 'Removed nets',
              'rename': 'Port nets'}
    order = ['net', 'cell', 'connect', 'port', 'remove', 'drop_net', 'rename']
    for kind in order:
        ops = [op for op in patch.ops if op[0] == kind]
        if not ops:
            continue
        lines += ['', '# ' + '-' * 76, f'# {titles[kind]}', '# ' + '-' * 76, '']
        if kind == 'remove':
            lines.append('eco_remove_cells {')
            lines += [f'    {inst_word(op[1])}' for op in ops]
            lines.append('}')
            continue
        for op in ops:
            if kind == 'net':
                lines.append(f'eco_add_net {tcl_word(op[1])}')
            elif kind == 'cell':
                lines.append(f'eco_add_cell {op[1]} {inst_word(op[2])}')
            elif kind == 'connect':
                lines.append(f'eco_connect {inst_word(op[1])} {tcl_word(op[2])} {tcl_word(op[3])}')
            elif kind == 'port':
                lines.append(f'eco_port {tcl_word(op[1])} {tcl_word(op[2])}')
            elif kind == 'drop_net':
                lines.append(f'eco_drop_net {tcl_word(op[1])}')
            elif kind == 'rename':
                lines.append(f'eco_rename_net {tcl_word(op[1])} {tcl_word(op[2])}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_chains(path, chains):
    with open(path, 'w') as handle:
        for chain, flops in enumerate(chains):
            first = flops[0].replace('[', '\\[').replace(']', '\\]')
            last = flops[-1].replace('[', '\\[').replace(']', '\\]')
            handle.write(f'chain {chain} {len(flops):5d} flops  {first} .. {last}\n')


# ============================================================================
# Main
# ============================================================================

LIBRARY = {}


def main():
    parser = argparse.ArgumentParser(description='Functional ECO edits for a routed layout.')
    parser.add_argument('--layout', required=True, help='netlist written from the base layout')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the base layout, for places')
    parser.add_argument('--changed', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True, help='slow-corner Liberty files')
    parser.add_argument('--macro-liberty', nargs='*', default=[], help='Liberty files of the macros')
    parser.add_argument('--out', required=True, help='Tcl file of database edits')
    parser.add_argument('--chains', help='chain report of the base layout, checked against the trace')
    parser.add_argument('--chains-out', help='chain report of the patched layout')
    parser.add_argument('--clock-arrivals', help='clock arrival of each register in the base layout')
    parser.add_argument('--leaf-radius', type=float, default=25.0,
                        help='um within which a new flop may take a register\'s clock leaf')
    parser.add_argument('--tag', default='eco', help='word in the names of new cells and nets')
    parser.add_argument('--top', default='stlf')
    parser.add_argument('--scan-chains', type=int, default=8)
    parser.add_argument('--skip-port', action='append', default=['scan_out*'],
                        help='output ports that are no sinks (glob)')
    parser.add_argument('--width', type=int, default=16384, help='bits of each signature')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--tie-high', default='TIEHIx1_ASAP7_75t_R')
    parser.add_argument('--tie-low', default='TIELOx1_ASAP7_75t_R')
    options = parser.parse_args()
    start = time.time()

    try:
        libraries = list(dict.fromkeys(options.liberty + options.macro_liberty))
        LIBRARY.update(read_liberty(libraries, set(options.macro_liberty)))
        for master in (options.inverter, options.tie_high, options.tie_low):
            if master not in LIBRARY:
                fail(f"cell {master} is not in the Liberty files")
        print(f'eco_patch: {len(LIBRARY)} Liberty cells ({time.time() - start:.1f} s)')

        signatures = Signatures(options.width, options.seed)
        places, pin_places, units = read_places(options.def_file)
        layout = Layout(read_verilog(options.layout, options.top), signatures, options.skip_port,
                        places, pin_places)
        layout.units = units
        changed = Model(read_verilog(options.changed, options.top), signatures, options.skip_port)
        for name, kind in layout.kinds.items():
            if kind not in ('physical',) and name not in places:
                fail(f"cell {name} of the layout netlist has no place in {options.def_file}")
        print(f'eco_patch: layout {len(layout.kinds)} cells, changed netlist {len(changed.kinds)} cells '
              f'({time.time() - start:.1f} s)')

        patch = Patch(layout, changed, options)
        patch.plan()
        _, chains = check_patch(patch, signatures, options.skip_port)
    except PatchError as error:
        print(f'eco_patch: error: {error}', file=sys.stderr)
        return 1

    write_tcl(options.out, patch)
    if options.chains_out:
        write_chains(options.chains_out, chains)

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    touched = set()
    for op in patch.ops:
        if op[0] == 'connect':
            touched.add(op[3])
            old = layout.netlist.insts.get(op[1], [None, {}])[1].get(op[2])
            if old:
                touched.add(old)
        elif op[0] == 'port':
            touched.update([op[2], layout.netlist.port_nets.get(op[1])])
        elif op[0] in ('net', 'drop_net'):
            touched.add(op[1])
    touched.discard(None)
    combinational = [name for name in patch.new_cells if name not in {r['name'] for r in patch.new_registers}]
    rows = [('changed sinks', len(patch.changed_sinks)),
            ('registers added', len(patch.new_registers)),
            ('registers removed', len(patch.removed)),
            ('cells added', len(patch.new_cells)),
            ('  logic cells added', len(combinational)),
            ('  inverters for complements', patch.inverted),
            ('cells removed', len(patch.removed) + len(patch.swept)),
            ('  dead logic swept', len(patch.swept)),
            ('nets reused', patch.reused),
            ('nets touched', len(touched)),
            ('weak cones copied', patch.weak_copies),
            ('weak sinks left as equal', len(patch.weak_equal))]
    print('eco_patch: summary')
    for label, value in rows:
        print(f'  {label:<30} {value:6d}')
    for key in patch.changed_sinks[:40]:
        print(f'  changed  {key}')
    if len(patch.changed_sinks) > 40:
        print(f'  changed  ... {len(patch.changed_sinks) - 40} more')
    for register in patch.new_registers:
        chain = register.get('chain')
        where = f'chain {chain[0]} between {chain[1]} and {chain[2]}' if chain else 'no chain'
        print(f"  added    {register['name']} {register['master']}, {where}")
    for name, net, neighbour, distance, arrival in patch.clock_choices:
        timing = f', arrival {arrival[1]:.1f} ps against a mean of {patch.arrival_means[arrival[0]]:.1f}' \
            if arrival else ''
        print(f'  clock    {name} on {net}, as {neighbour} {distance / layout.units:.1f} um away{timing}')
    for key in patch.removed:
        print(f'  removed  {layout.registers[key]}')
    for key in patch.weak_equal[:5]:
        print(f'  weak     {key}')
    for note in patch.notes:
        print(f'  note     {note}')
    print(f'eco_patch: wrote {options.out} ({len(patch.ops)} edits, {time.time() - start:.1f} s)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
