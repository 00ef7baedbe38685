#!/usr/bin/env python3
# ============================================================================
# top_chains.py : trace the top's scan chains through its tiles
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
from scan_chains import Netlist, NetlistError, net_name, shift_polarity, split_statements  # noqa: E402


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

class Level:
    def __init__(self, netlist, cells, name, clocks, blocks):
        self.netlist = netlist
        self.cells = cells
        self.name = name
        self.clocks = clocks
        self.blocks = blocks
        self.block_pins = {}
        self.block_drivers = {}
        self.inputs = {bit for direction, port, _ in netlist.ports if direction == 'input'
                       for bit in netlist.bits(port)}


# A hardened block seen from the level above, with the chains of its own netlist
class Block:
    def __init__(self, level, scan_in, scan_out, segments, errors):
        self.level = level
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.segments = segments
        self.errors = errors
        self.widths = {port: width for _, port, width in level.netlist.ports}
        self.directions = {port: direction for direction, port, _ in level.netlist.ports}


def read_level(path, name, libs, clocks, blocks):
    if not os.path.isfile(path):
        raise NetlistError(f'no netlist at {path}')
    netlist = Netlist(path, name)
    masters = sorted({master for master, _ in netlist.instances.values()})
    cells = liberty.read_cells(libs, [master for master in masters if master not in blocks])
    for master in masters:
        if master in cells or master in blocks:
            continue
        used = [instance for instance, (kind, pins) in netlist.instances.items() if kind == master and pins]
        if used:
            raise NetlistError(f'{name}: no Liberty for {master}, used by {used[0]}')
    for clock in clocks:
        netlist.bits(clock)
    netlist.connect(cells)
    level = Level(netlist, cells, name, clocks, blocks)
    for instance, (master, pins) in netlist.instances.items():
        if master in blocks:
            connect_block(level, instance, blocks[master], pins)
    return level


# OpenROAD writes every bus pin of a block as a concatenation, most significant bit first
def connect_block(level, instance, block, pins):
    nets = {}
    for port, width in block.widths.items():
        text = pins.get(port)
        if text is None:
            continue
        if text.startswith('{'):
            items = [net_name(item) for item in text.strip('{}').split(',')]
        else:
            items = [text]
        if len(items) != max(width, 1):
            raise NetlistError(f'{level.name}: {instance}.{port} has {len(items)} nets for {max(width, 1)} bits')
        bits = block.level.netlist.bits(port)
        for bit, net in zip(reversed(bits) if width else bits, items):
            nets[bit] = level.netlist.root(net)
    for bit, net in nets.items():
        port = bit.split('[')[0]
        if port == block.scan_in:
            level.netlist.loads[net].append((instance, bit))
        if block.directions[port] == 'output':
            level.block_drivers[net] = (instance, bit)
    level.block_pins[instance] = nets


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Port and polarity behind a clock pin, through buffers, inverters and clock gates
def clock_root(level, net):
    netlist = level.netlist
    parity = 0
    for _ in range(256):
        if net in level.inputs:
            return net, parity
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f'net {net} with {len(drivers)} drivers'
        instance, _ = drivers[0]
        master, pins = netlist.instances[instance]
        cell = level.cells[master]
        if cell.follows is not None:
            parity ^= 1 if cell.follows < 0 else 0
            net = pins.get(cell.inputs[0])
        elif cell.gate:
            net = pins.get(cell.gate_clock)
        else:
            return None, f'{instance} ({master})'
        if net is None:
            return None, f'{instance} with its input open'
        net = netlist.root(net)
    return None, f'a clock path of more than 256 cells at {net}'


def flop_domain(level, instance):
    master, pins = level.netlist.instances[instance]
    cell = level.cells[master]
    tree = liberty.parse_function(cell.states[0][2])
    edge = 0
    if tree[0] == 'not':
        edge = 1
        tree = tree[1]
    if tree[0] != 'pin' or tree[1] not in pins:
        return None, f'{instance} with no clock pin connected'
    port, parity = clock_root(level, level.netlist.root(pins[tree[1]]))
    if port is None:
        return None, parity
    return (port, edge ^ parity), None


