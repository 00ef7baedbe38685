# ============================================================================
# liberty.py : Liberty cell functions and zero-delay Verilog models
# ============================================================================

import gzip
import re

TOKEN = re.compile(r'\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\s+|\\', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.states = []
        self.gate = None
        self.scan = False

        for pin in group.find('pin'):
            pin_name = pin.args[0]
            direction = pin.attrs.get('direction')
            if direction == 'input':
                self.inputs.append(pin_name)
            elif direction == 'output':
                self.outputs.append(pin_name)
                function = pin.attrs.get('function', pin.attrs.get('state_function'))
                if function is not None:
                    self.functions[pin_name] = function
            if 'clock_gate_clock_pin' in pin.attrs:
                self.gate_clock = pin_name
            if 'clock_gate_enable_pin' in pin.attrs:
                self.gate_enable = pin_name
            if 'clock_gate_test_pin' in pin.attrs:
                self.gate_test = pin_name
            if 'clock_gate_out_pin' in pin.attrs:
                self.gate_out = pin_name

        for ff in group.find('ff'):
            for key in ('clear', 'preset'):
                if key in ff.attrs:
                    raise LibertyError(f'{name}: ff with {key} is not modelled')
            self.states.append((ff.args[0], ff.args[1], ff.attrs['clocked_on'], ff.attrs['next_state']))

        if group.find('latch'):
            raise LibertyError(f'{name}: latch cells are not modelled')

        if 'clock_gating_integrated_cell' in group.attrs:
            self.gate = group.attrs['clock_gating_integrated_cell']
            if self.gate not in ('latch_posedge_precontrol', 'latch_posedge_postcontrol'):
                raise LibertyError(f'{name}: clock gate style {self.gate} is not modelled')
        elif group.find('statetable'):
            raise LibertyError(f'{name}: statetable outside a clock gate is not modelled')

        self.scan = bool(self.states) and 'SI' in self.inputs and 'SE' in self.inputs

        # 1 for a buffer, -1 for an inverter, else None
        self.follows = None
        if not self.states and not self.gate and len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.functions.get(self.outputs[0])
            if function is not None:
                tree = parse_function(function)
                values = tuple(evaluate(tree, {self.inputs[0]: bit}) for bit in (0, 1))
                self.follows = {(0, 1): 1, (1, 0): -1}.get(values)


# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------

def tokens(text):
    items = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not (token.isspace() or token.startswith('/*') or token.startswith('\\')):
            items.append(token)
    return items


def parse_group(items, kind, args, index=0):
    group = Group(kind, args)
    while index < len(items):
        name = items[index]
        if name == '}':
            return group, index + 1
        separator = items[index + 1]
        index += 2
        if separator == ':':
            # A simple attribute holds one token, and its semicolon may be missing
            group.attrs[name] = items[index].strip('"')
            index += 1
            if items[index] == ';':
                index += 1
        elif separator == '(':
            values = []
            while items[index] != ')':
                if items[index] != ',':
                    values.append(items[index].strip('"'))
                index += 1
            index += 1
            if index < len(items) and items[index] == '{':
                child, index = parse_group(items, name, values, index + 1)
                group.groups.append(child)
            elif index < len(items) and items[index] == ';':
                index += 1
        else:
            raise LibertyError(f'unexpected {separator!r} after {name}')
    return group, index


def read_text(path):
    if path.endswith('.gz'):
        with gzip.open(path, 'rt') as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# Only the cells asked for are parsed, because the kit's files are large
def read_cells(paths, names):
    found = {}
    wanted = set(names)
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            depth = 1
            for brace in re.finditer(r'[{}]', text[match.end():]):
                depth += 1 if brace.group(0) == '{' else -1
                if depth == 0:
                    body = text[match.end():match.end() + brace.end()]
                    break
            else:
                raise LibertyError(f'{path}: cell {name} is not closed')
            found[name] = Cell(name, parse_group(tokens(body), 'cell', [name])[0])
    return found


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^])")


