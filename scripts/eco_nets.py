#!/usr/bin/env python3

import argparse
import gzip
import operator
import os
import random
import re
import shutil
import sys
import time
from collections import defaultdict

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCOPE = 'u_control_registers.'
MACRO = 'u_control_registers.u_descriptor_ram.u_macro'
HELD_LOW = {'scan_en'}
RANDOM_PATTERNS = 1 << 14


class NetError(Exception):
    pass


# NETLIST

TOKEN = re.compile(r"\\(\S+)\s?|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens(statement):
    found = []
    for escaped, name, number, mark in TOKEN.findall(statement):
        if escaped:
            found.append(('name', escaped))
        elif name:
            found.append(('name', name))
        elif number:
            found.append(('number', number))
        else:
            found.append(('mark', mark))
    return found


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> i) & 1) for i in reversed(range(32))]
    width, digits = text.split("'")
    digits = digits.lstrip('sS')
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[digits[0].lower()]
    value = int(digits[1:].replace('_', ''), base)
    width = int(width) if width else 32
    return [str((value >> i) & 1) for i in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        with open(path) as source:
            text = source.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        for statement in text.split(';'):
            words = tokens(statement)
            if not words:
                continue
            if words[0] == ('name', 'endmodule'):
                if self.top:
                    break
                words = words[1:]
                if not words:
                    continue
            self.statement(words)
        if not self.top:
            raise NetError(f'{path}: no module found')

    def statement(self, words):
        keyword = words[0][1]
        if keyword == 'module':
            if self.top:
                raise NetError(f'{self.path}: more than one module; a flat netlist is expected')
            self.top = words[1][1]
        elif keyword in ('input', 'output', 'inout', 'wire'):
            position = 1
            span = None
            if words[position] == ('mark', '['):
                span = (int(words[position + 1][1]), int(words[position + 3][1]))
                position += 5
            for kind, name in words[position:]:
                if kind == 'name':
                    if span:
                        self.ranges[name] = span
                    if keyword != 'wire':
                        self.ports[name] = keyword
        elif keyword == 'assign':
            split = words.index(('mark', '='))
            left, _ = self.expression(words, 1)
            right, _ = self.expression(words, split + 1)
            for target, value in zip(reversed(left), reversed(right)):
                self.assigns.append((target, value))
        else:
            self.instance(words)

    def instance(self, words):
        cell = words[0][1]
        position = 1
        if words[position] == ('mark', '#'):
            depth = 0
            position += 1
            while True:
                if words[position] == ('mark', '('):
                    depth += 1
                elif words[position] == ('mark', ')'):
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = words[position][1]
        position += 2
        pins = {}
        while position < len(words):
            if words[position] == ('mark', '.'):
                pin = words[position + 1][1]
                position += 3
                if words[position] == ('mark', ')'):
                    pins[pin] = []
                else:
                    pins[pin], position = self.expression(words, position)
            elif words[position][0] == 'name':
                raise NetError(f'{self.path}: instance {name} connects by position')
            position += 1
        self.instances.append((cell, name, pins))

    def expression(self, words, position):
        kind, value = words[position]
        if kind == 'mark' and value == '{':
            bits = []
            position += 1
            while words[position] != ('mark', '}'):
                if words[position] == ('mark', ','):
                    position += 1
                    continue
                part, position = self.expression(words, position)
                bits.extend(part)
            return bits, position + 1
        if kind == 'number':
            return constant_bits(value), position + 1
        if position + 1 < len(words) and words[position + 1] == ('mark', '['):
            high = int(words[position + 2][1])
            if words[position + 3] == ('mark', ':'):
                low = int(words[position + 4][1])
                step = 1 if low >= high else -1
                return [f'{value}[{i}]' for i in range(high, low + step, step)], position + 6
            return [f'{value}[{high}]'], position + 4
        if value in self.ranges:
            high, low = self.ranges[value]
            step = 1 if low >= high else -1
            return [f'{value}[{i}]' for i in range(high, low + step, step)], position + 1
        return [value], position + 1

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = 1 if low >= high else -1
            return [f'{name}[{i}]' for i in range(high, low + step, step)]
        return [name]


# LIBERTY

CELL_START = re.compile(r'cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
BRACES = re.compile(r'[{}]')
GROUP_HEADER = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$')
ATTRIBUTE = re.compile(r'\b(direction|function|next_state|data_in)\s*:\s*("[^"]*"|[^;\n]*?)\s*;')
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.state_names = []
        self.next_state = None
        self.sequential = False
        self.compiled = {}
        self.flop_polarity = {}

    def compile(self):
        inputs = [pin for pin, direction in self.direction.items() if direction == 'input']
        for pin, text in self.function.items():
            if self.sequential or self.direction.get(pin) != 'output':
                continue
            python, names = liberty_to_python(text)
            if not names <= set(inputs):
                continue
            arguments = sorted(names)
            self.compiled[pin] = (arguments, eval(f'lambda M, {", ".join(arguments) or "_=0"}: {python}'))
        if self.sequential and self.next_state and 'D' in self.direction:
            self.flop_polarity = self.polarities(inputs)

    def polarities(self, inputs):
        # Every input but D is held low, so that scan flops read their functional data pin.
        result = {}
        python, names = liberty_to_python(self.next_state)
        next_state = eval(f'lambda M, {", ".join(sorted(names))}: {python}')
        for pin, text in self.function.items():
            if self.direction.get(pin) != 'output':
                continue
            out_python, out_names = liberty_to_python(text)
            output = eval(f'lambda M, {", ".join(sorted(out_names))}: {out_python}')
            seen = []
            for data in (0, 1):
                held = {name: 0 for name in names}
                held['D'] = data
                state = next_state(1, **held) & 1
                states = {self.state_names[0]: state}
                if len(self.state_names) > 1:
                    states[self.state_names[1]] = 1 - state
                seen.append(output(1, **{name: states.get(name, 0) for name in out_names}) & 1)
            if seen == [0, 1]:
                result[pin] = False
            elif seen == [1, 0]:
                result[pin] = True
        return result


def liberty_to_python(text):
    items = EXPRESSION_TOKEN.findall(text)
    position = 0
    names = set()

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == '!':
            return f'(M ^ {primary()})'
        if item == '(':
            inner = disjunction()
            take()
            result = f'({inner})'
        elif item == '0':
            result = '0'
        elif item == '1':
            result = 'M'
        else:
            names.add(item)
            result = item
        while peek() == "'":
            take()
            result = f'(M ^ {result})'
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = f'({result} ^ {primary()})'
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {exclusive()})'
        return result

    def disjunction():
        result = conjunction()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {conjunction()})'
        return result

    return disjunction(), names


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as source:
            text = source.read()
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells or text[match.start() - 1].isalnum():
                continue
            depth = 1
            for brace in BRACES.finditer(text, match.end()):
                depth += 1 if brace.group() == '{' else -1
                if depth == 0:
                    break
            cells[name] = parse_cell(name, text[match.end():brace.start()])
    return cells


