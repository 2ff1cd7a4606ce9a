#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS, with each cell's layout from the library GDS files.")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, whose layer map is used")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the layouts of the cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.lyt, args.def_file, *args.lefs, *args.cells]:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")

    # The technology's own LEF list counts from the DEF's folder, so the LEFs are given in full here.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: expected one top cell, found {len(tops)}")
    top = tops[0]

    # Every placed cell must have drawn its layout from a library GDS, not from its LEF outline.
    library_cells = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used if name not in library_cells and not name.startswith("VIA"))
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

    # Without time stamps the same layout always gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {top.name} with {len(used)} cells and {top.child_instances()} instances to {args.out}")


if __name__ == "__main__":
    main()
