#!/usr/bin/env python3
"""Sorts a level's hold buffers into classes by the ends of the chain of buffers that each sits in.

A chain is followed forward through buffers to its sinks and backward to its driver. A sink on a scan input is a
scan shift, a sink on an SRAM pin an SRAM input, one on a tile pin a tile input and one on an output port an output
port. Otherwise the driver decides: an input port, straight or through buffers, is an input port, and a flop is flop
to flop. A driver that is a logic gate is followed back through its fan-in to the flops and ports that start its
cone, and the chain is an input port behind logic when any input port starts it.
"""
import argparse
import re
import sys

HOLD = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
FLOP = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CONE_LIMIT = 20000


def read_pins(lef_files):
    """Direction of every pin of every macro, as {master: {pin: direction}}."""
    masters = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    masters[macro][pin] = words[1].rstrip(";").upper()
                elif macro and words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not masters:
        raise ValueError("no macro in the LEF files")
    return masters


def tokens(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|\d+'[bhd][0-9a-fA-FxzXZ_]+|[().,;{}:=]", text)


def read_netlist(path, masters):
    """Ports, and the instances as {name: (master, {pin: [nets]})}, of the netlist's only module."""
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    body = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not body:
        raise ValueError(f"{path}: no module")
    ports = {}
    instances = {}
    assigns = []
    buses = {}
    for statement in body.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = tokens(statement)
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            width = None
            names = words[1:]
            if names and names[0].startswith("["):
                width = names[0]
                names = names[1:]
            for name in [word for word in names if word != ","]:
                if width:
                    high, low = (int(value) for value in width.strip("[]").split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(max(high, low), min(high, low) - 1, -1)]
                    buses[name] = bits
                else:
                    bits = [name]
                if head != "wire":
                    for bit in bits:
                        ports[bit] = head
            continue
        if head == "assign":
            if len(words) != 4 or words[2] != "=":
                raise ValueError(f"{path}: unparsed assignment '{statement[:80]}'")
            assigns.append((words[1], words[3]))
            continue
        if head not in masters:
            raise ValueError(f"{path}: unknown master or statement '{statement[:80]}'")
        name = words[1]
        pins = {}
        index = 2
        if words[index] != "(":
            raise ValueError(f"{path}: unparsed instance '{statement[:80]}'")
        index += 1
        while index < len(words) and words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or index + 2 >= len(words):
                raise ValueError(f"{path}: unparsed connection in {name}")
            pin = words[index + 1]
            index += 2
            if words[index] != "(":
                raise ValueError(f"{path}: unparsed connection in {name}")
            depth = 1
            index += 1
            nets = []
            while depth:
                word = words[index]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif word not in ("{", "}", ","):
                    nets.append(word)
                index += 1
            expanded = []
            for net in nets:
                expanded.extend(buses.get(net, [net]))
            pins[pin] = expanded
        instances[name] = (head, pins)
    return ports, instances, assigns


def pin_direction(directions, pin):
    if pin in directions:
        return directions[pin]
    for name, direction in directions.items():
        if name.startswith(pin + "["):
            return direction
    return None


class Graph:
    def __init__(self, ports, instances, assigns, masters):
        self.ports = ports
        self.instances = instances
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            directions = masters[master]
            for pin, nets in pins.items():
                direction = pin_direction(directions, pin)
                if direction is None:
                    raise ValueError(f"{name}: {master} has no pin {pin}")
                for bit, net in enumerate(nets):
                    end = (name, pin, bit)
                    if direction == "OUTPUT":
                        self.drivers[net] = end
                    else:
                        self.loads.setdefault(net, []).append(end)
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port, 0)
            else:
                self.loads.setdefault(port, []).append(("port", port, 0))
        for target, source in assigns:
            self.loads.setdefault(source, []).append(("assign", target, 0))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1][pin][0]

    def is_buffer(self, name):
        return name in self.instances and (BUFFER.match(self.master(name)) or HOLD.match(name))

    def sinks(self, name):
        """The sinks behind the buffer NAME, through buffers and assignments."""
        found = []
        stack = [self.net(name, "Y")]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin, bit in self.loads.get(net, []):
                if inst == "assign":
                    found.append(("port", pin))
                elif inst == "port":
                    found.append(("port", pin))
                elif self.is_buffer(inst):
                    stack.append(self.net(inst, "Y"))
                else:
                    found.append((inst, pin))
        return found

    def driver(self, name):
        """The driver ahead of the buffer NAME, through buffers."""
        net = self.net(name, "A")
        for _ in range(10000):
            if net not in self.drivers:
                return None
            inst, pin, bit = self.drivers[net]
            if inst != "port" and self.is_buffer(inst):
                net = self.net(inst, "A")
                continue
            return inst, pin
        raise ValueError(f"{name}: a loop of buffers")

    def cone_ports(self, inst, masters):
        """Input ports that start the fan-in cone of the gate INST, or None past the search limit."""
        found = set()
        stack = [inst]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if len(seen) > CONE_LIMIT:
                return None
            master, pins = self.instances[name]
            for pin, nets in pins.items():
                if pin_direction(masters[master], pin) == "OUTPUT":
                    continue
                for net in nets:
                    if net not in self.drivers:
                        continue
                    source, source_pin, _ = self.drivers[net]
                    if source == "port":
                        found.add(source_pin)
                    elif not FLOP.match(self.master(source)) and not masters[self.master(source)].get("__block"):
                        stack.append(source)
        return found


