#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time

LIB_DIR = '/opt/orfs/flow/platforms/asap7/lib/NLDM'
LIB_GLOBS = ('*_SS_*.lib*', 'fakeram*.lib')


class CheckError(Exception):
    pass


# BOOLEAN EXPRESSIONS

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()~])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise CheckError('cannot parse function "%s"' % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ('or',) + tuple(terms)

    def parse_and():
        terms = [parse_xor()]
        # Liberty reads two adjacent terms as an AND.
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ('and',) + tuple(terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == '^':
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ('xor',) + tuple(terms)

    def parse_unary():
        token = take()
        if token in ('!', '~'):
            node = ('not', parse_unary())
        elif token == '(':
            node = parse_or()
            if take() != ')':
                raise CheckError('unbalanced function "%s"' % text)
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is None or token in ")*&+|^'":
            raise CheckError('cannot parse function "%s"' % text)
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise CheckError('trailing text in function "%s"' % text)
    return tree


def expression_vars(tree, found=None):
    found = set() if found is None else found
    if tree[0] == 'var':
        found.add(tree[1])
    elif tree[0] != 'const':
        for child in tree[1:]:
            expression_vars(child, found)
    return found


def render(tree, names, language):
    kind = tree[0]
    if kind == 'var':
        return names[tree[1]]
    if kind == 'const':
        if language == 'python':
            return 'M' if tree[1] else '0'
        return "1'b1" if tree[1] else "1'b0"
    if kind == 'not':
        inner = render(tree[1], names, language)
        return '(M ^ %s)' % inner if language == 'python' else '(~%s)' % inner
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + operator.join(render(child, names, language) for child in tree[1:]) + ')'


def evaluate_constant(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values.get(tree[1], 0)
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate_constant(tree[1], values)
    results = [evaluate_constant(child, values) for child in tree[1:]]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    return sum(results) & 1


class Gate:
    __slots__ = ('tree', 'pins', 'inputs', 'output', 'function')

    def __init__(self, tree, pins, inputs, output):
        self.tree = tree
        self.pins = pins
        self.inputs = inputs
        self.output = output
        self.function = None


FUNCTION_CACHE = {}


def compile_gate(gate):
    key = (id(gate.tree), tuple(gate.pins))
    cached = FUNCTION_CACHE.get(key)
    if cached is not None and cached[0] is gate.tree:
        function = cached[1]
    else:
        names = {pin: 'a%d' % number for number, pin in enumerate(gate.pins)}
        arguments = ', '.join(names[pin] for pin in gate.pins)
        source = 'lambda M%s: %s' % ((', ' + arguments) if arguments else '',
                                      render(gate.tree, names, 'python'))
        function = eval(source)
        FUNCTION_CACHE[key] = (gate.tree, function)
    gate.function = function


# CIRCUIT GRAPH

class Circuit:
    def __init__(self, side):
        self.side = side
        self.ids = {}
        self.names = []
        self.gates = []
        self.sources = {}     # node -> key
        self.constants = {}   # node -> 0 or 1
        self.driver = None
        self.order = None
        self.level = None
        self.undriven = []

    def node(self, name):
        number = self.ids.get(name)
        if number is None:
            number = len(self.names)
            self.ids[name] = number
            self.names.append(name)
        return number

    def add_gate(self, tree, pins, inputs, output):
        gate = Gate(tree, pins, inputs, output)
        self.gates.append(gate)
        return gate

    def prepare(self):
        driver = [-1] * len(self.names)
        for number, gate in enumerate(self.gates):
            if driver[gate.output] >= 0:
                raise CheckError('%s: net %s has two drivers' % (self.side, self.names[gate.output]))
            if gate.output in self.sources or gate.output in self.constants:
                raise CheckError('%s: net %s is driven by a cell and by a cut point'
                                 % (self.side, self.names[gate.output]))
            driver[gate.output] = number
        self.driver = driver
        for node in range(len(self.names)):
            if driver[node] < 0 and node not in self.sources and node not in self.constants:
                self.undriven.append(node)

        # Kahn order over gates
        waiting = [0] * len(self.gates)
        fanout = [[] for _ in self.names]
        for number, gate in enumerate(self.gates):
            for node in gate.inputs:
                if driver[node] >= 0:
                    waiting[number] += 1
                    fanout[node].append(number)
        ready = [number for number, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for successor in fanout[self.gates[number].output]:
                waiting[successor] -= 1
                if waiting[successor] == 0:
                    ready.append(successor)
        if len(order) != len(self.gates):
            stuck = [self.names[self.gates[n].output] for n, c in enumerate(waiting) if c > 0]
            raise CheckError('%s: combinational loop through %d nets, e.g. %s'
                             % (self.side, len(stuck), ', '.join(stuck[:5])))
        self.order = order
        self.fanout_count = [len(users) for users in fanout]

        level = [0] * len(self.names)
        for number in order:
            gate = self.gates[number]
            level[gate.output] = 1 + max((level[node] for node in gate.inputs), default=0)
            compile_gate(gate)
        self.level = level

    def simulate(self, values, mask):
        for number in self.order:
            gate = self.gates[number]
            values[gate.output] = gate.function(mask, *[values[node] for node in gate.inputs])
        return values

    def cone(self, roots):
        seen = set()
        stack = list(roots)
        gates = []
        leaves = set()
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            number = self.driver[node]
            if number < 0:
                leaves.add(node)
                continue
            gates.append(number)
            stack.extend(self.gates[number].inputs)
        return gates, leaves


# LIBERTY

LIBERTY_ITEM = re.compile(
    r'\b(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|\b(direction|function|next_state)\s*:\s*"?([^";\n]*)"?\s*;')


VT_SUFFIX = {'RVT': 'R', 'LVT': 'L', 'SLVT': 'SL', 'SRAM': 'SRAM'}


def read_liberty(paths, wanted):
    cells = {}
    suffixes = {name.rsplit('_', 1)[-1] for name in wanted if '_ASAP7_' in name}
    for path in paths:
        tag = re.search(r'_(RVT|LVT|SLVT|SRAM)_', os.path.basename(path))
        if tag and VT_SUFFIX[tag.group(1)] not in suffixes:
            continue
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt', errors='replace') as handle:
            text = handle.read()
        cell = None
        pin = None
        sequential = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument = match.group(1), match.group(2)
            if group == 'cell':
                name = argument.strip()
                cell = {'pins': {}, 'ff': None, 'file': path} \
                    if name in wanted and name not in cells else None
                if cell is not None:
                    cells[name] = cell
                pin = sequential = None
            elif cell is None:
                continue
            elif group in ('pin', 'bus'):
                pin = cell['pins'].setdefault(argument.strip(), {'direction': None, 'function': None})
                sequential = None
            elif group == 'ff':
                variables = [item.strip() for item in argument.split(',')]
                cell['ff'] = {'variables': variables, 'next_state': None}
                sequential = cell['ff']
                pin = None
            elif group == 'latch':
                pin = sequential = None
            else:
                attribute, value = match.group(3), match.group(4).strip()
                if attribute == 'next_state' and sequential is not None:
                    sequential['next_state'] = value
                elif attribute in ('direction', 'function') and pin is not None:
                    pin[attribute] = value
    return cells


def liberty_files(directory, extra):
    paths = []
    for pattern in LIB_GLOBS:
        paths.extend(sorted(glob.glob(os.path.join(directory, pattern))))
    return paths + list(extra)


# NETLIST

NETLIST_TOKEN = re.compile(
    r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=#])")


def tokenize(text):
    text = re.sub(r'/\*.*?\*/|\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = []
    append = tokens.append
    for match in NETLIST_TOKEN.finditer(text + ' '):
        escaped, word, sized, number, symbol = match.groups()
        if escaped is not None:
            append(('id', escaped))
        elif word is not None:
            append(('id', word))
        elif sized is not None:
            append(('const', sized))
        elif number is not None:
            append(('num', number))
        else:
            append(('sym', symbol))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace('_', '')
    width = int(width)
    if any(character in 'xXzZ' for character in digits):
        raise CheckError('unknown constant %s in netlist' % text)
    number = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
    return [(number >> bit) & 1 for bit in range(width)]


class Netlist:
    def __init__(self, path):
        with open(path, errors='replace') as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.module = None
        self.parse()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ('eof', None)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise CheckError('netlist: expected "%s" but found "%s" near token %d'
                             % (expected, token[1], self.position))
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ';':
            pass

    def parse_range(self):
        self.take('[')
        high = int(self.take()[1])
        self.take(':')
        low = int(self.take()[1])
        self.take(']')
        return high, low

    def parse(self):
        while self.peek()[0] != 'eof':
            token = self.take()
            if token == ('id', 'module'):
                if self.module is not None:
                    raise CheckError('netlist has more than one module; flatten it first')
                self.module = self.take()[1]
                self.skip_statement()
            elif token == ('id', 'endmodule'):
                continue
            elif token[1] in ('input', 'output', 'inout', 'wire'):
                if self.peek()[1] in ('wire', 'reg'):
                    self.take()
                bounds = self.parse_range() if self.peek()[1] == '[' else None
                while True:
                    name = self.take()[1]
                    if bounds is not None:
                        self.ranges[name] = bounds
                    if token[1] != 'wire':
                        self.ports[name] = token[1]
                    if self.take()[1] == ';':
                        break
            elif token == ('id', 'assign'):
                left = self.parse_expression()
                self.take('=')
                right = self.parse_expression()
                self.take(';')
                self.assigns.append((left, right))
            elif token[0] == 'id':
                self.parse_instance(token[1])
            else:
                raise CheckError('netlist: unexpected "%s"' % token[1])

    def parse_instance(self, cell_type):
        if self.peek()[1] == '#':
            raise CheckError('netlist: parameterized instance of %s is not supported' % cell_type)
        name = self.take()[1]
        self.take('(')
        pins = {}
        while self.peek()[1] != ')':
            self.take('.')
            pin = self.take()[1]
            self.take('(')
            pins[pin] = self.parse_expression() if self.peek()[1] != ')' else []
            self.take(')')
            if self.peek()[1] == ',':
                self.take()
        self.take(')')
        self.take(';')
        self.instances.append((cell_type, name, pins))

    def parse_expression(self):
        # bits, most significant first
        token = self.take()
        if token[1] == '{':
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take()[1] == '}':
                    return bits
        if token[0] == 'const':
            return [('const', value) for value in reversed(constant_bits(token[1]))]
        name = token[1]
        if self.peek()[1] == '[':
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ':':
                self.take()
                low = int(self.take()[1])
                self.take(']')
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
            self.take(']')
            return ['%s[%d]' % (name, high)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        return [name]


def register_name(instance):
    cut = instance.find('$_')
    return instance[:cut] if cut > 0 else instance


def cell_model(cell_type, cell):
    outputs = {}
    state = cell['ff']
    if state is not None:
        tree = parse_expression(state['next_state'])
        inputs = dict.fromkeys(expression_vars(tree), 0)
        inputs['D'] = 1
        high = evaluate_constant(tree, inputs)
        inputs['D'] = 0
        if 'D' not in inputs or high == evaluate_constant(tree, inputs):
            raise CheckError('%s: cannot read the functional data input from "%s"'
                             % (cell_type, state['next_state']))
        first, second = state['variables'][0], state['variables'][1]
    for pin, entry in cell['pins'].items():
        if entry['direction'] != 'output':
            continue
        if entry['function'] is None:
            outputs[pin] = None
            continue
        tree = parse_expression(entry['function'])
        if state is not None:
            stored = 1 if high == 1 else 0
            follows = evaluate_constant(tree, {first: stored, second: 1 - stored})
            if follows == evaluate_constant(tree, {first: 1 - stored, second: stored}):
                raise CheckError('%s: output %s does not follow the stored state' % (cell_type, pin))
            outputs[pin] = ('var', 'Q') if follows else ('not', ('var', 'Q'))
            continue
        unknown = [name for name in expression_vars(tree) if name not in cell['pins']]
        if unknown:
            raise CheckError('%s: output %s depends on %s, which is no pin (latches are not modelled)'
                             % (cell_type, pin, unknown[0]))
        outputs[pin] = tree
    return {'register': state is not None, 'outputs': outputs}


def build_netlist(netlist, cells, ties):
    circuit = Circuit('netlist')
    circuit.cell_of = {}
    counts = {'registers': 0, 'combinational': 0, 'boxes': 0}
    models = {}

    def net(bit):
        if isinstance(bit, tuple):
            node = circuit.node("1'b%d" % bit[1])
            circuit.constants[node] = bit[1]
            return node
        return circuit.node(bit)

    # PORTS
    for name, direction in netlist.ports.items():
        if direction != 'input':
            continue
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            bits = ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        for bit in bits:
            node = circuit.node(bit)
            if bit in ties or name in ties:
                circuit.constants[node] = ties.get(bit, ties.get(name))
            else:
                circuit.sources[node] = ('port', bit)

    for left, right in netlist.assigns:
        if len(left) != len(right):
            raise CheckError('netlist: assign of unequal widths to %s' % left[0])
        for target, value in zip(left, right):
            circuit.add_gate(('var', 'A'), ['A'], [net(value)], net(target))

    # INSTANCES
    for cell_type, name, pins in netlist.instances:
        model = models.get(cell_type)
        if model is None:
            cell = cells.get(cell_type)
            if cell is None:
                raise CheckError('netlist: no Liberty cell %s (instance %s)' % (cell_type, name))
            model = models[cell_type] = cell_model(cell_type, cell)
            model['pins'] = set(cell['pins'])
        missing = [pin for pin in pins if pin not in model['pins']]
        if missing:
            raise CheckError('netlist: %s has no pin %s in Liberty' % (cell_type, missing[0]))
        outputs = [(pin, pins[pin]) for pin in pins if pin in model['outputs'] and pins[pin]]
        register = None
        if model['register']:
            counts['registers'] += 1
            register = circuit.node('%s/Q' % name)
            circuit.sources[register] = ('reg', register_name(name))
            circuit.cell_of[register] = (name, cell_type)
        elif any(model['outputs'][pin] is None for pin, _ in outputs):
            counts['boxes'] += 1
        else:
            counts['combinational'] += 1
        for pin, bits in outputs:
            tree = model['outputs'][pin]
            if tree is None:
                for position, bit in enumerate(bits):
                    if isinstance(bit, tuple):
                        continue
                    node = net(bit)
                    label = '%s/%s[%d]' % (name, pin, len(bits) - 1 - position) if len(bits) > 1 \
                        else '%s/%s' % (name, pin)
                    circuit.sources[node] = ('box', label)
                    circuit.cell_of[node] = (name, cell_type)
                continue
            if register is not None:
                used, inputs = ['Q'], [register]
            else:
                used = sorted(expression_vars(tree))
                inputs = []
                for pin_name in used:
                    connection = pins.get(pin_name)
                    if not connection:
                        raise CheckError('%s: input %s of %s is unconnected' % (name, pin_name, cell_type))
                    inputs.append(net(connection[0]))
            gate = circuit.add_gate(tree, used, inputs, net(bits[0]))
            circuit.cell_of[gate.output] = (name, cell_type)
    circuit.counts = counts
    return circuit


# RTL

RTL_GATES = {
    '$_BUF_': (('var', 'A'), ['A']),
    '$_NOT_': (('not', ('var', 'A')), ['A']),
    '$_AND_': (('and', ('var', 'A'), ('var', 'B')), ['A', 'B']),
    '$_NAND_': (('not', ('and', ('var', 'A'), ('var', 'B'))), ['A', 'B']),
    '$_OR_': (('or', ('var', 'A'), ('var', 'B')), ['A', 'B']),
    '$_NOR_': (('not', ('or', ('var', 'A'), ('var', 'B'))), ['A', 'B']),
    '$_XOR_': (('xor', ('var', 'A'), ('var', 'B')), ['A', 'B']),
    '$_XNOR_': (('not', ('xor', ('var', 'A'), ('var', 'B'))), ['A', 'B']),
    '$_ANDNOT_': (('and', ('var', 'A'), ('not', ('var', 'B'))), ['A', 'B']),
    '$_ORNOT_': (('or', ('var', 'A'), ('not', ('var', 'B'))), ['A', 'B']),
    '$_MUX_': (('or', ('and', ('var', 'A'), ('not', ('var', 'S'))), ('and', ('var', 'B'), ('var', 'S'))),
               ['A', 'B', 'S']),
    '$_NMUX_': (('not', ('or', ('and', ('var', 'A'), ('not', ('var', 'S'))),
                         ('and', ('var', 'B'), ('var', 'S')))), ['A', 'B', 'S']),
    '$_AOI3_': (('not', ('or', ('and', ('var', 'A'), ('var', 'B')), ('var', 'C'))), ['A', 'B', 'C']),
    '$_OAI3_': (('not', ('and', ('or', ('var', 'A'), ('var', 'B')), ('var', 'C'))), ['A', 'B', 'C']),
    '$_AOI4_': (('not', ('or', ('and', ('var', 'A'), ('var', 'B')), ('and', ('var', 'C'), ('var', 'D')))),
                ['A', 'B', 'C', 'D']),
    '$_OAI4_': (('not', ('and', ('or', ('var', 'A'), ('var', 'B')), ('or', ('var', 'C'), ('var', 'D')))),
                ['A', 'B', 'C', 'D']),
}
RTL_REGISTER = re.compile(r'^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|DLATCHSR|SR|FF)_')
DERIVED = re.compile(r'^([A-Za-z_][\w.\[\]]*)\s*=\s*(.+)$')
SIGNAL_REFERENCE = re.compile(r'[A-Za-z_][\w.]*(?:\[\d+\])*')
RTL_REGISTER_CELLS = ('$dff $dffe $adff $adffe $sdff $sdffe $sdffce $aldff $aldffe $dffsr $dffsre '
                      '$dlatch $adlatch $dlatchsr $sr $ff').split()


def glob_escape(name):
    return re.sub(r'[\[\]*?]', '?', name)


def split_bit(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def run_yosys(arguments, wires, box_libraries, work):
    json_path = os.path.join(work, 'rtl_cone.json')
    log_path = os.path.join(work, 'rtl_yosys.log')
    files = ' '.join(arguments.rtl_files)
    reads = ''.join('read_liberty -lib %s; ' % path for path in box_libraries)
    reads += 'read_slang %s --top %s; ' % (files, arguments.top)
    selection = ' '.join('w:%s' % glob_escape(wire) for wire in sorted(wires))
    registers = ' '.join('t:%s' % cell for cell in RTL_REGISTER_CELLS)
    script = (
        reads
        + 'hierarchy -top %s; proc; flatten; memory -nomap; memory_map; ' % arguments.top
        + 'select -set wanted %s; ' % selection
        + 'select -assert-min 1 @wanted; '
        + 'select -set cone @wanted %a %cie* %a; '
        + 'select -set registers %s; ' % registers
        + 'select -set boxes t:* t:$* %d; '
        + 'select -set keep @cone @cone %ci1 @registers @registers %co1 %a @boxes @boxes %co1 %a x:*; '
        + 'delete @keep %n; techmap; '
        + 'write_json %s' % json_path)
    result = subprocess.run(['yosys', '-q', '-l', log_path, '-p', script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        tail = '\n'.join(result.stdout.strip().splitlines()[-8:])
        raise CheckError('RTL elaboration failed (log %s):\n%s' % (log_path, tail))
    with open(json_path) as handle:
        return json.load(handle)


def build_rtl(design, top, ties):
    module = design['modules'].get(top)
    if module is None:
        raise CheckError('RTL JSON has no module %s' % top)
    circuit = Circuit('rtl')
    circuit.bit_names = {}
    circuit.signal_bits = {}

    def net(bit):
        if isinstance(bit, str):
            if bit in ('0', '1'):
                node = circuit.node("1'b" + bit)
                circuit.constants[node] = int(bit)
                return node
            return circuit.node('x%d' % len(circuit.names))
        return circuit.node(bit)

    for name, entry in module['netnames'].items():
        bits = entry['bits']
        offset = entry.get('offset', 0)
        upto = entry.get('upto', 0)
        indices = []
        for position, bit in enumerate(bits):
            index = offset + (len(bits) - 1 - position if upto else position)
            label = '%s[%d]' % (name, index) if len(bits) > 1 or offset != 0 else name
            indices.append(label)
            if not isinstance(bit, str):
                circuit.node(bit)
                circuit.bit_names.setdefault(bit, []).append(label)
        circuit.signal_bits[name] = list(zip(indices, bits))

    for name, port in module['ports'].items():
        if port['direction'] != 'input':
            continue
        for label, bit in circuit.signal_bits.get(name, []):
            if isinstance(bit, str):
                continue
            node = net(bit)
            base = split_bit(label)[0]
            if label in ties or base in ties:
                circuit.constants[node] = ties.get(label, ties.get(base))
            else:
                circuit.sources[node] = ('port', label)

    for name, cell in module['cells'].items():
        cell_type = cell['type']
        connections = cell['connections']
        if cell_type in RTL_GATES:
            tree, pins = RTL_GATES[cell_type]
            circuit.add_gate(tree, pins, [net(connections[pin][0]) for pin in pins],
                             net(connections['Y'][0]))
        elif RTL_REGISTER.match(cell_type):
            bit = connections['Q'][0]
            if isinstance(bit, str):
                continue
            circuit.sources[net(bit)] = ('reg', bit)
        elif cell_type.startswith('$_'):
            raise CheckError('RTL: no model for gate %s' % cell_type)
        else:
            directions = cell.get('port_directions', {})
            for pin, bits in connections.items():
                if directions.get(pin) != 'output':
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    label = '%s/%s[%d]' % (name, pin, index) if len(bits) > 1 else '%s/%s' % (name, pin)
                    circuit.sources[net(bit)] = ('box', label)
    return circuit


# PATTERNS

BIASES = (0, 0, 1, -1, 2, -2, 0, 3, -3, 0, 1, -1)


def random_word(generator, width):
    # Blocks of 256 patterns alternate between even odds and a bias toward 0 or 1,
    # so that wide AND and OR terms also switch.
    block = 256
    word = 0
    for start in range(0, width, block):
        size = min(block, width - start)
        bias = BIASES[(start // block) % len(BIASES)]
        value = generator.getrandbits(size)
        for _ in range(abs(bias)):
            other = generator.getrandbits(size)
            value = (value & other) if bias > 0 else (value | other)
        word |= value << start
    return word


RARE_LIMIT = 32


def rtl_label(circuit, node):
    names = circuit.bit_names.get(circuit.names[node])
    kind = circuit.sources.get(node)
    if kind is not None and kind[0] != 'reg':
        return kind[1]
    prefix = '' if node in circuit.sources else 'undriven '
    return prefix + (names[0] if names else str(circuit.names[node]))


def signal_roots(rtl, result):
    if 'bit' in result:
        return [rtl.node(result['bit'])], lambda M, value: value
    references = result['references']
    names = {reference: 'a%d' % position for position, reference in enumerate(references)}
    function = eval('lambda M, %s: %s' % (', '.join(names[reference] for reference in references),
                                          render(result['tree'], names, 'python')))
    return [rtl.node(references[reference]) for reference in references], function


def signal_verilog(rtl, result, prefix):
    if 'bit' in result:
        return '%s%d' % (prefix, result['roots'][0])
    names = {reference: '%s%d' % (prefix, rtl.node(bit)) for reference, bit in result['references'].items()}
    return render(result['tree'], names, 'verilog')


class Patterns:
    def __init__(self, rtl, gate_level, partners, generator):
        self.rtl = rtl
        self.gate_level = gate_level
        self.partners = partners
        self.generator = generator
        self.width = 0
        self.rtl_words = {}
        self.gate_words = {}

    def add_round(self, width, model):
        generator = self.generator
        free = sorted(set(self.rtl.sources) | set(self.rtl.undriven))
        words = {}
        for node in free:
            if model is not None and node in model:
                words[node] = near_word(generator, width, model[node])
            else:
                words[node] = random_word(generator, width)
            self.rtl_words[node] = self.rtl_words.get(node, 0) | (words[node] << self.width)
        for node in sorted(set(self.gate_level.sources) | set(self.gate_level.undriven)):
            partner = self.partners.get(node)
            word = words[partner] if partner is not None else random_word(generator, width)
            self.gate_words[node] = self.gate_words.get(node, 0) | (word << self.width)
        self.width += width
        self.mask = (1 << self.width) - 1

    def simulate(self):
        values = []
        for circuit, words in ((self.rtl, self.rtl_words), (self.gate_level, self.gate_words)):
            array = [0] * len(circuit.names)
            for node, word in words.items():
                array[node] = word
            for node, value in circuit.constants.items():
                array[node] = self.mask if value else 0
            values.append(circuit.simulate(array, self.mask))
        return values


def near_word(generator, width, bit):
    # sparse flips around the model bit
    block = 256
    word = 0
    for start in range(0, width, block):
        size = min(block, width - start)
        flips = generator.getrandbits(size)
        for _ in range(1 + (start // block) % 5):
            flips &= generator.getrandbits(size)
        word |= flips << start
    return word ^ (((1 << width) - 1) if bit else 0)


def rare_model(rtl, result, target, work):
    body = []
    inputs = {}
    emit_cone(rtl, 'r', result['roots'], body, lambda node: inputs.setdefault(node, 'c%d' % len(inputs)))
    ports = sorted(inputs.values(), key=lambda text: int(text[1:]))
    path = os.path.join(work, 'rare.v')
    lines = ['module rare(%s);' % ', '.join(ports + ['d'])]
    lines += ['  input %s;' % port for port in ports] + ['  output d;'] + body
    lines.append('  assign d = %s;' % signal_verilog(rtl, result, 'r'))
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    log = os.path.join(work, 'rare.log')
    script = 'read_verilog %s; tee -q -o %s sat -prove d %d -show-inputs rare' % (path, log, 1 - target)
    completed = subprocess.run(['yosys', '-q', '-p', script], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    if completed.returncode != 0:
        raise CheckError('SAT search for a rare value of %s did not run' % result['name'])
    with open(log) as handle:
        text = handle.read()
    if 'SUCCESS!' in text:
        return None
    if 'FAIL!' not in text:
        raise CheckError('SAT search for %s gave no verdict (%s)' % (result['name'], log))
    values = dict(re.findall(r'^\s+\\(c\d+)\s+(\d+)\s', text, re.M))
    return {node: int(values[name]) for node, name in inputs.items() if name in values}


# MATCHING

def resolve_signals(arguments, rtl):
    requested = []
    for text in arguments.signal:
        if text in rtl.signal_bits:
            chosen = rtl.signal_bits[text]
        else:
            base, _ = split_bit(text)
            chosen = [(label, bit) for label, bit in rtl.signal_bits.get(base, []) if label == text]
        if not chosen:
            raise CheckError('RTL has no signal %s' % text)
        for label, bit in chosen:
            if isinstance(bit, str):
                raise CheckError('RTL signal %s is the constant %s' % (label, bit))
            requested.append({'name': label, 'bit': bit})
    for text in arguments.define:
        match = DERIVED.match(text)
        if not match:
            raise CheckError('--define expects NAME=EXPRESSION, got %s' % text)
        name, expression = match.group(1), match.group(2)
        references = {}
        for reference in SIGNAL_REFERENCE.findall(expression):
            base, index = split_bit(reference)
            bits = rtl.signal_bits.get(base)
            if bits is None:
                raise CheckError('--define %s: RTL has no signal %s' % (name, base))
            chosen = [bit for label, bit in bits if label == reference or (len(bits) == 1 and index is None)]
            if len(chosen) != 1:
                raise CheckError('--define %s: %s is not a single bit' % (name, reference))
            references[reference] = chosen[0]
        tree = parse_expression(expression)
        requested.append({'name': name, 'tree': tree, 'references': references})
    return requested


def main():
    parser = argparse.ArgumentParser(
        description='Find gate-level nets that compute named RTL signals, with registers as cut points.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--rtl-files', nargs='+', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--signal', action='append', default=[],
                        help='RTL signal, hierarchical after flattening (u_csr.refused); repeatable')
    parser.add_argument('--define', action='append', default=[],
                        help='derived signal NAME=EXPRESSION over RTL bits with ! & | ^ ( )')
    parser.add_argument('--out', required=True, help='Tcl file of eco_net entries')
    parser.add_argument('--report', help='text report (default: OUT with .txt)')
    parser.add_argument('--patterns', type=int, default=2048)
    parser.add_argument('--guided', type=int, default=1024,
                        help='extra patterns for each signal that random patterns leave nearly constant')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--tie', action='append', default=['scan_en=0'],
                        help='input port held constant on both sides, NAME=0|1, after the default scan_en=0')
    parser.add_argument('--liberty-dir', default=LIB_DIR)
    parser.add_argument('--liberty', action='append', default=[], help='further Liberty file')
    parser.add_argument('--no-proof', action='store_true', help='skip the SAT proof of each candidate')
    parser.add_argument('--work', help='folder for intermediate files (default: a temporary folder)')
    arguments = parser.parse_args()
    if not arguments.signal and not arguments.define:
        parser.error('give at least one --signal or --define')
    started = time.time()
    report_path = arguments.report or os.path.splitext(arguments.out)[0] + '.txt'
    work = arguments.work or tempfile.mkdtemp(prefix='eco_nets_')
    os.makedirs(work, exist_ok=True)
    try:
        status = run(arguments, work, report_path, started)
    except (CheckError, OSError) as error:
        print('eco_nets: FAIL: %s' % error, file=sys.stderr)
        status = 2
    return status


def run(arguments, work, report_path, started):
    ties = {}
    for text in arguments.tie:
        name, _, value = text.partition('=')
        if value not in ('0', '1'):
            raise CheckError('--tie expects NAME=0|1, got %s' % text)
        ties[name] = int(value)
    timing = []

    # NETLIST AND LIBERTY
    netlist = Netlist(arguments.netlist)
    wanted = {cell_type for cell_type, _, _ in netlist.instances}
    rtl_words = set()
    for path in arguments.rtl_files:
        with open(path, errors='replace') as handle:
            rtl_words.update(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', handle.read()))
    cells = read_liberty(liberty_files(arguments.liberty_dir, arguments.liberty), wanted | rtl_words)
    timing.append(('netlist and Liberty read', time.time() - started))
    gate_level = build_netlist(netlist, cells, ties)
    gate_level.prepare()

    # RTL CONE
    wires = set()
    for text in arguments.signal:
        wires.add(split_bit(text)[0])
    for text in arguments.define:
        match = DERIVED.match(text)
        if match:
            wires.update(split_bit(reference)[0] for reference in SIGNAL_REFERENCE.findall(match.group(2)))
    box_libraries = sorted({cells[name]['file'] for name in rtl_words & set(cells)})
    mark = time.time()
    design = run_yosys(arguments, wires, box_libraries, work)
    rtl = build_rtl(design, arguments.top, ties)
    rtl.prepare()
    timing.append(('RTL elaboration', time.time() - mark))
    requested = resolve_signals(arguments, rtl)

    # CUT POINTS
    rtl_keys = {}
    for node, (kind, payload) in rtl.sources.items():
        if kind == 'reg':
            for label in rtl.bit_names.get(payload, []):
                rtl_keys.setdefault(('reg', label), node)
        else:
            rtl_keys[(kind, payload)] = node
    partners = {}
    unmatched_netlist = {'reg': [], 'port': [], 'box': []}
    for node, key in gate_level.sources.items():
        partner = rtl_keys.get(key)
        if partner is None:
            unmatched_netlist[key[0]].append(key[1])
        else:
            partners[node] = partner
    matched_rtl = set(partners.values())
    for result in requested:
        result['roots'], result['function'] = signal_roots(rtl, result)
        _, leaves = rtl.cone(result['roots'])
        result['leaves'] = sorted(node for node in leaves if node not in rtl.constants)
        result['unmatched_cone'] = sorted(
            rtl_label(rtl, node) for node in result['leaves'] if node not in matched_rtl)

    # SIMULATION
    # Signals that random patterns leave (nearly) constant get a second round
    # of patterns scattered around a SAT model of their rare value.
    mark = time.time()
    generator = random.Random(arguments.seed)
    patterns = Patterns(rtl, gate_level, partners, generator)
    patterns.add_round(arguments.patterns, None)
    rtl_values, gate_values = patterns.simulate()
    guided = []
    for result in requested:
        value = result['function'](patterns.mask, *[rtl_values[node] for node in result['roots']])
        ones = bin(value).count('1')
        minority = min(ones, patterns.width - ones)
        if minority < RARE_LIMIT:
            model = rare_model(rtl, result, 1 if ones < patterns.width - ones else 0, work)
            if model is None:
                result['proved_constant'] = ones != 0
                continue
            guided.append(result['name'])
            patterns.add_round(arguments.guided, model)
    if guided:
        rtl_values, gate_values = patterns.simulate()
    mask = patterns.mask
    timing.append(('simulation of %d patterns' % patterns.width, time.time() - mark))
    signatures = {}
    for node, value in enumerate(gate_values):
        if node not in gate_level.constants:
            signatures.setdefault(value, []).append(node)

    # SEARCH
    results = []
    for result in requested:
        value = result['function'](mask, *[rtl_values[node] for node in result['roots']])
        candidates = []
        if value not in (0, mask):
            for polarity, key in (('same', value), ('inverted', mask ^ value)):
                for node in signatures.get(key, []):
                    candidates.append((node, polarity))
        candidates.sort(key=lambda item: (gate_level.level[item[0]], item[1] != 'same',
                                          gate_level.names[item[0]]))
        result.update({'value': value, 'candidates': candidates, 'constant': value in (0, mask),
                       'guided': result['name'] in guided})
        results.append(result)

    # PROOF
    mark = time.time()
    if not arguments.no_proof:
        prove(results, rtl, gate_level, partners, matched_rtl, work)
    timing.append(('proof', time.time() - mark))

    elapsed = time.time() - started
    write_outputs(arguments, results, rtl, gate_level, netlist, matched_rtl, unmatched_netlist,
                  patterns.width, timing, elapsed, report_path)
    missing = [result['name'] for result in results if not result['accepted']]
    if missing:
        print('eco_nets: FAIL: no net found for %s' % ', '.join(missing), file=sys.stderr)
        return 1
    print('eco_nets: PASS: %d signals, %.1f s' % (len(results), elapsed))
    return 0


def prove(results, rtl, gate_level, partners, matched_rtl, work):
    # Matched cut points are shared miter inputs, and every other leaf is a free input
    # of its own side.
    lines = []
    jobs = []
    for result in results:
        result['proved'] = [None] * len(result['candidates'])
        for number, (node, polarity) in enumerate(result['candidates']):
            module = 'miter_%d' % len(jobs)
            body = []
            inputs = {}

            def leaf(side, leaf_node):
                if side == 'r' and leaf_node in matched_rtl:
                    key = ('shared', leaf_node)
                elif side == 'n' and leaf_node in partners:
                    key = ('shared', partners[leaf_node])
                else:
                    key = (side, leaf_node)
                return inputs.setdefault(key, 'c%d' % len(inputs))

            emit_cone(rtl, 'r', result['roots'], body, lambda leaf_node: leaf('r', leaf_node))
            emit_cone(gate_level, 'n', [node], body, lambda leaf_node: leaf('n', leaf_node))
            invert = " ^ 1'b1" if polarity == 'inverted' else ''
            ports = sorted(inputs.values(), key=lambda text: int(text[1:]))
            lines.append('module %s(%s);' % (module, ', '.join(ports + ['d'])))
            lines.extend('  input %s;' % port for port in ports)
            lines.append('  output d;')
            lines.extend(body)
            lines.append('  assign d = %s ^ n%d%s;' % (signal_verilog(rtl, result, 'r'), node, invert))
            lines.append('endmodule')
            jobs.append((result, number, module))
    if not jobs:
        return
    miter_path = os.path.join(work, 'miter.v')
    with open(miter_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    script = 'read_verilog %s; ' % miter_path
    logs = []
    for index, (_, _, module) in enumerate(jobs):
        log = os.path.join(work, 'proof_%d.log' % index)
        logs.append(log)
        script += 'tee -q -o %s sat -prove d 0 %s; ' % (log, module)
    completed = subprocess.run(['yosys', '-q', '-p', script], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    if completed.returncode != 0:
        raise CheckError('SAT proof did not run:\n%s' % completed.stdout[-2000:])
    for (owner, number, _), log in zip(jobs, logs):
        with open(log) as handle:
            text = handle.read()
        if 'SUCCESS!' in text:
            owner['proved'][number] = True
        elif 'FAIL!' in text:
            owner['proved'][number] = False
        else:
            raise CheckError('SAT proof gave no verdict (%s)' % log)


def emit_cone(circuit, prefix, roots, body, leaf):
    gates, leaves = circuit.cone(roots)
    for node in leaves:
        if node in circuit.constants:
            body.append("  wire %s%d = 1'b%d;" % (prefix, node, circuit.constants[node]))
        else:
            body.append('  wire %s%d = %s;' % (prefix, node, leaf(node)))
    for number in gates:
        gate = circuit.gates[number]
        names = {pin: '%s%d' % (prefix, node) for pin, node in zip(gate.pins, gate.inputs)}
        body.append('  wire %s%d = %s;' % (prefix, gate.output, render(gate.tree, names, 'verilog')))
    return None


# OUTPUT

def tcl_word(text):
    return text if re.match(r'^[\w.\[\]$/]+$', text) and not re.search(r'[\[\]$]', text) else '{%s}' % text


def name_groups(names, limit):
    groups = {}
    for name in names:
        pattern = re.sub(r'\[\d+\]', '[*]', name)
        groups[pattern] = groups.get(pattern, 0) + 1
    ranked = sorted(groups.items(), key=lambda item: (-item[1], item[0]))
    return ', '.join('%s (%d)' % item for item in ranked[:limit]) + (' ...' if len(ranked) > limit else '')


def write_outputs(arguments, results, rtl, gate_level, netlist, matched_rtl, unmatched_netlist,
                  width, timing, elapsed, report_path):
    proof = not arguments.no_proof
    for result in results:
        result['accepted'] = [candidate for number, candidate in enumerate(result['candidates'])
                              if not proof or result['proved'][number]]

    with open(arguments.out, 'w') as handle:
        handle.write('# Generated by scripts/eco_nets.py from %s.\n' % arguments.netlist)
        for result in results:
            if not result['accepted']:
                continue
            pairs = ' '.join('%s %s' % (tcl_word(gate_level.names[node]), polarity)
                             for node, polarity in result['accepted'])
            handle.write('set {eco_net(%s)} {%s}\n' % (result['name'], pairs))

    rtl_registers = [node for node, (kind, _) in rtl.sources.items() if kind == 'reg']
    unmatched_rtl = [rtl_label(rtl, node) for node in rtl_registers if node not in matched_rtl]
    lines = [
        'Netlist   %s (%d cells: %d registers, %d macros and clock gates)' % (
            arguments.netlist, len(netlist.instances), gate_level.counts['registers'],
            gate_level.counts['boxes']),
        'Top       %s' % arguments.top,
        'Patterns  %d (%d random, seed %d), ties %s' % (width, arguments.patterns, arguments.seed,
                                                        ', '.join(arguments.tie) or 'none'),
        'Check     %s' % ('SAT proof of every candidate with registers as cut points' if proof
                          else 'simulation only'),
        '',
        'Cut points                     RTL  netlist  unmatched RTL  unmatched netlist',
        '%-26s %7d  %7d  %13d  %17d' % ('registers', len(rtl_registers), gate_level.counts['registers'],
                                       len(unmatched_rtl), len(unmatched_netlist['reg'])),
    ]
    for kind, label in (('port', 'input port bits'), ('box', 'macro and clock gate pins')):
        total_rtl = sum(1 for value in rtl.sources.values() if value[0] == kind)
        matched = sum(1 for node in matched_rtl if rtl.sources[node][0] == kind)
        total_gate = sum(1 for value in gate_level.sources.values() if value[0] == kind)
        lines.append('%-26s %7d  %7d  %13d  %17d' % (label, total_rtl, total_gate, total_rtl - matched,
                                                    len(unmatched_netlist[kind])))
    lines.append('Undriven netlist nets: %d.' % len(gate_level.undriven))
    if unmatched_rtl:
        lines.append('RTL registers without a netlist register: %s' % name_groups(unmatched_rtl, 6))
    if unmatched_netlist['reg']:
        lines.append('Netlist registers without an RTL register: %s'
                     % name_groups(unmatched_netlist['reg'], 6))
    lines.append('Unmatched cut points get their own random values, so they only matter inside a cone.')
    lines.append('')
    for result in results:
        lines.append(result['name'])
        if result.get('proved_constant') is not None:
            lines.append('  constant %d (proved), not searched' % int(result['proved_constant']))
        elif result['constant']:
            lines.append('  constant under every pattern, not searched')
        if result['guided']:
            lines.append('  rare under random patterns, %d guided patterns added' % arguments.guided)
        if result['unmatched_cone']:
            lines.append('  unmatched cut points in its cone: %s' % name_groups(result['unmatched_cone'], 8))
        if not result['accepted']:
            lines.append('  NO MATCH')
        for node, polarity in result['accepted']:
            cell = gate_level.cell_of.get(node, ('-', '-'))
            lines.append('  %-14s %-9s level %3d  fanout %3d  driver %s (%s)' % (
                gate_level.names[node], polarity, gate_level.level[node],
                gate_level.fanout_count[node], cell[0], cell[1]))
        refuted = [gate_level.names[node] for number, (node, _) in enumerate(result['candidates'])
                   if proof and not result['proved'][number]]
        if refuted:
            lines.append('  %d simulation matches refuted by the proof: %s%s' % (
                len(refuted), ', '.join(refuted[:6]), ' ...' if len(refuted) > 6 else ''))
        lines.append('')
    lines.append('Runtime')
    for label, seconds in timing:
        lines.append('  %-34s %6.1f s' % (label, seconds))
    lines.append('  %-34s %6.1f s' % ('total', elapsed))
    with open(report_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    sys.exit(main())
