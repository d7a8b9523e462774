#!/usr/bin/env python3
"""Holds the top's layout and the partition's to the floorplan targets that sign-off does not judge."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import UTILIZATION_PCT, UTILIZATION_SLACK_PCT  # noqa: E402

CHANNEL_MAX_UM = 12.0
KEEPOUT_UM = 10.0
PLL_SUPPLIES = ('VDDA', 'VSS')
ROTATED = ('E', 'W', 'FE', 'FW')
TOLERANCE_UM = 0.001


class Failure(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ''
        self.size = None
        self.pins = {}


def read_lef(paths):
    """Macros with their class, size and pin shapes, and the routing layers' default widths."""
    macros, widths = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f'no LEF {path}')
        macro = pin = layer = None
        in_layer = None
        for line in open(path):
            words = line.split('#')[0].split()
            if not words:
                continue
            if macro is None and words[0] == 'LAYER' and len(words) == 2:
                in_layer = words[1]
            elif macro is None and in_layer and words[0] == 'WIDTH':
                widths.setdefault(in_layer, float(words[1]))
            elif macro is None and in_layer and words[0] == 'END' and words[1:] == [in_layer]:
                in_layer = None
            elif words[0] == 'MACRO' or (words[0] == 'SITE' and len(words) == 2):
                macro = macros.setdefault(words[1], Macro(words[1]))
                pin = None
            elif macro is None:
                continue
            elif words[0] == 'END' and words[1:] == [macro.name]:
                macro = None
            elif words[0] == 'CLASS' and pin is None:
                macro.kind = ' '.join(word for word in words[1:] if word != ';')
            elif words[0] == 'SIZE':
                macro.size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                macro.pins[pin] = []
            elif pin and words[0] == 'LAYER':
                layer = words[1]
            elif pin and words[0] == 'RECT':
                numbers = [float(word) for word in words[1:5]]
                macro.pins[pin].append((layer, numbers))
            elif pin and words[0] == 'END' and words[1:] == [pin]:
                pin = None
    return macros, widths


# DEF
def statements(stream, section):
    text = []
    for line in stream:
        words = line.split()
        if words[:2] == ['END', section]:
            return
        text.extend(words)
        if words and words[-1] == ';':
            yield text
            text = []
    raise Failure(f'no END {section}')


def read_def(path, widths, with_routes):
    if not os.path.isfile(path):
        raise Failure(f'no DEF {path}')
    design = {'components': {}, 'rows': [], 'nets': {}, 'wires': [], 'special': []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                design['dbu'] = float(words[3])
            elif words[0] == 'DIEAREA':
                design['die'] = [float(word) for word in words if re.fullmatch(r'-?\d+', word)]
            elif words[0] == 'ROW':
                design['rows'].append(words)
            elif words[0] == 'COMPONENTS':
                for item in statements(stream, 'COMPONENTS'):
                    read_component(design, item)
            elif words[0] == 'NETS':
                for item in statements(stream, 'NETS'):
                    read_net(design, item, widths, with_routes, special=False)
            elif words[0] == 'SPECIALNETS':
                for item in statements(stream, 'SPECIALNETS'):
                    read_net(design, item, widths, with_routes, special=True)
    if 'dbu' not in design:
        raise Failure(f'{path}: no UNITS')
    return design


def read_component(design, words):
    if words[0] != '-':
        raise Failure(f'cannot read the component {" ".join(words[:6])}')
    place = None
    for index, word in enumerate(words):
        if word in ('PLACED', 'FIXED', 'COVER'):
            place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
    design['components'][words[1]] = (words[2], place)


ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
PATH_STARTS = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}


