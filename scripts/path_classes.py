#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Each class is (name, startpoint pattern, endpoint pattern), the first match winning. Names are those of the routed
# netlists, with a tile instance's prefix taken off in flat timing.
TILE_CLASSES = [
    ("configuration format into the rounding", r"^format_q", r"u_lane\.depth_q"),
    ("configuration into the lanes", r"^(format_q|zmin_q|zmax_q|dzdx_q|dzdy_q|z0_q|range_inverted_q)", r"g_lane"),
    ("lane partial products and tree", r"u_lane\.(x|y)_(one|two|neg)_q", r"u_lane\.tree_"),
    ("lane final adder", r"", r"u_lane\.z_q"),
    ("lane clamp and leading zeros", r"", r"u_lane\.(clamped_q|lead_zeros_q)"),
    ("lane rounding", r"", r"u_lane\.depth_q"),
    ("lane positions", r"", r"u_lane\.(x|y)_(one|two|neg)_q"),
    ("deskew ring", r"(wait_|entry|ring)", r""),
    ("deskew ring", r"", r"(wait_|entry|ring|output_depth_q|output_mask_q)"),
    ("pass-through", r"(pass_|up_)", r""),
    ("pass-through", r"", r"pass_"),
    ("chain register", r"(chain_|tile_column)", r""),
    ("chain register", r"", r"(chain_|range_inverted_q|_valid_q)"),
    ("result outputs", r"", r"^own_"),
]
TOP_CLASSES = [
    ("input ports into the bin control", r"^(prim_valid|prim_data|quad_valid|quad_data)(\[|$)", r"^u_bins\."),
    ("input ports into the status counters", r"^(prim_valid|prim_data|quad_valid|quad_data)(\[|$)", r"^u_status\."),
    ("input ports, other", r"^[a-z_]+(\[\d+\])?$", r""),
    ("SRAM paths", r"u_sram", r""),
    ("SRAM paths", r"", r"u_sram"),
    ("bias unit", r"u_prim\.u_bias", r""),
    ("primitive path", r"u_prim\.", r""),
    ("status counters", r"u_status\.", r"u_status\."),
    ("launch and sideband", r"", r"(u_launch|u_sideband)\."),
    ("result launch", r"(u_launch|u_sideband|u_credit)", r""),
    ("request", r"u_request", r""),
]
TILE_PREFIX = re.compile(r"^u_tile_r\d_c\d/")


def classify(start, end, tile):
    for name, start_pattern, end_pattern in TILE_CLASSES if tile else TOP_CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack and count of failing endpoints by path class.")
    parser.add_argument("paths", help="tab-separated slack, startpoint, endpoint, clocks (scripts/path_slacks.tcl)")
    parser.add_argument("--level", choices=("tile", "top", "flat"), required=True)
    parser.add_argument("--bound", type=float, default=0.0, help="count endpoints below this slack in ps")
    args = parser.parse_args()

    classes = {}
    for number, line in enumerate(Path(args.paths).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"path_classes: {args.paths}:{number}: unreadable line: {line}")
        try:
            slack = float(fields[0])
        except ValueError:
            sys.exit(f"path_classes: {args.paths}:{number}: no slack: {line}")
        start, end = fields[1], fields[2]
        in_tile = args.level == "tile"
        if args.level == "flat":
            start_tile = TILE_PREFIX.match(start)
            end_tile = TILE_PREFIX.match(end)
            if start_tile and end_tile and start_tile.group(0) == end_tile.group(0):
                in_tile = True
            elif start_tile or end_tile:
                name = "between tiles" if start_tile and end_tile else "between the top and a tile"
                entry = classes.setdefault(name, [slack, 0, start, end])
                entry[1] += slack < args.bound
                if slack < entry[0]:
                    entry[0], entry[2], entry[3] = slack, start, end
                continue
            start = TILE_PREFIX.sub("", start)
            end = TILE_PREFIX.sub("", end)
        name = classify(start, end, in_tile)
        if args.level == "flat":
            name += " (in tiles)" if in_tile else " (top)"
        entry = classes.setdefault(name, [slack, 0, start, end])
        entry[1] += slack < args.bound
        if slack < entry[0]:
            entry[0], entry[2], entry[3] = slack, start, end

    print(f"{'class':48} {'worst ps':>9} {'endpoints':>9}  worst path")
    for name, (slack, count, start, end) in sorted(classes.items(), key=lambda item: item[1][0]):
        print(f"{name:48} {slack:+9.1f} {count:9d}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
