#!/usr/bin/env python3
"""Holds a placed partition and the settings its flow applied to the floorplan and scan targets.

The targets are the plan's: 54% utilization counted as cells, taps and macros over the core,
macros turned R0 or MY only with their pins facing logic, halos of about 7 um, pins on their
sides, routing on M1 to M6 only, and four scan chains from scan_in to scan_out with a
buffered scan enable. Each check prints PASS or FAIL; any FAIL ends with exit status 1.
"""

import argparse
import collections
import fnmatch
import json
import re
import sys

UTILIZATION_PCT = 54.0
UTILIZATION_SLACK_PCT = 1.5
HALO_UM = 7.0
HALO_SLACK_UM = 0.5
MACRO_ORIENTS = {'N': 'R0', 'FN': 'MY'}
TOP_LAYER = 6
PIN_SIDES = {
    'top': ['lane_*', 'desc_*', 'rdreq_*', 'rpt_*', 'clk', 'rst_n', 'test_mode', 'scan_en', 'scan_in*', 'scan_out*'],
    'bottom': ['tx_*'],
}
SCAN_CHAINS = 4
SCAN_FLOPS = 'SDFH*'
SPARE_PREFIX = 'spare_'
PASS_THROUGH = ('BUF*', 'HB*', 'INV*')


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = ''
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    cells, sites = {}, {}
    for path in paths:
        cell = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                cell = cells.setdefault(words[1], Cell(words[1]))
            elif cell is None:
                if words[0] == 'SITE' and len(words) == 2:
                    site = words[1]
                elif words[0] == 'SIZE' and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == 'END' and len(words) > 1 and words[1] == site:
                    site = None
                continue
            elif words[0] == 'END' and len(words) > 1 and words[1] == cell.name:
                cell = None
            elif words[0] == 'CLASS' and pin is None:
                cell.kind = ' '.join(word for word in words[1:] if word != ';')
            elif words[0] == 'SIZE':
                cell.width, cell.height = float(words[1]), float(words[3])
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin is not None:
                cell.pins[pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return cells, sites


def statements(lines):
    text = ''
    for line in lines:
        text += line
        if line.rstrip().endswith(';'):
            yield text.split()
            text = ''


def read_def(path):
    design = {'components': {}, 'pins': {}, 'nets': {}, 'rows': [], 'special_layers': set(), 'wire_layers': set()}
    section = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    design['dbu'] = float(words[3])
                elif words[0] == 'DIEAREA':
                    numbers = [float(word) for word in words if re.fullmatch(r'-?\d+', word)]
                    design['die'] = numbers
                elif words[0] == 'ROW':
                    design['rows'].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
                    section, body = words[0], []
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != '-':
            continue
        name = words[1]
        if section == 'COMPONENTS':
            place = None
            for index, word in enumerate(words):
                if word in ('PLACED', 'FIXED', 'COVER'):
                    place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            design['components'][name] = (words[2], place)
        elif section == 'PINS':
            layers, place, net = [], None, None
            for index, word in enumerate(words):
                if word == 'LAYER':
                    layers.append(words[index + 1])
                elif word in ('PLACED', 'FIXED', 'COVER'):
                    place = (float(words[index + 2]), float(words[index + 3]))
                elif word == 'NET':
                    net = words[index + 1]
            design['pins'][name] = {'layers': layers, 'place': place, 'net': net}
        elif section == 'NETS':
            ends = []
            index = 2
            while index < len(words) and words[index] == '(':
                ends.append((words[index + 1], words[index + 2]))
                index += 4
            design['nets'][name] = ends
            for index, word in enumerate(words):
                if word in ('ROUTED', 'NEW', 'FIXED'):
                    design['wire_layers'].add(words[index + 1])
        elif section == 'SPECIALNETS':
            for index, word in enumerate(words):
                if word in ('ROUTED', 'NEW', 'FIXED'):
                    design['special_layers'].add(words[index + 1])


def layer_level(name):
    match = re.fullmatch(r'M(\d+)', name)
    return int(match.group(1)) if match else None


def plain(name):
    return name.replace('\\', '')


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, faults, detail=''):
        if faults:
            self.failed += 1
            print(f'FAIL {name}')
            for fault in faults[:20]:
                print(f'  {fault}')
            if len(faults) > 20:
                print(f'  and {len(faults) - 20} more')
        else:
            print(f'PASS {name}' + (f': {detail}' if detail else ''))


