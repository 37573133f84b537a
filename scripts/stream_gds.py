#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import sys

import klayout.db as kdb


def read_layout(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the kit's cells and macros")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks, read last")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with every macro taken from its GDS
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Join the cell libraries into one; a cell that two of them hold must be the same in both
    library = kdb.Layout()
    seen = {}
    for path in args.cells:
        part = read_layout(path)
        for cell in part.each_cell():
            figure = (cell.bbox().to_s(), sum(cell.shapes(index).size() for index in part.layer_indexes()))
            if cell.name in seen and seen[cell.name][1] != figure:
                sys.exit(f"stream: {cell.name} differs between {seen[cell.name][0]} and {path}")
            seen.setdefault(cell.name, (path, figure))
        join_options = kdb.LoadLayoutOptions()
        join_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
        library.read(path, join_options)

    # Hold the library here, since the reader keeps no reference to it
    config.macro_layouts = [library]
    config.produce_cell_outlines = False
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"stream: read {args.def_file}, top cell {top.name}")

    # Replace each block's abstract with its own layout, which brings the same kit cells along
    for path in args.blocks:
        block = read_layout(path)
        name = block.top_cell().name
        abstract = layout.cell(name)
        if abstract is None:
            sys.exit(f"stream: {name} from {path} is not used in {args.def_file}")
        abstract.clear()
        block_options = kdb.LoadLayoutOptions()
        block_options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
        layout.read(path, block_options)
        print(f"stream: {name} from {path}")

    # Refuse cells that came without a layout of their own
    empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
    renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
    if empty or renamed:
        sys.exit(f"stream: cells without layout {empty[:10]}, duplicated cells {renamed[:10]}")

    layout.write(args.out)
    print(f"stream: wrote {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
