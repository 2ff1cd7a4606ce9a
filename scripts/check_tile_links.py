#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import TWINS, statements
from check_top_floorplan import read_placements

POINT_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIP_ONE = {"MASK", "TAPERRULE", "STYLE"}


def read_pins(path):
    """Centre of the first shape of every pin of the tile's LEF, in microns, and the tile's size."""
    pins = {}
    size = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise ValueError(f"{path}: the tile's origin is not 0 0")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif words[0] == "RECT" and pin is not None and pin not in pins:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
    if size is None or not pins:
        raise ValueError(f"{path}: no size or no pins")
    return pins, size


def route_length(text, net):
    """Length of a net's routed wires in database units, or None without routing."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    length = 0
    routed = False
    inside = False
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            inside = keyword in POINT_WORDS
            routed = routed or inside
            previous = None
            index += 3 if inside else 2
            continue
        if not inside:
            index += 1
            continue
        if token == "NEW":
            previous = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise ValueError(f"net {net}: unparsed point {' '.join(values)}")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            index = end + 1
        elif token == "VIRTUAL":
            raise ValueError(f"net {net}: virtual wires are not measured")
        elif token in SKIP_ONE:
            index += 2
        elif token == "TAPER":
            index += 1
        elif re.fullmatch(r"[A-Za-z_][\w.\[\]]*", token):
            index += 1
        else:
            raise ValueError(f"net {net}: unparsed routing word '{token}'")
    return length if routed else None


def main():
    parser = argparse.ArgumentParser(
        description="Checks that every net between neighbouring tiles routes straight across its channel, and that "
                    "the tile's pins on opposite edges are matched.")
    parser.add_argument("def_file", help="the routed top DEF")
    parser.add_argument("tile_lef", help="the tile's LEF")
    parser.add_argument("--slack", type=float, default=2.0, help="routed length beyond the pin-to-pin distance, um")
    args = parser.parse_args()

    try:
        pins, (width, height) = read_pins(args.tile_lef)
        placements = read_placements(args.def_file)
        with open(args.def_file) as handle:
            lines = handle.readlines()
        dbu = next(float(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"check_tile_links: FAIL: {error}")
    faults = []

    # PIN ORDER
    # Each twin sits level with its pin on the opposite edge, as the tile's own floorplan check asks of its DEF.
    links = []
    for pattern, twin_format, axis in TWINS:
        pairs = 0
        for name, (x, y) in pins.items():
            match = re.fullmatch(pattern, name)
            if not match:
                continue
            twin = twin_format.format(*match.groups())
            if twin not in pins:
                faults.append(f"LEF pin {name} has no twin {twin}")
                continue
            pairs += 1
            edges = {"y": (x < width / 2, pins[twin][0] > width / 2), "x": (y > height / 2, pins[twin][1] < height / 2)}
            if not all(edges[axis]):
                faults.append(f"LEF pins {name} and {twin} are not on opposite edges")
            position = 1 if axis == "y" else 0
            if abs(pins[twin][position] - pins[name][position]) > 1e-6:
                faults.append(f"LEF pin {name} at {axis} {pins[name][position]:.3f} is not level with {twin}")
            links.append((twin, name, axis))
        if not pairs:
            faults.append(f"no LEF pin matches {pattern}")
    print(f"{len(links)} pin pairs of the tile's LEF checked for order")

    # LINKS
    # The twin on the east or south edge drives its pin on the neighbour's west or north edge.
    expected = {}
    for row in range(2):
        for column in range(8):
            for driver, load, axis in links:
                if axis == "y" and column < 7:
                    expected[(f"u_tile_r{row}_c{column}", driver)] = (f"u_tile_r{row}_c{column + 1}", load)
                elif axis == "x" and row == 0:
                    expected[(f"u_tile_r0_c{column}", driver)] = (f"u_tile_r1_c{column}", load)

    def position(instance, pin):
        x, y, orient = placements[instance]
        if orient != "N":
            raise ValueError(f"{instance} is placed {orient}, not N")
        return x / dbu + pins[pin][0], y / dbu + pins[pin][1]

    found = 0
    longest = None
    worst = []
    for text in statements(lines, "NETS"):
        name = text.split()[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
        driver = next((pair for pair in connections if tuple(pair) in expected), None)
        if driver is None:
            continue
        found += 1
        load = expected[tuple(driver)]
        if sorted(map(tuple, connections)) != sorted([tuple(driver), load]):
            faults.append(f"net {name} from {'/'.join(driver)} joins {len(connections)} pins, not only {'/'.join(load)}")
            continue
        try:
            length = route_length(text, name)
            start = position(*driver)
            end = position(*load)
        except ValueError as error:
            faults.append(str(error))
            continue
        if length is None:
            faults.append(f"net {name} from {'/'.join(driver)} is not routed")
            continue
        distance = abs(start[0] - end[0]) + abs(start[1] - end[1])
        excess = length / dbu - distance
        worst.append((excess, name, "/".join(driver)))
        longest = excess if longest is None else max(longest, excess)
        if excess > args.slack:
            faults.append(f"net {name} from {'/'.join(driver)} is {length / dbu:.3f} um for {distance:.3f} um between its pins")
    if found != len(expected):
        faults.append(f"{len(expected) - found} of {len(expected)} links between tiles have no net of their own")
    print(f"{found} nets between neighbouring tiles, of {len(expected)} expected")
    if worst:
        worst.sort(reverse=True)
        over = sum(1 for excess, _, _ in worst if excess > args.slack)
        print(f"routed beyond the pin-to-pin distance: at most {worst[0][0]:.3f} um ({worst[0][2]}), "
              f"{over} nets over {args.slack:g} um")

    for fault in faults[:40]:
        print(f"FAULT: {fault}")
    if faults:
        sys.exit(f"check_tile_links: FAIL: {len(faults)} faults")
    print("check_tile_links: PASS")


if __name__ == "__main__":
    main()
