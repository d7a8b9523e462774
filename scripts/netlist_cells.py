#!/usr/bin/env python3
"""Cell count and threshold-voltage mix of a flat ASAP7 gate netlist."""

import argparse
import collections
import re
import sys

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1'}
FLAVOURS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}


def count_masters(path):
    masters = collections.Counter()
    statement = ''
    for line in open(path):
        line = line.split('//')[0]
        statement += line
        if ';' not in line:
            continue
        match = re.match(r'\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', statement)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
        statement = ''
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--max-slvt', type=float, help='fail above this share of SLVT cells, in percent')
    args = parser.parse_args()

    masters = count_masters(args.netlist)
    flavours = collections.Counter()
    registers = buffers = ties = macros = 0
    for master, count in masters.items():
        match = re.search(r'_ASAP7_75t_(SL|SRAM|R|L)$', master)
        if not match:
            macros += count
            continue
        flavours[FLAVOURS[match.group(1)]] += count
        if re.match(r'(DFF|SDF|ASYNC_DFF)', master):
            registers += count
        elif re.match(r'(BUF|HB\d)', master):
            buffers += count
        elif master.startswith('TIE'):
            ties += count

    cells = sum(flavours.values())
    if not cells:
        sys.exit(f'{args.netlist}: no kit cells found')
    print(f'cells            {cells + macros}')
    print(f'standard cells   {cells}')
    print(f'macros           {macros}')
    print(f'registers        {registers}')
    print(f'buffers and ties {buffers + ties}')
    for flavour in ('LVT', 'RVT', 'SLVT', 'SRAM'):
        print(f'{flavour:<16} {flavours[flavour]:>7}  {100.0 * flavours[flavour] / cells:5.1f}%')

    slvt = 100.0 * flavours['SLVT'] / cells
    if args.max_slvt is not None and slvt > args.max_slvt:
        sys.exit(f'SLVT share {slvt:.1f}% is over the {args.max_slvt:g}% limit')


if __name__ == '__main__':
    main()
