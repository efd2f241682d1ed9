#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream_gds.py : merge a routed DEF with its cells' GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--map", dest="map_file", required=True, help="layer map of the DEF reader")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells and blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("output")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    for path in [arguments.def_file, arguments.tech, arguments.map_file] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing input {path}")

    # The reader options come from the platform, with absolute LEF and map
    # paths: relative ones count from the DEF's folder, and vias would be
    # lost with only a warning.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.map_file = os.path.abspath(arguments.map_file)
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream_gds: the DEF has no cell {arguments.top}")

    # Cells made from LEF are emptied, to be filled from their GDS
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        placed.add(cell.name)
        cell.clear()

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        layout.read(path, gds_options)

    # Cells of the libraries that the design does not use
    for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
        if cell_index != top.cell_index():
            layout.prune_cell(cell_index, -1)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell is None or (cell.is_empty() and not (allowed and allowed.fullmatch(name))):
            empty.append(name)
    if empty:
        sys.exit(f"stream_gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    # The name may end in .partial until the caller moves it in place
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    # Without dates in the headers, two builds of one commit give equal files
    save_options.gds2_write_timestamps = False
    layout.write(arguments.output, save_options)
    print(f"stream_gds: {arguments.output} with {len(placed)} cell masters, top {arguments.top}")


if __name__ == "__main__":
    main()
