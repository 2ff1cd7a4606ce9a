#!/usr/bin/env python3
import argparse
import re
import sys

# Edges and layers of each port group of zpe_tile.
SIDES = [
    (r"clk", "west", {"M6"}),
    (r"chain_in\[\d+\]", "west", {"M4", "M6"}),
    (r"scan_en", "west", {"M4", "M6"}),
    (r"scan_in\[\d+\]", "west", {"M4", "M6"}),
    (r"chain_out\[\d+\]", "east", {"M4", "M6"}),
    (r"scan_en_out", "east", {"M4", "M6"}),
    (r"scan_out\[\d+\]", "east", {"M4", "M6"}),
    (r"(up_depth|up_mask|tile_column)\[\d+\]", "north", {"M5"}),
    (r"(own_depth|own_mask|pass_depth|pass_mask)\[\d+\]", "south", {"M5"}),
]
# Ports that must sit level with (axis y) or above (axis x) their twin on the opposite edge.
TWINS = [
    (r"chain_in\[(\d+)\]", "chain_out[{}]", "y"),
    (r"scan_in\[(\d+)\]", "scan_out[{}]", "y"),
    (r"scan_en", "scan_en_out", "y"),
    (r"up_depth\[(\d+)\]", "own_depth[{}]", "x"),
    (r"up_mask\[(\d+)\]", "own_mask[{}]", "x"),
]
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
PASSING = re.compile(r"^(BUF|HB|INV)")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def statements(lines, section):
    inside = False
    text = []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
            continue
        if inside and line.startswith("END " + section):
            break
        if inside:
            text.append(line.strip())
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement[2:]


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            lines = handle.readlines()
        self.dbu = None
        self.die = None
        self.rows = []
        for line in lines:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.dbu = float(words[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                self.die = numbers[:4]
            elif line.startswith("ROW "):
                self.rows.append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif line.startswith("COMPONENTS"):
                break
        if self.dbu is None or self.die is None or not self.rows:
            raise ValueError("the DEF lacks units, die area or rows")

        self.components = {}
        for text in statements(lines, "COMPONENTS"):
            words = text.split()
            status = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if not status:
                raise ValueError(f"component {words[0]} is not placed")
            self.components[words[0]] = words[1]

        self.pins = {}
        for text in statements(lines, "PINS"):
            name = text.split()[0]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if "+ USE POWER" in text or "+ USE GROUND" in text:
                layers = set(re.findall(r"\+ LAYER (\S+)", text))
                self.pins[name] = {"layer": max(layers, key=lambda item: layer_number(item) or 0), "supply": True}
                continue
            if not layer or not place:
                raise ValueError(f"pin {name} has no layer or place")
            x, y = float(place.group(1)), float(place.group(2))
            box = [float(layer.group(index)) for index in range(2, 6)]
            self.pins[name] = {
                "layer": layer.group(1),
                "x": x / self.dbu,
                "y": y / self.dbu,
                "box": (x + box[0], y + box[1], x + box[2], y + box[3]),
                "supply": False,
            }

        self.special_layers = set()
        for text in statements(lines, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|SHAPE \S+)\s+(M\d+)", text))
            self.special_layers.update(re.findall(r"\+ (?:ROUTED|FIXED|COVER) (M\d+)", text))

        self.nets = {}
        self.net_layers = set()
        for text in statements(lines, "NETS"):
            name = text.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))

    def side(self, pin):
        lx, ly, ux, uy = self.die
        box = pin["box"]
        gaps = {"west": box[0] - lx, "east": ux - box[2], "south": box[1] - ly, "north": uy - box[3]}
        edge = min(gaps, key=gaps.get)
        return edge if gaps[edge] <= 0 else None

    def core_area(self):
        return sum(count * step for _, _, _, count, step in self.rows) * self.row_height() / self.dbu / self.dbu

    def row_height(self):
        heights = sorted({y for _, _, y, _, _ in self.rows})
        return heights[1] - heights[0] if len(heights) > 1 else 0.0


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
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                settings[words[0]] = words[1:]
    return settings


def check_utilization(layout, settings, sizes, args, faults):
    core = layout.core_area()
    target = float(settings["utilization_pct"][0])
    missing = sorted({master for master in layout.components.values() if master not in sizes})
    if missing:
        faults.append(f"no LEF size for {', '.join(missing[:5])}")
        return
    cells = sum(sizes[master] for master in layout.components.values() if not FILL.match(master))
    used = 100.0 * cells / core
    synthesized = 100.0 * float(settings["cell_area_um2"][0]) / core
    print(f"core {core:.1f} um2; cells and taps {cells:.1f} um2 fill {used:.1f}% (target {target:g}% within "
          f"{args.tolerance:g} points); the synthesized cells alone would fill {synthesized:.1f}%")
    # Spare cells are cells like any other, and count in the figures above.
    spares = [master for name, master in layout.components.items() if SPARE.match(name)]
    spare_area = sum(sizes[master] for master in spares)
    print(f"spare cells: {len(spares)}, {spare_area:.1f} um2, {100.0 * spare_area / cells:.2f}% of the cells and taps "
          f"and {100.0 * spare_area / core:.2f} points of the utilization, counted above")
    if abs(used - target) > args.tolerance:
        faults.append(f"cells and taps fill {used:.1f}% of the core, more than {args.tolerance:g} points from {target:g}%")


