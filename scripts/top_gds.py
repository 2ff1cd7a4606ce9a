#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def signature(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count:
            shapes.append((info.layer, info.datatype, count, str(cell.bbox_per_layer(index))))
    return (str(cell.bbox()), sorted(shapes), cell.child_instances())


def main():
    parser = argparse.ArgumentParser(description="Streams the routed top to GDS with the layouts of its cells and hardened blocks.")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform, for its layer map")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of the hardened blocks, each with its own copies of the cells")
    parser.add_argument("--black-boxes", nargs="*", default=[], help="macros that stay empty cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.lyt, args.def_file, *args.lefs, *args.cells, *args.blocks]:
        if not os.path.isfile(path):
            sys.exit(f"top_gds: {path} is missing")

    # The LEFs are given in full, since the technology's own list counts from the DEF's folder.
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
        sys.exit(f"top_gds: expected one top cell, found {len(tops)}")
    top = tops[0]

    # A block's GDS holds its own copies of the cells and vias that the top has too. The top's copy
    # is kept, after a check that both are the same, and the block's empty cell takes its layout.
    for path in args.blocks:
        block = db.Layout()
        block.read(path)
        for cell in block.each_cell():
            if not layout.has_cell(cell.name) or layout.cell(cell.name).is_ghost_cell():
                continue
            if signature(block, cell) != signature(layout, layout.cell(cell.name)):
                sys.exit(f"top_gds: {cell.name} differs between {path} and the top")
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, merge)

    # Every placed cell but the black boxes must take its layout from a GDS file, and a name that
    # was taken twice would show as a renamed copy.
    known = set()
    for path in args.cells + args.blocks:
        known |= cell_names(path)
    used = {layout.cell(index).name for index in top.called_cells()}
    renamed = sorted(name for name in used if "$" in name)
    if renamed:
        sys.exit(f"top_gds: {len(renamed)} cells were renamed on merging, such as {', '.join(renamed[:5])}")
    missing = sorted(name for name in used if name not in known and name not in args.black_boxes and not name.startswith("VIA"))
    if missing:
        sys.exit(f"top_gds: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")
    for name in args.black_boxes:
        if name in used and not layout.cell(name).is_empty():
            sys.exit(f"top_gds: black box {name} has shapes")

    # Time stamps would change the file's bytes at every build, so they are written as zeros.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"top_gds: {args.out} with {len(used)} cells, black boxes {' '.join(args.black_boxes) or 'none'}")


if __name__ == "__main__":
    main()
