#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--technology", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", action="append", default=[],
                        help="a macro that has no drawn layout and stays an empty cell")
    args = parser.parse_args()

    # CELL LAYOUTS
    libraries = []
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # DEF WITH THE KIT'S LAYER MAP
    # The LEF files are given by full path, since the technology file names
    # them relative to the folder that the DEF is read from.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 0
    lefdef.macro_layouts = libraries
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds.py: no cell {args.top} in {args.def_file}")

    # CHECKS
    # Every placed cell must come with its drawn layout, not its LEF outline.
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()} - set(args.black_box))
    if empty:
        sys.exit(f"merge_gds.py: {len(empty)} cells without layout, such as {', '.join(empty[:5])}")

    # No time stamps, so the same layout always streams to the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.gds_file, save)
    print(f"merge_gds.py: {args.gds_file}, {sum(1 for _ in top.each_child_cell())} cells, "
          f"database unit {layout.dbu:g} um")


if __name__ == "__main__":
    main()
