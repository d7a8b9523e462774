#!/usr/bin/env python3
"""Short excerpts of a build's sign-off and check reports, one text file per topic."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

MODES = ('func', 'shift')
SIGNOFF_CORNERS = ('SS', 'TT', 'FF')
FLAT_CORNERS = ('slow', 'fast')
CORE_NETS = ('VDD', 'VSS')

NUMBER = r'-?\d+\.\d+'
CELL = rf'(?:{NUMBER}|-)'
FLAG = r'(?:\s+(FAIL.*))?'


class Failure(Exception):
    pass


class Build:
    """The build folder, with the files that one topic has read so far."""

    def __init__(self, root):
        self.root = Path(root)
        self.read = []
        self.cache = {}

    def lines(self, relative):
        path = self.root / relative
        if not path.is_file():
            raise Failure(f'{path}: no such file')
        if relative not in self.read:
            self.read.append(relative)
        if relative not in self.cache:
            self.cache[relative] = path.read_text().splitlines()
        return self.cache[relative]

    def report(self, level):
        relative = f'signoff/{level}/report.json'
        path = self.root / relative
        try:
            report = json.loads('\n'.join(self.lines(relative)))
        except json.JSONDecodeError as error:
            raise Failure(f'{path}: not JSON ({error})')
        if not isinstance(report, dict) or not isinstance(report.get('checks'), dict):
            raise Failure(f'{path}: no checks')
        return report

    def check(self, level, name):
        path = self.root / f'signoff/{level}/report.json'
        check = self.report(level)['checks'].get(name)
        if not isinstance(check, dict) or not isinstance(check.get('items'), list):
            raise Failure(f'{path}: no check {name} with items')
        for item in check['items']:
            if not isinstance(item, dict) or not all(isinstance(item.get(key), str) for key in ('name', 'status', 'text')):
                raise Failure(f'{path}: an item of {name} lacks a name, status or text: {item!r}')
        return check

    def fail(self, relative, text):
        return Failure(f'{self.root / relative}: {text}')


def section(build, relative, heading, prefix=False):
    """The heading line and the lines after it up to the next blank line or the report's result."""
    lines = build.lines(relative)
    found = [index for index, line in enumerate(lines)
             if (line.startswith(heading) if prefix else line == heading)]
    if len(found) != 1:
        raise build.fail(relative, f'{len(found)} sections "{heading}", not one')
    end = len(lines)
    while end and not lines[end - 1].strip():
        end -= 1
    if end and re.match(r'(PASS|FAIL) ', lines[end - 1]):
        end -= 1
    body = []
    for line in lines[found[0] + 1:end]:
        if not line.strip():
            break
        body.append(line)
    if not body:
        raise build.fail(relative, f'section "{heading}" is empty')
    return lines[found[0]], body


def parse(build, relative, pattern, line):
    match = re.fullmatch(pattern, line.rstrip())
    if not match:
        raise build.fail(relative, f'unparsed line: {line!r}')
    return match


def result_line(build, relative, check, label):
    lines = [line for line in build.lines(relative) if line.strip()]
    if not lines:
        raise build.fail(relative, 'empty')
    return parse(build, relative, rf'(PASS|FAIL) {check} {re.escape(label)}(: .+)?', lines[-1]).group(0)


def flat_reports():
    for mode in MODES:
        for corner in FLAT_CORNERS:
            yield f'{mode}/{corner}', f'checks/flat_timing/{mode}_{corner}.rpt'