def domain_name(domain):
    port, falling = domain
    return f'{port} falling' if falling else port


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Scan inputs of flops and blocks, and scan outputs, reached through repeaters
def reach(level, start, out_ports):
    netlist = level.netlist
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
        for instance, pin in netlist.loads[net]:
            master, pins = netlist.instances[instance]
            if master in level.blocks:
                found.append(('block', (instance, pin), parity))
                continue
            cell = level.cells[master]
            if cell.scan and pin == 'SI':
                found.append(('flop', instance, parity))
                continue
            if cell.follows is None:
                continue
            output = pins.get(cell.outputs[0])
            if output is not None:
                stack.append((netlist.root(output), parity ^ (1 if cell.follows < 0 else 0)))
    return found


def trace(level, scan_in, scan_out):
    netlist = level.netlist
    inputs = netlist.bits(scan_in)
    outputs = netlist.bits(scan_out)
    if len(inputs) != len(outputs):
        raise NetlistError(f'{level.name}: {len(inputs)} scan inputs against {len(outputs)} scan outputs')
    out_ports = {netlist.root(bit): index for index, bit in enumerate(outputs)}
    owner = {}
    chains = []

    for index, bit in enumerate(inputs):
        chain = {'index': index, 'flops': 0, 'parity': 0, 'domains': Counter(), 'blocks': [], 'order': [],
                 'end': None, 'error': None}
        chains.append(chain)
        net = netlist.root(bit)
        where = f'at {bit}'

        while chain['error'] is None:
            found = reach(level, net, out_ports)
            if not found:
                chain['error'] = (f'chain {index} is broken {where}: no scan input or scan output follows '
                                  f'(net {net}, {chain["flops"]} flops so far)')
                break
            if len(found) > 1:
                names = ', '.join(str(item[1]) for item in found[:3])
                chain['error'] = f'chain {index} forks {where}: {len(found)} loads ({names})'
                break
            kind, item, step = found[0]
            chain['parity'] ^= step

            if kind == 'port':
                chain['end'] = out_ports[item]
                if chain['end'] != index:
                    chain['error'] = f'chain {index} ends at {outputs[chain["end"]]}, not at {outputs[index]}'
                break

            if item in owner:
                label = item if kind == 'flop' else '.'.join(item)
                if owner[item] == index:
                    chain['error'] = f'chain {index} loops back to {label}'
                else:
                    chain['error'] = f'chain {index} runs into chain {owner[item]} at {label}'
                break
            owner[item] = index

            if kind == 'flop':
                master, pins = netlist.instances[item]
                cell = level.cells[master]
                domain, problem = flop_domain(level, item)
                if domain is None:
                    chain['error'] = f'chain {index}: the clock of {item} comes from {problem}, not from a port'
                    break
                chain['domains'][domain] += 1
                chain['order'].append(item)
                chain['flops'] += 1
                nets = [(pin, pins[pin]) for pin in cell.outputs if pin in pins]
                if len(nets) != 1:
                    chain['error'] = f'chain {index}: {item} drives {len(nets)} nets, one is expected'
                    break
                pin, output = nets[0]
                chain['parity'] ^= shift_polarity(cell, pin)
                net = netlist.root(output)
                where = f'after {item}'
                continue

            instance, pin = item
            block = level.blocks[netlist.instances[instance][0]]
            segment = block.segments[pin]
            if segment['error']:
                chain['error'] = (f'chain {index} enters {instance} at {pin}, and in {block.level.name} '
                                  f'{segment["error"]}')
                break
            for (port, falling), count in segment['domains'].items():
                outer = block_pin_net(level, instance, port)
                root, detail = clock_root(level, outer) if outer else (None, f'{instance}.{port} open')
                if root is None:
                    chain['error'] = f'chain {index}: the clock of {instance}.{port} comes from {detail}, not from a port'
                    break
                chain['domains'][(root, falling ^ detail)] += count
            if chain['error']:
                break
            chain['flops'] += segment['flops']
            chain['parity'] ^= segment['parity']
            chain['blocks'].append(f'{instance}.{pin}')
            out_pin = segment['out']
            net = block_pin_net(level, instance, out_pin)
            if net is None:
                chain['error'] = f'chain {index} leaves {instance} at {out_pin}, which is not connected'
                break
            where = f'after {instance}.{out_pin}'

        if chain['error'] is None:
            domains = chain['domains']
            if not domains:
                chain['error'] = f'chain {index} holds no flops'
            elif len(domains) > 1:
                counts = ', '.join(f'{domain_name(domain)} ({count} flops)' for domain, count in sorted(domains.items()))
                chain['error'] = f'chain {index} mixes clock domains: {counts}'
            else:
                domain = next(iter(domains))
                if domain[0] not in [bit for clock in level.clocks for bit in netlist.bits(clock)]:
                    chain['error'] = f'chain {index} is clocked from {domain_name(domain)}, which is not a clock port'

    errors = [f'{level.name}: {chain["error"]}' for chain in chains if chain['error']]
    if not errors:
        loose = sorted(instance for instance, (master, _) in netlist.instances.items()
                       if master in level.cells and level.cells[master].scan and instance not in owner)
        if loose:
            errors.append(f'{level.name}: {len(loose)} scan flops are on no chain, first {", ".join(loose[:3])}')
        for loop in loops(level, loose, out_ports)[:3]:
            errors.append(f'{level.name}: {len(loop)} scan flops off every chain form a loop through {loop[0]}')
        idle = sorted(f'{instance}.{bit}' for instance, nets in level.block_pins.items() for bit in nets
                      if bit.split('[')[0] == level.blocks[netlist.instances[instance][0]].scan_in
                      and (instance, bit) not in owner)
        if idle:
            errors.append(f'{level.name}: {len(idle)} block scan inputs are on no chain, first {", ".join(idle[:3])}')
    return chains, errors


