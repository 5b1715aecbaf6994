#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts.

Usage: gds_merge.py DEF OUT.gds TOP LYT --lef TECH CELLS... MACROS... --cell-lefs N --gds GDS...

The DEF is read with the platform's LEF/DEF layer map (from its KLayout technology
file), the technology and cell LEFs, and the standard cells' GDS as macro layouts, so
every cell is an instance of its own layout. A macro with no GDS of its own stays an empty
cell of its name, a black box. The script fails when a placed cell other than such a macro
has no layout, or when the result has no top cell of the given name.
"""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("top")
    parser.add_argument("lyt")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="the technology LEF, then the cell LEFs, then the macros' LEFs")
    parser.add_argument("--cell-lefs", type=int, default=3,
                        help="how many of the LEFs, the technology LEF included, are not macros'")
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()
    # The reader takes relative LEF paths from the DEF's folder, so give it absolute ones
    args.lef = [os.path.abspath(path) for path in args.lef]
    args.gds = [os.path.abspath(path) for path in args.gds]

    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    libraries = []
    names = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        names.update(cell.name for cell in library.each_cell())
    config.macro_layouts = libraries
    # Take a cell's layout where one is given, its LEF otherwise
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        print(f"gds_merge: no cell {args.top} in {args.def_file}", file=sys.stderr)
        return 1

    # A macro without a layout of its own stays an empty cell, a black box for the decks: drawn from its
    # LEF, its M4 pins stood 24 nm from its own supply bars, which the DRC deck counts as a spacing fault
    # (172 markers at the slice's macro edges, run 37)
    black_boxes = set()
    for path in args.lef[args.cell_lefs:]:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                black_boxes.add(words[1])
    for name in black_boxes:
        target = layout.cell(name)
        if target is not None and target.name not in names:
            target.ghost_cell = False

    # Every cell that the top places must have come from a layout or a LEF macro
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and child.name not in black_boxes:
            empty.append(child.name)
    if empty:
        print(f"gds_merge: cells without any layout: {sorted(set(empty))[:10]}", file=sys.stderr)
        return 1

    # Write no time stamps, so that the same DEF always streams to the same bytes
    # A sign-off report judges a GDS by its hash: with stamps, a rebuild of an unchanged layout no longer matched it.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    placed = sum(1 for _ in top.each_inst())
    print(f"gds_merge: wrote {args.out}: top {args.top}, {placed} instances, "
          f"{len(libraries)} cell libraries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
