#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

from check_floorplan import statements

# Spare cells are named spare_GROUP_KIND, with GROUP the column and row of their grid point (flow/common/spares.tcl).
SPARE = re.compile(r"^spare_(c\d+r\d+)_(\w+)$")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
TIE_NET = re.compile(r"^spare_c\d+r\d+_low$")
SCAN_PINS = {"CLK", "SE", "SI"}
BACKSLASH = "\\"
KIND_ORDER = ["flop0", "flop1", "tielo", "nand", "nor", "inv0", "inv1", "aoi", "oai", "mux", "buf", "tiehi"]


def read_spares(path):
    """The DEF's units, its spare cells as (group, kind, name, master, x, y, orientation) in database units, and the
    nets on the spare cells' pins and the pins on their tie nets."""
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

    # SPARE PINS AND TIE NETS
    names = {spare[2] for spare in spares}
    pin_nets = {}
    tie_pins = {}
    for text in statements(lines, "NETS"):
        if "spare_" not in text:
            continue
        head = text.split(" + ", 1)[0]
        net = head.split()[0]
        pins = CONNECTION.findall(head)
        if not pins:
            raise ValueError(f"{path}: net {net} has no pins that could be read")
        for instance, pin in pins:
            if instance in names:
                pin_nets[instance, pin] = net
        if TIE_NET.match(net):
            tie_pins[net] = pins
    return units, spares, pin_nets, tie_pins


def read_cells(lef_files):
    """The area and the signal pins' directions of every macro of the LEFs."""
    sizes = {}
    directions = {}
    supplies = set()
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif words[:1] == ["SIZE"] and macro and not pin:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin:
                    directions[macro][pin] = words[1]
                elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                    supplies.add((macro, pin))
                elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                    pin = None
    for macro, pin in supplies:
        directions[macro].pop(pin, None)
    return sizes, directions


def pins_of_use(spare, directions):
    """A flop's data input, or every signal pin of another cell."""
    if spare[1].startswith("flop"):
        return ["D"]
    return sorted(directions[spare[3]])


def is_used(spare, directions, pin_nets, tie_pins):
    group, kind, name, master = spare[:4]
    tie = f"spare_{group}_low"
    for pin in pins_of_use(spare, directions):
        net = pin_nets.get((name, pin))
        if directions[master][pin] == "INPUT":
            if net != tie:
                return True
        elif net != (tie if kind == "tielo" else None):
            return True

    # The TIELO drives its group's tie net, so it is used once that net reaches a pin outside the group.
    if kind == "tielo":
        return any(not instance.startswith(f"spare_{group}_") for instance, _ in tie_pins[tie])
    return False


def group_key(group):
    column, row = re.match(r"c(\d+)r(\d+)", group).groups()
    return int(row), int(column)


def level_table(title, path, units, spares, sizes, used):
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
        ("Used", ["yes" if spare[2] in used else "" for spare in spares]),
    ]
    return simple_table(f"{title}: {len(groups)} groups, {len(spares)} cells ({flops} flops), {area:.1f} um2, from "
                        f"``{path}``", columns)


def used_table(title, level, spares, used, directions, pin_nets, tie_pins):
    cells = [spare for spare in spares if spare[2] in used]
    if not cells:
        return [f"No spare cell of the {level} is used.", ""]
    columns = [
        ("Group", [spare[0] for spare in cells]),
        ("Instance", [f"``{spare[2]}``" for spare in cells]),
        ("Cell", [f"``{spare[3]}``" for spare in cells]),
        ("Pins", [pins_text(spare, directions, pin_nets, tie_pins) for spare in cells]),
    ]
    noun = "cell" if len(cells) == 1 else "cells"
    return simple_table(f"{title}: {len(cells)} used spare {noun}", columns)


def pins_text(spare, directions, pin_nets, tie_pins):
    texts = []
    for pin in listed_pins(spare, directions):
        net = pin_nets.get((spare[2], pin))
        texts.append(f"{pin} ``{net.replace(BACKSLASH, '')}``" if net else f"{pin} open")
    if spare[1] == "tielo":
        outside = [f"{instance.replace(BACKSLASH, '')} {pin}" for instance, pin in tie_pins[f"spare_{spare[0]}_low"]
                   if not instance.startswith(f"spare_{spare[0]}_")]
        if outside:
            texts.append("tie net also on " + ", ".join(f"``{name}``" for name in outside))
    return ", ".join(texts)


