#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ("west", "north", "east", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class PinError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_lef(path, macro):
    """Outline and pins of one macro, each pin with its direction, use and shapes (layer, x0, y0, x1, y1)."""
    size = None
    pins = {}
    current = None
    layer = None
    inside = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = current
            layer = None
        elif words[0] == "OBS":
            current = None
        elif current is not None and words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif current is not None and words[0] == "USE":
            current["use"] = words[1]
        elif current is not None and words[0] == "LAYER":
            layer = words[1]
        elif current is not None and words[0] == "RECT":
            if layer is None:
                raise PinError(f"{path}:{number}: RECT before LAYER")
            current["shapes"].append((layer, *map(float, words[1:5])))
    if size is None:
        raise PinError(f"{path}: no macro {macro} with a SIZE")
    return size, pins


def read_def(path):
    """Die area and pins of a DEF, each pin's shapes moved to its placed location."""
    units = None
    die = None
    pins = {}
    current = None
    shapes = []
    in_pins = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", text)]
            die = (values[2] / units - values[0] / units, values[3] / units - values[1] / units)
        elif text.startswith("PINS "):
            in_pins = True
        elif text.startswith("END PINS"):
            break
        elif not in_pins:
            continue
        elif text.startswith("- "):
            match = re.match(r"- (\S+) \+ NET \S+ .*DIRECTION (\w+) .*USE (\w+)", text)
            if not match:
                raise PinError(f"{path}:{number}: unparsed pin line: {text}")
            current = {"direction": match.group(2), "use": match.group(3), "shapes": []}
            pins[match.group(1)] = current
            shapes = []
        elif text.startswith("+ LAYER"):
            match = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if not match:
                raise PinError(f"{path}:{number}: unparsed shape: {text}")
            shapes.append((match.group(1), *[int(value) / units for value in match.groups()[1:]]))
        elif text.startswith(("+ PLACED", "+ FIXED")):
            match = re.match(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match or match.group(4) != "N" or current is None:
                raise PinError(f"{path}:{number}: unsupported pin placement: {text}")
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            current["shapes"].extend((layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in shapes)
        elif text.startswith("+ PORT") or text == ";":
            continue
        else:
            raise PinError(f"{path}:{number}: unparsed line in PINS: {text}")
    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA")
    return die, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


def ranges(bits):
    """Bit indices as [hi:lo] ranges, highest first."""
    bits = sorted(bits, reverse=True)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous - 1:
            runs.append((start, previous))
            start = bit
        previous = bit
    runs.append((start, previous))
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{high}]" for high, low in runs)


def signal_rows(size, pins):
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        if not pin["shapes"]:
            raise PinError(f"pin {name} has no shape")
        shape = pin["shapes"][0]
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        edge = edge_of(shape, size)
        along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
        key = (edge, base, shape[0], DIRECTIONS.get(pin["direction"], pin["direction"]))
        groups[key].append((bit, along))

    rows = []
    for (edge, base, layer, direction), members in groups.items():
        bits = [bit for bit, _ in members if bit is not None]
        label = f"``{base}{ranges(bits)}``" if bits else f"``{base}``"
        positions = [along for _, along in members]
        axis = "y" if edge in ("west", "east") else "x"
        low, high = min(positions), max(positions)
        span = f"{axis} {low:.3f}" if high - low < 0.0005 else f"{axis} {low:.3f} to {high:.3f}"
        ordered = sorted(positions)
        closest = min((b - a for a, b in zip(ordered, ordered[1:])), default=None)
        pitch = "" if closest is None else f"{closest:.3f}"
        rows.append((EDGES.index(edge), low, edge, label, direction, layer, span, pitch))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(size, pins):
    rows = []
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer in sorted(by_layer, key=lambda layer: (len(layer), layer)):
            shapes = by_layer[layer]
            sizes = defaultdict(int)
            for _, x0, y0, x1, y1 in shapes:
                sizes[(round(x1 - x0, 3), round(y1 - y0, 3))] += 1
            (width, height), count = max(sizes.items(), key=lambda item: item[1])
            shape_size = f"{width:.3f} x {height:.3f}" + ("" if count == len(shapes) else f" ({count})")

            # Straps run across the outline and repeat across their own direction. Short shapes stand at the edges
            # and repeat along them.
            if height > size[1] / 2:
                where, axis = "vertical straps", 0
            elif width > size[0] / 2:
                where, axis = "horizontal straps", 1
            else:
                edges = sorted({edge_of(shape, size) for shape in shapes}, key=EDGES.index)
                where = edges[0] + " edge" if len(edges) == 1 else ", ".join(edges[:-1]) + f" and {edges[-1]} edges"
                axis = 1 if edges[0] in ("west", "east") else 0
            centres = sorted({round((shape[1 + axis] + shape[3 + axis]) / 2, 3) for shape in shapes})
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            if not steps:
                pitch = ""
            elif len(steps) == 1:
                pitch = f"{steps[0]:.3f}"
            else:
                pitch = f"{steps[0]:.3f} to {steps[-1]:.3f}"
            first = f"{'xy'[axis]} {centres[0]:.3f}"
            rows.append((f"``{name}``", layer, where, str(len(shapes)), shape_size, pitch, first))
    return rows


def table(title, header, rows):
    """A simple RST table with a title line above it."""
    rows = [tuple(header)] + [tuple(row) for row in rows]
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"**{title}**", "", rule]
    for position, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if position == 0:
            lines.append(rule)
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Pin map of the tile and the block, as an RST include.")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile", default="zpe_tile", help="the tile's macro name")
    parser.add_argument("--block-def", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--pins-csv", help="also write every block signal pin's centre to this CSV file")
    args = parser.parse_args()

    try:
        tile_size, tile_pins = read_lef(args.tile_lef, args.tile)
        block_size, block_pins = read_def(args.block_def)
        tile_signals = signal_rows(tile_size, tile_pins)
        block_signals = signal_rows(block_size, block_pins)
        tile_supplies = supply_rows(tile_size, tile_pins)
        block_supplies = supply_rows(block_size, block_pins)
    except (PinError, OSError, ValueError, IndexError) as error:
        sys.exit(f"pin_map: {error}")
    if not tile_supplies or not block_supplies:
        sys.exit("pin_map: a level has no supply pin")

    lines = [
        f".. Generated by scripts/pin_map.py from {args.tile_lef} (sha256 {sha256(args.tile_lef)[:16]})",
        f"   and {args.block_def} (sha256 {sha256(args.block_def)[:16]}). Do not edit.",
        "",
        f"These tables are generated by ``scripts/pin_map.py`` from the tile's LEF and the block's DEF. Positions are",
        "in um from the lower left corner of each outline, along the edge, at the pin centres.",
        "",
    ]
    signal_header = ("Edge", "Pins", "Direction", "Layer", "Span (um)", "Least pitch (um)")
    supply_header = ("Pin", "Layer", "Where", "Shapes", "Size (um)", "Pitch (um)", "First centre (um)")
    lines += table(f"Block pins, outline {block_size[0]:.3f} x {block_size[1]:.3f} um", signal_header, block_signals)
    lines += table("Block supply pins", supply_header, block_supplies)
    lines += table(f"Tile pins, outline {tile_size[0]:.3f} x {tile_size[1]:.3f} um", signal_header, tile_signals)
    lines += table("Tile supply pins", supply_header, tile_supplies)
    Path(args.output).write_text("\n".join(lines).rstrip() + "\n")
    print(f"pin_map: {args.output} written, {len(block_signals)} block rows and {len(tile_signals)} tile rows")
    if args.pins_csv:
        write_pins_csv(args.pins_csv, args.block_def, block_size, block_pins)


def write_pins_csv(path, source, size, pins):
    """One row a signal pin: its edge, direction, layer and centre, in the DEF's order."""
    rows = [
        f"# Generated by scripts/pin_map.py (make pin-map) from {source} (sha256 {sha256(source)[:16]}). Do not edit.",
        "pin,edge,direction,layer,x_um,y_um",
    ]
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_map: {name} has {len(pin['shapes'])} shapes, not one")
        shape = pin["shapes"][0]
        layer, x0, y0, x1, y1 = shape
        rows.append(f"{name},{edge_of(shape, size)},{pin['direction'].lower()},{layer},{(x0 + x1) / 2:.3f},{(y0 + y1) / 2:.3f}")
    Path(path).write_text("\n".join(rows) + "\n")
    print(f"pin_map: {path} written, {len(rows) - 2} block pins")


if __name__ == "__main__":
    main()
