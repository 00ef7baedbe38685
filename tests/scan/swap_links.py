#!/usr/bin/env python3
# ============================================================================
# swap_links.py : exchange the scan inputs of pairs of chain flops
# ============================================================================

import argparse
import re
import sys


def pin_span(text, name, pin):
    match = re.search(r'\n\s*\S+\s+' + re.escape(name) + r'\s*\(', text)
    if not match:
        raise LookupError(f'no instance {name}')
    end = text.index(';', match.end())
    found = list(re.finditer(r'\.' + re.escape(pin) + r'\s*\(((?:\\\S+\s*|[^()]*?))\)', text[match.end():end]))
    if len(found) != 1:
        raise LookupError(f'{name} has no pin {pin}')
    return match.end() + found[0].start(1), match.end() + found[0].end(1)


def main():
    parser = argparse.ArgumentParser(description='Copy a netlist with the SI nets of pairs of flops exchanged.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--order', required=True, help='chain_order.txt of the netlist')
    parser.add_argument('--pair', nargs=4, type=int, action='append', required=True,
                        metavar=('CHAIN', 'POSITION', 'CHAIN', 'POSITION'))
    parser.add_argument('--pin', default='SI')
    options = parser.parse_args()

    flops = {}
    for line in open(options.order):
        chain, _, name = line.rstrip('\n').split(' ', 2)
        flops.setdefault(int(chain), []).append(name)

    text = open(options.netlist).read()
    edits = []
    try:
        for first_chain, first_position, second_chain, second_position in options.pair:
            names = []
            for chain, position in ((first_chain, first_position), (second_chain, second_position)):
                if position >= len(flops.get(chain, [])):
                    raise LookupError(f'chain {chain} has {len(flops.get(chain, []))} flops, no position {position}')
                names.append(flops[chain][position])
            first, second = (pin_span(text, name, options.pin) for name in names)
            edits.append((first, text[second[0]:second[1]]))
            edits.append((second, text[first[0]:first[1]]))
            print(f'{options.pin} of {names[0]} and {names[1]} exchanged')
    except LookupError as error:
        print(f'swap links: {error}', file=sys.stderr)
        return 1

    pieces = []
    last = 0
    for (start, end), replacement in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end
    pieces.append(text[last:])
    with open(options.out, 'w') as handle:
        handle.write(''.join(pieces))
    return 0


if __name__ == '__main__':
    sys.exit(main())