def table(rows, labels=1):
    """Rows of cells in columns, the first LABELS columns to the left and the rest to the right."""
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ['  '.join(cell.ljust(width) if column < labels else cell.rjust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
            for row in rows]


# Sign-off timing

SLACK_TEXT = rf'(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least (-?[\d.]+)\), (\S+) to (\S+)'


# Each side's worst slack is the worst of its register, port and reset checks, as in the
# report's figures.
SLACK_KINDS = {'setup': ('setup', 'input_setup', 'output_setup', 'recovery'),
               'hold': ('hold', 'input_hold', 'output_hold', 'removal')}


def timing(build, args):
    rows = [['level', 'mode', 'corner', 'setup ps', 'hold ps']]
    paths = []
    for level in (args.partition, args.top):
        relative = f'signoff/{level}/report.json'
        items = {item['name']: item for item in build.check(level, 'slack')['items']}
        figures = build.report(level).get('figures') or {}
        for mode in MODES:
            for corner in SIGNOFF_CORNERS:
                row = [level, mode, corner]
                for kind in ('setup', 'hold'):
                    name = f'{kind}/{mode}/{corner}'
                    if name not in items:
                        raise build.fail(relative, f'no slack item {name}')
                    found = []
                    for other in SLACK_KINDS[kind]:
                        item = items.get(f'{other}/{mode}/{corner}')
                        if item is not None:
                            match = parse(build, relative, SLACK_TEXT, item['text'])
                            found.append((float(match.group(1)) * 1000.0, other, item, match))
                    slack, other, item, match = min(found, key=lambda entry: entry[0])
                    figure = figures.get(f'{kind}_slack_{mode}_{corner}_ns')
                    if figure is not None and abs(float(figure) * 1000.0 - slack) > 0.1:
                        raise build.fail(relative, f'figure {kind}_slack_{mode}_{corner}_ns {figure} ns is not '
                                                   f'the worst of its items ({slack / 1000.0} ns)')
                    status = item['status']
                    row.append(f'{slack:.1f}' + ('' if status == 'pass' else f' {status.upper()}'))
                    bar = '' if float(match.group(2)) == 0 else f' (at least {float(match.group(2)) * 1000:.1f} ps)'
                    paths.append(f'{level} {other}/{mode}/{corner} {slack:.1f} ps{bar}: {match.group(3)} to {match.group(4)}')
                rows.append(row)
    return (['Worst setup and hold slack of each level, from the sign-off timing at each mode and corner', '']
            + table(rows, 3) + ['', 'Worst paths'] + paths)


# Port budgets and forwarded clocks

def port_budgets(build, args):
    columns = [f'{block} {side}' for block in args.blocks for side in ('su', 'ho')]
    heading = 'through the partition pins (ps): setup and hold in '
    groups = None
    by_context = [['mode/corner'] + columns]
    worst = {}
    flagged = []
    for label, relative in flat_reports():
        line, body = section(build, relative, heading, prefix=True)
        if line[len(heading):].split(', ') != list(args.blocks):
            raise build.fail(relative, f'the partition pins are given for {line[len(heading):]}, not {", ".join(args.blocks)}')
        values = {}
        for row in body:
            match = parse(build, relative, rf'(\S+)((?:\s+{CELL}){{{len(columns)}}}){FLAG}', row)
            values[match.group(1)] = match.group(2).split()
            if match.group(3):
                flagged.append(f'{label} {match.group(1)}: {match.group(3)}')
        if groups is None:
            groups = list(values)
        elif sorted(values) != sorted(groups):
            raise build.fail(relative, 'the pin groups differ from those at func/slow')
        context_row = [label]
        for column in range(len(columns)):
            timed = [float(cells[column]) for cells in values.values() if cells[column] != '-']
            context_row.append(f'{min(timed):.2f}' if timed else '-')
        by_context.append(context_row)
        for group, cells in values.items():
            for side in range(2):
                timed = [float(cell) for cell in cells[side::2] if cell != '-']
                worst[(group, label, side)] = f'{min(timed):.2f}' if timed else '-'

    labels = [label for label, _ in flat_reports()]
    by_group = [['pin group'] + [f'{label} {side}' for label in labels for side in ('su', 'ho')]]
    untimed = []
    for group in groups:
        cells = [worst[(group, label, side)] for label in labels for side in range(2)]
        if all(cell == '-' for cell in cells):
            untimed.append(group)
        else:
            by_group.append([group] + cells)

    lines = ['Flat timing through the partition pins in each placed copy, worst slack in ps (su setup, ho hold)', '']
    lines += table(by_context)
    lines += ['', 'Worst of the placed copies by pin group', '']
    lines += table(by_group)
    lines += ['untimed in every copy: ' + (', '.join(untimed) if untimed else 'none')]
    lines += ['flagged rows: ' + ('none' if not flagged else '')] + flagged

    for corner in FLAT_CORNERS:
        relative = f'checks/port_clocks/func_{corner}.rpt'
        lines += ['', f'Port registers and forwarded clocks, func/{corner}', '']
        line, body = section(build, relative, 'registers on port paths (ps)')
        parse(build, relative, r'clock\s+sinks\s+ports\s+mean\s+earliest\s+latest\s+skew\s+off\s+limit', body[0])
        for row in body[1:]:
            parse(build, relative, rf'\S+\s+\d+\s+\d+(?:\s+{NUMBER}){{6}}(?:\s+FAIL at \S+)?', row)
        lines += [line] + body + ['']

        note = 'slack columns are what is left once the offset is taken off'
        line, body = section(build, relative, 'forwarded clocks (ps)')
        if note not in body:
            raise build.fail(relative, f'no line "{note}" after the forwarded clocks')
        body = body[:body.index(note) + 1]
        parse(build, relative, r'port\s+arrival\s+frame\s+offset\s+out su\s+out ho\s+in su\s+in ho', body[0])
        for row in body[1:-1]:
            parse(build, relative, rf'\S+(?:\s+{NUMBER}){{3}}(?:\s+{CELL}){{4}}(?:\s+FAIL, .+)?', row)
        if len(body) != len(args.blocks) + 2:
            raise build.fail(relative, f'{len(body) - 2} forwarded clocks, not {len(args.blocks)}')
        lines += [line] + body + [result_line(build, relative, 'port_clocks', f'func/{corner}')]
    return lines


# PLL control window

def pll_window(build, args):
    labels = []
    slack = {}
    pins = None
    flagged = []
    for label, relative in flat_reports():
        labels.append(label)
        _, body = section(build, relative, 'PLL control pins (ps)')
        found = []
        for row in body:
            match = parse(build, relative, rf'(\S+) (setup|hold)\s+({CELL}){FLAG}', row)
            slack[(match.group(1), match.group(2), label)] = match.group(3)
            if match.group(1) not in found:
                found.append(match.group(1))
            if match.group(4):
                flagged.append(f'{label} {match.group(1)} {match.group(2)}: {match.group(4)}')
        if pins is None:
            pins = found
        elif sorted(found) != sorted(pins):
            raise build.fail(relative, 'the PLL pins differ from those at func/slow')
        for pin in found:
            for kind in ('setup', 'hold'):
                if (pin, kind, label) not in slack:
                    raise build.fail(relative, f'no {kind} row for {pin}')

    rows = [['pin'] + [f'{label} {side}' for label in labels for side in ('su', 'ho')]]
    for pin in pins:
        rows.append([pin] + [slack[(pin, kind, label)] for label in labels for kind in ('setup', 'hold')])
    worst = ['worst']
    for label in labels:
        for kind in ('setup', 'hold'):
            timed = [float(slack[(pin, kind, label)]) for pin in pins if slack[(pin, kind, label)] != '-']
            worst.append(f'{min(timed):.3f}' if len(timed) == len(pins) else '-')
    rows.append(worst)
    return (['Slack in ps of the PLL control pins to the reference clock in flat timing (su setup, ho hold),',
             "after the library's 150 ps setup and 100 ps hold window", '']
            + table(rows) + ['', 'flagged rows: ' + ('none' if not flagged else '')] + flagged)


# Flat timing

def flat_timing(build, args):
    lines = ['Flat timing of both levels with extracted parasitics, slack in ps']
    for label, relative in flat_reports():
        report = build.lines(relative)
        first = report[0] if report else ''
        parse(build, relative, rf'flat_timing {re.escape(label)}: .+', first)
        _, body = section(build, relative, 'slack (ps)')
        names = [parse(build, relative, rf'(setup|hold) (WNS|TNS)\s+{CELL}{FLAG}', row).group(1, 2) for row in body]
        expected = [(side, figure) for side in ('setup', 'hold') for figure in ('WNS', 'TNS')]
        if names != expected:
            raise build.fail(relative, 'slack section does not hold exactly setup WNS, setup TNS, hold WNS, hold TNS')
        lines += ['', first] + body + [result_line(build, relative, 'flat_timing', label)]
    return lines


# IR drop

IR_TEXT = r'(-?\d+(?:\.\d+)?(?:e-?\d+)?) % \(at most ([\d.]+)\)(?:, .+)?'


def ir(build, args):
    relative = 'checks/ir_split/report.rpt'
    lines = build.lines(relative)
    if len(lines) < 3:
        raise build.fail(relative, 'too short')
    parse(build, relative, r'partition: .+; top: .+', lines[0])
    parse(build, relative, r'drop\s+%\s+limit', lines[1])
    rows = []
    for line in lines[2:-1]:
        rows.append(parse(build, relative, rf'(partition|top|sum) (VDD|VSS|VDDA)\s+{NUMBER}\s+{NUMBER}(?:\s+over)?', line).group(1, 2))
    expected = [(share, net) for net in CORE_NETS for share in ('partition', 'top', 'sum')] + [('top', 'VDDA')]
    if sorted(rows) != sorted(expected):
        raise build.fail(relative, 'the drops are not exactly partition, top and sum of VDD and VSS, and top VDDA')
    excerpt = ['Static IR drop split between the levels, in percent of the supply', ''] + lines[:-1]
    excerpt += [parse(build, relative, r'PASS ir_split|FAIL ir_split: .+', lines[-1]).group(0)]

    excerpt += ['', "Sign-off's IR drop of each level"]
    for level, nets in ((args.partition, CORE_NETS), (args.top, CORE_NETS + ('VDDA',))):
        items = {item['name']: item for item in build.check(level, 'ir')['items']}
        for net in nets:
            name = f'drop/{net}'
            if name not in items:
                raise build.fail(f'signoff/{level}/report.json', f'no ir item {name}')
            parse(build, f'signoff/{level}/report.json', IR_TEXT, items[name]['text'])
            excerpt.append(f'{level} {name} {items[name]["status"]}: {items[name]["text"]}')
    return excerpt


# Verdicts

SUMMARY_LINE = r'(pass) (\S+)|(FAIL) (\S+):.*'


def verdicts(build, args):
    levels = (args.partition, args.top)
    lines = ['Sign-off verdict of each level, its checks (items passed of items judged), and the project checks', '']
    names = []
    cells = {}
    for level in levels:
        report = build.report(level)
        relative = f'signoff/{level}/report.json'
        verdict = report.get('verdict')
        not_run = report.get('not_run')
        if not isinstance(verdict, str) or not verdict or not isinstance(not_run, list):
            raise build.fail(relative, 'no verdict or not_run list')
        release = 'with --release' if report.get('release') is True else 'without --release'
        lines.append(f'SIGNOFF {verdict} {level} ({release}, checks not run: {", ".join(map(str, not_run)) or "none"})')
        for name in report['checks']:
            check = build.check(level, name)
            if not isinstance(check.get('status'), str):
                raise build.fail(relative, f'check {name} has no status')
            passed = sum(item['status'] == 'pass' for item in check['items'])
            judged = sum(item['status'] != 'n/a' for item in check['items'])
            cells[(name, level)] = f'{check["status"].upper()} {passed}/{judged}'
            if name not in names:
                names.append(name)
    rows = [['check'] + list(levels)]
    rows += [[name] + [cells.get((name, level), '-') for level in levels] for name in names]
    lines += [''] + table(rows, len(levels) + 1)

    relative = 'checks/summary.txt'
    summary = build.lines(relative)
    if not summary:
        raise build.fail(relative, 'empty')
    tally = parse(build, relative, r'checks: (\d+) passed, (\d+) failed', summary[-1])
    outcomes = [parse(build, relative, SUMMARY_LINE, line) for line in summary[:-1]]
    passed = sum(match.group(1) == 'pass' for match in outcomes)
    if (passed, len(outcomes) - passed) != (int(tally.group(1)), int(tally.group(2))):
        raise build.fail(relative, f'{len(outcomes)} results do not add up to "{summary[-1]}"')
    lines += ['', 'Project checks (make checks)'] + summary
    return lines


TOPICS = {
    'timing': timing,
    'port_budgets': port_budgets,
    'pll_window': pll_window,
    'flat_timing': flat_timing,
    'ir': ir,
    'verdicts': verdicts,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--build', default='build', help='build folder of the run')
    parser.add_argument('--out', default='runs/release', help='folder for the excerpts')
    parser.add_argument('--partition', default='tso_port')
    parser.add_argument('--top', default='tso_top')
    parser.add_argument('--blocks', nargs='+', default=['u_port0', 'u_port1', 'u_port2', 'u_port3'],
                        help='placed copies of the partition, in the order flat timing gives them')
    parser.add_argument('--topics', nargs='+', choices=list(TOPICS), default=list(TOPICS))
    args = parser.parse_args()

    # Every topic is read before any file is written, so that a failure leaves the folder as it was.
    excerpts = {}
    failures = []
    for topic in args.topics:
        build = Build(args.build)
        try:
            lines = TOPICS[topic](build, args)
        except Failure as failure:
            failures.append(f'{topic}: {failure}')
            continue
        header = ('Generated by scripts/report_excerpts.py from these files of the build folder: '
                  + ', '.join(build.read))
        excerpts[topic] = '\n'.join([header, ''] + lines) + '\n'
    if failures:
        for failure in failures:
            print(f'FAIL report_excerpts {failure}', file=sys.stderr)
        print(f'FAIL report_excerpts: {len(failures)} of {len(args.topics)} topics unread, nothing written',
              file=sys.stderr)
        sys.exit(1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for topic, text in excerpts.items():
        path = out / f'{topic}.txt'
        path.with_suffix('.new').write_text(text)
        os.replace(path.with_suffix('.new'), path)
        print(f'{path}: {text.count(chr(10))} lines')


if __name__ == '__main__':
    main()