# Rings of flops that no scan input reaches, each flop walked once
def loops(level, flops, out_ports):
    netlist = level.netlist
    found = []
    walked = set()
    for start in flops:
        path = []
        instance = start
        while instance not in walked:
            walked.add(instance)
            path.append(instance)
            master, pins = netlist.instances[instance]
            nets = [pins[pin] for pin in level.cells[master].outputs if pin in pins]
            following = reach(level, netlist.root(nets[0]), out_ports) if len(nets) == 1 else []
            if len(following) != 1 or following[0][0] != 'flop':
                break
            instance = following[0][1]
        else:
            if instance in path:
                found.append(path[path.index(instance):])
    return found


def block_pin_net(level, instance, bit):
    return level.block_pins[instance].get(bit)


# Each scan input of the block gives one segment, or the reason it has none
def block_of(level, scan_in, scan_out):
    chains, errors = trace(level, scan_in, scan_out)
    outputs = level.netlist.bits(scan_out)
    segments = {}
    for chain, bit in zip(chains, level.netlist.bits(scan_in)):
        segments[bit] = {'flops': chain['flops'], 'parity': chain['parity'], 'domains': chain['domains'],
                         'out': outputs[chain['end']] if chain['end'] is not None else None,
                         'error': chain['error']}
    return Block(level, scan_in, scan_out, segments, errors), chains


# ----------------------------------------------------------------------------
# Reduction
# ----------------------------------------------------------------------------

# Nets that can reach a scan output, a clock gate or a flop pin other than D
def shift_cone(level, outputs, block_inputs):
    netlist = level.netlist
    stack = [netlist.root(bit) for bit in outputs]
    for instance, (master, pins) in netlist.instances.items():
        cell = level.cells.get(master)
        if master in level.blocks:
            stack.extend(net for bit, net in level.block_pins[instance].items() if bit in block_inputs)
        elif cell is not None and (cell.states or cell.gate):
            stack.extend(netlist.root(pins[pin]) for pin in cell.inputs
                         if pin in pins and not (cell.scan and pin == 'D'))

    cone = set()
    block_outputs = set()
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        if net in level.block_drivers:
            block_outputs.add(level.block_drivers[net][1])
        for instance, _ in netlist.drivers.get(net, []):
            master, pins = netlist.instances[instance]
            cell = level.cells[master]
            if not (cell.states or cell.gate):
                stack.extend(netlist.root(pins[pin]) for pin in cell.inputs if pin in pins)
    return cone, block_outputs


def kept_instances(level, cone):
    kept = set()
    for instance, (master, pins) in level.netlist.instances.items():
        cell = level.cells.get(master)
        if master in level.blocks or (cell is not None and (cell.states or cell.gate)):
            kept.add(instance)
        elif cell is not None and any(level.netlist.root(pins[pin]) in cone for pin in cell.outputs if pin in pins):
            kept.add(instance)
    return kept