# Expression trees are tuples: ('pin', name), ('const', bit), ('not', a) and
# ('and' | 'or' | 'xor', a, b)
def parse_function(function):
    items = FUNCTION_TOKEN.findall(function)
    if ''.join(items) != re.sub(r'\s+', '', function):
        raise LibertyError(f'cannot read function {function!r}')
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def primary():
        token = take()
        if token == '(':
            value = either()
            if take() != ')':
                raise LibertyError(f'unbalanced function {function!r}')
        elif token == '!':
            value = ('not', primary())
        elif token in ('0', '1'):
            value = ('const', int(token))
        elif token[0].isalpha() or token[0] == '_':
            value = ('pin', token)
        else:
            raise LibertyError(f'unexpected {token!r} in {function!r}')
        while peek() == "'":
            take()
            value = ('not', value)
        return value

    def exclusive():
        value = primary()
        while peek() == '^':
            take()
            value = ('xor', value, primary())
        return value

    # Adjacent terms are ANDed as well
    def both():
        value = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            value = ('and', value, exclusive())
        return value

    def either():
        value = both()
        while peek() in ('+', '|'):
            take()
            value = ('or', value, both())
        return value

    try:
        tree = either()
    except IndexError:
        raise LibertyError(f'function {function!r} ends early') from None
    if index != len(items):
        raise LibertyError(f'trailing text in function {function!r}')
    return tree


def verilog(tree, names):
    kind = tree[0]
    if kind == 'pin':
        return names.get(tree[1], tree[1])
    if kind == 'const':
        return f"1'b{tree[1]}"
    if kind == 'not':
        return f'~{verilog(tree[1], names)}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({verilog(tree[1], names)} {operator} {verilog(tree[2], names)})'


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        if tree[1] not in values:
            raise LibertyError(f'no value for {tree[1]}')
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


def verilog_expression(function, names):
    return verilog(parse_function(function), names)


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def model(cell):
    ports = cell.outputs + cell.inputs
    lines = [f'module {cell.name} ({", ".join(ports)});']
    for pin in cell.outputs:
        lines.append(f'  output {pin};')
    for pin in cell.inputs:
        lines.append(f'  input {pin};')

    names = {}
    for state, inverse, _, _ in cell.states:
        names[state] = f'state_{state}'
        names[inverse] = f'(~state_{state})'

    for state, _, clocked_on, next_state in cell.states:
        clock = verilog_expression(clocked_on, {})
        edge = 'posedge'
        if clock.startswith('~'):
            edge = 'negedge'
            clock = clock[1:]
        if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', clock):
            raise LibertyError(f'{cell.name}: clock {clocked_on!r} is not a pin')
        lines.append(f'  reg state_{state};')
        lines.append(f'  always @({edge} {clock}) state_{state} <= {verilog_expression(next_state, names)};')

    if cell.gate:
        # The enable latch is open while the clock is low
        enable = cell.gate_enable
        test = cell.gate_test
        lines.append('  reg enable_latch;')
        if cell.gate == 'latch_posedge_precontrol':
            lines.append(f'  always @({cell.gate_clock} or {enable} or {test})')
            lines.append(f'    if (!{cell.gate_clock}) enable_latch = {enable} | {test};')
            lines.append(f'  assign {cell.gate_out} = {cell.gate_clock} & enable_latch;')
        else:
            lines.append(f'  always @({cell.gate_clock} or {enable})')
            lines.append(f'    if (!{cell.gate_clock}) enable_latch = {enable};')
            lines.append(f'  assign {cell.gate_out} = {cell.gate_clock} & (enable_latch | {test});')
        names['IQ'] = 'enable_latch'

    for pin in cell.outputs:
        if cell.gate and pin == cell.gate_out:
            continue
        if pin not in cell.functions:
            raise LibertyError(f'{cell.name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {verilog_expression(cell.functions[pin], names)};')
    lines.append('endmodule')
    return '\n'.join(lines)