def parse_cell(name, body):
    # Only the text of pin, bus and ff groups is searched for attributes,
    # because the timing tables make up nearly all of a library.
    cell = Cell(name)
    stack = []
    position = 0
    for brace in BRACES.finditer(body):
        segment = body[position:brace.start()]
        position = brace.end()
        group, argument = stack[-1] if stack else ('cell', name)
        if group in ('pin', 'bus', 'ff', 'latch'):
            for key, value in ATTRIBUTE.findall(segment):
                value = value.strip('"')
                if group in ('ff', 'latch'):
                    if key in ('next_state', 'data_in'):
                        cell.next_state = value
                elif key == 'direction':
                    cell.direction[argument] = value
                elif key == 'function':
                    cell.function[argument] = value
        if brace.group() == '}':
            if stack:
                stack.pop()
            continue
        tail = segment[max(segment.rfind(';'), segment.rfind('}')) + 1:]
        header = GROUP_HEADER.search(tail)
        entry = (header.group(1), header.group(2).strip()) if header else ('other', '')
        if entry[0] in ('ff', 'latch', 'statetable'):
            cell.sequential = True
            if entry[0] != 'statetable':
                cell.state_names = [part.strip(' "') for part in entry[1].split(',')]
        stack.append(entry)
    cell.compile()
    return cell


