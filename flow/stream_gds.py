#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : layout DEF merged with cell layouts into GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cells' GDS.")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with absolute LEF paths
    # The technology file names its LEFs relative to the DEF's folder, so a
    # DEF streamed from elsewhere would lose its vias with a warning only.
    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: {args.def_file} has no cell {args.top}")

    # cell views out, cell layouts in
    # Vias that the DEF reader built stay, since no GDS holds them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # checks
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream_gds: {cell.name} has no layout, as allowed")
            else:
                print(f"stream_gds: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"stream_gds: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} faults, no GDS written")

    # no time stamps, so that the same layout always gives the same file
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"stream_gds: {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
