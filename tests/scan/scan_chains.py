#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains and write the shift bench files
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)

        match = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
        if not match:
            raise NetlistError(f'{path}: no module {top}')
        body = match.group(1)

        self.ports = []
        self.instances = {}
        self.aliases = {}
        header, _, statements = body.partition(';')
        for statement in split_statements(statements):
            word = statement.split(None, 1)[0] if statement.split() else ''
            if word in ('input', 'output', 'inout'):
                self.add_ports(statement)
            elif word in ('wire', 'reg', 'supply0', 'supply1', 'tri'):
                continue
            elif word == 'assign':
                self.add_assign(statement)
            else:
                self.add_instance(statement)

        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)

    def add_ports(self, statement):
        match = re.match(r'(input|output|inout)\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', statement, re.S)
        if not match:
            raise NetlistError(f'cannot read port declaration {statement[:80]!r}')
        direction, high, low, names = match.groups()
        for name in [item.strip() for item in names.split(',') if item.strip()]:
            width = abs(int(high) - int(low)) + 1 if high is not None else 0
            self.ports.append((direction, name, width))

    def add_assign(self, statement):
        match = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement, re.S)
        if not match:
            raise NetlistError(f'cannot read {statement[:80]!r}')
        self.aliases[net_name(match.group(1))] = net_name(match.group(2))

    def add_instance(self, statement):
        match = re.match(r'(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise NetlistError(f'cannot read statement {statement[:80]!r}')
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)', connections):
            if net:
                pins[pin] = net_name(net)
        self.instances[name] = (master, pins)

    def root(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self, cells):
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                net = self.root(net)
                if pin in cell.inputs:
                    self.loads[net].append((name, pin))
                elif pin in cell.outputs:
                    self.drivers[net].append((name, pin))

    def bits(self, port):
        for direction, name, width in self.ports:
            if name == port:
                return [f'{name}[{bit}]' for bit in range(width)] if width else [name]
        raise NetlistError(f'no port {port}')


def split_statements(text):
    statements = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            escaped = not character.isspace()
            continue
        if character == '\\':
            escaped = True
            current.append(character)
        elif character == ';':
            statements.append(''.join(current).strip())
            current = []
        else:
            current.append(character)
    rest = ''.join(current).strip()
    if rest:
        statements.append(rest)
    return [statement for statement in statements if statement]


# Escaped names keep their text up to the first blank; a bit select may follow it
def net_name(text):
    text = text.strip()
    match = re.match(r'(\\\S+)\s*(\[\d+\])?$', text)
    if match:
        return match.group(1) + (match.group(2) or '')
    return re.sub(r'\s+', '', text)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Polarity of a scan cell's output against its SI, with SE high
def shift_polarity(cell, pin):
    if len(cell.states) != 1:
        raise NetlistError(f'{cell.name}: a scan cell needs exactly one state')
    state, inverse, _, next_state = cell.states[0]
    tree = liberty.parse_function(next_state)
    captured = {}
    for si in (0, 1):
        values = set()
        for d in (0, 1):
            inputs = {name: 0 for name in cell.inputs}
            inputs.update({'SE': 1, 'SI': si, 'D': d})
            values.add(liberty.evaluate(tree, inputs))
        if len(values) != 1:
            raise NetlistError(f'{cell.name}: state depends on D with SE high')
        captured[si] = values.pop()
    output = liberty.parse_function(cell.functions[pin])
    seen = {si: liberty.evaluate(output, {state: captured[si], inverse: 1 - captured[si]}) for si in (0, 1)}
    if seen[0] == seen[1]:
        raise NetlistError(f'{cell.name}: output {pin} does not follow SI')
    return 0 if seen[1] == 1 else 1


# Scan inputs and output ports reached from a net through buffers and inverters
def reach(netlist, cells, start, out_ports):
    found = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in out_ports:
            found.append(('port', net, parity))
        for name, pin in netlist.loads[net]:
            cell = cells[netlist.instances[name][0]]
            if cell.scan and pin == 'SI':
                found.append(('flop', name, parity))
                continue
            follows = cell.follows
            if follows is None:
                continue
            output = netlist.instances[name][1].get(cell.outputs[0])
            if output is not None:
                stack.append((netlist.root(output), parity ^ (1 if follows < 0 else 0)))
    return found