def read_net(design, words, widths, with_routes, special):
    """The net's connections, and each of its shapes as (net, layer, box in DEF units, kind)."""
    if words[0] != '-':
        raise Failure(f'cannot read the net {" ".join(words[:6])}')
    name = words[1]
    ends = []
    index = 2
    while index < len(words) and words[index] == '(':
        ends.append((words[index + 1], words[index + 2]))
        index += 4
    if not special:
        design['nets'][name] = ends
    if not with_routes:
        return

    shapes = design['special' if special else 'wires']
    dbu = design['dbu']
    layer = point = None
    width = 0.0
    routing = False

    def start_path(position):
        nonlocal layer, width, point, routing
        layer = words[position]
        point = None
        routing = True
        if special:
            width = float(words[position + 1])
            return position + 2
        if layer not in widths:
            raise Failure(f'net {name}: no width for the layer {layer}')
        width = widths[layer] * dbu
        return position + 1

    def read_point(position):
        close = words.index(')', position)
        values = words[position + 1:close]
        x = point[0] if values[0] == '*' else float(values[0])
        y = point[1] if values[1] == '*' else float(values[1])
        extension = float(values[2]) if len(values) > 2 else None
        return (x, y), extension, close + 1

    try:
        while index < len(words):
            word = words[index]
            if word == '+':
                keyword = words[index + 1]
                if keyword in PATH_STARTS:
                    index = start_path(index + 2)
                elif keyword == 'SHIELD':
                    index = start_path(index + 3)
                elif keyword in ('SHAPE', 'STYLE', 'MASK'):
                    index += 3
                elif keyword in ('RECT', 'POLYGON') and special:
                    layer_name = words[index + 2]
                    index += 3
                    corners = []
                    while index < len(words) and words[index] == '(':
                        position, _, index = read_point(index)
                        corners.append(position)
                    xs = [corner[0] for corner in corners]
                    ys = [corner[1] for corner in corners]
                    shapes.append((name, layer_name, [min(xs), min(ys), max(xs), max(ys)], 'rect'))
                    routing = False
                elif keyword == 'VIA' and special:
                    via = words[index + 2]
                    index += 3
                    if words[index] in ORIENTS:
                        index += 1
                    while index < len(words) and words[index] == '(':
                        position, _, index = read_point(index)
                        shapes.append((name, via, [position[0], position[1], position[0], position[1]], 'via'))
                    routing = False
                else:
                    routing = False
                    index += 2
            elif not routing:
                index += 1
            elif word == 'NEW':
                index = start_path(index + 1)
            elif word in ('MASK', 'TAPERRULE'):
                index += 2
            elif word == 'TAPER':
                index += 1
            elif word == 'DO':
                index += 7
            elif word == '(':
                position, extension, index = read_point(index)
                if point is not None:
                    half = width / 2
                    reach = (half if extension is None else extension) if not special else 0.0
                    if point[1] == position[1]:
                        box = [min(point[0], position[0]) - reach, point[1] - half,
                               max(point[0], position[0]) + reach, point[1] + half]
                    else:
                        box = [point[0] - half, min(point[1], position[1]) - reach,
                               point[0] + half, max(point[1], position[1]) + reach]
                    shapes.append((name, layer, box, 'wire'))
                point = position
            elif word == 'RECT':
                numbers = [float(value) for value in words[index + 2:index + 6]]
                shapes.append((name, layer, normal([point[0] + numbers[0], point[1] + numbers[1],
                                                    point[0] + numbers[2], point[1] + numbers[3]]), 'rect'))
                index += 7
            elif word == 'VIRTUAL':
                point, _, index = read_point(index + 1)
            elif word == ';':
                index += 1
            elif point is not None:
                shapes.append((name, word, [point[0], point[1], point[0], point[1]], 'via'))
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    index += 1
            else:
                raise Failure(f'net {name}: cannot read {word!r} in its routing')
    except (IndexError, ValueError) as error:
        raise Failure(f'net {name}: cannot read its routing ({error})')


def normal(box):
    return [min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])]


def overlaps(first, second, tolerance):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def point_inside(box, other, tolerance):
    """A zero-size box (a via) strictly inside another."""
    return other[0] + tolerance < box[0] < other[2] - tolerance and other[1] + tolerance < box[1] < other[3] - tolerance


def touches(shape, area, tolerance):
    if shape[0] == shape[2] and shape[1] == shape[3]:
        return point_inside(shape, area, tolerance)
    return overlaps(shape, area, tolerance)


def within(shape, area, tolerance):
    return (shape[0] >= area[0] - tolerance and shape[1] >= area[1] - tolerance
            and shape[2] <= area[2] + tolerance and shape[3] <= area[3] + tolerance)


def clip(shape, area):
    return [max(shape[0], area[0]), max(shape[1], area[1]), min(shape[2], area[2]), min(shape[3], area[3])]


def placed_box(macro, place, dbu):
    """The outline of a placed instance, in DEF units."""
    x, y, orient = place
    width, height = macro.size
    if orient in ROTATED:
        width, height = height, width
    return [x, y, x + width * dbu, y + height * dbu]


