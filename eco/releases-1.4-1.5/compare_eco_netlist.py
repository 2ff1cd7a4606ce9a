#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

SHOWN = 5
SPARE = re.compile(r"spare_c\d+r\d+_\w+")
TIE_NET = re.compile(r"spare_c\d+r\d+_low")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
PORT = "<port>"


def read_directions(paths):
    """Direction of every pin of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    directions[macro] = {}
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return directions


class Netlist:
    """A flat structural netlist: ports, instances with their pins' nets, and nets as sets of pins."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.tokens = []
        for match in TOKEN.finditer(text):
            if match.group(1):
                self.tokens.append(("name", match.group(1)))
            elif match.group(2):
                self.tokens.append(("name", match.group(2)))
            elif match.group(3):
                self.tokens.append(("number", match.group(3)))
            elif match.group(4):
                self.tokens.append(("mark", match.group(4)))
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.connections = {}
        self.parent = {}
        self.parse()
        self.build_nets()

    # PARSING
    def fail(self, message):
        near = " ".join(value for _, value in self.tokens[self.position:self.position + 6])
        raise ValueError(f"{self.path}: {message}, near '{near}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (expected and token[1] != expected) or (kind and token[0] != kind):
            self.fail(f"expected {expected or kind}")
        self.position += 1
        return token[1]

    def parse(self):
        self.take("module")
        self.module = self.take(kind="name")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take(kind="name")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            word = self.take(kind="name")
            if word in DECLARATIONS:
                self.declaration(word)
            elif word == "assign":
                self.assign()
            else:
                self.instance(word)
        self.take("endmodule")
        if self.peek()[0] != "end":
            self.fail("more than one module in a flat netlist")

    def number(self):
        return int(self.take(kind="number"))

    def separator(self, end):
        """Takes a comma or the closing mark, and tells whether it was the closing mark."""
        mark = self.take()
        if mark not in (",", end):
            self.fail(f"expected , or {end}")
        return mark == end

    def declaration(self, kind):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take(kind="name")
            if width:
                self.ranges[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = (kind, width)
            if self.separator(";"):
                break

    def bits(self, name, width):
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        """The bits of a net expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.expression()
                if self.separator("}"):
                    return result
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'[sS]?([bB])([01xXzZ_]+)", value)
            if not match:
                self.fail(f"constant {value} is not a binary constant")
            digits = match.group(3).replace("_", "").lower().rjust(int(match.group(1)), "0")
            return [f"1'b{digit}" for digit in digits[-int(match.group(1)):]]
        name = self.take(kind="name")
        if self.peek()[1] != "[":
            return self.bits(name, self.ranges.get(name))
        self.take("[")
        msb = self.number()
        if self.peek()[1] != ":":
            self.take("]")
            return [f"{name}[{msb}]"]
        self.take(":")
        lsb = self.number()
        self.take("]")
        return self.bits(name, (msb, lsb))

    def assign(self):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                self.fail(f"assign of {len(right)} bits to {len(left)}")
            for one, other in zip(left, right):
                self.join(one, other)
            if self.separator(";"):
                return

    def instance(self, cell):
        name = self.take(kind="name")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = cell
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            for pin_name, bit in zip(names, bits):
                if (name, pin_name) in self.connections:
                    self.fail(f"pin {pin_name} of {name} is connected twice")
                self.connections[(name, pin_name)] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

    # NETS
    def root(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, one, other):
        self.parent[self.root(one)] = self.root(other)

    def build_nets(self):
        """A net is a set of joined names, and holds instance pins and port bits."""
        self.pins = {}
        for name, (_, width) in self.ports.items():
            for bit in self.bits(name, width):
                self.pins[(PORT, bit)] = self.root(bit)
        for pin, bit in self.connections.items():
            self.pins[pin] = self.root(bit)
        self.nets = collections.defaultdict(set)
        for pin, net in self.pins.items():
            self.nets[net].add(pin)
        self.names = collections.defaultdict(set)
        for name in list(self.parent):
            self.names[self.root(name)].add(name)
        self.by_name = {name: self.root(name) for name in self.parent}

    def title(self, net):
        names = sorted(self.names[net], key=lambda name: (name.startswith("1'b"), len(name), name))
        return names[0] + (f" (also {', '.join(names[1:3])})" if len(names) > 1 else "")


def match_nets(base, new):
    """Base net to new net: first by equal pin sets, then by a shared name, then by the most shared pins."""
    matched = {}
    by_pins = {frozenset(pins): net for net, pins in new.nets.items()}
    for net, pins in base.nets.items():
        if frozenset(pins) in by_pins:
            matched[net] = by_pins[frozenset(pins)]
    taken = set(matched.values())
    for net in base.nets:
        if net in matched:
            continue
        candidates = {new.by_name[name] for name in base.names[net] if name in new.by_name} - taken
        if len(candidates) == 1:
            matched[net] = candidates.pop()
            taken.add(matched[net])
    for net in sorted(set(base.nets) - set(matched), key=lambda net: -len(base.nets[net])):
        shared = collections.Counter(new.pins[pin] for pin in base.nets[net] if pin in new.pins)
        for candidate, _ in shared.most_common():
            if candidate not in taken:
                matched[net] = candidate
                taken.add(candidate)
                break
    return matched


def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] != "connect" or len(words) != 4:
                raise ValueError(f"{path}:{number}: unknown line '{line.strip()}'")
            edits.append((number, *(word.lstrip("\\") for word in words[1:])))
    return edits


def is_tied(netlist, net):
    """A tied net holds a constant, a spare group's tie net or the output of a tie cell."""
    if any(TIE_NET.fullmatch(name) or name.startswith("1'b") for name in netlist.names[net]):
        return True
    return any(netlist.instances.get(instance, "").startswith("TIE") for instance, _ in netlist.nets[net])


def spare_driven(netlist, net, directions):
    return any(SPARE.fullmatch(instance) and directions.get(netlist.instances[instance], {}).get(pin) == "OUTPUT"
               for instance, pin in netlist.nets[net] if instance != PORT)


def check_edit(edit, base, new, matched, moved, directions):
    """The problem of one connect line, or None, and the new netlist's net that it names."""
    _, instance, pin, net = edit
    if instance not in base.instances or instance not in new.instances:
        return f"no instance {instance} in both netlists", None
    direction = directions.get(new.instances[instance], {}).get(pin)
    if direction is None:
        return f"no pin {pin} on {new.instances[instance]} in the LEF files", None

    # A net of the base is followed to its match, since the router may rename it.
    target = matched.get(base.by_name[net]) if net in base.by_name else new.by_name.get(net)
    if target is None:
        return f"net {net} is not in the new netlist", None
    now = new.pins.get((instance, pin))
    if now != target:
        return f"the new netlist has the pin on {new.title(now) if now else 'no net'}", None
    if (instance, pin) not in moved:
        return "the pin is on this net in the base already", target

    if SPARE.fullmatch(instance):
        return None, target
    if direction != "INPUT":
        return f"{direction.lower()} pin of {instance}, which is not a spare cell", target
    old = base.pins.get((instance, pin))
    if old is not None and is_tied(base, old):
        return f"tied input of {instance}, which is not a spare cell", target
    if not spare_driven(new, target, directions):
        return f"{net} is not driven by a spare cell in the new netlist", target
    return None, target


def pin_text(pin):
    return f"port {pin[1]}" if pin[0] == PORT else f"{pin[0]}/{pin[1]}"


def compare(args, say):
    """Prints the comparison, and returns the number of problems and a summary."""
    for path in [args.base, args.new, args.edits]:
        if not os.path.isfile(path):
            raise ValueError(f"{path} is missing")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    lefs = args.lefs or os.environ.get("SC_LEFS", "").split() or sorted(
        glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    if not lefs:
        raise ValueError("no cell LEF files for the pin directions")
    directions = read_directions(lefs)
    base = Netlist(args.base)
    new = Netlist(args.new)
    edits = read_edits(args.edits)
    say(f"base {args.base}: {len(base.instances)} instances, {len(base.nets)} nets, {len(base.ports)} ports")
    say(f"new  {args.new}: {len(new.instances)} instances, {len(new.nets)} nets, {len(new.ports)} ports")
    say(f"edits {args.edits}: {len(edits)} connect lines")
    problems = []

    # INSTANCES AND PORTS
    say()
    say("INSTANCES AND PORTS")
    only_base = sorted(set(base.instances) - set(new.instances))
    only_new = sorted(set(new.instances) - set(base.instances))
    retyped = sorted(name for name in set(base.instances) & set(new.instances)
                     if base.instances[name] != new.instances[name])
    problems += [f"instance {name} only in the base" for name in only_base]
    problems += [f"instance {name} only in the new netlist" for name in only_new]
    problems += [f"instance {name} is {base.instances[name]} in the base and {new.instances[name]} in the new netlist"
                 for name in retyped]
    ports = sorted(name for name in set(base.ports) | set(new.ports) if base.ports.get(name) != new.ports.get(name))
    problems += [f"port {name} is {base.ports.get(name)} in the base and {new.ports.get(name)} in the new netlist"
                 for name in ports]
    say(f"{len(only_base)} instances only in the base, {len(only_new)} only in the new netlist, {len(retyped)} of "
        f"another cell, {len(ports)} ports differ")
    for text in problems[:SHOWN]:
        say(f"  {text}")

    # NETS BY CONNECTIVITY
    matched = match_nets(base, new)
    renamed = sorted((base.title(net), new.title(other)) for net, other in matched.items()
                     if base.nets[net] == new.nets[other] and not base.names[net] & new.names[other])
    changed = sorted((net, other) for net, other in matched.items() if base.nets[net] != new.nets[other])
    added = sorted(set(new.nets) - set(matched.values()))
    removed = sorted(set(base.nets) - set(matched))
    moved = {}
    for pin in set(base.pins) | set(new.pins):
        before = matched.get(base.pins[pin], "<removed>") if pin in base.pins else None
        if before != new.pins.get(pin):
            moved[pin] = before

    # EDIT LIST
    say()
    say("EDIT LIST")
    named = collections.Counter((instance, pin) for _, instance, pin, _ in edits)
    used = collections.defaultdict(list)
    for edit in edits:
        number, instance, pin, net = edit
        if named[(instance, pin)] > 1:
            problem, target = f"{instance}/{pin} is named by {named[(instance, pin)]} lines", None
        else:
            problem, target = check_edit(edit, base, new, matched, moved, directions)
        if problem:
            problems.append(f"line {number}, connect {instance} {pin} {net}: {problem}")
        if target is not None and SPARE.fullmatch(instance):
            used[instance].append(f"{pin} {new.title(target)}")
    unlisted = sorted(pin for pin in moved if pin not in named)
    for pin in unlisted:
        before = moved[pin]
        before_text = "no net" if before is None else new.title(before) if before in new.nets else "a removed net"
        after = new.pins.get(pin)
        problems.append(f"{pin_text(pin)} moved from {before_text} to {new.title(after) if after else 'no net'}, "
                        f"not in the edit list")
    say(f"{len(moved)} pins on another net than in the base, {len(edits)} connect lines, {len(unlisted)} moved pins "
        f"not in the edit list")

    # REPORT
    say()
    say("SPARE CELLS USED")
    for instance in sorted(used):
        say(f"  {instance} {new.instances[instance]}: {', '.join(used[instance])}")
    say()
    say(f"NETS WITH OTHER PINS ({len(changed)})")
    for net, other in changed:
        lost = sorted(pin_text(pin) for pin in base.nets[net] - new.nets[other])
        gained = sorted(pin_text(pin) for pin in new.nets[other] - base.nets[net])
        say(f"  {base.title(net)}: removed {' '.join(lost) or 'none'}; added {' '.join(gained) or 'none'}")
    say()
    say(f"NEW NETS ({len(added)})")
    for net in added:
        say(f"  {new.title(net)}: {' '.join(sorted(pin_text(pin) for pin in new.nets[net]))}")
    if removed:
        say(f"nets of the base with no match in the new netlist: "
            f"{', '.join(base.title(net) for net in removed[:SHOWN])}")
    say(f"renamed nets with the same pins, taken as equal: {len(renamed)}")
    for old, now in renamed[:SHOWN]:
        say(f"  {old} is {now}")
    say()
    say(f"PROBLEMS ({len(problems)})")
    for text in problems[:4 * SHOWN]:
        say(f"  {text}")
    return len(problems), (f"edits {len(edits)}, spare cells {len(used)}, nets changed {len(changed)}, "
                           f"new nets {len(added)}")


def main():
    parser = argparse.ArgumentParser(
        description="Checks that a metal-only change of a netlist makes exactly the connections of its edit list, "
                    "on spare cells and their loads only.")
    parser.add_argument("--base", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="netlist of the changed layout")
    parser.add_argument("--edits", required=True, help="edit list, one 'connect INSTANCE PIN NET' a line")
    parser.add_argument("--lefs", nargs="*", help="LEF files for the pin directions, by default the platform's cells")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        problems, summary = compare(args, say)
        verdict = f"PASS, {summary}" if problems == 0 else f"FAIL, problems {problems}, {summary}"
    except Exception as error:
        problems = 1
        verdict = f"FAIL, {type(error).__name__}: {error}"
    say(f"netlist: {verdict}")
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