# DESIGN GRAPH

def register_name(instance):
    return instance.split('$')[0]


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    width = len(bits)
    return [(f'{pin}[{width - 1 - i}]', bit) for i, bit in enumerate(bits)]


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.instance_pins = {}
        self.unmodelled = defaultdict(int)
        for cell_name, name, pins in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                if pins:
                    self.unmodelled[cell_name] += 1
                continue
            connections = {}
            for pin, bits in pins.items():
                direction = cell.direction.get(pin)
                if direction is None:
                    raise NetError(f'pin {pin} of {name} ({cell_name}) is not in its Liberty model')
                for bit_pin, bit in pin_bits(pin, bits):
                    connections[bit_pin] = bit
                    if direction == 'output':
                        self.driver[bit] = (name, bit_pin)
                    else:
                        self.loads[bit].append((name, bit_pin))
            self.instance_pins[name] = (cell, connections)
        for target, value in netlist.assigns:
            self.driver[target] = ('assign', value)
            self.loads[value].append(('assign', target))
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == 'input':
                    self.driver[bit] = ('port', bit)
                else:
                    self.loads[bit].append(('port', bit))

    def source(self, net):
        if net in ('0', '1'):
            return None
        driver = self.driver.get(net)
        if driver is None:
            raise NetError(f'net {net} has no driver')
        name, pin = driver
        if name == 'port':
            return (net, False)
        cell, _ = self.instance_pins[name]
        if pin in cell.flop_polarity:
            return (register_name(name), cell.flop_polarity[pin])
        return (f'{name}/{pin}', False)

    def gate(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] == 'port':
            return None
        if driver[0] == 'assign':
            return driver
        name, pin = driver
        cell, _ = self.instance_pins[name]
        if pin in cell.compiled:
            return driver
        return None

    def fan_in(self, nets):
        order = []
        seen = set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                driver = self.gate(net)
                if driver is None:
                    continue
                stack.append((net, True))
                for input_net in self.gate_inputs(driver):
                    if input_net not in seen:
                        stack.append((input_net, False))
        return order, seen

    def gate_inputs(self, driver):
        name, pin = driver
        if name == 'assign':
            return [pin]
        cell, connections = self.instance_pins[name]
        return [connections[argument] for argument in cell.compiled[pin][0]]

    def scope_sinks(self):
        sinks = []
        for name, (cell, connections) in self.instance_pins.items():
            if name == MACRO:
                sinks.extend(net for pin, net in connections.items()
                              if cell.direction.get(pin.split('[')[0]) == 'input' and pin != 'clk')
            elif name.startswith(SCOPE) and cell.flop_polarity and 'D' in connections:
                sinks.append(connections['D'])
        if MACRO not in self.instance_pins:
            raise NetError(f'{MACRO} not found in {self.netlist.path}')
        return sinks

    def simulate(self, order, values, mask):
        for net in order:
            name, pin = self.driver[net]
            if name == 'assign':
                values[net] = values[pin]
                continue
            cell, connections = self.instance_pins[name]
            arguments, function = cell.compiled[pin]
            values[net] = function(mask, *(values[connections[argument]] for argument in arguments))
        return values

    def source_values(self, nets, variables, mask):
        values = {'0': mask ^ mask, '1': mask}
        for net in nets:
            if net in values or self.gate(net) is not None:
                continue
            variable = self.source(net)
            if variable[0] in HELD_LOW:
                values[net] = mask ^ mask
            else:
                value = variables[variable[0]]
                values[net] = mask ^ value if variable[1] else value
        return values

    def variables(self):
        names = {bit for port, direction in self.netlist.ports.items() if direction == 'input'
                 for bit in self.netlist.port_bits(port)}
        for net, (name, pin) in self.driver.items():
            if name not in ('port', 'assign') and self.gate(net) is None:
                names.add(self.source(net)[0])
        return names

    def support(self, net):
        _, seen = self.fan_in([net])
        names = set()
        for member in seen:
            if member in ('0', '1') or self.gate(member) is not None:
                continue
            name = self.source(member)[0]
            if name not in HELD_LOW:
                names.add(name)
        return names


