#!/usr/bin/env python3
"""Holds laypnr's crosstalk estimate (set_signoff_aim -coupling 2) on the final databases to 0 ps."""

import argparse
import os
import re
import sys

FLOOR_PS = 0.0
CORNERS = {'slow': 'SS', 'fast': 'FF'}
SIDES = {'max': 'setup', 'min': 'hold'}
READINGS = ('plain', 'aim1', 'aim2')
JUDGED = (('slow', 'max'), ('slow', 'min'), ('fast', 'min'))

# Parts that may stand apart from the aim: they change repairs, not the reading.
PARTS_ALLOWED = {'noise_cures'}

ROW = re.compile(r'^(slow|fast)\s+(max|min)\s+(plain|aim1|aim2)\s+(-?\d+\.\d)\s+(\d+)\s+(\S+)$')
HEADER = re.compile(r'^corner side reading\s+worst_ps failing\s+worst endpoint$')
AIM_LINE = re.compile(r'^aim: -coupling (\S+), share (\S+)$')
CONFIRMED = re.compile(r'^\[INFO LPN-0121\] Timing, repairs and reports aim at sign-off: (.*)\.$')
APART = re.compile(r'^\[INFO LPN-0371\] Parts of set_signoff_aim that are set apart from it: (.*)\.$')
CRASH = re.compile(r'^Error: |^\[ERROR |Segmentation fault|core dumped|^Aborted|terminate called|bad_alloc')


def options(text):
    return dict(re.findall(r'-(\w+) (\S+)', text))


def read_report(path, level, mode, folder, faults):
    """Figures of one session by (corner, side, reading), or None where the report is unusable."""
    where = f'{level} {mode}'
    if not os.path.isfile(path):
        faults.append(f'{where}: no report {path}')
        return None
    with open(path) as handle:
        lines = [line.rstrip('\n') for line in handle]
    if len(lines) < 3:
        faults.append(f'{where}: report {path} has {len(lines)} lines, fewer than its heading')
        return None

    odb = os.path.normpath(os.path.join(folder, '6_final.odb'))
    spef = os.path.normpath(os.path.join(folder, '6_final.spef'))
    heading = re.match(r'^(\S+) (\S+): (\S+), (\S+)$', lines[0])
    if not heading:
        faults.append(f'{where}: unparsed first line of {path}: {lines[0]}')
        return None
    if heading.group(1, 2) != (level, mode):
        faults.append(f'{where}: report {path} is of {heading.group(1)} {heading.group(2)}')
        return None
    if (os.path.normpath(heading.group(3)), os.path.normpath(heading.group(4))) != (odb, spef):
        faults.append(f'{where}: report is of {heading.group(3)}, not {odb}')
        return None
    aim = AIM_LINE.match(lines[1])
    if not aim or aim.group(1) != '2':
        faults.append(f'{where}: report {path} does not state -coupling 2: {lines[1]}')
        return None
    if not HEADER.match(lines[2]):
        faults.append(f'{where}: unparsed column line of {path}: {lines[2]}')
        return None

    figures = {}
    for number, line in enumerate(lines[3:], start=4):
        match = ROW.match(line)
        if not match:
            faults.append(f'{where}: unparsed line {number} of {path}: {line}')
            return None
        corner, side, reading, slack, failing, endpoint = match.groups()
        if (corner, side, reading) in figures:
            faults.append(f'{where}: {reading} {SIDES[side]} row at {CORNERS[corner]} given twice')
            return None
        figures[corner, side, reading] = (slack, int(failing), endpoint)

    complete = True
    for corner in CORNERS:
        for side in SIDES:
            for reading in READINGS:
                if (corner, side, reading) not in figures:
                    faults.append(f'{where} {CORNERS[corner]}: no {reading} {SIDES[side]} row')
                    complete = False
    return figures if complete else None


