#!/usr/bin/env python3
import argparse
import re
import sys

from cell_stats import read_sizes
from check_floorplan import statements

# Hold repair names every buffer it adds holdN. Other added cells are named by the clock tree and the other repairs.
HOLD = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")


def components(path):
    with open(path) as handle:
        lines = handle.readlines()
    found = {}
    for text in statements(lines, "COMPONENTS"):
        words = text.split()
        if len(words) < 2:
            raise ValueError(f"{path}: unparsed component '{text}'")
        found[words[0]] = words[1]
    if not found:
        raise ValueError(f"{path}: no components")
    return found


def main():
    parser = argparse.ArgumentParser(description="Checks the area of a level's hold buffers against its cell area.")
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("before", help="the level's DEF before the clock tree, to tell added cells from the netlist's")
    parser.add_argument("lef", nargs="+", help="cell LEF files")
    parser.add_argument("--level", default="tile", help="name of the level in the report")
    parser.add_argument("--macros", nargs="*", default=[], help="masters of macros, which are left out")
    parser.add_argument("--limit", type=float, help="hold buffer area must stay under this percent; none to report")
    parser.add_argument("--vt", help="every hold buffer must be of this threshold voltage (L, R or SL)")
    args = parser.parse_args()

    try:
        final = components(args.def_file)
        before = components(args.before)
        sizes = read_sizes(args.lef)
    except (OSError, ValueError) as error:
        sys.exit(f"check_hold_buffers: FAIL: {error}")
    final = {name: master for name, master in final.items() if master not in args.macros}
    missing = sorted({master for master in final.values() if master not in sizes})
    if missing:
        sys.exit(f"check_hold_buffers: FAIL: no LEF size for {', '.join(missing[:5])}")

    logic = {name: master for name, master in final.items() if not PHYSICAL.match(master)}
    area = sum(sizes[master] for master in logic.values())
    added = {name: master for name, master in logic.items() if name not in before}
    hold = {name: master for name, master in added.items() if HOLD.match(name)}
    other = {name: master for name, master in added.items() if not HOLD.match(name) and BUFFER.match(master)}
    named_before = sorted(name for name in before if HOLD.match(name))
    hold_area = sum(sizes[master] for master in hold.values())
    share = 100.0 * hold_area / area

    bound = f" (under {args.limit:g}%)" if args.limit is not None else ""
    print(f"{args.level} cells {len(logic)}, {area:.1f} um2; {len(added)} added after placement")
    print(f"hold buffers {len(hold)}, {hold_area:.1f} um2, {share:.2f}% of the cell area{bound}")
    print(f"other added buffers {len(other)}, {sum(sizes[master] for master in other.values()):.1f} um2")

    faults = []
    if named_before:
        faults.append(f"{len(named_before)} cells before the clock tree already carry hold names, such as {named_before[0]}")
    if not set(before) & set(logic):
        faults.append(f"the two DEFs share no cell, so they are not of one {args.level}")
    if args.vt is not None:
        others = sorted(name for name, master in hold.items() if not master.endswith(f"_ASAP7_75t_{args.vt}"))
        print(f"hold buffers of other thresholds than {args.vt}: {len(others)}")
        if others:
            faults.append(f"{len(others)} hold buffers are not {args.vt}, such as {others[0]} ({hold[others[0]]})")
    if args.limit is not None and share >= args.limit:
        faults.append(f"hold buffers take {share:.2f}% of the {args.level}'s cell area")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        sys.exit(f"check_hold_buffers: FAIL: {len(faults)} faults")
    print("check_hold_buffers: PASS")


if __name__ == "__main__":
    main()