def transform(rect, macro, place, dbu):
    """A LEF rectangle of a placed instance, in DEF units."""
    x, y, orient = place
    width, height = macro.size
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        mapped = {
            'N': (px, py), 'S': (width - px, height - py), 'FN': (width - px, py), 'FS': (px, height - py),
            'E': (py, width - px), 'W': (height - py, px), 'FE': (py, px), 'FW': (height - py, width - px),
        }[orient]
        corners.append((x + mapped[0] * dbu, y + mapped[1] * dbu))
    return normal([corners[0][0], corners[0][1], corners[1][0], corners[1][1]])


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


def um(value, dbu):
    return f'{value / dbu:.3f}'


def where(box, dbu):
    return f'({um(box[0], dbu)}, {um(box[1], dbu)}) to ({um(box[2], dbu)}, {um(box[3], dbu)})'


# Checks
def check_utilization(report, design, macros, core_um):
    """The core is the flow's, since rows are cut away beside the macros at the core's edge."""
    dbu = design['dbu']
    core = [value * dbu for value in core_um]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    faults = []
    for words in design['rows']:
        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        if x < core[0] - 1 or y < core[1] - 1 or x + count * step > core[2] + 1 or y > core[3] + 1:
            faults.append(f'the row {words[1]} lies outside the core {core_um}')
    area = 0.0
    for name, (master, place) in design['components'].items():
        macro = macros.get(master)
        if macro is None or macro.size is None:
            faults.append(f'no LEF view of {master}')
            continue
        if macro.kind != 'CORE SPACER':
            area += macro.size[0] * macro.size[1]
    percent = 100.0 * area / core_area if core_area > 0 else 0.0
    if abs(percent - UTILIZATION_PCT) > UTILIZATION_SLACK_PCT:
        faults.append(f'{percent:.2f}% against {UTILIZATION_PCT}% +- {UTILIZATION_SLACK_PCT}')
    report.check('partition utilization', sorted(set(faults)),
                 f'{percent:.2f}% ({area:.0f} of {core_area:.0f} um2 of core)')


def check_partitions(report, design, partition, macros, master_name, count):
    dbu = design['dbu']
    master = macros.get(master_name)
    if master is None or master.size is None:
        raise Failure(f'no LEF view of the partition {master_name}')
    found = {name: place for name, (master_of, place) in design['components'].items() if master_of == master_name}
    faults = []
    die = partition.get('die', [])
    if len(die) != 4:
        raise Failure('the partition DEF has no DIEAREA')
    width, height = (die[2] - die[0]) / partition['dbu'], (die[3] - die[1]) / partition['dbu']
    if abs(width - master.size[0]) > TOLERANCE_UM or abs(height - master.size[1]) > TOLERANCE_UM:
        faults.append(f'the LEF view is {master.size[0]:g} x {master.size[1]:g} um, the partition DEF {width:g} x {height:g} um')
    if len(found) != count:
        faults.append(f'{len(found)} instances of {master_name}, not {count}')
    unplaced = [name for name, place in found.items() if place is None]
    faults += [f'{name} is not placed' for name in sorted(unplaced)]
    placed = {name: place for name, place in found.items() if place is not None}
    orients = sorted({place[2] for place in placed.values()})
    if len(orients) > 1:
        faults += [f'{name} is turned {place[2]}' for name, place in sorted(placed.items())]
    report.check('partitions', faults, f'{len(found)} of {master_name}, all {orients[0] if orients else "-"}')

    faults = []
    boxes = sorted((placed_box(master, place, dbu), name) for name, place in placed.items())
    widths = []
    for (left, left_name), (right, right_name) in zip(boxes, boxes[1:]):
        if left[1] >= right[3] or right[1] >= left[3]:
            faults.append(f'{left_name} and {right_name} are not side by side')
            continue
        channel = (right[0] - left[2]) / dbu
        widths.append(channel)
        if channel < 0:
            faults.append(f'{left_name} and {right_name} overlap by {-channel:.3f} um')
        elif channel > CHANNEL_MAX_UM + TOLERANCE_UM:
            faults.append(f'the channel between {left_name} and {right_name} is {channel:.3f} um, over {CHANNEL_MAX_UM:g}')
    report.check('partition channels', faults,
                 f'{", ".join(f"{width:.3f}" for width in widths)} um (at most {CHANNEL_MAX_UM:g})')