def trace(netlist, cells, scan_in, scan_out):
    inputs = netlist.bits(scan_in)
    outputs = netlist.bits(scan_out)
    if len(inputs) != len(outputs):
        raise NetlistError(f'{len(inputs)} scan inputs against {len(outputs)} scan outputs')
    out_ports = {netlist.root(bit): index for index, bit in enumerate(outputs)}

    chains = []
    errors = []
    on_chain = set()
    for index, bit in enumerate(inputs):
        order = []
        parity = 0
        net = netlist.root(bit)
        while True:
            found = reach(netlist, cells, net, out_ports)
            where = f'after {order[-1]}' if order else f'at {bit}'
            if not found:
                errors.append(f'chain {index} is broken {where}: no scan input or scan output follows '
                              f'(net {net}, {len(order)} flops so far)')
                break
            if len(found) > 1:
                names = ', '.join(item[1] for item in found[:3])
                errors.append(f'chain {index} forks {where}: {len(found)} loads ({names})')
                break
            kind, name, step = found[0]
            parity ^= step
            if kind == 'port':
                if out_ports[name] != index:
                    errors.append(f'chain {index} ends at {name}, not at {outputs[index]}')
                chains.append((index, order, parity))
                break
            if name in on_chain:
                errors.append(f'chain {index} reaches {name} a second time')
                break
            on_chain.add(name)
            order.append(name)
            master, pins = netlist.instances[name]
            cell = cells[master]
            nets = [(pin, pins[pin]) for pin in cell.outputs if pin in pins]
            if len(nets) != 1:
                errors.append(f'chain {index}: {name} drives {len(nets)} nets, one is expected')
                break
            pin, output = nets[0]
            parity ^= shift_polarity(cell, pin)
            net = netlist.root(output)

    loose = sorted(name for name, (master, _) in netlist.instances.items()
                   if master in cells and cells[master].scan and name not in on_chain)
    if loose and not errors:
        errors.append(f'{len(loose)} scan flops are on no chain, first {", ".join(loose[:3])}')
    return chains, errors


# ----------------------------------------------------------------------------
# Bench files
# ----------------------------------------------------------------------------

def bench_files(netlist, top, chains, options, out):
    lengths = [len(order) for _, order, _ in chains]
    with open(os.path.join(out, 'chains.svh'), 'w') as handle:
        handle.write(f'localparam int CHAINS = {len(chains)};\n')
        handle.write(f'localparam int MAX_LENGTH = {max(lengths)};\n')
        handle.write('localparam logic [32*CHAINS-1:0] LENGTHS = {'
                     + ', '.join(f"32'd{item}" for item in reversed(lengths)) + '};\n')
        handle.write(f"localparam logic [CHAINS-1:0] INVERT = {len(chains)}'b"
                     + ''.join(str(parity) for _, _, parity in reversed(chains)) + ';\n')

    holds = dict(item.split('=', 1) for item in options.hold)
    lines = []
    connections = []
    for direction, name, width in netlist.ports:
        vector = f'[{width - 1}:0] ' if width else ''
        if name == options.clock:
            connections.append(f'    .{name} (clk)')
        elif name == options.scan_in:
            connections.append(f'    .{name} (scan_in)')
        elif name == options.scan_out:
            connections.append(f'    .{name} (scan_out)')
        elif direction == 'input':
            value = holds.get(name, '0')
            lines.append(f"  wire {vector}hold_{name} = '{value};")
            connections.append(f'    .{name} (hold_{name})')
        else:
            lines.append(f'  wire {vector}open_{name};')
            connections.append(f'    .{name} (open_{name})')
    with open(os.path.join(out, 'dut.svh'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n\n')
        handle.write(f'  {top} dut (\n' + ',\n'.join(connections) + '\n  );\n')

    with open(os.path.join(out, 'chains.txt'), 'w') as handle:
        handle.write(f'{"chain":<6} {"flops":>6} {"inverts":>8}  {"first flop":<48} last flop\n')
        for index, order, parity in chains:
            handle.write(f'{index:<6} {len(order):>6} {parity:>8}  {order[0] if order else "-":<48} '
                         f'{order[-1] if order else "-"}\n')
    with open(os.path.join(out, 'chain_order.txt'), 'w') as handle:
        for index, order, _ in chains:
            for position, name in enumerate(order):
                handle.write(f'{index} {position} {name}\n')


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a netlist and write the shift bench files.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held during the shift')
    parser.add_argument('libs', nargs='+')
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, options.top)
        masters = sorted({master for master, _ in netlist.instances.values()})
        cells = liberty.read_cells(options.libs, masters)

        # Cells with no Liberty are allowed only where nothing is connected (taps, fillers)
        empty = []
        for master in masters:
            if master in cells:
                continue
            used = [name for name, (kind, pins) in netlist.instances.items() if kind == master and pins]
            if used:
                raise NetlistError(f'no Liberty for {master}, used by {used[0]}')
            empty.append(master)

        with open(os.path.join(options.out, 'models.v'), 'w') as handle:
            handle.write('`timescale 1ns/1ps\n\n')
            for master in masters:
                if master in cells:
                    handle.write(liberty.model(cells[master]) + '\n\n')
                else:
                    handle.write(f'module {master} ();\nendmodule\n\n')

        netlist.connect(cells)
        chains, errors = trace(netlist, cells, options.scan_in, options.scan_out)
        for error in errors:
            print(f'scan chains: {error}', file=sys.stderr)
        if errors:
            return 1
        bench_files(netlist, options.top, chains, options, options.out)
        print(open(os.path.join(options.out, 'chains.txt')).read(), end='')
    except (NetlistError, liberty.LibertyError) as error:
        print(f'scan chains: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
