#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN = re.compile(r"^chain scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
FLOP = re.compile(r"^(\d+) (true|inverted) (\S+)$")


def read_record(path):
    """Chains of a stitching record, as {port index: (length, output inverted)}."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            chain = CHAIN.match(line)
            flop = FLOP.match(line)
            if chain:
                if chain.group(1) != chain.group(2):
                    raise ValueError(f"{path}:{number}: chain from scan_in[{chain.group(1)}] ends at another port")
                current = int(chain.group(1))
                chains[current] = {"length": int(chain.group(3)), "flops": [], "out": False}
            elif flop and current is not None:
                chains[current]["flops"].append(flop.group(2) == "inverted")
                if int(flop.group(1)) != len(chains[current]["flops"]) - 1:
                    raise ValueError(f"{path}:{number}: flop {flop.group(1)} out of order")
            elif line == "out inverted" and current is not None:
                chains[current]["out"] = True
            else:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")

    result = {}
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"] or not chain["flops"]:
            raise ValueError(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
        # Each flop's QN inverts what it holds, and an added inverter before the port inverts once more.
        inverted = (not chain["flops"][-1]) != chain["out"]
        result[index] = (chain["length"], inverted)
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Writes the length and output polarity of every scan chain, as the stitching recorded them.")
    parser.add_argument("tile_record", help="the tile's scan_chains.txt")
    parser.add_argument("--top", help="the top's scan_chains.txt; the row chains then pass through eight tiles")
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        tile = read_record(args.tile_record)
        top = read_record(args.top) if args.top else None
    except (OSError, ValueError) as error:
        sys.exit(f"scan_chains: {error}")

    expected = {}
    if top is None:
        expected = tile
    else:
        # Row r joins chain k of its tiles, west to east, into scan chain 4r + k.
        for row in range(args.rows):
            for index, (length, inverted) in tile.items():
                parity = inverted and args.columns % 2 == 1
                expected[len(tile) * row + index] = (length * args.columns, parity)
        for index, chain in top.items():
            if index in expected:
                sys.exit(f"scan_chains: top chain {index} is also a tile row chain")
            expected[index] = chain
    if sorted(expected) != list(range(len(expected))):
        sys.exit(f"scan_chains: chain ports {sorted(expected)} are not numbered from 0")

    with open(args.output, "w") as handle:
        for index in sorted(expected):
            length, inverted = expected[index]
            handle.write(f"{index} {length} {int(inverted)}\n")
            print(f"chain {index}: {length} flops, output {'inverted' if inverted else 'true'}")


if __name__ == "__main__":
    main()