# The cones of both levels grow together, because a tile output can feed top logic that returns to a tile
def reduce_levels(top, tile, scan_out):
    tile_outputs = set(tile.netlist.bits(scan_out))
    tile_inputs = set()
    while True:
        tile_cone, _ = shift_cone(tile, tile_outputs, set())
        needed = {bit for bit in tile.inputs if bit in tile_cone}
        top_cone, wanted = shift_cone(top, top.netlist.bits(scan_out), needed)
        if needed == tile_inputs and wanted <= tile_outputs:
            break
        tile_inputs = needed
        tile_outputs |= wanted
    kept_top = kept_instances(top, top_cone)
    kept_tile = kept_instances(tile, tile_cone)
    check_closed(top, kept_top, top.netlist.bits(scan_out), tile_inputs)
    check_closed(tile, kept_tile, tile_outputs, set())
    return kept_top, kept_tile


# Every pin the reduction keeps, other than a flop's D, must still have its driver
def check_closed(level, kept, outputs, block_inputs):
    netlist = level.netlist
    driven = {net for net, drivers in netlist.drivers.items() if any(name in kept for name, _ in drivers)}
    driven |= set(level.block_drivers) | {netlist.root(bit) for bit in level.inputs}
    loads = [netlist.root(bit) for bit in outputs]
    for instance in kept:
        master, pins = netlist.instances[instance]
        cell = level.cells.get(master)
        if master in level.blocks:
            loads.extend(net for bit, net in level.block_pins[instance].items() if bit in block_inputs)
        elif cell is not None:
            loads.extend(netlist.root(pins[pin]) for pin in cell.inputs if pin in pins and not (cell.scan and pin == 'D'))
    for net in loads:
        if net not in driven and not re.fullmatch(r"1'b[01]", net):
            raise NetlistError(f'{level.name}: the reduced netlist leaves {net} without its driver')


