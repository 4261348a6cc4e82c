# Gate-level netlists and cell models

import glob
import gzip
import os
import re


class CheckError(Exception):
    pass


# Liberty of the kit

LIBERTY_KINDS = ('INVBUF', 'SIMPLE', 'AO', 'OA', 'SEQ')
FLAVOURS = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}
MACROS = ('fakeram7_256x32',)
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$')


def kit_liberty_files(flavours, corner='SS'):
    flow_home = os.environ.get('FLOW_HOME', '')
    library = os.path.join(flow_home, 'platforms', 'asap7', 'lib', 'NLDM')
    if not os.path.isdir(library):
        raise CheckError(f'no ASAP7 Liberty folder at {library} (is FLOW_HOME set?)')
    files = []
    for flavour in sorted(flavours):
        for kind in LIBERTY_KINDS:
            pattern = f'{library}/asap7sc7p5t_{kind}_{FLAVOURS[flavour]}_{corner}_nldm_2*.lib*'
            matches = sorted(glob.glob(pattern))
            if not matches:
                raise CheckError(f'no Liberty matches {pattern}')
            files.append(matches[0])
    for macro in MACROS:
        path = f'{library}/{macro}.lib'
        if not os.path.exists(path):
            raise CheckError(f'no Liberty for {macro} at {path}')
        files.append(path)
    return files


def flavours_of(cell_types):
    flavours = set()
    for cell_type in cell_types:
        match = re.search(r'_ASAP7_75t_(L|R|SL)$', cell_type)
        if match:
            flavours.add(match.group(1))
    return flavours


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            if peek() in ('*', '&'):
                take()
            elif peek() is None or peek() in ('+', '|', ')'):
                return node
            node = ('and', node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == '^':
            take()
            node = ('xor', node, parse_unary())
        return node

    def parse_unary():
        if peek() == '!':
            take()
            return ('not', parse_unary())
        token = take() if peek() is not None else None
        if token == '(':
            node = parse_or()
            if take() != ')':
                raise CheckError(f'unbalanced Liberty function "{text}"')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is not None and re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise CheckError(f'cannot read Liberty function "{text}"')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise CheckError(f'cannot read Liberty function "{text}"')
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(variables(part) for part in tree[1:]))


def to_verilog(tree):
    kind = tree[0]
    if kind == 'const':
        return f"1'b{tree[1]}"
    if kind == 'var':
        return tree[1]
    if kind == 'not':
        return f'~{to_verilog(tree[1])}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})'


# Liberty cells

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = None
        self.clock_gate = {}
        self.unsupported = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'output']

    def kind(self):
        if self.unsupported:
            return 'unsupported'
        if self.clock_gate:
            return 'clock_gate'
        if self.sequential:
            return self.sequential['kind']
        if self.name in MACROS:
            return 'macro'
        return 'combinational'

    def output_value(self, pin, values):
        return evaluate(self.functions[pin], values)


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;')
QUOTED = re.compile(r'"[^"]*"')


CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()

        # Cut the file at its cells and read only the wanted ones
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for number, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                cells[name] = read_cell(text[start:end].splitlines(), name)
    for cell in cells.values():
        finish_cell(cell)
    return cells


def read_cell(lines, name):
    cell = LibertyCell(name)
    stack = [('library', '')]
    pin = None
    pending = ''
    for raw in lines:
        # Count only the braces of tables and power groups below the pins
        if len(stack) >= 4 and not pending:
            opens = raw.count('{')
            closes = raw.count('}')
            if opens or closes:
                stack.extend([('', '')] * opens)
                del stack[len(stack) - closes:]
            continue

        line = pending + raw
        if line.rstrip().endswith('\\'):
            pending = line.rstrip()[:-1] + ' '
            continue
        pending = ''
        bare = QUOTED.sub('""', line)
        opens = bare.count('{')
        closes = bare.count('}')
        depth = len(stack)

        group = GROUP.match(line) if opens else None
        if group:
            kind = group.group(1)
            label = group.group(2).strip('"')
            stack.append((kind, label))
            if depth == 2 and kind in ('pin', 'bus'):
                pin = label
            elif depth == 2 and kind in ('ff', 'latch'):
                states = [state.strip() for state in label.split(',')]
                cell.sequential = {'kind': kind, 'state': states[0],
                                   'inverse': states[1] if len(states) > 1 else None}
            elif depth == 2 and kind == 'statetable':
                cell.sequential = cell.sequential or {'kind': 'statetable'}
            attribute = ATTRIBUTE.match(line[group.end():])
            if attribute:
                record_attribute(cell, stack, pin, attribute.group(1), attribute.group(2))
            del stack[max(1, len(stack) - closes):]
            continue

        attribute = ATTRIBUTE.match(line)
        if attribute:
            record_attribute(cell, stack, pin, attribute.group(1), attribute.group(2))
        if closes > opens:
            del stack[max(1, len(stack) - (closes - opens)):]
    return cell