def check_pins(layout, faults):
    signal = {name: pin for name, pin in layout.pins.items() if not pin["supply"]}
    for name, pin in signal.items():
        rule = next((rule for rule in SIDES if re.fullmatch(rule[0], name)), None)
        if rule is None:
            faults.append(f"port {name} belongs to no port group")
            continue
        side = layout.side(pin)
        if side != rule[1]:
            faults.append(f"port {name} is on the {side or 'inside'} edge, not {rule[1]}")
        if pin["layer"] not in rule[2]:
            faults.append(f"port {name} is on {pin['layer']}, not {' or '.join(sorted(rule[2]))}")

    for pattern, twin_format, axis in TWINS:
        pairs = 0
        for name, pin in signal.items():
            match = re.fullmatch(pattern, name)
            if not match:
                continue
            twin = twin_format.format(*match.groups())
            if twin not in signal:
                faults.append(f"port {name} has no twin {twin}")
                continue
            pairs += 1
            if signal[twin][axis] != pin[axis]:
                faults.append(f"port {name} at {axis} {pin[axis]:.3f} is not level with {twin} at {signal[twin][axis]:.3f}")
        if not pairs:
            faults.append(f"no port matches {pattern}")
    print(f"{len(signal)} signal pins checked for sides, layers and twins")

    if "clk" in signal:
        height = (layout.die[3] - layout.die[1]) / layout.dbu
        offset = abs(signal["clk"]["y"] - height / 2)
        if offset > 0.05 * height:
            faults.append(f"clk lies {offset:.2f} um from the middle of the west edge")


def check_layers(layout, settings, top, faults):
    used = {pin["layer"] for pin in layout.pins.values()} | layout.special_layers | layout.net_layers
    used.update(settings.get("routing_layers", []))
    used.update(settings.get("supply_pin_layer", []))
    high = sorted(layer for layer in used if (layer_number(layer) or 0) > top)
    if high:
        faults.append(f"layers above M{top} in use: {', '.join(high)}")
    print(f"layers in use: {', '.join(sorted(used, key=lambda item: layer_number(item) or 0))}")


def check_chains(layout, faults):
    loads = {}
    drivers = {}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            if component == "PIN":
                continue
            master = layout.components.get(component, "")
            if pin in ("QN", "Y", "Q"):
                drivers[(component, pin)] = net
            else:
                loads.setdefault(net, []).append((component, pin, master))
    outputs = {}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            if component == "PIN":
                outputs[net] = pin

    def successors(net):
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs and outputs[current].startswith("scan_out"):
                found.append(("PIN", outputs[current], inversions))
            for component, pin, master in loads.get(current, []):
                if master.startswith("SDF") and pin == "SI":
                    found.append((component, pin, inversions))
                elif PASSING.match(master) and pin == "A":
                    output = drivers.get((component, "Y"))
                    if output:
                        pending.append((output, inversions + master.startswith("INV")))
        return found

    flops = {name for name, master in layout.components.items() if master.startswith("SDF")}
    stitched = set()
    chains = sorted(name for name in layout.pins if re.fullmatch(r"scan_in\[\d+\]", name))
    if not chains:
        faults.append("no scan_in ports")
    for port in chains:
        net = next((net for net, pins in layout.nets.items() if ("PIN", port) in pins), None)
        length = 0
        inversions = 0
        end = None
        while net is not None:
            steps = successors(net)
            if len(steps) != 1:
                faults.append(f"chain from {port} forks or stops after {length} flops ({len(steps)} ways on)")
                break
            component, pin, inverted = steps[0]
            inversions += inverted
            if component == "PIN":
                end = pin
                break
            if component in stitched:
                faults.append(f"chain from {port} meets {component} twice")
                break
            stitched.add(component)
            length += 1
            inversions += 1
            net = drivers.get((component, "QN"))
        twin = port.replace("scan_in", "scan_out")
        if end != twin:
            faults.append(f"chain from {port} ends at {end}, not {twin}")
        elif inversions % 2:
            faults.append(f"chain from {port} inverts its data")
        print(f"chain {port} -> {end}: {length} flops, {inversions} inversions")
    left = flops - stitched
    if left:
        faults.append(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")


def main():
    parser = argparse.ArgumentParser(description="Checks the placed or routed tile's utilization, pins, layers and scan chains.")
    parser.add_argument("def_file")
    parser.add_argument("settings", help="the floorplan stage's floorplan.txt")
    parser.add_argument("lef", nargs="+", help="cell LEF files")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points of utilization off the target")
    parser.add_argument("--top-layer", type=int, default=6)
    args = parser.parse_args()

    try:
        layout = Layout(args.def_file)
        settings = read_settings(args.settings)
        sizes = read_sizes(args.lef)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"check_floorplan: FAIL: {error}")

    faults = []
    try:
        check_utilization(layout, settings, sizes, args, faults)
    except KeyError as error:
        faults.append(f"setting {error} missing")
    check_pins(layout, faults)
    check_layers(layout, settings, args.top_layer, faults)
    check_chains(layout, faults)

    for fault in faults[:50]:
        print(f"FAULT: {fault}")
    if faults:
        sys.exit(f"check_floorplan: FAIL: {len(faults)} faults")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