def macro_box(cell, place, dbu):
    x, y, orient = place
    width, height = (cell.height, cell.width) if orient in ('E', 'W', 'FE', 'FW') else (cell.width, cell.height)
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def check_utilization(report, design, cells, settings):
    core = settings['core_um']
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    unknown = set()
    for master, _ in design['components'].values():
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
        elif cell.kind != 'CORE SPACER':
            area += cell.width * cell.height
    percent = 100.0 * area / core_area
    faults = [f'no LEF view of {master}' for master in sorted(unknown)]
    if abs(percent - UTILIZATION_PCT) > UTILIZATION_SLACK_PCT:
        faults.append(f'{percent:.2f}% against {UTILIZATION_PCT}% +- {UTILIZATION_SLACK_PCT}')
    if abs(settings.get('utilization_pct', 0) - UTILIZATION_PCT) > 1e-6:
        faults.append(f'the flow aims at {settings.get("utilization_pct")}%')
    report.check('utilization', faults, f'{percent:.2f}% of {core_area:.0f} um2')


def check_macros(report, design, cells, settings):
    dbu = design['dbu']
    core = settings['core_um']
    halo = settings.get('macro_halo_um', 0)
    faults = []
    if set(settings.get('macro_orients', [])) - set(MACRO_ORIENTS.values()):
        faults.append(f'the flow allows {settings.get("macro_orients")}')
    boxes = {}
    for name, (master, place) in design['components'].items():
        cell = cells.get(master)
        if cell is None or not cell.kind.startswith('BLOCK'):
            continue
        if place is None:
            faults.append(f'{plain(name)} is not placed')
            continue
        if place[2] not in MACRO_ORIENTS:
            faults.append(f'{plain(name)} is turned {place[2]}')
        boxes[name] = (macro_box(cell, place, dbu), place[2], cell)
    if not boxes:
        faults.append('no macro found')

    # pins on the left edge in R0 and on the right edge in MY must not face the core's edge
    for name, (box, orient, cell) in boxes.items():
        if orient == 'N' and box[0] - core[0] < halo - 0.01:
            faults.append(f'{plain(name)} has its pins against the core edge')
        if orient == 'FN' and core[2] - box[2] < halo - 0.01:
            faults.append(f'{plain(name)} has its pins against the core edge')
    report.check('macros', faults, f'{len(boxes)} macros, all {"/".join(MACRO_ORIENTS.values())}')
    return boxes


def check_halos(report, design, sites, settings, boxes):
    dbu = design['dbu']
    halo = settings.get('macro_halo_um', 0)
    faults = []
    if abs(halo - HALO_UM) > HALO_SLACK_UM:
        faults.append(f'the flow sets a halo of {halo} um')
    for site, x, y, count, step in design['rows']:
        if site not in sites:
            faults.append(f'no LEF view of the site {site}')
            break
        row = (x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + sites[site][1])
        for name, (box, _, _) in boxes.items():
            grown = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
            if row[0] < grown[2] and grown[0] < row[2] and row[1] < grown[3] and grown[1] < row[3]:
                faults.append(f'a row at ({row[0]:.2f}, {row[1]:.2f}) lies within the halo of {plain(name)}')
    report.check('halos', faults, f'{halo} um, {len(design["rows"])} rows clear')


def check_pins(report, design):
    die = design['die']
    dbu = design['dbu']
    faults = []
    for name, pin in design['pins'].items():
        if pin['net'] in ('VDD', 'VSS'):
            continue
        if pin['place'] is None:
            faults.append(f'{plain(name)} is not placed')
            continue
        x, y = pin['place']
        distances = {'left': x - die[0], 'right': die[2] - x, 'bottom': y - die[1], 'top': die[3] - y}
        side = min(distances, key=distances.get)
        wanted = [edge for edge, patterns in PIN_SIDES.items()
                  if any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)]
        if not wanted:
            faults.append(f'{plain(name)} has no side in the plan')
        elif side not in wanted:
            faults.append(f'{plain(name)} is on the {side} edge, not the {wanted[0]}')
        if distances[side] > 0.5 * dbu:
            faults.append(f'{plain(name)} lies {distances[side] / dbu:.2f} um inside the die')
    report.check('pin sides', faults, f'{len(design["pins"])} pins')


def check_layers(report, design, settings):
    faults = []
    for key in ('routing_layers', 'clock_routing_layers'):
        for value in settings.get(key, ['missing']):
            levels = [layer_level(name) for name in str(value).split('-')]
            if None in levels or max(levels) > TOP_LAYER:
                faults.append(f'the flow routes {key.replace("_", " ")} on {value}')
    for value in settings.get('pin_layers', []):
        level = layer_level(value)
        if level is None or level > TOP_LAYER:
            faults.append(f'the flow puts pins on {value}')
    for name, pin in design['pins'].items():
        for layer in pin['layers']:
            if layer_level(layer) is None or layer_level(layer) > TOP_LAYER:
                faults.append(f'pin {plain(name)} is on {layer}')
    for layer in sorted(design['special_layers'] | design['wire_layers']):
        if layer_level(layer) is None or layer_level(layer) > TOP_LAYER:
            faults.append(f'wires on {layer}')
    report.check('routing layers', faults, f'M1 to M{TOP_LAYER}')


