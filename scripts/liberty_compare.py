#!/usr/bin/env python3
"""Timing tables of two Liberty views of one block, table by table, for what an ECO moved."""

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from liberty_check import CheckError, read_liberty, time_scale  # noqa: E402


def tables(path):
    """Delay and constraint tables by pin, related pin, timing type and table kind, in ps."""
    library = read_liberty(path)
    scale = time_scale(library)
    found = {}
    for pin in library.walk('pin'):
        for timing in (group for group in pin.groups if group.kind == 'timing'):
            arc = (pin.name(), timing.attributes.get('related_pin', ''), timing.attributes.get('timing_type', ''))
            for table in timing.groups:
                if 'transition' in table.kind:
                    continue
                values = [float(value) * scale for rows in table.complex.get('values', [])
                          for row in rows for value in row.replace(',', ' ').split()]
                if values:
                    found[arc + (table.kind,)] = values
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', nargs='+', required=True, help='CORNER=LIB of the frozen design')
    parser.add_argument('--after', nargs='+', required=True, help='CORNER=LIB of the changed design')
    parser.add_argument('--listed', type=float, default=10.0, help='list tables that moved more than this, in ps')
    args = parser.parse_args()

    before = dict(item.split('=', 1) for item in args.before)
    after = dict(item.split('=', 1) for item in args.after)
    if set(before) != set(after):
        sys.exit('the two sides name different corners')
    for corner in before:
        try:
            old, new = tables(before[corner]), tables(after[corner])
        except CheckError as error:
            sys.exit(f'FAIL liberty_compare: {error}')
        if not old:
            sys.exit(f'FAIL liberty_compare: {before[corner]} has no timing table')
        missing, added = sorted(set(old) - set(new)), sorted(set(new) - set(old))
        moves = []
        resized = []
        for key in sorted(set(old) & set(new)):
            if len(old[key]) != len(new[key]):
                resized.append(key)
                continue
            moves.append((max((b - a for a, b in zip(old[key], new[key])), key=abs), key))
        sizes = [abs(move) for move, _ in moves]
        print(f'{corner}: {len(moves)} tables compared, {len(missing)} only before, {len(added)} only after, '
              f'{len(resized)} with other indices; '
              f'median change {statistics.median(sizes):.2f} ps, {sum(size > 2 for size in sizes)} over 2 ps, '
              f'{sum(size > args.listed for size in sizes)} over {args.listed:g} ps')
        for key in missing:
            print(f'  only before: {" ".join(key)}')
        for key in added:
            print(f'  only after: {" ".join(key)}')
        for key in resized:
            print(f'  other indices: {" ".join(key)}')
        for move, key in sorted(moves, key=lambda item: -abs(item[0])):
            if abs(move) <= args.listed:
                break
            print(f'  {move:+8.1f} ps  {key[0]} from {key[1]} {key[2]} {key[3]}')


if __name__ == '__main__':
    main()
