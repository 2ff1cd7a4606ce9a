#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a GDS file with one placement of a cell in the top moved, as a bad input for "
                    "scripts/compare_base_layers.py.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True, help="cell whose lowest, then leftmost placement in the top is moved")
    parser.add_argument("--dx", type=float, default=0.054, help="move in x, um (one placement site)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"move_one_cell: {args.gds} has no cell {args.top}")
    target = layout.cell(args.cell)
    if target is None:
        sys.exit(f"move_one_cell: {args.gds} has no cell {args.cell}")
    placements = [instance for instance in top.each_inst() if instance.cell_index == target.cell_index()]
    if not placements:
        sys.exit(f"move_one_cell: {args.cell} is not placed in {args.top}")
    instance = min(placements, key=lambda placement: (placement.trans.disp.y, placement.trans.disp.x))
    before = instance.dcplx_trans
    instance.transform(db.DTrans(args.dx, 0.0))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"move_one_cell: {args.cell} at {before} moved to {instance.dcplx_trans}, written to {args.out}")


if __name__ == "__main__":
    main()