def check_scan(report, design, cells, settings):
    components = design['components']
    loads = collections.defaultdict(list)
    driven = {}
    pins_of = collections.defaultdict(dict)
    for net, ends in design['nets'].items():
        for instance, pin in ends:
            if instance == 'PIN':
                loads[net].append(('PIN', pin))
                continue
            pins_of[instance][pin] = net
            master = components.get(instance, ('', None))[0]
            direction = cells[master].pins.get(pin, '') if master in cells else ''
            if direction == 'OUTPUT':
                driven[(instance, pin)] = net
            else:
                loads[net].append((instance, pin))

    scan_masters = [name for name, (master, _) in components.items() if fnmatch.fnmatchcase(master, SCAN_FLOPS)]
    # spare flops stay out of the chains until a metal change stitches one in
    spares = [name for name in scan_masters if plain(name).startswith(SPARE_PREFIX)]
    flops = sorted(set(scan_masters) - set(spares))
    faults = []
    if settings.get('scan_chains') != SCAN_CHAINS:
        faults.append(f'the flow builds {settings.get("scan_chains")} chains')
    if not flops:
        report.check('scan chains', ['no scan flops'])
        return

    # repair may put buffers or inverters into a chain, and inverters leave a chain intact
    def is_pass_through(instance):
        master = components.get(instance, ('', None))[0]
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in PASS_THROUGH)

    def next_steps(net, end_pin):
        """Scan inputs and the end port reached from a net through buffers."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == 'PIN' and plain(pin) == end_pin:
                    found.append(('PIN', end_pin))
                elif instance != 'PIN' and pin == 'SI' and instance in flops_set:
                    found.append((instance, 'SI'))
                elif instance != 'PIN' and pin == 'A' and is_pass_through(instance):
                    output = driven.get((instance, 'Y'))
                    if output:
                        queue.append(output)
        return found

    flops_set = set(flops)
    stitched = collections.Counter()
    lengths = []
    first_stages = settings.get('scan_first_stages', [])
    for chain in range(SCAN_CHAINS):
        start, end = f'scan_in[{chain}]', f'scan_out[{chain}]'
        pin = next((pin for name, pin in design['pins'].items() if plain(name) == start), None)
        if pin is None or pin['net'] is None:
            faults.append(f'{start} drives nothing')
            continue
        net, length, last = pin['net'], 0, None
        while True:
            steps = next_steps(net, end)
            if len(steps) != 1:
                faults.append(f'chain {chain} forks or stops after {length} flops ({len(steps)} ways on)')
                break
            instance, _ = steps[0]
            if instance == 'PIN':
                break
            stitched[instance] += 1
            if stitched[instance] > 1:
                faults.append(f'chain {chain} loops at {plain(instance)}')
                break
            length += 1
            last = instance
            net = pins_of[instance].get('QN')
            if net is None:
                faults.append(f'{plain(instance)} has an open QN')
                break
        lengths.append(length)
        if last and any(fnmatch.fnmatchcase(plain(last), pattern) for pattern in first_stages):
            faults.append(f'chain {chain} ends on the synchronizer stage {plain(last)}')

    missing = [name for name in flops if stitched[name] == 0]
    if missing:
        faults.append(f'{len(missing)} scan flops are in no chain, such as {plain(missing[0])}')
    if lengths and max(lengths) - min(lengths) > max(1, 0.01 * max(lengths)):
        faults.append(f'chains are unbalanced: {lengths}')

    # scan enable: through buffers only, never straight from the port to the flops
    enable = settings.get('scan_enable', ['scan_en'])
    enable = enable[0] if isinstance(enable, list) else enable
    pin = next((pin for name, pin in design['pins'].items() if plain(name) == enable), None)
    reached, queue, seen, direct = set(), [pin['net']] if pin and pin['net'] else [], set(), 0
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, load in loads[current]:
            if load == 'SE' and instance in flops_set:
                reached.add(instance)
                direct += current == pin['net']
            elif instance != 'PIN' and load == 'A' and is_pass_through(instance):
                output = driven.get((instance, 'Y'))
                if output:
                    queue.append(output)
    if len(reached) != len(flops):
        faults.append(f'{enable} reaches {len(reached)} of {len(flops)} scan enables through buffers')
    if direct:
        faults.append(f'{enable} drives {direct} scan enables without a buffer')
    report.check('scan chains', faults, f'{len(lengths)} chains of {lengths} flops, {len(spares)} spare flops outside them')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    args = parser.parse_args()

    cells, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = json.load(open(args.settings))
    for key in ('dbu', 'die'):
        if key not in design:
            sys.exit(f'{args.def_file}: no {key}')
    if 'core_um' not in settings:
        sys.exit(f'{args.settings}: no core_um')

    report = Report()
    check_utilization(report, design, cells, settings)
    boxes = check_macros(report, design, cells, settings)
    check_halos(report, design, sites, settings, boxes)
    check_pins(report, design)
    check_layers(report, design, settings)
    check_scan(report, design, cells, settings)
    sys.exit(1 if report.failed else 0)


if __name__ == '__main__':
    main()