def record_attribute(cell, stack, pin, key, value):
    value = value.strip().strip('"')
    depth = len(stack)
    kind = stack[-1][0]
    if depth == 2 and key == 'clock_gating_integrated_cell':
        cell.clock_gate['style'] = value
    elif depth == 3 and kind in ('pin', 'bus'):
        if key == 'direction':
            cell.pins[pin] = value
        elif key in ('function', 'state_function') and cell.name not in MACROS:
            cell.functions[pin] = parse_function(value)
        elif key.startswith('clock_gate_') and key.endswith('_pin') and value == 'true':
            cell.clock_gate[key] = pin
    elif depth == 3 and kind in ('ff', 'latch'):
        if key in ('clocked_on', 'next_state', 'enable', 'data_in'):
            cell.sequential[key] = parse_function(value)
        elif key in ('clear', 'preset', 'clear_preset_var1', 'clear_preset_var2'):
            cell.unsupported = f'{kind} with {key}'


def finish_cell(cell):
    sequential = cell.sequential
    if sequential and sequential['kind'] == 'statetable' and not cell.clock_gate:
        cell.unsupported = 'statetable'
    if cell.clock_gate:
        needed = ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_out_pin')
        if not cell.clock_gate.get('style', '').startswith('latch_posedge') or \
                any(key not in cell.clock_gate for key in needed):
            cell.unsupported = f'clock gate {cell.clock_gate.get("style")}'
    if sequential and sequential['kind'] == 'ff' and not {'clocked_on', 'next_state'} <= set(sequential):
        cell.unsupported = 'ff without clocked_on or next_state'
    if sequential and sequential['kind'] == 'latch' and not {'enable', 'data_in'} <= set(sequential):
        cell.unsupported = 'latch without enable or data_in'
    for pin in cell.outputs():
        if pin not in cell.functions and cell.name not in MACROS:
            cell.unsupported = f'output {pin} has no function'


def state_values(cell, state):
    values = {cell.sequential['state']: state}
    if cell.sequential.get('inverse'):
        values[cell.sequential['inverse']] = 1 - state
    return values


# Cell models

def write_models(cells, physical, path, four_state):
    lines = ['// Cell models from the kit\'s Liberty functions, written by checks/gate_level.py',
             '`timescale 1ps/1ps', '']
    for name in sorted(physical):
        lines += [f'module {name};', 'endmodule', '']
    for name in sorted(cells):
        cell = cells[name]
        kind = cell.kind()
        if kind in ('macro', 'unsupported'):
            continue
        ports = cell.outputs() + cell.inputs()
        lines.append(f'module {name} ({", ".join(ports)});')
        for pin in cell.outputs():
            lines.append(f'  output {pin};')
        for pin in cell.inputs():
            lines.append(f'  input {pin};')
        if kind == 'ff':
            lines += flop_model(cell, four_state)
        elif kind == 'latch':
            lines += latch_model(cell, four_state, cell.sequential['state'],
                                 to_verilog(cell.sequential['enable']),
                                 to_verilog(cell.sequential['data_in']))
        elif kind == 'clock_gate':
            gate = cell.clock_gate
            data = gate['clock_gate_enable_pin']
            if 'clock_gate_test_pin' in gate:
                data = f'({data} | {gate["clock_gate_test_pin"]})'
            lines += latch_model(cell, four_state, 'IQ', f'~{gate["clock_gate_clock_pin"]}', data)
            lines.append(f'  assign {gate["clock_gate_out_pin"]} = {gate["clock_gate_clock_pin"]} & IQ;')
            lines.append('endmodule')
            lines.append('')
            continue
        if kind in ('ff', 'latch') and cell.sequential.get('inverse'):
            lines.append(f'  wire {cell.sequential["inverse"]} = ~{cell.sequential["state"]};')
        for pin in cell.outputs():
            lines.append(f'  assign {pin} = {to_verilog(cell.functions[pin])};')
        lines.append('endmodule')
        lines.append('')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def flop_model(cell, four_state):
    state = cell.sequential['state']
    clock = to_verilog(cell.sequential['clocked_on'])
    lines = [f'  reg {state};',
             f'  wire clock = {clock};',
             f'  wire next_state = {to_verilog(cell.sequential["next_state"])};']
    if not four_state:
        lines.append(f'  always @(posedge clock) {state} <= next_state;')
        return lines

    # Give the output a 1 ps delay, so that a zero-delay clock tree cannot race the data
    # A rise that passes through X loads X, unless the next state equals the state.
    lines += ['  reg last_clock;',
              '  always @(clock) begin',
              "    if (last_clock === 1'b0 && clock === 1'b1)",
              f'      {state} <= #1 next_state;',
              "    else if (last_clock !== 1'b1 && clock !== 1'b0 && last_clock !== clock && "
              f'{state} !== next_state)',
              f"      {state} <= #1 1'bx;",
              '    last_clock = clock;',
              '  end']
    return lines