def read_log(path, level, mode, faults):
    """True where the session confirmed the aim and ended well."""
    where = f'{level} {mode}'
    if not os.path.isfile(path):
        faults.append(f'{where}: no session log {path}')
        return False
    with open(path, errors='replace') as handle:
        lines = [line.rstrip('\n') for line in handle]
    content = [line for line in lines if line.strip()]
    good = True

    for line in content:
        if line.startswith('FAIL'):
            faults.append(f'{where}: the session failed: {line}')
            good = False
        elif CRASH.search(line):
            faults.append(f'{where}: the session crashed: {line}')
            good = False

    confirmed = None
    for number, line in enumerate(content):
        match = CONFIRMED.match(line)
        if match and options(match.group(1)).get('coupling') == '2':
            confirmed = number
            break
    if confirmed is None:
        faults.append(f'{where}: the layout tool did not confirm set_signoff_aim -coupling 2')
        good = False
    else:
        following = content[confirmed + 1] if confirmed + 1 < len(content) else ''
        apart = APART.match(following)
        if apart:
            foreign = sorted(set(options(apart.group(1))) - PARTS_ALLOWED)
            if foreign:
                faults.append(f'{where}: parts set apart from the estimate: {apart.group(1)}')
                good = False

    end = f'END coupling_estimate {level} {mode}: '
    ends = [number for number, line in enumerate(content) if line.startswith(end)]
    if not ends:
        faults.append(f'{where}: the session has no end line')
        good = False
    elif len(ends) > 1 or ends[0] != len(content) - 1:
        faults.append(f'{where}: the end line is not the last line of the session log')
        good = False
    elif confirmed is not None and ends[0] < confirmed:
        faults.append(f'{where}: the end line comes before the confirmation of the aim')
        good = False
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--out', required=True, help='folder of the sessions')
    parser.add_argument('--level', action='append', required=True, metavar='NAME=FOLDER',
                        help='a level and the build folder of its final database')
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--report', help='also write the table and verdict here')
    args = parser.parse_args()

    levels = []
    for given in args.level:
        name, _, folder = given.partition('=')
        if not name or not folder:
            parser.error(f'--level {given}: expected NAME=FOLDER')
        levels.append((name, folder))

    faults = []
    table = ['Crosstalk estimate of the layout tool (set_signoff_aim -coupling 2), worst slack in ps',
             f'judged against {FLOOR_PS:.0f} ps; "ends" counts the endpoints at or below zero',
             '',
             f'{"level":<9} {"mode":<6} {"corner":<6} {"setup":>8} {"ends":>6} {"hold":>8} {"ends":>6}']
    judged = 0
    for level, folder in levels:
        for mode in args.modes:
            stem = os.path.join(args.out, f'{level}_{mode}')
            figures = read_report(stem + '.rpt', level, mode, folder, faults)
            ended = read_log(stem + '.log', level, mode, faults)
            for corner in CORNERS:
                cells = []
                for side in SIDES:
                    if (corner, side) not in JUDGED:
                        cells += ['-', '-']
                    elif figures is None:
                        cells += ['missing', '-']
                    else:
                        slack, failing, endpoint = figures[corner, side, 'aim2']
                        cells += [slack, str(failing)]
                        judged += 1
                        if slack.startswith('-') or float(slack) < FLOOR_PS:
                            faults.append(f'{level} {mode} {CORNERS[corner]}: {SIDES[side]} {slack} ps below '
                                          f'{FLOOR_PS:.0f} ps, {failing} endpoints, worst {endpoint}')
                table.append(f'{level:<9} {mode:<6} {CORNERS[corner]:<6} {cells[0]:>8} {cells[1]:>6} '
                             f'{cells[2]:>8} {cells[3]:>6}' + ('' if ended else '  (session did not end well)'))

    lines = table + [''] + [f'FAIL coupling {fault}' for fault in faults]
    expected = len(levels) * len(args.modes) * len(JUDGED)
    if faults:
        lines.append(f'check-coupling: FAIL, {len(faults)} faults, {judged} of {expected} figures read')
    else:
        lines.append(f'check-coupling: PASS, {judged} of {expected} figures at or above {FLOOR_PS:.0f} ps')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