# RTL TRANSCRIPTION

class Variables(dict):
    """Random bit patterns by variable name, drawn on first use, with the names read."""

    def __init__(self, width, seed):
        super().__init__()
        self.width = width
        self.seed = seed
        self.used = set()

    def __missing__(self, name):
        value = random.Random(f'{self.seed}:{name}').getrandbits(self.width)
        self[name] = value
        return value

    def __getitem__(self, name):
        self.used.add(name)
        return super().__getitem__(name)


class Control:
    """Base RTL of control_registers as bit patterns of its registers and inputs."""

    ACCESS_WAIT_LOW = 0
    ACCESS_EXECUTE = 2
    ACCESS_SRAM = 5
    SLOT_IDLE = 0
    SLOT_PROCESSING = 2

    def __init__(self, variables, ones):
        self.variables = variables
        self.ones = ones

    def bit(self, name, index=None):
        return self.variables[name if index is None else f'{name}[{index}]']

    def register(self, name, index=None):
        return self.bit(f'u_control_registers.{name}', index)

    def equals(self, name, width, code):
        result = self.ones
        for i in range(width):
            value = self.register(name, i)
            result &= value if (code >> i) & 1 else self.ones ^ value
        return result

    def less_than(self, left, right):
        """left < right for two lists of bit patterns, least significant first."""
        less = 0
        equal = self.ones
        for x, y in zip(reversed(left), reversed(right)):
            less |= equal & (self.ones ^ x) & y
            equal &= self.ones ^ (x ^ y)
        return less

    def address(self, i):
        return self.register('access_address', i)

    def executing(self):
        return self.equals('access_state', 3, self.ACCESS_EXECUTE)

    def register_space(self):
        result = (self.ones ^ self.address(0)) & (self.ones ^ self.address(1))
        for i in range(6, 12):
            result &= self.ones ^ self.address(i)
        return result

    def descriptor_space(self):
        return self.address(11) & (self.ones ^ self.address(1)) & (self.ones ^ self.address(0))

    def slot_idle(self):
        return self.equals('slot_state', 2, self.SLOT_IDLE)

    def write_allowed(self):
        user = [self.address(i) for i in range(4, 11)] + [0]
        fetched = [self.bit('u_slot_sequencer.users_fetched', i) for i in range(8)]
        return self.slot_idle() | (self.equals('slot_state', 2, self.SLOT_PROCESSING) & self.less_than(user, fetched))

    def index_is(self, code):
        result = self.ones
        for i in range(4):
            value = self.address(2 + i)
            result &= value if (code >> i) & 1 else self.ones ^ value
        return result

    def descriptor_write(self):
        write = self.register('access_write')
        return (self.ones ^ self.register_space()) & self.descriptor_space() & write

    def decode_commit(self):
        return self.descriptor_write() & self.write_allowed() & self.address(2)

    def decode_staging(self):
        return self.descriptor_write() & self.write_allowed() & (self.ones ^ self.address(2)) & self.executing()

    def decode_sram_read(self):
        write = self.register('access_write')
        return (self.ones ^ self.register_space()) & self.descriptor_space() & (self.ones ^ write) & self.slot_idle()

    def decode_error(self):
        ones = self.ones
        write = self.register('access_write')
        register_space = self.register_space()
        descriptor_space = self.descriptor_space()
        data = [self.register('access_write_data', i) for i in range(8)]
        count_ok = ones ^ self.less_than([0, 0, 0, 0, 0, 0, 0, ones], data)
        register_error = ones ^ (self.index_is(1) | self.index_is(2) | self.index_is(9))
        register_error |= self.index_is(1) & (ones ^ (self.slot_idle() & count_ok))
        error = register_space & write & register_error
        error |= (ones ^ register_space) & descriptor_space & (ones ^ write) & (ones ^ self.slot_idle())
        error |= (ones ^ register_space) & descriptor_space & write & (ones ^ self.write_allowed())
        error |= (ones ^ register_space) & (ones ^ descriptor_space)
        return error

    def command_refused(self):
        second_stage = self.bit('u_core_reset_synchronizer.second_stage')
        accept = self.bit('re_tvalid') & second_stage
        stream_open_next = (accept & (self.ones ^ self.bit('re_tlast'))) | ((self.ones ^ accept) & self.bit('u_ingest.stream_open'))
        return self.register('access_write_data', 0) & ((self.ones ^ self.slot_idle()) | stream_open_next)

    def execute_error(self):
        command_write = self.register_space() & self.register('access_write') & self.index_is(2)
        return self.decode_error() | (command_write & self.command_refused())

    def response_error_next(self):
        settled = self.register('settle', 1)
        apb_ready = self.register('u_apb_ready_synchronizer.second_stage')
        request_synced = self.register('u_request_synchronizer.second_stage')
        held = self.register('response_error')
        waiting = self.equals('access_state', 3, self.ACCESS_WAIT_LOW) & settled & apb_ready & request_synced
        executing = self.executing()
        next_state = (executing & self.execute_error()) | ((self.ones ^ executing) & (held | waiting))
        return (self.ones ^ self.reset()) & next_state

    def sram_write_enable(self):
        busy = self.bit('u_ingest.descriptor_read_valid') | self.bit('u_slot_sequencer.descriptor_read_valid')
        return self.equals('access_state', 3, self.ACCESS_SRAM) & (self.ones ^ busy) & self.register('access_write')

    def reset(self):
        test_mode = self.bit('test_mode')
        pin = self.bit('rst_n')
        second_stage = self.bit('u_core_reset_synchronizer.second_stage')
        return self.ones ^ (((self.ones ^ test_mode) | pin) & (test_mode | second_stage))


