#!/usr/bin/env python3
import argparse
import re
import sys

from cell_stats import netlist_masters, read_sizes
from check_floorplan import FILL, SPARE, Layout, statements

TILE = re.compile(r"u_tile_r(\d+)_c(\d+)$")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def read_placements(path):
    """Origin and orientation of every component, in database units."""
    with open(path) as handle:
        lines = handle.readlines()
    placements = {}
    for text in statements(lines, "COMPONENTS"):
        match = PLACED.search(text)
        if not match:
            raise ValueError(f"component {text.split()[0]} is not placed")
        placements[text.split()[0]] = (int(match.group(1)), int(match.group(2)), match.group(3))
    return placements


def macro_sizes(lef_files):
    """Width and height of every macro in the LEF files, in microns."""
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Checks the placed or routed top's control strip utilization and tile channels.")
    parser.add_argument("def_file", help="the top's DEF")
    parser.add_argument("synth_netlist", help="the top's synthesized netlist, for comparison")
    parser.add_argument("lef", nargs="+", help="cell LEF files")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="the tile's and the SRAM's LEF")
    parser.add_argument("--utilization", type=float, default=54.0, help="target strip utilization in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points of utilization off the target")
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel between tiles in microns")
    args = parser.parse_args()

    try:
        layout = Layout(args.def_file)
        sizes = read_sizes(args.lef)
        macros = macro_sizes(args.macro_lef)
        synthesized = netlist_masters(args.synth_netlist, sizes)
        placements = read_placements(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"check_top_floorplan: FAIL: {error}")

    faults = []
    dbu = layout.dbu
    die_width = (layout.die[2] - layout.die[0]) / dbu
    die_height = (layout.die[3] - layout.die[1]) / dbu

    tiles = {}
    srams = []
    for name, master in layout.components.items():
        match = TILE.search(name)
        if master == "zpe_tile" and match:
            tiles[(int(match.group(1)), int(match.group(2)))] = placements[name]
        elif master == "fakeram_256x128":
            srams.append(name)
    if sorted(tiles) != [(row, column) for row in range(2) for column in range(8)] or len(srams) != 4:
        sys.exit(f"check_top_floorplan: FAIL: found {len(tiles)} tiles and {len(srams)} SRAMs, not 16 and 4")
    for master in ("zpe_tile", "fakeram_256x128"):
        if master not in macros:
            sys.exit(f"check_top_floorplan: FAIL: no LEF size for {master}")
    tile_width, tile_height = macros["zpe_tile"]
    sram_width, sram_height = macros["fakeram_256x128"]

    # CONTROL STRIP
    # The strip runs from the west edge to the west column of tiles, over the die's height.
    strip = min(x for x, _, _ in tiles.values()) / dbu
    strip_area = strip * die_height
    sram_area = 4 * sram_width * sram_height
    synthesized_area = sum(sizes[master] for master in synthesized)
    sized = 100.0 * (synthesized_area + sram_area) / strip_area
    missing = sorted({master for name, master in layout.components.items()
                      if master not in sizes and master not in macros})
    if missing:
        sys.exit(f"check_top_floorplan: FAIL: no LEF size for {', '.join(missing[:5])}")
    in_strip = [(name, master) for name, master in layout.components.items()
                if master in sizes and placements[name][0] / dbu < strip]
    cells = sum(sizes[master] for _, master in in_strip if not FILL.match(master))
    laid_out = 100.0 * (cells + sram_area) / strip_area
    print(f"die {die_width:.3f} x {die_height:.3f} um, strip {strip:.3f} um wide ({strip_area:.1f} um2)")
    print(f"strip utilization: cells and taps {cells:.1f} um2 and SRAMs {sram_area:.1f} um2 fill {laid_out:.1f}% "
          f"(target {args.utilization:g}% within {args.tolerance:g} points); the synthesized cells "
          f"({synthesized_area:.1f} um2) would fill {sized:.1f}%")
    # Spare cells are cells like any other, and count in the figures above. All of them must stand in the strip.
    spares = [master for name, master in in_strip if SPARE.match(name)]
    spare_area = sum(sizes[master] for master in spares)
    outside = [name for name, master in layout.components.items() if SPARE.match(name) and master in sizes
               and placements[name][0] / dbu >= strip]
    print(f"spare cells: {len(spares)} in the strip, {spare_area:.1f} um2, {100.0 * spare_area / cells:.2f}% of its "
          f"cells and taps and {100.0 * spare_area / strip_area:.2f} points of its utilization, counted above")
    if outside:
        faults.append(f"{len(outside)} spare cells stand outside the strip, such as {sorted(outside)[0]}")
    if abs(laid_out - args.utilization) > args.tolerance:
        faults.append(f"cells, taps and SRAMs fill {laid_out:.1f}% of the strip, more than {args.tolerance:g} points "
                      f"from {args.utilization:g}%")

    # CHANNELS
    for (row, column), (x, y, orient) in sorted(tiles.items()):
        if orient != "N":
            faults.append(f"u_tile_r{row}_c{column} is placed {orient}, not N")
    widths = []
    for row in range(2):
        for column in range(7):
            west = tiles[(row, column)][0] / dbu + tile_width
            east = tiles[(row, column + 1)][0] / dbu
            widths.append((f"row {row}, columns {column} and {column + 1}", east - west))
    for column in range(8):
        south = tiles[(1, column)][1] / dbu + tile_height
        north = tiles[(0, column)][1] / dbu
        widths.append((f"column {column}, rows 0 and 1", north - south))
    for name, width in widths:
        if width <= 0:
            faults.append(f"tiles of {name} overlap by {-width:.3f} um")
        elif width > args.channel:
            faults.append(f"channel between the tiles of {name} is {width:.3f} um wide, over {args.channel:g} um")
    vertical = [width for name, width in widths if name.startswith("row")]
    horizontal = [width for name, width in widths if name.startswith("column")]
    print(f"channels: vertical {min(vertical):.3f} to {max(vertical):.3f} um, "
          f"horizontal {min(horizontal):.3f} to {max(horizontal):.3f} um (at most {args.channel:g} um)")

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        sys.exit(f"check_top_floorplan: FAIL: {len(faults)} faults")
    print("check_top_floorplan: PASS")


if __name__ == "__main__":
    main()
