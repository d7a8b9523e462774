#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: count by kind, reach from the registers, picture."""

import argparse
import collections
import math
import re
import sys

from lef_sizes import read_sizes

SPARE_PREFIX = 'spare_'
REGISTERS = ('SDFH', 'DFF')


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) / units for value in re.search(
        r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text).groups()]
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    cells = []
    for name, master, status, x, y in re.findall(
            r'^\s*-\s+(\S+)\s+(\S+)[^\n;]*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', components, re.M):
        cells.append((name.replace('\\', ''), master, status, int(x) / units, int(y) / units))
    blockages = []
    section = re.search(r'\nBLOCKAGES \d+ ;(.*?)END BLOCKAGES', text, re.S)
    if section:
        for x1, y1, x2, y2 in re.findall(
                r'-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section.group(1)):
            blockages.append(tuple(int(value) / units for value in (x1, y1, x2, y2)))
    return die, cells, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--reach', type=float, default=50.0, help='most um from a register to a group')
    parser.add_argument('--picture', help='PNG with the groups marked')
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, blockages = read_def(args.def_file)
    logic = [cell for cell in cells if not cell[1].startswith(('FILLER', 'DECAP', 'TAPCELL'))
             and cell[1] in sizes and sizes[cell[1]][1] < 1.0]
    spares = [cell for cell in logic if cell[0].startswith(SPARE_PREFIX)]
    if not spares:
        sys.exit(f'{args.def_file}: no spare cells')

    faults = []
    kinds = collections.Counter(name.split('_')[-1] for name, *_ in spares)
    masters = collections.Counter(master for _, master, *_ in spares)
    groups = collections.defaultdict(list)
    for name, master, status, x, y in spares:
        groups[name[len(SPARE_PREFIX):].rsplit('_', 1)[0]].append((x, y, master, status))
        if status != 'FIXED':
            faults.append(f'{name} is {status}, not FIXED')
    centres = {}
    for group, members in groups.items():
        left = min(x for x, *_ in members)
        right = max(x + sizes[master][0] for x, _, master, _ in members)
        centres[group] = ((left + right) / 2, members[0][1] + 0.135)
    for name, master, status, x, y in spares:
        width, height = sizes[master]
        for x1, y1, x2, y2 in blockages:
            if x < x2 and x + width > x1 and y < y2 and y + height > y1:
                faults.append(f'{name} lies in the placement blockage {x1} {y1} {x2} {y2}')

    registers = [cell for cell in logic if cell[1].startswith(REGISTERS) and not cell[0].startswith(SPARE_PREFIX)]
    farthest, farthest_name = 0.0, ''
    for name, master, _, x, y in registers:
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if distance > farthest:
            farthest, farthest_name = distance, name
    if farthest > args.reach:
        faults.append(f'register {farthest_name} is {farthest:.1f} um from the nearest group, over {args.reach:g}')

    print(f'spare cells: {len(spares)} in {len(groups)} groups, {100.0 * len(spares) / len(logic):.2f}% '
          f'of {len(logic)} cells')
    print('by kind: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())))
    print('by master: ' + ', '.join(f'{master} {count}' for master, count in sorted(masters.items())))
    print(f'farthest register from a group: {farthest:.1f} um ({farthest_name}), of {len(registers)} registers')
    for fault in faults[:20]:
        print(f'FAIL {fault}')

    if args.picture:
        draw(args, die, cells, sizes, blockages, centres)
    sys.exit(1 if faults else 0)


def draw(args, die, cells, sizes, blockages, centres):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('spares')
    layers = {kind: layout.layer(index, 0) for index, kind in
              enumerate(['die', 'blockage', 'macro', 'cell', 'register', 'spare'], 1)}
    x0, y0, x1, y1 = die
    top.shapes(layers['die']).insert(db.DBox(x0, y0, x1, y1))
    for box in blockages:
        top.shapes(layers['blockage']).insert(db.DBox(*box))
    for name, master, _, x, y in cells:
        if master.startswith(('FILLER', 'DECAP', 'TAPCELL')) or master not in sizes:
            continue
        width, height = sizes[master]
        kind = 'macro' if height >= 1.0 else 'register' if master.startswith(REGISTERS) else 'cell'
        if name.startswith(SPARE_PREFIX):
            continue
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    mark = max(2.0, (x1 - x0) / 250)
    for cx, cy in centres.values():
        top.shapes(layers['spare']).insert(db.DBox(cx - mark, cy - mark, cx + mark, cy + mark))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    style = {1: (0x000000, 1, False), 2: (0x909090, 2, True), 3: (0x4060a0, 1, True),
             4: (0xc8c8c8, 0, True), 5: (0x70a070, 0, True), 6: (0xe00000, 0, True)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        colour, dither, filled = style[node.source_layer]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither if filled else 1
        iterator.next()
    view.set_config('background-color', '#ffffff')
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 1600
    view.save_image(args.picture, width, int(width * (y1 - y0) / (x1 - x0)))
    print(f'{args.picture}: {len(centres)} groups marked in red')


if __name__ == '__main__':
    main()