# Signal name, RTL expression in control_registers, transcription.
SIGNALS = [
    ('decode_error', 'decode_error', Control.decode_error),
    ('decode_commit', 'decode_commit', Control.decode_commit),
    ('decode_staging', 'decode_staging', Control.decode_staging),
    ('sram_write_enable', 'sram_write_enable', Control.sram_write_enable),
    ('reset', 'reset', Control.reset),
    ('executing', 'executing', Control.executing),
    ('execute_error', 'decode_error || (command_write && command_refused)', Control.execute_error),
    ('commit_word0', 'decode_commit && !descriptor_word1',
     lambda rtl: rtl.decode_commit() & (rtl.ones ^ rtl.address(3))),
    ('commit_word1', 'decode_commit && descriptor_word1',
     lambda rtl: rtl.decode_commit() & rtl.address(3)),
    ('commit_or_read', 'decode_commit || decode_sram_read',
     lambda rtl: rtl.decode_commit() | rtl.decode_sram_read()),
    ('descriptor_write', '!register_space && descriptor_space && access_write',
     Control.descriptor_write),
    ('write_allowed', 'descriptor_write_allowed', Control.write_allowed),
    ('response_error_next',
     "reset ? 1'b0 : executing ? decode_error || (command_write && command_refused)"
     " : response_error || (access_state == ACCESS_WAIT_LOW && settled && apb_ready && request_synced)",
     Control.response_error_next),
]
RTL_EXPRESSION = {name: expression for name, expression, _ in SIGNALS}

# The ways to each signal that the ECO needs, in order of preference. A way
# after the first names the smallest nets from which the changed rule can be
# built without copying the access state machine.
NEEDED = [
    ('decode_error', [['decode_error'], ['execute_error'], ['response_error_next', 'executing']]),
    ('decode_commit', [['decode_commit'], ['commit_word0', 'commit_word1'], ['commit_word0', 'commit_or_read'],
                       ['descriptor_write', 'write_allowed']]),
    ('decode_staging', [['decode_staging']]),
    ('sram_write_enable', [['sram_write_enable']]),
    ('reset', [['reset']]),
]


def evaluate(function, variables, ones):
    return function(Control(variables, ones))


