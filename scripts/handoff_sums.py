#!/usr/bin/env python3
"""Hand-off files against the sums that sign-off recorded of the files it judged."""

import argparse
import hashlib
import json
import os
import shutil
import sys


def file_sum(path):
    with open(path, 'rb') as data:
        return hashlib.file_digest(data, 'sha256').hexdigest()


def recorded_inputs(report):
    try:
        inputs = json.load(open(report))['inputs']
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f'FAIL handoff_sums: {report}: no record of the judged inputs ({error})')
    return inputs


def copy(args):
    recorded = recorded_inputs(args.report).get(args.recorded)
    if recorded is None:
        sys.exit(f'FAIL handoff_sums: {args.report} records no input {args.recorded}')
    if not os.path.exists(args.recorded):
        sys.exit(f'FAIL handoff_sums: {args.recorded} is missing')
    built = file_sum(args.recorded)
    if built != recorded:
        sys.exit(f'FAIL handoff_sums: {args.recorded} is {built[:16]}..., but sign-off judged {recorded[:16]}... '
                 f'({args.report}); run make signoff again')
    os.makedirs(os.path.dirname(args.out) or '.', exist_ok=True)
    shutil.copyfile(args.recorded, args.out + '.new')
    os.replace(args.out + '.new', args.out)
    print(f'handoff: {args.out}, as judged in {args.report}')


def read_manifest(path):
    listed = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f'FAIL handoff_sums: {path}: a line does not read as name, size and sum: {line.rstrip()}')
        listed[fields[0]] = fields[2]
    return listed


def check(args):
    listed = read_manifest(args.manifest)
    folder = os.path.dirname(args.manifest)
    failed = 0
    compared = 0
    for report, *pairs in args.judged:
        inputs = recorded_inputs(report)
        for pair in pairs:
            name, _, recorded_path = pair.partition('=')
            recorded = inputs.get(recorded_path)
            path = os.path.join(folder, name)
            present = file_sum(path) if os.path.exists(path) else None
            if recorded is None:
                verdict = f'FAIL, {report} records no input {recorded_path}'
            elif name not in listed:
                verdict = 'FAIL, not in the manifest'
            elif present is None:
                verdict = 'FAIL, missing'
            elif present != listed[name]:
                verdict = 'FAIL, the file differs from the manifest'
            elif listed[name] != recorded:
                verdict = 'FAIL, differs from the judged file'
            else:
                verdict = 'pass'
            failed += verdict != 'pass'
            compared += 1
            print(f'{name:24} {listed.get(name, "-")[:16]:16} {(recorded or "-")[:16]:16} {recorded_path}  {verdict}')
    if failed:
        sys.exit(f'FAIL handoff_sums: {failed} of {compared} files are not those that sign-off judged')
    print(f'handoff_sums: {compared} files equal those that sign-off judged')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    copying = commands.add_parser('copy', help='copy a judged file whose sum is still the recorded one')
    copying.add_argument('--report', required=True, help="sign-off's report.json")
    copying.add_argument('--recorded', required=True, help='the path as the report records it')
    copying.add_argument('--out', required=True)

    checking = commands.add_parser('check', help="hold a manifest's files to the recorded sums")
    checking.add_argument('--manifest', required=True)
    checking.add_argument('--judged', nargs='+', action='append', required=True, metavar='REPORT NAME=PATH',
                          help="a sign-off report, then hand-off files each with the path that it records")
    args = parser.parse_args()
    if args.command == 'copy':
        copy(args)
    else:
        check(args)


if __name__ == '__main__':
    main()