def latch_model(cell, four_state, state, enable, data):
    lines = [f'  reg {state};',
             f'  wire enable = {enable};',
             f'  wire data = {data};']
    if not four_state:
        lines += ['  always_latch', f'    if (enable) {state} = data;']
        return lines

    # An unknown enable makes the state unknown where the data differs
    lines += ['  always @(enable or data)',
              "    if (enable === 1'b1)",
              f'      {state} <= #1 data;',
              f"    else if (enable !== 1'b0 && {state} !== data)",
              f"      {state} <= #1 1'bx;"]
    return lines


# Structural Verilog

TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
''', re.S | re.X)

UNSUPPORTED = {'reg', 'supply0', 'supply1', 'tri', 'wand', 'wor', 'parameter', 'localparam', 'defparam',
               'always', 'initial', 'specify', 'generate', 'function', 'task', 'module'}
CONSTANTS = {'0': ('0', None), '1': ('1', None), 'x': ('x', None), 'z': ('z', None)}


class Design:
    def __init__(self, modules, cells, used, physical):
        self.modules = modules
        self.cells = cells
        self.used = used
        self.physical = physical


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return expand_name(self, port)


class Instance:
    def __init__(self, cell_type, name, line):
        self.type = cell_type
        self.name = name
        self.line = line
        self.pins = {}


def expand_name(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]
    return [(name, None)]


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            bad = text[position:match.start()].strip()[:40]
            raise CheckError(f'{path}:{line}: cannot read "{bad}"')
        kind = match.lastgroup
        value = match.group()
        if kind not in ('space', 'comment', 'attribute'):
            if kind == 'escaped':
                value = value[1:]
                kind = 'name'
            tokens.append((kind, value, line))
        line += value.count('\n') if kind in ('space', 'comment', 'attribute') else 0
        position = match.end()
    if position != len(text):
        raise CheckError(f'{path}:{line}: cannot read "{text[position:position + 40].strip()}"')
    return tokens


def read_netlist(paths):
    modules = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f'netlist {path} does not exist')
        with open(path) as handle:
            tokens = tokenize(handle.read(), path)
        for module in Parser(tokens, path).modules():
            if module.name in modules:
                raise CheckError(f'{path}: module {module.name} is defined twice')
            modules[module.name] = module
    return modules


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f'{self.path}:{line}: {message}')

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail('unexpected end of file')
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f'expected "{expected}", found "{value}"')
        self.position += 1
        return value

    def take_name(self):
        if self.position >= len(self.tokens):
            self.fail('unexpected end of file')
        kind, value, _ = self.tokens[self.position]
        if kind != 'name':
            self.fail(f'expected a name, found "{value}"')
        self.position += 1
        return value

    def take_integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f'expected an integer, found "{value}"')
        return int(value)

    def modules(self):
        while self.position < len(self.tokens):
            if self.peek() != 'module':
                self.fail(f'expected "module", found "{self.peek()}"')
            yield self.module()

    def module(self):
        self.take('module')
        module = Module(self.take_name(), self.path)
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                module.ports.append(self.take_name())
                if self.peek() == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while self.peek() != 'endmodule':
            word = self.peek()
            if word in ('input', 'output', 'inout', 'wire'):
                self.declaration(module)
            elif word == 'assign':
                self.assignment(module)
            elif word is None:
                self.fail(f'module {module.name} has no endmodule')
            else:
                self.instance(module)
        self.take('endmodule')
        for port in module.ports:
            if port not in module.directions:
                self.fail(f'port {port} of {module.name} has no direction')
        return module

    def declaration(self, module):
        word = self.take()
        if self.peek() == 'wire':
            self.take()
        bounds = None
        if self.peek() == '[':
            self.take('[')
            high = self.take_integer()
            self.take(':')
            low = self.take_integer()
            self.take(']')
            bounds = (high, low)
        while True:
            name = self.take_name()
            if bounds:
                module.ranges[name] = bounds
            if word != 'wire':
                module.directions[name] = word
            if self.peek() != ',':
                break
            self.take(',')
        self.take(';')

    def assignment(self, module):
        self.take('assign')
        while True:
            left = self.expression(module)
            self.take('=')
            right = self.expression(module)
            if len(left) != len(right):
                self.fail(f'assign of {len(right)} bits to {len(left)}')
            module.assigns.extend(zip(left, right))
            if self.peek() != ',':
                break
            self.take(',')
        self.take(';')

    def instance(self, module):
        if self.peek() in UNSUPPORTED:
            self.fail(f'cannot read a "{self.peek()}" statement')
        cell_type = self.take_name()
        if self.peek() == '#':
            self.fail(f'parameters on {cell_type} instance')
        line = self.tokens[self.position][2]
        instance = Instance(cell_type, self.take_name(), line)
        self.take('(')
        while self.peek() != ')':
            if self.peek() != '.':
                self.fail(f'positional connection on {instance.name}')
            self.take('.')
            pin = self.take_name()
            self.take('(')
            bits = [] if self.peek() == ')' else self.expression(module)
            self.take(')')
            if pin in instance.pins:
                self.fail(f'pin {pin} of {instance.name} is connected twice')
            instance.pins[pin] = bits
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append(instance)

    def expression(self, module):
        if self.peek() == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ',':
                    break
                self.take(',')
            self.take('}')
            return bits
        if self.position >= len(self.tokens):
            self.fail('unexpected end of file')
        kind, value, _ = self.tokens[self.position]
        if kind == 'number':
            self.position += 1
            return number_bits(value, self)
        name = self.take_name()
        if self.peek() != '[':
            return expand_name(module, name)
        self.take('[')
        high = self.take_integer()
        low = high
        if self.peek() == ':':
            self.take(':')
            low = self.take_integer()
        self.take(']')
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


def number_bits(text, parser):
    if "'" not in text:
        return [CONSTANTS[bit] for bit in format(int(text), '032b')]
    width, rest = text.split("'")
    rest = rest.lstrip('sS')
    base = rest[0].lower()
    digits = rest[1:].replace('_', '').strip().lower()
    size = int(width) if width else 32
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(digit * 4 if digit in 'xz' else format(int(digit, 16), '04b') for digit in digits)
    elif base == 'o':
        bits = ''.join(digit * 3 if digit in 'xz' else format(int(digit, 8), '03b') for digit in digits)
    else:
        if not digits.isdigit():
            parser.fail(f'cannot read number {text}')
        bits = format(int(digits), 'b')
    bits = bits[-size:].rjust(size, '0')
    return [CONSTANTS[bit] for bit in bits]


def cell_types(modules):
    types = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.type not in modules:
                types.add(instance.type)
    return types


def load_design(netlists, top, report=print):
    modules = read_netlist(netlists)
    if top not in modules:
        raise CheckError(f'no module {top} in {", ".join(netlists)}')
    used = used_modules(modules, top)
    types = cell_types({name: modules[name] for name in used})
    physical = {cell_type for cell_type in types if PHYSICAL_ONLY.match(cell_type)}
    leaf_types = types - physical
    cells = read_liberty(kit_liberty_files(flavours_of(leaf_types)), leaf_types)
    for name in used:
        for instance in modules[name].instances:
            if instance.type in modules:
                continue
            if instance.type in physical:
                if instance.pins:
                    raise CheckError(f'{modules[name].path}:{instance.line}: physical cell '
                                     f'{instance.name} ({instance.type}) has connections')
                continue
            cell = cells.get(instance.type)
            if cell is None:
                raise CheckError(f'{modules[name].path}:{instance.line}: cell {instance.name} is a '
                                 f'{instance.type}, which no Liberty file or netlist module defines')
            if cell.unsupported:
                raise CheckError(f'{modules[name].path}:{instance.line}: cell {instance.name} is a '
                                 f'{instance.type}, which has no model ({cell.unsupported})')
            for pin in instance.pins:
                if pin not in cell.pins:
                    raise CheckError(f'{modules[name].path}:{instance.line}: {instance.type} has no pin '
                                     f'{pin} (instance {instance.name})')
    count = sum(len(modules[name].instances) for name in used)
    report(f'read {count} instances in {len(used)} modules, {len(leaf_types)} cell types')
    return Design(modules, cells, used, physical)


def used_modules(modules, top):
    used = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in used:
            continue
        used.append(name)
        for instance in modules[name].instances:
            if instance.type in modules:
                pending.append(instance.type)
    return used