# FINDING

def find(design):
    mask = (1 << RANDOM_PATTERNS) - 1
    sinks = design.scope_sinks()
    order, seen = design.fan_in(sinks)
    print(f'{len(sinks)} data pins of {SCOPE.rstrip(".")} and its SRAM, {len(order)} gates and {len(seen)} nets in their fan-in')

    variables = Variables(RANDOM_PATTERNS, 1)
    values = design.source_values(seen, variables, mask)
    design.simulate(order, values, mask)

    references = {}
    for name, _, function in SIGNALS:
        references[name] = evaluate(function, variables, mask)
    missing = sorted(variables.used - design.variables())
    if missing:
        raise NetError(f'{", ".join(missing)} of the RTL not found in the netlist')
    by_value = defaultdict(list)
    for name, value in references.items():
        if value in (0, mask):
            raise NetError(f'{name} is constant on every pattern; the transcription is wrong')
        by_value[value].append((name, 'same'))
        by_value[mask ^ value].append((name, 'inverted'))

    # Random patterns only shortlist the nets. A decode such as a command write
    # is hit once in some 8,000 patterns, so every match is compared exactly.
    found = []
    for net in sorted(seen):
        for name, polarity in by_value.get(values.get(net), []):
            method = confirm(design, net, name, polarity)
            if method:
                found.append((name, net, polarity, method))
    return found


def confirm(design, net, name, polarity):
    function = next(entry[2] for entry in SIGNALS if entry[0] == name)
    recorder = Variables(1, 0)
    evaluate(function, recorder, 1)
    support = sorted(design.support(net) | recorder.used, key=natural_key)
    diagrams = Diagrams()
    variables = {variable: diagrams.variable(level) for level, variable in enumerate(support)}
    order, seen = design.fan_in([net])
    values = design.source_values(seen, variables, diagrams.true)
    design.simulate(order, values, diagrams.true)
    expected = evaluate(function, variables, diagrams.true)
    if polarity == 'inverted':
        expected = expected ^ diagrams.true
    if values[net] != expected:
        return None
    return f'exact over {len(support)} inputs'


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


class Diagrams:

    def __init__(self):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.false = Diagram(self, 0)
        self.true = Diagram(self, 1)

    def variable(self, level):
        return Diagram(self, self.make(level, 0, 1))

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def apply(self, operation, left, right):
        if left <= 1 and right <= 1:
            return operation(left, right)
        if operation is operator.and_:
            if left == 0 or right == 0:
                return 0
            if left == 1 or left == right:
                return right
            if right == 1:
                return left
        elif operation is operator.or_:
            if left == 1 or right == 1:
                return 1
            if left == 0 or left == right:
                return right
            if right == 0:
                return left
        elif left == right:
            return 0
        if left > right:
            left, right = right, left
        key = (operation, left, right)
        if key in self.cache:
            return self.cache[key]
        left_level = self.nodes[left][0] if left > 1 else None
        right_level = self.nodes[right][0] if right > 1 else None
        level = min(value for value in (left_level, right_level) if value is not None)
        left_low, left_high = self.nodes[left][1:] if left_level == level else (left, left)
        right_low, right_high = self.nodes[right][1:] if right_level == level else (right, right)
        result = self.make(level, self.apply(operation, left_low, right_low),
                           self.apply(operation, left_high, right_high))
        self.cache[key] = result
        return result