def classify(graph, masters, name, sram, tile):
    sinks = graph.sinks(name)
    if not sinks:
        raise ValueError(f"{name} drives nothing")
    kinds = set()
    for inst, pin in sinks:
        if inst == "port":
            kinds.add("output port")
        elif graph.master(inst).startswith(sram):
            kinds.add("SRAM input")
        elif graph.master(inst) == tile:
            kinds.add("tile input")
        elif FLOP.match(graph.master(inst)) and pin == "SI":
            kinds.add("scan shift")
    for kind in ("SRAM input", "output port", "tile input", "scan shift"):
        if kind in kinds:
            return kind, None
    driver = graph.driver(name)
    if driver is None:
        raise ValueError(f"{name} has no driver")
    inst, pin = driver
    if inst == "port":
        return "input port", pin
    master = graph.master(inst)
    if master == tile:
        return "tile output to flop", None
    if master.startswith(sram):
        return "SRAM output to flop", None
    if FLOP.match(master):
        return "flop to flop", None
    ports = graph.cone_ports(inst, masters)
    if ports is None:
        raise ValueError(f"{name}: the fan-in cone of {inst} passes the search limit")
    if ports:
        return "input port behind logic", ",".join(sorted(ports)[:3])
    return "flop to flop through logic", None


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a netlist by class.")
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+", help="LEF files of the cells and macros")
    parser.add_argument("--sram", default="fakeram", help="prefix of the SRAMs' masters")
    parser.add_argument("--tile", default="zpe_tile", help="master of the hardened tile")
    parser.add_argument("--list", help="write each hold buffer with its class to this file")
    args = parser.parse_args()
    try:
        masters = read_pins(args.lef)
        masters.setdefault(args.tile, {})["__block"] = "BLOCK"
        ports, instances, assigns = read_netlist(args.netlist, masters)
        graph = Graph(ports, instances, assigns, masters)
        holds = sorted((name for name in instances if HOLD.match(name)), key=lambda text: int(text[4:]))
        classes = {}
        by_port = {}
        lines = []
        for name in holds:
            kind, detail = classify(graph, masters, name, args.sram, args.tile)
            classes[kind] = classes.get(kind, 0) + 1
            if kind == "input port":
                group = port_group(detail)
                by_port[group] = by_port.get(group, 0) + 1
            lines.append(f"{name} {graph.master(name)} {kind}{' ' + detail if detail else ''}")
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"hold_classes: {error}", file=sys.stderr)
        return 1
    if not holds:
        print("hold_classes: no hold buffer in the netlist", file=sys.stderr)
        return 1
    print(f"hold buffers {len(holds)}")
    for kind, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"class {kind}: {count}")
    for group, count in sorted(by_port.items(), key=lambda item: -item[1]):
        print(f"input port {group}: {count}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
