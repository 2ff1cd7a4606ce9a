#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def netlist_masters(path, sizes):
    masters = []
    instance = re.compile(r"^\s*(\S+)\s+\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) in sizes:
                masters.append(match.group(1))
    return masters


def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Cells, flops, area and threshold voltage shares of a netlist or DEF.")
    parser.add_argument("lef", nargs="+", help="cell LEF files, for the cell sizes")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    masters = netlist_masters(args.netlist, sizes) if args.netlist else def_masters(args.def_file)
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        sys.exit(f"cell_stats: no LEF size for {', '.join(unknown[:5])}")
    if not masters:
        sys.exit("cell_stats: no cells found")

    logic = [master for master in masters if not PHYSICAL.match(master)]
    physical = len(masters) - len(logic)
    flops = sum(1 for master in logic if FLOP.match(master))
    gates = sum(1 for master in logic if master.startswith("ICG"))
    area = sum(sizes[master] for master in logic)
    counts = {name: 0 for name in VT_NAMES}
    for master in logic:
        match = VT.search(master)
        if match:
            counts[match.group(1)] += 1

    print(f"cells {len(logic)}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    print(f"area_um2 {area:.1f}")
    print(f"taps_and_fill {physical}")
    for key, name in VT_NAMES.items():
        print(f"{name.lower()}_pct {100.0 * counts[key] / len(logic):.1f}")
    slvt = 100.0 * counts["SL"] / len(logic)
    if slvt > args.slvt_limit:
        sys.exit(f"cell_stats: SLVT share {slvt:.1f}% is over the limit of {args.slvt_limit}%")


if __name__ == "__main__":
    main()
