#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# Cells that hold state or are macros. Their outputs and the ports are the leaves of every cone, and registers
# keep their names from synthesis to the routed layout.
ANCHOR = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|zpe_tile$|fakeram_)")
CLOCK_PINS = {"CLK", "clk"}
SCAN_MASTERS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
RANGE = re.compile(r"^(\\\S+|[^\s\[]+)\s*\[(\d+):(\d+)\]$")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;\s*$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# LIBRARY

def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(libs):
    functions = {}
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"!\s*", " ~", expression)
                    expression = expression.replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


# NETLIST

class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.widths = {}
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.read_port(words[0], words[1])
            elif words[0] == "wire":
                self.read_wire(words[1])
            elif words[0] == "assign":
                match = ASSIGN.match(statement + ";")
                if not match:
                    sys.exit(f"eco_patch: {path}: cannot read '{statement[:80]}'")
                self.aliases[clean(match.group(1))] = clean(match.group(2))
            else:
                match = INSTANCE.match(statement + ";")
                if not match:
                    sys.exit(f"eco_patch: {path}: cannot read '{statement[:80]}'")
                master, name = match.group(1), clean(match.group(2))
                if master not in directions:
                    sys.exit(f"eco_patch: {path}: no LEF for {master}")
                pins = {}
                for pin, net in CONNECTION.findall(match.group(3)):
                    if not net:
                        continue
                    bits = self.expand(net, path, name, pin)
                    if len(bits) == 1 and pin in directions[master]:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                self.cells[name] = (master, pins)
        self.inputs = {}
        for name, (master, pins) in self.cells.items():
            self.inputs[name] = []
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_patch: {path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append(pin)
        for alias, net in self.aliases.items():
            self.loads[net].append(("", alias))

    def read_wire(self, text):
        match = re.match(r"^\[(\d+):(\d+)\]\s*(\S+)$", text.strip())
        if match:
            self.widths[clean(match.group(3))] = (int(match.group(1)), int(match.group(2)))

    # The bits of a connection, most significant first.
    def expand(self, text, path, name, pin):
        text = text.strip()
        if text.startswith("{"):
            bits = []
            for part in text[1:-1].split(","):
                bits.extend(self.expand(part, path, name, pin))
            return bits
        if re.match(r"^1'b[01]$", text):
            return [text]
        if "'" in text:
            sys.exit(f"eco_patch: {path}: {name}.{pin} has a constant '{text}'")
        match = RANGE.match(text)
        if match:
            base, high, low = clean(match.group(1)), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        base = clean(text)
        if base in self.widths:
            high, low = self.widths[base]
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        return [base]

    def read_port(self, direction, text):
        match = re.match(r"^\[(\d+):(\d+)\]\s*(\S+)$", text.strip())
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            self.widths[name] = (high, low)
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction
        else:
            self.ports[clean(text)] = direction

    def is_anchor(self, name):
        return bool(ANCHOR.match(self.cells[name][0]))


# CONE VALUES
# Both netlists are run on the same random values of their leaves, the registers, macros and ports, many patterns
# at once in the bits of one integer. Nets with equal values compute the same function unless the patterns miss
# the difference, so a value that is nearly constant is never trusted.

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
RARE = 256


class Values:
    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.memo = {"1'b0": 0, "1'b1": MASK}

    def leaf(self, key):
        return random.Random(f"{self.seed} {key}").getrandbits(PATTERNS)

    def leaf_key(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net not in self.netlist.ports:
                sys.exit(f"eco_patch: net {net} has no driver")
            return "port " + net
        if self.netlist.is_anchor(driver[0]):
            return f"leaf {driver[0]} {driver[1]}"
        return None

    def leaves(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in ("1'b0", "1'b1"):
                continue
            seen.add(current)
            key = self.leaf_key(current)
            if key:
                found.add(key)
            else:
                name = self.netlist.drivers[current][0]
                stack.extend(self.netlist.cells[name][1][pin] for pin in self.netlist.inputs[name])
        return found

    # The value of NET with the leaves set from VALUES, for an exhaustive run of a small cone.
    def exact(self, net, values):
        saved = self.memo
        self.memo = {"1'b0": 0, "1'b1": MASK}
        self.given = values
        try:
            return self.of(net)
        finally:
            self.memo = saved
            self.given = None

    given = None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key:
                self.memo[current] = self.given[key] if self.given is not None else self.leaf(key)
            else:
                driver = self.netlist.drivers[current]
                master, pins = self.netlist.cells[driver[0]]
                waiting = [pins[pin] for pin in self.netlist.inputs[driver[0]] if pins[pin] not in self.memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                expression = self.functions.get(master, {}).get(driver[1])
                if expression is None:
                    sys.exit(f"eco_patch: {master} has no function for {driver[1]}")
                names = {pin: self.memo[pins[pin]] for pin in self.netlist.inputs[driver[0]]}
                self.memo[current] = eval(expression, {"__builtins__": {}}, names) & MASK
            stack.pop()
        return self.memo[net]


# A net's structure down to its leaves. Equal structures compute the same function for certain.
class Structures:
    def __init__(self, netlist, values):
        self.netlist = netlist
        self.values = values
        self.memo = {"1'b0": "1'b0", "1'b1": "1'b1"}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = self.values.leaf_key(current)
            if key:
                self.memo[current] = key
            else:
                name, pin = self.netlist.drivers[current]
                master, pins = self.netlist.cells[name]
                inputs = sorted(self.netlist.inputs[name])
                waiting = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in self.memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                parts = [master.split("_ASAP7")[0], pin] + [f"{p}={self.memo[pins[p]]}" for p in inputs]
                self.memo[current] = hashlib.sha1(" ".join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def trusted(value):
    ones = bin(value).count("1")
    return RARE <= ones <= PATTERNS - RARE


# Where random values can't tell two cones apart, a cone of up to 16 leaves is run on every value of its leaves.
def same_function(released, released_net, new, new_net):
    leaves = sorted(released.leaves(released_net) | new.leaves(new_net))
    if len(leaves) > 16:
        return False
    columns = {}
    for index, key in enumerate(leaves):
        period = 1 << index
        column = 0
        for pattern in range(PATTERNS):
            if pattern & period:
                column |= 1 << pattern
        columns[key] = column
    return released.exact(released_net, columns) == new.exact(new_net, columns)


# The input that a compare point of the equivalence report names.
def data_pin(netlist, name):
    pins = netlist.cells[name][1]
    for pin in ("D", "ENA"):
        if pin in pins:
            return pin
    sys.exit(f"eco_patch: {name} has no data pin")


def read_changed(path):
    import json
    report = json.load(open(path))
    points = []
    for reason in report.get("reasons", []):
        for entry in reason.get("objects", []):
            words = entry.split(None, 1)
            if words[0] != "differs":
                sys.exit(f"eco_patch: {path}: cannot take '{entry}'")
            points.append(words[1])
    comparison = report.get("comparison", {})
    if comparison.get("differences_truncated"):
        sys.exit(f"eco_patch: {path}: the list of differences is cut short")
    points += [entry["candidate"] for entry in comparison.get("differences") or []]
    points += [entry["candidate"] for entry in report.get("diagnosis", {}).get("failing") or []]
    changed = set()
    for point in points:
        name, _, kind = point.rpartition(":")
        if kind not in ("data", "input"):
            sys.exit(f"eco_patch: {path}: cannot take the point '{point}'")
        changed.add(name)
    if not changed:
        sys.exit(f"eco_patch: {path} names no differing point")
    return sorted(changed)


def write_stubs(released, new, path, out):
    added = sorted(name for name in new.cells if new.is_anchor(name) and name not in released.cells)
    text = open(path).read()
    end = text.rindex("endmodule")
    stubs = []
    for index, name in enumerate(added):
        master, pins = new.cells[name]
        output = [pin for pin in pins if pin not in released.inputs.get(name, []) and pin not in new.inputs[name]][0]
        stubs.append(f"  wire eco_stub_{index};\n  {master} \\{name}  (.{output}(eco_stub_{index}), .CLK({pins['CLK']}), "
                     f".{data_pin(new, name)}(1'b0));\n")
    with open(out, "w") as handle:
        handle.write(text[:end] + "".join(stubs) + text[end:])


# PATCH

def main():
    parser = argparse.ArgumentParser(description="Copy the changed logic of the new synthesized top into data for the "
                                     "layout ECO, reusing what the released netlist already computes.")
    parser.add_argument("--released", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--stubs", help="write the released netlist with a stub for each new register, and stop")
    parser.add_argument("--routed", help="netlist of the released routed layout")
    parser.add_argument("--libs", nargs="+", help="Liberty files with the cells' functions")
    parser.add_argument("--changed", help="equivalence report that lists the differing points")
    parser.add_argument("--exact", help="equivalence report of an earlier patch: the cones of the points that it "
                        "lists reuse only released nets of the same structure")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--out", help="Tcl data file for the layout")
    parser.add_argument("--patched", help="the released netlist with the patch applied, for a proof")
    parser.add_argument("--report")
    args = parser.parse_args()

    directions = read_directions(args.lefs)
    released = Netlist(args.released, directions)
    new = Netlist(args.new, directions)
    if released.ports != new.ports:
        sys.exit("eco_patch: the ports differ between the two netlists")
    if args.stubs:
        write_stubs(released, new, args.released, args.stubs)
        return
    for option in ("routed", "libs", "changed", "out", "patched", "report"):
        if getattr(args, option) is None:
            sys.exit(f"eco_patch: --{option} is needed")

    routed = Netlist(args.routed, directions)
    functions = read_functions(args.libs)
    released_values = Values(released, functions, args.seed)
    new_values = Values(new, functions, args.seed)

    # Registers that come or go
    added_registers = sorted(name for name in new.cells if new.is_anchor(name) and name not in released.cells)
    removed_registers = sorted(name for name in released.cells if released.is_anchor(name) and name not in new.cells)
    if removed_registers:
        sys.exit(f"eco_patch: registers are removed ({', '.join(removed_registers[:5])}), which this patch does not handle")
    for name in added_registers:
        if new.cells[name][0].split("_ASAP7")[0] not in SCAN_MASTERS:
            sys.exit(f"eco_patch: new register {name} is a {new.cells[name][0]}, which has no scan twin here")

    changed = read_changed(args.changed)
    for name in changed:
        if name not in new.cells:
            sys.exit(f"eco_patch: differing point {name} is not a register of the new netlist")

    # Released nets by value, for reuse. Only values that are far from constant are trusted, and the proof of the
    # patched netlist checks every reuse.
    reusable = {}
    same_structure = {}
    released_structures = Structures(released, released_values)
    new_structures = Structures(new, new_values)
    for net in released.drivers:
        if released.is_anchor(released.drivers[net][0]):
            continue
        value = released_values.of(net)
        if trusted(value):
            reusable.setdefault(value, net)
        same_structure.setdefault(released_structures.of(net), net)

    # Nets in the cones of the points that an earlier proof found wrong
    exact_nets = set()
    if args.exact:
        stack = [new.cells[name][1][data_pin(new, name)] for name in read_changed(args.exact)]
        while stack:
            net = stack.pop()
            if net in exact_nets or net in ("1'b0", "1'b1"):
                continue
            exact_nets.add(net)
            driver = new.drivers.get(net)
            if driver and not new.is_anchor(driver[0]):
                stack.extend(new.cells[driver[0]][1][pin] for pin in new.inputs[driver[0]])

    # A released net in the layout, found by its driver, which keeps its name.
    def routed_net(net):
        driver = released.drivers.get(net)
        if driver is None:
            return port_net(net)
        name, pin = driver
        if name not in routed.cells:
            return None
        return routed.cells[name][1].get(pin)

    # An input port drives one port buffer, whose output the logic reads.
    def port_net(port):
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] and routed.cells[loads[0][0]][0].startswith("BUF"):
            buffer = loads[0][0]
            return [net for pin, net in routed.cells[buffer][1].items()
                    if directions[routed.cells[buffer][0]][pin] == "OUTPUT"][0]
        return port

    # NETS
    # Each net of the new netlist that the patch needs is either a released net or one that the patch makes.
    copies = {}
    mapped = {}
    constants = set()
    order = []

    def resolve(net, root=None):
        if net in ("1'b0", "1'b1"):
            constants.add(net)
            return ("const", net)
        if net in mapped:
            return mapped[net]
        driver = new.drivers.get(net)
        if driver is None:
            if net not in new.ports:
                sys.exit(f"eco_patch: net {net} of the new netlist has no driver")
            mapped[net] = ("released", net)
            return mapped[net]
        if new.is_anchor(driver[0]):
            if driver[0] in added_registers:
                mapped[net] = ("eco", "eco_net_" + re.sub(r"\W+", "_", driver[0]).strip("_") + "_" + driver[1])
            else:
                mapped[net] = ("released", released.cells[driver[0]][1][driver[1]])
            return mapped[net]
        # The net at a changed input is never taken from the released netlist by value, which would most often
        # find the old function there.
        structure = new_structures.of(net)
        if structure in same_structure and routed_net(same_structure[structure]) is not None:
            mapped[net] = ("released", same_structure[structure])
            return mapped[net]
        value = new_values.of(net)
        if value in reusable and net != root and net not in exact_nets and routed_net(reusable[value]) is not None:
            mapped[net] = ("released", reusable[value])
            return mapped[net]
        name, pin = driver
        master, pins = new.cells[name]
        copies[name] = f"eco_{len(copies)}"
        for output_pin, output_net in pins.items():
            if output_pin not in new.inputs[name]:
                mapped[output_net] = ("eco", f"{copies[name]}_{output_pin}")
        connections = {}
        for cell_pin, cell_net in pins.items():
            if cell_pin in new.inputs[name]:
                connections[cell_pin] = resolve(cell_net)
            else:
                connections[cell_pin] = mapped[cell_net]
        order.append((copies[name], master, connections))
        return mapped[net]

    rewires = []
    for name in changed:
        if name in added_registers:
            continue
        pin = data_pin(new, name)
        rewires.append((name, pin, resolve(new.cells[name][1][pin], root=new.cells[name][1][pin])))

    registers = []
    for name in added_registers:
        master, pins = new.cells[name]
        connections = {pin: resolve(net) for pin, net in pins.items() if pin not in CLOCK_PINS}
        module = name.rsplit(".", 1)[0] + "."
        peers = sorted(other for other in new.cells if new.is_anchor(other) and other not in added_registers
                       and other.startswith(module)
                       and new.cells[other][0].startswith("DFF") and new.cells[other][1].get("CLK") == pins["CLK"])
        if not peers:
            sys.exit(f"eco_patch: no released register shares the clock of {name}")
        scan_master = SCAN_MASTERS[master.split("_ASAP7")[0]] + "_ASAP7" + master.split("_ASAP7")[1]
        registers.append((name, master, scan_master, connections, pins["CLK"], peers))

    def in_layout(reference):
        kind, net = reference
        if kind == "const":
            return "const" + net[-1]
        if kind == "eco":
            return net
        return routed_net(net)

    def in_released(reference):
        kind, net = reference
        return net

    # LAYOUT DATA
    with open(args.out, "w") as out:
        out.write("# Written by flow/zpe/eco_patch.py from the released and the new synthesized netlists.\n")
        out.write("set eco_cells {\n")
        for name, master, connections in order:
            pins = " ".join(f"{pin} {in_layout(net)}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{name} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, _, scan_master, connections, _, peers in registers:
            pins = " ".join(f"{pin} {in_layout(net)}" for pin, net in sorted(connections.items()))
            peer_list = " ".join("{" + peer + "}" for peer in peers)
            out.write(f"  {{{{{name}}} {scan_master} {{{pins}}} {{{peer_list}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for name, pin, net in rewires:
            out.write(f"  {{{{{name}}} {pin} {in_layout(net)}}}\n")
        out.write("}\n")

    # PATCHED NETLIST
    # The released netlist with the same edits, which the equivalence proof compares with the new netlist.
    text = open(args.released).read()
    for name, pin, net in rewires:
        block = re.compile(r"(\\" + re.escape(name) + r"\s*\([^;]*?\." + pin + r"\()([^()]*)(\))", re.S)
        text, count = block.subn(lambda match: match.group(1) + in_released(net) + match.group(3), text, count=1)
        if count != 1:
            sys.exit(f"eco_patch: cannot rewire {name}.{pin} in {args.released}")
    wires = sorted({net[1] for _, _, connections in order for net in connections.values() if net[0] == "eco"}
                   | {net[1] for *_, connections, _, _ in registers for net in connections.values() if net[0] == "eco"})
    header = text.index(");", text.index("module")) + 2
    text = text[:header] + "\n" + "".join(f"  wire {wire};\n" for wire in wires) + text[header:]
    lines = []
    for name, master, connections in order:
        pins = ", ".join(f".{pin}({in_released(net)})" for pin, net in sorted(connections.items()))
        lines.append(f"  {master} {name} ({pins});")
    for name, master, _, connections, clock, _ in registers:
        pins = ", ".join(f".{pin}({in_released(net)})" for pin, net in sorted(connections.items()))
        lines.append(f"  {master} \\{name}  ({pins}, .CLK({clock}));")
    end = text.rindex("endmodule")
    with open(args.patched, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\n" + text[end:])

    with open(args.report, "w") as report:
        report.write(f"differing points: {len(changed)}\n")
        report.write(f"registers added: {len(added_registers)}\n")
        report.write(f"cells copied from the new netlist: {len(order)}\n")
        report.write(f"released nets reused: {sum(1 for net in mapped.values() if net[0] == 'released')}\n")
        for name, pin, net in rewires:
            report.write(f"rewired {name} {pin}\n")
        for name in added_registers:
            report.write(f"added {name}\n")


if __name__ == "__main__":
    main()
