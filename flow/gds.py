#!/usr/bin/env python3
"""Stream the final DEF to GDS, with the kit's cell layouts merged in and the cells kept as instances.

Usage: gds.py --def DEF --tech LYT --lef LEF... --cells GDS... --black-box REGEX --out GDS
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--black-box", default="^$", help="cells that have no layout in the kit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEF views are named here in full,
    # or the signal vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {top.child_instances()} instances")

    # The reader draws each cell from its LEF view; those views give way to the kit's layouts.
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            placed.add(cell.name)
    for path in args.cells:
        layout.read(path)

    black_box = re.compile(args.black_box)
    empty = sorted(name for name in placed if layout.cell(name).is_empty() and not black_box.search(name))
    if empty:
        print(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")
        return 1
    boxes = sorted(name for name in placed if black_box.search(name))
    print(f"gds: {len(placed)} cell masters, black boxes: {' '.join(boxes)}")

    # cells of the kit's files that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    if len(layout.top_cells()) != 1:
        print(f"gds: {len(layout.top_cells())} top cells remain")
        return 1
    layout.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
