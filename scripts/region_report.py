#!/usr/bin/env python3
"""Area of the top's regions and the cells that each holds, from a placed or routed DEF.

The regions follow from the tiles' placement: the control strip west of column 0, the vertical channels between the
columns, the horizontal channel between the rows, and the south, north and east margins. A cell counts in the region
that holds its centre. Cells are sorted into kinds by their names, as the flow gives them.
"""
import argparse
import re
import sys

PLACEMENT = re.compile(r"^(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TILE = re.compile(r"^u_tile_r(\d+)_c(\d+)$")

KINDS = [
    ("clock trunk and taps", re.compile(r"^clk_(trunk|tap)_")),
    ("other clock cells", re.compile(r"^(clk_|clkbuf_|clkload)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("taps and endcaps", re.compile(r"^(TAP_|PHY_EDGE_)")),
    ("fill and decap", re.compile(r"^FILLER_")),
    ("spare cells", re.compile(r"^spare_")),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        raise ValueError("no cell size in the LEF files")
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    components = []
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ValueError(f"{path}: unparsed component '{statement[:80]}'")
        match = PLACEMENT.match(statement[2:])
        if not match:
            raise ValueError(f"{path}: component without a placement '{statement[:80]}'")
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / dbu, int(y) / dbu, orient))
    return die, components


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return "logic"


def regions(die, tiles, size):
    """Named boxes (x0, y0, x1, y1) of the top's regions."""
    width, height = size
    columns = sorted({column for _, column in tiles})
    rows = sorted({row for row, _ in tiles})
    if len(rows) != 2 or len(columns) < 2:
        raise ValueError("expected two rows of tiles in several columns")
    west = [min(tiles[row, column][0] for row in rows) for column in columns]
    south_y = min(y for _, y in tiles.values())
    north_y = max(y for _, y in tiles.values())
    array_west, array_east = west[0], west[-1] + width
    array_south, array_north = south_y, north_y + height
    boxes = [("control strip", (die[0], die[1], array_west, die[3]))]
    for index in range(len(columns) - 1):
        boxes.append((f"channel {index}-{index + 1}", (west[index] + width, array_south, west[index + 1], array_north)))
    boxes.append(("horizontal channel", (array_west, south_y + height, array_east, north_y)))
    boxes.append(("south margin", (array_west, die[1], array_east, array_south)))
    boxes.append(("north margin", (array_west, array_north, array_east, die[3])))
    boxes.append(("east margin", (array_east, die[1], die[2], die[3])))
    for (row, column), (x, y) in sorted(tiles.items()):
        boxes.append((f"tile r{row} c{column}", (x, y, x + width, y + height)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Area of the top's regions and the cells in each, from a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+", help="LEF files with the cells' and macros' sizes")
    parser.add_argument("--tile-master", default="zpe_tile")
    parser.add_argument("--detail", action="store_true", help="list the masters of each region's cells")
    args = parser.parse_args()
    try:
        sizes = read_lef_sizes(args.lef)
        die, components = read_def(args.def_file)
        tiles = {}
        for name, master, x, y, _ in components:
            match = TILE.match(name)
            if master == args.tile_master:
                if not match:
                    raise ValueError(f"tile instance {name} is not named u_tile_r<row>_c<column>")
                tiles[int(match.group(1)), int(match.group(2))] = (x, y)
        if args.tile_master not in sizes or not tiles:
            raise ValueError(f"no {args.tile_master} in the DEF or the LEF files")
        boxes = regions(die, tiles, sizes[args.tile_master])
    except (OSError, ValueError) as error:
        print(f"region_report: {error}", file=sys.stderr)
        return 1

    found = {name: {} for name, _ in boxes}
    masters = {name: {} for name, _ in boxes}
    for name, master, x, y, orient in components:
        if master not in sizes:
            print(f"region_report: no size for {master} of {name}", file=sys.stderr)
            return 1
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cx, cy = x + width / 2, y + height / 2
        if master == args.tile_master:
            continue
        for region, (x0, y0, x1, y1) in boxes:
            if x0 <= cx < x1 and y0 <= cy < y1:
                kind = "macros" if master.startswith("fakeram") else kind_of(name)
                count, area = found[region].get(kind, (0, 0.0))
                found[region][kind] = (count + 1, area + width * height)
                masters[region][master] = masters[region].get(master, 0) + 1
                break
        else:
            print(f"region_report: {name} at ({cx:.3f}, {cy:.3f}) lies in no region", file=sys.stderr)
            return 1

    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {(die[2] - die[0]) * (die[3] - die[1]):.1f} um2")
    total = {}
    for region, (x0, y0, x1, y1) in boxes:
        group = "tiles" if region.startswith("tile ") else region
        if group.startswith("channel "):
            group = "vertical channels"
        total[group] = total.get(group, 0.0) + (x1 - x0) * (y1 - y0)
        if region.startswith("tile "):
            continue
        cells = found[region]
        used = sum(area for kind, (_, area) in cells.items() if kind != "fill and decap")
        print(f"region {region}: {x1 - x0:.3f} x {y1 - y0:.3f} um, {(x1 - x0) * (y1 - y0):.1f} um2, "
              f"x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f}, cells {used:.1f} um2 without fill")
        for kind, (count, area) in sorted(cells.items()):
            print(f"  {kind}: {count} cells, {area:.2f} um2")
        if args.detail:
            for master, count in sorted(masters[region].items(), key=lambda item: -item[1]):
                print(f"    {master}: {count}")
    area = (die[2] - die[0]) * (die[3] - die[1])
    for group, value in total.items():
        print(f"area {group}: {value:.1f} um2, {100 * value / area:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