class Diagram:
    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def combine(self, operation, other):
        if isinstance(other, int):
            other = self.diagrams.true if other else self.diagrams.false
        return Diagram(self.diagrams, self.diagrams.apply(operation, self.node, other.node))

    def __and__(self, other):
        return self.combine(operator.and_, other)

    def __or__(self, other):
        return self.combine(operator.or_, other)

    def __xor__(self, other):
        return self.combine(operator.xor, other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__

    def __eq__(self, other):
        return isinstance(other, Diagram) and self.node == other.node

    def __hash__(self):
        return self.node


def connection_text(design, pin):
    name, pin_name = pin
    if name == 'port':
        return f'port {pin_name}'
    if name == 'assign':
        return f'assign {pin_name}'
    return f'{name}/{pin_name}'


def write_table(design, found, path):
    with open(path, 'w') as table:
        table.write('signal\tnet\tpolarity\tdriver\tloads\tcheck\n')
        for name, net, polarity, method in found:
            driver = connection_text(design, design.driver[net])
            loads = ' '.join(connection_text(design, load) for load in design.loads.get(net, []))
            table.write(f'{name}\t{net}\t{polarity}\t{driver}\t{loads}\t{method}\n')


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        for line in table:
            if line.strip():
                rows.append(dict(zip(header, line.rstrip('\n').split('\t'))))
    return rows


def probe_names(rows):
    counts = defaultdict(int)
    names = []
    for row in rows:
        names.append(f'probe_{row["signal"]}_{counts[row["signal"]]}')
        counts[row['signal']] += 1
    return names


def chosen_rows(rows):
    signals = {row['signal'] for row in rows}
    keep = {'executing'}
    ways = {}
    for needed, choices in NEEDED:
        way = next((way for way in choices if set(way) <= signals), None)
        ways[needed] = way
        if way:
            keep.update(way)
    return [row for row in rows if row['signal'] in keep], ways


# PROBES

def verilog_name(net):
    base = net.split('[')[0]
    if re.fullmatch(r'[A-Za-z_][\w$]*', base) and re.fullmatch(r'[^\[]+(\[\d+\])?', net):
        return net
    return f'\\{net} '


def probe_netlist(netlist_path, rows, output_path, wrong=None):
    with open(netlist_path) as source:
        text = source.read()
    names = probe_names(rows)
    nets = [row['net'] for row in rows]
    if wrong:
        nets = wrong_nets(netlist_path, rows, wrong)
    header = re.search(r'\bmodule\s+(\\\S+\s|\w+)\s*\(', text)
    if not header:
        raise NetError(f'{netlist_path}: no module header')
    end = text.index(';', header.end()) + 1
    declarations = ''.join(f'\n  output {name};' for name in names)
    assigns = ''.join(f'  assign {name} = {verilog_name(net)};\n' for name, net in zip(names, nets))
    closing = text.rindex('endmodule')
    text = (text[:header.end()] + ''.join(f'{name}, ' for name in names) + text[header.end():end]
            + declarations + text[end:closing] + assigns + text[closing:])
    with open(output_path, 'w') as output:
        output.write(text)


def wrong_nets(netlist_path, rows, signal):
    """Swap the first net of the signal for an input of its driver that carries nothing found."""
    netlist = Netlist(netlist_path)
    nets = [row['net'] for row in rows]
    index = next((i for i, row in enumerate(rows) if row['signal'] == signal), None)
    if index is None:
        raise NetError(f'no net of {signal} in the table to replace')
    carriers = {row['net'] for row in rows if row['signal'] == signal}
    instance, pin = rows[index]['driver'].rsplit('/', 1)
    pins = next(pins for _, name, pins in netlist.instances if name == instance)
    for input_pin, bits in sorted(pins.items()):
        if input_pin != pin and bits and bits[0] not in carriers and bits[0] not in ('0', '1'):
            nets[index] = bits[0]
            print(f'{probe_names(rows)[index]} takes {bits[0]} ({instance}/{input_pin}) in place of {rows[index]["net"]}')
            return nets
    raise NetError(f'driver {instance} of {signal} has no other input net')


def probe_rtl(rtl_files, rows, output_dir):
    names = probe_names(rows)
    copies = []
    for path in rtl_files:
        target = os.path.join(output_dir, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(PROJECT_DIR, path), target)
        copies.append(target)

    control = os.path.join(output_dir, 'rtl', 'control_registers.sv')
    top = os.path.join(output_dir, 'rtl', 'bluebottle_pucch.sv')
    ports = ''.join(f'  output logic {name},\n' for name in names)
    assigns = ''
    for name, row in zip(names, rows):
        expression = RTL_EXPRESSION[row['signal']]
        if row['polarity'] == 'inverted':
            expression = f'!({expression})'
        assigns += f'  assign {name} = {expression};\n'
    edit(control, r'\) \(\n', lambda match: match.group() + ports)
    edit(control, r'\nendmodule', lambda match: '\n' + assigns + match.group())
    edit(top, r'\) \(\n', lambda match: match.group() + ports)
    connections = ''.join(f'    .{name} ({name}),\n' for name in names)
    edit(top, r'\) u_control_registers \(\n', lambda match: match.group() + connections)
    return copies


def edit(path, pattern, replace):
    with open(path) as source:
        text = source.read()
    text, count = re.subn(pattern, replace, text, count=1)
    if count != 1:
        raise NetError(f'{path}: {pattern!r} not found')
    with open(path, 'w') as output:
        output.write(text)


# COMMANDS

def command_find(arguments):
    start = time.time()
    netlist = Netlist(arguments.netlist)
    used = {cell for cell, _, _ in netlist.instances}
    cells = read_liberty(arguments.liberty, used)
    design = Design(netlist, cells)
    print(f'{arguments.netlist}: {len(netlist.instances)} instances, read in {time.time() - start:.1f} s')
    for cell_name, count in sorted(design.unmodelled.items()):
        print(f'{count} instances of {cell_name} have no Liberty model and are left out')

    found = find(design)
    rank = {name: index for index, (name, _, _) in enumerate(SIGNALS)}
    found.sort(key=lambda entry: (rank[entry[0]], natural_key(entry[1])))
    write_table(design, found, arguments.all or os.devnull)
    rows, ways = chosen_rows([{'signal': name, 'net': net} for name, net, _, _ in found])
    kept = {(row['signal'], row['net']) for row in rows}
    chosen = [entry for entry in found if (entry[0], entry[1]) in kept]
    write_table(design, chosen, arguments.out)

    for name, _, _ in SIGNALS:
        nets = [entry for entry in found if entry[0] == name]
        if not nets:
            print(f'{name}: no net')
        for _, net, polarity, method in nets:
            print(f'{name}: {net} {polarity}, driven by {connection_text(design, design.driver[net])}, '
                  f'{len(design.loads.get(net, []))} loads ({method})')
    failed = False
    for name, way in ways.items():
        if way is None:
            print(f'FAIL {name}: no net carries it, nor the nets to build it from')
            failed = True
        elif way != [name]:
            print(f'{name} has no net of its own and is built from {" and ".join(way)}')
    print(f'{len(chosen)} nets written to {arguments.out} in {time.time() - start:.1f} s')
    return 1 if failed else 0


def command_probe_netlist(arguments):
    probe_netlist(arguments.netlist, read_table(arguments.table), arguments.out, arguments.wrong)
    return 0


def command_probe_rtl(arguments):
    copies = probe_rtl(arguments.rtl, read_table(arguments.table), arguments.out)
    print(' '.join(copies))
    return 0


def main():
    parser = argparse.ArgumentParser(description='Nets of the base netlist that carry the signals of the descriptor write rule')
    commands = parser.add_subparsers(dest='command', required=True)
    finder = commands.add_parser('find')
    finder.add_argument('--netlist', required=True)
    finder.add_argument('--liberty', nargs='+', required=True)
    finder.add_argument('--out', required=True)
    finder.add_argument('--all', help='table of every net found, with the ways not taken')
    finder.set_defaults(run=command_find)
    netlist_probe = commands.add_parser('probe-netlist')
    netlist_probe.add_argument('--netlist', required=True)
    netlist_probe.add_argument('--table', required=True)
    netlist_probe.add_argument('--out', required=True)
    netlist_probe.add_argument('--wrong', help='signal whose first net is swapped for a neighbour')
    netlist_probe.set_defaults(run=command_probe_netlist)
    rtl_probe = commands.add_parser('probe-rtl')
    rtl_probe.add_argument('--table', required=True)
    rtl_probe.add_argument('--rtl', nargs='+', required=True)
    rtl_probe.add_argument('--out', required=True)
    rtl_probe.set_defaults(run=command_probe_rtl)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except NetError as error:
        print(f'FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