def listed_pins(spare, directions):
    pins = sorted(directions[spare[3]])
    if spare[1].startswith("flop"):
        pins = [pin for pin in pins if pin not in SCAN_PINS]
    return pins


def simple_table(title, columns):
    widths = [max(len(heading), *(len(value) for value in values)) for heading, values in columns]
    rule = "     " + "  ".join("=" * width for width in widths)

    def row(values):
        return ("     " + "  ".join(value.ljust(width) for value, width in zip(values, widths))).rstrip()

    lines = [f".. table:: {title}", "", rule, row([heading for heading, _ in columns]), rule]
    for index in range(len(columns[0][1])):
        lines.append(row([values[index] for _, values in columns]))
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Writes the spare cells' tables of the integration notes from the final DEFs of both levels.")
    parser.add_argument("--tile", required=True, help="the tile's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell LEFs, for the areas and pin directions")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        sizes, directions = read_cells(args.lefs)
    except OSError as error:
        sys.exit(f"spare_map: FAIL: {error}")
    levels = []
    for title, level, path in (("Tile (zpe_tile)", "tile", args.tile), ("Top (zpe), control strip", "top", args.top)):
        try:
            units, spares, pin_nets, tie_pins = read_spares(path)
        except (OSError, ValueError) as error:
            sys.exit(f"spare_map: FAIL: {error}")
        if not spares:
            sys.exit(f"spare_map: FAIL: {path} has no spare cells")
        missing = sorted({spare[3] for spare in spares if spare[3] not in sizes or not directions.get(spare[3])})
        if missing:
            sys.exit(f"spare_map: FAIL: no LEF size or pins for {', '.join(missing)}")
        flops = sorted({spare[3] for spare in spares if spare[1].startswith("flop") and "D" not in directions[spare[3]]})
        if flops:
            sys.exit(f"spare_map: FAIL: spare flop cells {', '.join(flops)} have no D pin")
        untied = sorted({spare[0] for spare in spares if f"spare_{spare[0]}_low" not in tie_pins}, key=group_key)
        if untied:
            sys.exit(f"spare_map: FAIL: {path} has no tie net for the groups {', '.join(untied)}")
        spares.sort(key=lambda spare: (group_key(spare[0]),
                                       KIND_ORDER.index(spare[1]) if spare[1] in KIND_ORDER else len(KIND_ORDER),
                                       spare[2]))
        used = {spare[2] for spare in spares if is_used(spare, directions, pin_nets, tie_pins)}
        levels.append((title, level, path, units, spares, pin_nets, tie_pins, used))

    intro = ("Every spare cell of both levels, with its group, cell, place and orientation. A group is named by the "
             "column and row of its grid point, counted from the level's south-west corner. Places are the lower left "
             "corners of the cells in um from the lower left corner of the level's own outline, so the tile's places "
             "hold in each of the 16 tiles. N and FS are the orientations of the two kinds of row.")
    usage = ("The Used column marks the spare cells that the DEF connects to logic. A logic cell is unused while every "
             "input is on its group's tie net (spare_GROUP_low) and its output is open. A flop is unused while its D "
             "pin is on the tie net, because its clock, scan and QN pins are connected in every release. A group's "
             "TIELOx1 counts as used once the tie net reaches a pin outside the group. The used cells of each level "
             "are listed ahead of its table with the nets on their pins, without the flops' clock and scan inputs.")
    lines = [
        f".. Generated by scripts/spare_map.py (make spare-map) from {args.tile} and {args.top}. Do not edit.",
        "",
        *textwrap.wrap(intro, 118),
        "",
        *textwrap.wrap(usage, 118),
        "",
    ]
    for title, level, path, units, spares, pin_nets, tie_pins, used in levels:
        lines += used_table(title, level, spares, used, directions, pin_nets, tie_pins)
        lines += level_table(title, path, units, spares, sizes, used)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))

    for title, level, path, units, spares, pin_nets, tie_pins, used in levels:
        print(f"spare_map: {title}: {len(spares)} spare cells in {len({spare[0] for spare in spares})} groups, "
              f"{len(used)} used")
        for spare in spares:
            if spare[2] in used:
                pins = pins_text(spare, directions, pin_nets, tie_pins).replace("``", "")
                print(f"spare_map:   {spare[2]} ({spare[3]}): {pins}")
    print(f"spare_map: written to {args.out}")


if __name__ == "__main__":
    main()
