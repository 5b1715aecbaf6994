#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts.

Usage: gds_merge.py DEF OUT.gds TOP LYT --lef TECH CELLS... MACROS... --cell-lefs N --gds GDS...

The DEF is read with the platform's LEF/DEF layer map (from its KLayout technology
file), the technology and cell LEFs, and the standard cells' GDS as macro layouts, so
every cell is an instance of its own layout. A macro with no GDS keeps the pins that its
LEF gives. The script fails when a placed cell has neither a layout nor a LEF macro, or
when the result has no top cell of the given name.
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
    # A macro without a layout keeps its LEF pins, so that its wires end on metal
    config.produce_lef_pins = True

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

    # A macro without a layout of its own keeps the pins that its LEF gives, so that its
    # wires end on metal; its LEF is read alone, with the technology LEF first
    macros = [path for path in args.lef if path not in args.lef[:args.cell_lefs]]
    for path in macros:
        single = tech.load_layout_options
        single_config = single.lefdef_config
        single_config.lef_files = [args.lef[0]]
        single_config.read_lef_with_def = False
        single_config.produce_lef_pins = True
        single_config.macro_resolution_mode = 1
        single.lefdef_config = single_config
        source = db.Layout()
        source.read(path, single)
        for cell in source.each_cell():
            target = layout.cell(cell.name)
            if target is not None and target.is_empty() and cell.name not in names:
                target.copy_tree(cell)
                target.ghost_cell = False

    # Every cell that the top places must have come from a layout or a LEF macro
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty():
            empty.append(child.name)
    if empty:
        print(f"gds_merge: cells without any layout: {sorted(set(empty))[:10]}", file=sys.stderr)
        return 1

    layout.write(args.out)
    placed = sum(1 for _ in top.each_inst())
    print(f"gds_merge: wrote {args.out}: top {args.top}, {placed} instances, "
          f"{len(libraries)} cell libraries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
