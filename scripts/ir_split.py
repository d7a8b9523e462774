#!/usr/bin/env python3
"""Static IR drop shared between the levels, from sign-off's report of each level."""

import argparse
import json
import os
import re
import sys

# A cell in a partition sees the top's drop at the partition's pins plus the partition's own.
SHARES = {'partition': 0.5, 'top': 2.0}
SUM_PCT = 2.5
VDDA_PCT = 2.0
CORE_NETS = ('VDD', 'VSS')


class Failure(Exception):
    pass


def figure(value):
    if isinstance(value, dict):
        value = value.get('value')
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Failure(f'the figure is not a number: {value!r}')
    return float(value)


def drops(path, nets):
    """The drop of each net in percent of the supply, and how it was found. A level's worst drop
    stands for each of its nets where the report has no figure for each net."""
    if not os.path.isfile(path):
        raise Failure(f'no report {path}')
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise Failure(f'{path} is not JSON ({error})')
    check = report.get('checks', {}).get('ir')
    if not isinstance(check, dict):
        raise Failure(f'{path} has no ir check')
    if check.get('status') == 'error':
        raise Failure(f'{path}: the ir check could not run')

    found = {}
    for item in check.get('items', []):
        match = re.fullmatch(r'drop/(\S+)', item.get('name', ''))
        if not match:
            continue
        number = re.match(r'\s*(-?[\d.]+(?:[eE][-+]?\d+)?)\s*%', item.get('text', ''))
        if not number:
            raise Failure(f'{path}: cannot read the drop of {match.group(1)} in {item.get("text")!r}')
        found[match.group(1)] = float(number.group(1))
    if found:
        missing = [net for net in nets if net not in found]
        if missing:
            raise Failure(f'{path}: no drop for {", ".join(missing)} among {", ".join(sorted(found))}')
        return {net: found[net] for net in nets}, 'per net'

    level = check.get('figures', {}).get('ir_drop_pct', report.get('figures', {}).get('ir_drop_pct'))
    if level is None:
        raise Failure(f'{path} has no figure ir_drop_pct')
    value = figure(level)
    return {net: value for net in nets}, 'worst net of the level'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--partition', required=True, help="sign-off's report.json of the partition")
    parser.add_argument('--top', required=True, help="sign-off's report.json of the top")
    args = parser.parse_args()

    try:
        partition, partition_source = drops(args.partition, CORE_NETS)
        top, top_source = drops(args.top, CORE_NETS + ('VDDA',))
    except Failure as failure:
        print(f'FAIL ir_split: {failure}')
        sys.exit(1)

    rows = []
    for net in CORE_NETS:
        rows.append((f'partition {net}', partition[net], SHARES['partition']))
        rows.append((f'top {net}', top[net], SHARES['top']))
        rows.append((f'sum {net}', partition[net] + top[net], SUM_PCT))
    rows.append(('top VDDA', top['VDDA'], VDDA_PCT))

    print(f'partition: {partition_source}; top: {top_source}')
    print(f'{"drop":<16} {"%":>7} {"limit":>7}')
    failed = 0
    for name, value, limit in rows:
        over = value > limit
        failed += over
        print(f'{name:<16} {value:7.3f} {limit:7.2f}{"  over" if over else ""}')
    if failed:
        print(f'FAIL ir_split: {failed} of {len(rows)} drops over their limits')
        sys.exit(1)
    print('PASS ir_split')


if __name__ == '__main__':
    main()
