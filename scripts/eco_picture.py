#!/usr/bin/env python3
"""Picture of the cells in one area of a routed DEF, with the cells that an ECO added lit."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

from lef_sizes import read_sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--area', nargs=4, type=float, required=True, metavar=('X1', 'Y1', 'X2', 'Y2'))
    parser.add_argument('--lit', required=True, help='prefix of the added cells')
    parser.add_argument('--marked', nargs='*', default=[], help='prefixes of other cells to mark')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('area')
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(['kept', 'added', 'marked', 'frame'], 1)}
    x1, y1, x2, y2 = args.area
    counts = {'kept': 0, 'added': 0, 'marked': 0}
    for name, master, x, y in re.findall(
            r'^\s*-\s+(\S+)\s+(\S+)[^\n;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', components, re.M):
        if master.startswith(('FILLER', 'DECAP', 'TAPCELL')) or master not in sizes:
            continue
        left, bottom = int(x) / units, int(y) / units
        width, height = sizes[master]
        if left > x2 or bottom > y2 or left + width < x1 or bottom + height < y1:
            continue
        name = name.replace('\\', '')
        kind = 'added' if name.startswith(args.lit) else \
            'marked' if any(name.startswith(prefix) for prefix in args.marked) else 'kept'
        counts[kind] += 1
        top.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))
    top.shapes(layers['frame']).insert(db.DBox(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    colours = {1: 0xb0b0b0, 2: 0xe00000, 3: 0x0050e0, 4: 0x000000}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        colour = colours[node.source_layer]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if node.source_layer in (2, 3) else 1
        iterator.next()
    view.set_config('background-color', '#ffffff')
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(args.out, 1600, int(1600 * (y2 - y1) / (x2 - x1)))
    print(f'{args.out}: {counts["added"]} added cells, {counts["marked"]} marked, {counts["kept"]} kept, '
          f'area {x1} {y1} {x2} {y2} um')


if __name__ == '__main__':
    main()
