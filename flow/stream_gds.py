"""Merge a routed DEF with the layouts of its cells into one GDS file, by KLayout's Python module."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed design")
    parser.add_argument("--layers", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEF files relative to the DEF's folder, so they are
    # given here with their full paths instead.
    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = list(args.lef)
    options.lefdef_config.read_lef_with_def = False

    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    allowed = re.compile(args.allow_empty) if args.allow_empty else None

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells that the DEF reader drew from their LEF abstracts are emptied, and the cell
    # layouts read over them by name. Macros that may stay empty are left as black boxes.
    # Via cells keep the shapes that the reader gave them.
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in drawn or (allowed and allowed.fullmatch(cell.name)):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        print(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}", file=sys.stderr)
        return 1
    for name in empty:
        print(f"left empty: {name}")

    # Only the design and the cells it places are written.
    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.select_cell(top.cell_index())
    layout.write(args.out, writer)
    print(f"wrote {args.out}: {top.name} with {len(top.called_cells())} cells, {len(empty)} left empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