def check_pll(report, design, macros, pll_master):
    dbu = design['dbu']
    tolerance = TOLERANCE_UM * dbu
    pll_macro = macros.get(pll_master)
    if pll_macro is None or pll_macro.size is None:
        raise Failure(f'no LEF view of {pll_master}')
    plls = [(name, place) for name, (master, place) in design['components'].items() if master == pll_master]
    if len(plls) != 1 or plls[0][1] is None:
        raise Failure(f'expected one placed {pll_master}, found {len(plls)}')
    pll_name, place = plls[0]
    outline = placed_box(pll_macro, place, dbu)
    margin = KEEPOUT_UM * dbu
    ring = [outline[0] - margin, outline[1] - margin, outline[2] + margin, outline[3] + margin]

    # cells
    faults = []
    for name, (master, spot) in design['components'].items():
        if name == pll_name:
            continue
        macro = macros.get(master)
        if macro is None or macro.size is None:
            faults.append(f'no LEF view of {master}')
        elif spot is not None and overlaps(placed_box(macro, spot, dbu), ring, tolerance):
            faults.append(f'{name} ({master}) at {where(placed_box(macro, spot, dbu), dbu)}')
    report.check('PLL keep-out cells', faults, f'none within {KEEPOUT_UM:g} um of {pll_name} at {where(outline, dbu)}')

    # the PLL's own nets, each with the lanes east of its pins
    lanes = {}
    for net, ends in design['nets'].items():
        for instance, pin in ends:
            if instance != pll_name:
                continue
            for layer, rect in pll_macro.pins.get(pin, []):
                box = transform(rect, pll_macro, place, dbu)
                reach = 0.05 * dbu
                lanes.setdefault(net, []).append([box[0] - reach, box[1] - reach, ring[2] + reach, box[3] + reach])

    over, in_ring = [], []
    for net, layer, shape, kind in design['wires']:
        if not touches(shape, ring, tolerance):
            continue
        part = clip(shape, ring) if kind != 'via' else shape
        if any(within(part, lane, tolerance) for lane in lanes.get(net, [])):
            continue
        text = f'{kind} of {net} on {layer} at {where(shape, dbu)}'
        if touches(shape, outline, tolerance):
            over.append(text)
        else:
            in_ring.append(text)
    report.check('PLL outline signal wires', over, 'only the PLL\'s own nets, at its pins')
    report.check('PLL keep-out signal wires', in_ring, 'only the PLL\'s own nets, straight from the east')

    faults = []
    for net, layer, shape, kind in design['special']:
        if net in PLL_SUPPLIES:
            continue
        if touches(shape, outline, tolerance):
            faults.append(f'{kind} of {net} on {layer} at {where(shape, dbu)}')
    report.check('PLL outline supplies', faults, f'only {" and ".join(PLL_SUPPLIES)}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--partition-def', required=True)
    parser.add_argument('--partition-settings', required=True, help="the partition flow's settings, with core_um")
    parser.add_argument('--lef', nargs='+', required=True, help='technology, cells, macros, PLL and partition')
    parser.add_argument('--partition', default='tso_port')
    parser.add_argument('--partitions', type=int, default=4)
    parser.add_argument('--pll', default='core_pll')
    args = parser.parse_args()

    report = Report()
    try:
        macros, widths = read_lef(args.lef)
        if not widths:
            raise Failure('no routing layer widths in the LEFs; give the technology LEF')
        if not os.path.isfile(args.partition_settings):
            raise Failure(f'no settings {args.partition_settings}')
        core_um = json.load(open(args.partition_settings)).get('core_um')
        if not core_um or len(core_um) != 4:
            raise Failure(f'{args.partition_settings}: no core_um')
        partition = read_def(args.partition_def, widths, with_routes=False)
        check_utilization(report, partition, macros, core_um)
        top = read_def(args.top_def, widths, with_routes=True)
        check_partitions(report, top, partition, macros, args.partition, args.partitions)
        check_pll(report, top, macros, args.pll)
    except Failure as failure:
        print(f'FAIL floorplan_top: {failure}')
        sys.exit(1)
    sys.exit(1 if report.failed else 0)


if __name__ == '__main__':
    main()
