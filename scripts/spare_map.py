#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

from check_floorplan import statements

# Spare cells are named spare_GROUP_KIND, with GROUP the column and row of their grid point (flow/common/spares.tcl).
SPARE = re.compile(r"^spare_(c\d+r\d+)_(\w+)$")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
KIND_ORDER = ["flop0", "flop1", "tielo", "nand", "nor", "inv0", "inv1", "aoi", "oai", "mux", "buf", "tiehi"]


def read_spares(path):
    """The DEF's units and its spare cells as (group, name, master, x, y, orientation), in database units."""
    with open(path) as handle:
        lines = handle.readlines()
    units = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            break
    if units is None:
        raise ValueError(f"{path} gives no units")
    spares = []
    for text in statements(lines, "COMPONENTS"):
        words = text.split()
        match = SPARE.match(words[0])
        if not match:
            continue
        place = PLACED.search(text)
        if not place:
            raise ValueError(f"{path}: spare cell {words[0]} is not placed")
        spares.append((match.group(1), match.group(2), words[0], words[1], int(place.group(1)), int(place.group(2)),
                       place.group(3)))
    return units, spares


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def group_key(group):
    column, row = re.match(r"c(\d+)r(\d+)", group).groups()
    return int(row), int(column)


def level_table(title, path, units, spares, sizes):
    groups = sorted({spare[0] for spare in spares}, key=group_key)
    area = sum(sizes.get(spare[3], 0.0) for spare in spares)
    flops = sum(1 for spare in spares if spare[3].startswith("SDF"))
    columns = [
        ("Group", [spare[0] for spare in spares]),
        ("Instance", [f"``{spare[2]}``" for spare in spares]),
        ("Cell", [f"``{spare[3]}``" for spare in spares]),
        ("x (um)", [f"{spare[4] / units:.3f}" for spare in spares]),
        ("y (um)", [f"{spare[5] / units:.3f}" for spare in spares]),
        ("Orientation", [spare[6] for spare in spares]),
    ]
    widths = [max(len(heading), *(len(value) for value in values)) for heading, values in columns]
    rule = "     " + "  ".join("=" * width for width in widths)

    def row(values):
        return ("     " + "  ".join(value.ljust(width) for value, width in zip(values, widths))).rstrip()

    lines = [
        f".. table:: {title}: {len(groups)} groups, {len(spares)} cells ({flops} flops), {area:.1f} um2, from "
        f"``{path}``",
        "",
        rule,
        row([heading for heading, _ in columns]),
        rule,
    ]
    for index in range(len(spares)):
        lines.append(row([values[index] for _, values in columns]))
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Writes the spare cells' tables of the integration notes from the final DEFs of both levels.")
    parser.add_argument("--tile", required=True, help="the tile's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--lefs", nargs="*", default=[], help="cell LEFs, for the areas")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    levels = []
    for title, path in (("Tile (zpe_tile)", args.tile), ("Top (zpe), control strip", args.top)):
        try:
            units, spares = read_spares(path)
        except (OSError, ValueError) as error:
            sys.exit(f"spare_map: FAIL: {error}")
        if not spares:
            sys.exit(f"spare_map: FAIL: {path} has no spare cells")
        missing = sorted({spare[3] for spare in spares if sizes and spare[3] not in sizes})
        if missing:
            sys.exit(f"spare_map: FAIL: no LEF size for {', '.join(missing)}")
        spares.sort(key=lambda spare: (group_key(spare[0]),
                                       KIND_ORDER.index(spare[1]) if spare[1] in KIND_ORDER else len(KIND_ORDER),
                                       spare[2]))
        levels.append((title, path, units, spares))

    intro = ("Every spare cell of both levels, with its group, cell, place and orientation. A group is named by the "
             "column and row of its grid point, counted from the level's south-west corner. Places are the lower left "
             "corners of the cells in um from the lower left corner of the level's own outline, so the tile's places "
             "hold in each of the 16 tiles. N and FS are the orientations of the two kinds of row.")
    lines = [
        f".. Generated by scripts/spare_map.py (make spare-map) from {args.tile} and {args.top}. Do not edit.",
        "",
        *textwrap.wrap(intro, 118),
        "",
    ]
    for title, path, units, spares in levels:
        lines += level_table(title, path, units, spares, sizes)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    for title, path, units, spares in levels:
        print(f"spare_map: {title}: {len(spares)} spare cells in {len({spare[0] for spare in spares})} groups")
    print(f"spare_map: written to {args.out}")


if __name__ == "__main__":
    main()
