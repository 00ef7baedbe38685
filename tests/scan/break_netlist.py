#!/usr/bin/env python3
# ============================================================================
# break_netlist.py : tie one pin of a netlist low
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='Copy a netlist with one instance pin tied low.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--pin', required=True)
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument('--chain-middle', nargs=2, metavar=('ORDER', 'CHAIN'),
                        help='the middle flop of a chain in a chain_order.txt')
    choice.add_argument('--master', help='the first instance of a cell whose name starts so')
    options = parser.parse_args()

    text = open(options.netlist).read()

    if options.chain_middle:
        order, chain = options.chain_middle
        flops = [line.split(' ', 2)[2].rstrip('\n') for line in open(order) if line.split(' ', 1)[0] == chain]
        if not flops:
            print(f'break netlist: chain {chain} has no flops in {order}', file=sys.stderr)
            return 1
        name = flops[len(flops) // 2]
        match = re.search(r'\n\s*\S+\s+' + re.escape(name) + r'\s*\(', text)
    else:
        match = re.search(r'\n\s*' + re.escape(options.master) + r'\S*\s+(\\\S+|\S+)\s*\(', text)
        name = match.group(1) if match else options.master

    if not match:
        print(f'break netlist: no instance {name}', file=sys.stderr)
        return 1
    end = text.index(';', match.end())
    statement = text[match.end():end]
    tied, count = re.subn(r'\.' + re.escape(options.pin) + r'\s*\((?:\\\S+\s*|[^()]*?)\)', f".{options.pin}(1'b0)",
                          statement)
    if count != 1:
        print(f'break netlist: {name} has no pin {options.pin}', file=sys.stderr)
        return 1

    with open(options.out, 'w') as handle:
        handle.write(text[:match.end()] + tied + text[end:])
    print(f'{options.pin} of {name} tied low')
    return 0


if __name__ == '__main__':
    sys.exit(main())