def write_reduced(path, name, kept, out):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    match = re.search(r'\bmodule\s+' + re.escape(name) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not match:
        raise NetlistError(f'{path}: no module {name}')
    header, _, body = match.group(1).partition(';')
    statements = []
    for statement in split_statements(body):
        word = statement.split(None, 1)[0]
        if word in ('input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1', 'tri', 'assign'):
            statements.append(statement)
            continue
        instance = re.match(r'(?:\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)', statement).group(1)
        if instance in kept:
            statements.append(statement)
    with open(out, 'w') as handle:
        handle.write(f'module {name}{header};\n' + ''.join(f' {item} ;\n' for item in statements) + 'endmodule\n')


# ----------------------------------------------------------------------------
# Bench files
# ----------------------------------------------------------------------------

def chain_table(chains):
    lines = [f'{"chain":<6} {"flops":>6} {"inverts":>8}  {"state":<7} {"clock":<10} {"tiles":<22} first flop']
    for chain in chains:
        state = 'broken' if chain['error'] else 'traced'
        clocks = ', '.join(domain_name(domain) for domain in sorted(chain['domains'])) or '-'
        tiles = ', '.join(chain['blocks']) or '-'
        first = chain['order'][0] if chain['order'] else '-'
        lines.append(f'{chain["index"]:<6} {chain["flops"]:>6} {chain["parity"]:>8}  {state:<7} {clocks:<10} '
                     f'{tiles:<22} {first}')
    return '\n'.join(lines) + '\n'


def write_order(path, chains):
    with open(path, 'w') as handle:
        for chain in chains:
            for position, name in enumerate(chain['order']):
                handle.write(f'{chain["index"]} {position} {name}\n')


def bench_files(level, chains, options, out):
    lengths = [chain['flops'] for chain in chains]
    with open(os.path.join(out, 'chains.svh'), 'w') as handle:
        handle.write(f'localparam int CHAINS = {len(chains)};\n')
        handle.write(f'localparam int MAX_LENGTH = {max(lengths)};\n')
        handle.write('localparam logic [32*CHAINS-1:0] LENGTHS = {'
                     + ', '.join(f"32'd{item}" for item in reversed(lengths)) + '};\n')
        handle.write(f"localparam logic [CHAINS-1:0] INVERT = {len(chains)}'b"
                     + ''.join(str(chain['parity']) for chain in reversed(chains)) + ';\n')

    holds = dict(item.split('=', 1) for item in options.hold)
    names = {name for _, name, _ in level.netlist.ports}
    for name in holds:
        if name not in names:
            raise NetlistError(f'{level.name}: no port {name} to hold')
    lines = []
    connections = []
    for direction, name, width in level.netlist.ports:
        vector = f'[{width - 1}:0] ' if width else ''
        if name in options.clock:
            connections.append(f'    .{name} (clk)')
        elif name == options.scan_in:
            connections.append(f'    .{name} (scan_in)')
        elif name == options.scan_out:
            connections.append(f'    .{name} (scan_out)')
        elif direction == 'input':
            lines.append(f"  wire {vector}hold_{name} = '{holds.get(name, '0')};")
            connections.append(f'    .{name} (hold_{name})')
        else:
            lines.append(f'  wire {vector}open_{name};')
            connections.append(f'    .{name} (open_{name})')
    with open(os.path.join(out, 'dut.svh'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n\n')
        handle.write(f'  {level.name} dut (\n' + ',\n'.join(connections) + '\n  );\n')


def write_models(path, levels):
    masters = sorted({master for level in levels for master, _ in level.netlist.instances.values()
                      if master not in level.blocks})
    cells = {}
    for level in levels:
        cells.update(level.cells)
    with open(path, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n\n')
        for master in masters:
            if master in cells:
                handle.write(liberty.model(cells[master]) + '\n\n')
            else:
                handle.write(f'module {master} ();\nendmodule\n\n')


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a top and its hardened tiles.')
    parser.add_argument('--netlist', required=True, help='top netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--tile-netlist', required=True)
    parser.add_argument('--tile', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--clock', action='append', default=[], help='clock port of the top, driven by the bench')
    parser.add_argument('--tile-clock', action='append', default=[])
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held during the shift')
    parser.add_argument('--reduce', action='store_true',
                        help='also write both netlists without the logic that cannot reach a scan path')
    parser.add_argument('libs', nargs='+')
    options = parser.parse_args()
    options.clock = options.clock or ['clk']
    options.tile_clock = options.tile_clock or ['clk']

    try:
        tile = read_level(options.tile_netlist, options.tile, options.libs, options.tile_clock, {})
        block, tile_chains = block_of(tile, options.scan_in, options.scan_out)
        print(f'{options.tile}: {len(tile_chains)} chains')
        print(chain_table(tile_chains), end='')
        write_order(os.path.join(options.out, 'tile_chain_order.txt'), tile_chains)

        top = read_level(options.netlist, options.top, options.libs, options.clock, {options.tile: block})
        if not top.block_pins:
            raise NetlistError(f'{options.top}: no instance of {options.tile}')
        chains, errors = trace(top, options.scan_in, options.scan_out)
        print(f'\n{options.top}: {len(chains)} chains, {len(top.block_pins)} instances of {options.tile}')
        print(chain_table(chains), end='')
        with open(os.path.join(options.out, 'chains.txt'), 'w') as handle:
            handle.write(chain_table(chains))
        write_order(os.path.join(options.out, 'chain_order.txt'), chains)

        errors = block.errors + errors
        for error in errors:
            print(f'scan chains: {error}', file=sys.stderr)
        if errors:
            return 1
        if not chains:
            raise NetlistError(f'{options.top}: no scan chains')

        write_models(os.path.join(options.out, 'models.v'), [top, tile])
        bench_files(top, chains, options, options.out)
        if options.reduce:
            kept_top, kept_tile = reduce_levels(top, tile, options.scan_out)
            write_reduced(options.netlist, options.top, kept_top, os.path.join(options.out, 'top_reduced.v'))
            write_reduced(options.tile_netlist, options.tile, kept_tile, os.path.join(options.out, 'tile_reduced.v'))
            for level, kept in ((top, kept_top), (tile, kept_tile)):
                print(f'scan chains: {level.name} reduced to {len(kept)} of {len(level.netlist.instances)} instances')
        lengths = [chain['flops'] for chain in chains]
        print(f'scan chains: {len(chains)} chains, {sum(lengths)} flops, longest {max(lengths)}')
    except (NetlistError, liberty.LibertyError) as error:
        print(f'scan chains: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
