#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_PORTS = ("clk", "hclk")

# Units of the named cells, first match wins. Cells with flat names get theirs through connectivity.
UNITS = {
    "zpe_tile": [
        ("lanes", r"^g_lane\[|^(dzdx|dzdy|z0)_q|^(position|tree|sum|clamp|convert)_valid_q"),
        ("chain register", r"^chain_"),
        ("configuration", r"^(format|zmin|zmax|range_inverted|pixel_x|pixel_y|quad_x|quad_y)_q"),
        ("deskew and result path", r"^g_deskew\[|^deskew_|^g_entry\[|^(write_entry|wait_valid|output_depth|output_mask)"),
        ("pass-through registers", r"^pass_"),
        ("spare cells", r"^spare_"),
    ],
    "zpe": [
        ("register slave", r"^u_(ahb|commit|apply|status|reset)\."),
        ("bias", r"^u_prim\.u_bias\."),
        ("bins", r"^u_(bins|bind)\."),
        ("request", r"^u_request\."),
        ("SRAM interface", r"^u_prim\.|^u_sram_\d+\."),
        ("credits", r"^u_credit\."),
        ("launch and sideband", r"^u_(launch|sideband)\."),
        ("spare cells", r"^spare_"),
    ],
}
CLOCK_UNIT = {"zpe_tile": "clock tree", "zpe": "clock trunk and strip tree"}
HOLD_UNIT = "hold buffers"
# Buffers whose walks end only at ports and macros, such as those from the tiles' results to the result port.
LINK_UNIT = "ports and tile links"
GROUPS = ["clock network", "registers", "combinational", "hold buffers", "macros"]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def plain(name):
    return name.replace("\\", "").strip()


def read_lefs(paths):
    pins = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                # A bus pin of a macro is listed bit by bit and connected as a whole.
                pins[macro][pin] = pins[macro][pin.split("[")[0]] = words[1].lower()
            elif macro and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return pins, blocks


class Netlist:
    def __init__(self, path, directions):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        self.master = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = {}
        connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.ports[words[-1]] = words[0]
                continue
            if words[0] not in directions:
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed instance {' '.join(words[:2])}")
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            self.master[name] = master
            pins = {}
            for pin, value in connection.findall(body):
                value = value.strip()
                nets = value[1:-1].split(",") if value.startswith("{") else [value]
                nets = [plain(net) for net in nets if plain(net) and "'" not in net]
                pins[pin] = nets
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin} in the LEF files")
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
            self.pins[name] = pins
        if not self.master:
            fail(f"{path}: no instances of known cells")
        for port, direction in self.ports.items():
            # Buses of ports appear bit by bit in the connections.
            for net in [port] + [net for net in self.loads if net.startswith(port + "[")] + \
                    [net for net in self.drivers if net.startswith(port + "[")]:
                if direction == "input":
                    self.drivers.setdefault(net, ("<port>", net))
                else:
                    self.loads[net].append(("<port>", net))

    def output_nets(self, name, directions):
        master = self.master[name]
        return [net for pin, nets in self.pins[name].items() if directions[master].get(pin) == "output" for net in nets]

    def input_nets(self, name, directions):
        master = self.master[name]
        return [net for pin, nets in self.pins[name].items() if directions[master].get(pin) != "output" for net in nets]


def read_power(reports):
    path = reports / "instances.json"
    if not path.exists():
        fail(f"{path} is missing")
    power = {}
    for entry in json.loads(path.read_text()):
        power[plain(entry["name"])] = tuple(float(entry[key]) for key in ("internal", "switching", "leakage", "total"))
    if not power:
        fail(f"{path} holds no instances")
    return power


def read_nets(reports):
    path = reports / "nets.tsv"
    if not path.exists():
        fail(f"{path} is missing")
    nets = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "net":
        fail(f"{path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            nets[plain(fields[0])] = (plain(fields[1]), float(fields[2]), float(fields[3]), float(fields[4]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line {line!r}")
    return nets


def read_groups(reports):
    path = reports / "groups.rpt"
    if not path.exists():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["Total"] and len(words) >= 5:
            return [float(word) for word in words[1:5]]
    fail(f"{path} has no Total line")


def read_annotation(reports, minimum):
    path = reports / "annotation.rpt"
    if not path.exists():
        fail(f"{path} is missing")
    counts = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "unannotated" not in counts:
        fail(f"{path} has no count of unannotated pins")
    annotated = sum(count for key, count in counts.items() if key != "unannotated")
    share = annotated / max(1, annotated + counts["unannotated"])
    if share < minimum:
        fail(f"only {100 * share:.1f}% of the pins have activity from the simulation")
    return annotated, counts["unannotated"]


class Breakdown:
    def __init__(self, level, netlist, directions, blocks, power):
        self.level = level
        self.netlist = netlist
        self.directions = directions
        self.blocks = blocks
        self.power = power
        self.patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS[level]]
        self.clock_nets, self.clock_cells = self.trace_clocks()
        self.group = {name: self.group_of(name) for name in netlist.master}
        self.forward = {}
        self.backward = {}

    def trace_clocks(self):
        nets = set()
        cells = set()
        pending = [port for port in CLOCK_PORTS if port in self.netlist.ports]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.netlist.loads.get(net, []):
                if name == "<port>":
                    continue
                master = self.netlist.master[name]
                through = (BUFFER.match(master) and not name.startswith("hold")) or \
                    (CLOCK_GATE.match(master) and pin == "CLK")
                if through:
                    cells.add(name)
                    pending.extend(self.netlist.output_nets(name, self.directions))
        return nets, cells

    def group_of(self, name):
        master = self.netlist.master[name]
        if master in self.blocks:
            return "macros"
        if name in self.clock_cells or CLOCK_GATE.match(master):
            return "clock network"
        if REGISTER.match(master):
            return "registers"
        if name.startswith("hold"):
            return "hold buffers"
        return "combinational"

    def named_unit(self, name):
        group = self.group[name]
        if group == "clock network":
            return CLOCK_UNIT[self.level]
        if group == "macros":
            # A tile's view has no power of its own, so what it gets is the switching of the top's nets that it drives.
            return "SRAM macros" if self.netlist.master[name].startswith("fakeram") else "tile output nets"
        if group == "hold buffers":
            return HOLD_UNIT
        for unit, pattern in self.patterns:
            if pattern.search(name):
                return unit
        return None

    # Shares of the units that a cell's outputs reach, or failing that, of those that drive its inputs. Hold buffers
    # pass the shares through, and macros and ports end a walk without a unit.
    def reach(self, name, forward):
        memo = self.forward if forward else self.backward
        if name in memo:
            return memo[name]
        memo[name] = {}
        if forward:
            ends = [load for net in self.netlist.output_nets(name, self.directions)
                    for load in self.netlist.loads.get(net, [])]
        else:
            ends = [self.netlist.drivers[net] for net in self.netlist.input_nets(name, self.directions)
                    if net in self.netlist.drivers and net not in self.clock_nets]
        shares = defaultdict(float)
        counted = 0
        for other, _ in ends:
            if other == "<port>" or self.group[other] in ("macros", "clock network"):
                continue
            unit = self.named_unit(other)
            if unit and unit != HOLD_UNIT:
                part = {unit: 1.0}
            else:
                part = self.reach(other, forward)
            if part:
                counted += 1
                for key, value in part.items():
                    shares[key] += value
        result = {key: value / counted for key, value in shares.items()} if counted else {}
        memo[name] = result
        return result

    def units_of(self, name):
        unit = self.named_unit(name)
        if unit:
            return {unit: 1.0}
        if self.reach(name, True) or self.reach(name, False):
            return self.reach(name, True) or self.reach(name, False)
        if self.ends_at_ports_or_macros(name):
            return {LINK_UNIT: 1.0}
        return {"unattributed": 1.0}

    def ends_at_ports_or_macros(self, name):
        nets = self.netlist.output_nets(name, self.directions) + self.netlist.input_nets(name, self.directions)
        for net in nets:
            for other, _ in self.netlist.loads.get(net, []) + [self.netlist.drivers.get(net, ("", ""))]:
                if other == "<port>" or (other in self.group and self.group[other] == "macros"):
                    return True
        return False

    def registers_behind(self, gate):
        registers = []
        pending = list(self.netlist.output_nets(gate, self.directions))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.netlist.loads.get(net, []):
                if name == "<port>":
                    continue
                if name in self.clock_cells and not CLOCK_GATE.match(self.netlist.master[name]):
                    pending.extend(self.netlist.output_nets(name, self.directions))
                elif self.group[name] == "registers":
                    registers.append(name)
        return registers


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser(description="Power by group, unit, net and clock gate from the estimate's reports.")
    parser.add_argument("--level", choices=sorted(UNITS), required=True)
    parser.add_argument("--reports", required=True, help="folder of instances.json, nets.tsv, groups.rpt, annotation.rpt")
    parser.add_argument("--netlist", required=True, help="the stage's netlist, written from its database")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--voltage", type=float, required=True, help="supply of the libraries, V")
    parser.add_argument("--min-annotated", type=float, default=0.98, help="least share of pins with simulated activity")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = Path(args.reports)
    directions, blocks = read_lefs(args.lefs)
    netlist = Netlist(args.netlist, directions)
    power = read_power(reports)
    nets = read_nets(reports)
    reported = read_groups(reports)
    annotated, unannotated = read_annotation(reports, args.min_annotated)
    breakdown = Breakdown(args.level, netlist, directions, blocks, power)

    # Instances without a function, such as decaps, are in the database but not in the netlist.
    missing = [name for name in netlist.master if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, {', '.join(missing[:3])}")
    physical = [name for name in power if name not in netlist.master]

    # BY GROUP AND UNIT
    groups = defaultdict(lambda: [0.0] * 4)
    units = defaultdict(lambda: [0.0] * 5)
    rows = []
    for name, master in sorted(netlist.master.items()):
        values = power[name]
        group = breakdown.group[name]
        shares = breakdown.units_of(name)
        for index in range(4):
            groups[group][index] += values[index]
        for unit, share in shares.items():
            for index in range(4):
                units[unit][index] += share * values[index]
            units[unit][4] += share
        top_unit = max(shares, key=shares.get)
        rows.append([name, master, group, top_unit] + [f"{1e3 * value:.6f}" for value in values])
    for name in physical:
        for index in range(4):
            groups["physical"][index] += power[name][index]
            units["physical"][index] += power[name][index]
        units["physical"][4] += 1

    total = [sum(values[index] for values in groups.values()) for index in range(4)]
    with open(Path(args.out).with_name("instances.tsv"), "w") as handle:
        handle.write("instance\tmaster\tgroup\tunit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    header = ["", "internal mW", "switching mW", "leakage mW", "total mW", "share"]
    text = [f"{args.level}: {milliwatts(total[3])} mW at TT, {netlist.master.__len__()} cells of the netlist\n"]
    session = (reports / "session.txt").read_text() if (reports / "session.txt").exists() else ""
    text.append(session + f"pins with simulated activity {annotated}, without {unannotated}\n")
    text.append(f"report_power total {reported[3] * 1e3:.3f} mW, sum of instances {total[3] * 1e3:.3f} mW\n\n")
    order = [group for group in GROUPS + ["physical"] if group in groups]
    group_rows = [[group] + [milliwatts(value) for value in groups[group]] +
                  [f"{100 * groups[group][3] / total[3]:.1f}%"] for group in order]
    group_rows.append(["total"] + [milliwatts(value) for value in total] + ["100.0%"])
    text.append(table("BY GROUP", header, group_rows))
    unit_rows = [[unit] + [milliwatts(value) for value in values[:4]] + [f"{100 * values[3] / total[3]:.1f}%",
                                                                         f"{values[4]:.0f}"]
                 for unit, values in sorted(units.items(), key=lambda item: -item[1][3])]
    text.append(table("BY UNIT", header + ["cells"], unit_rows))

    # NETS
    # OpenSTA's switching power of a net is half its capacitance times the square of the supply times its density.
    switching = {}
    for net, (driver, capacitance, density, duty) in nets.items():
        switching[net] = 0.5 * capacitance * 1e-15 * args.voltage ** 2 * density
    clock_density = max((nets[net][2] for net in CLOCK_PORTS if net in nets), default=0.0)

    def net_rows(selected):
        rows = []
        for net in sorted(selected, key=lambda key: -switching[key])[:20]:
            driver, capacitance, density, duty = nets[net]
            owner = driver.split("/")[0]
            if owner not in netlist.master:
                unit = "port"
            else:
                unit = max(breakdown.units_of(owner).items(), key=lambda item: item[1])[0]
            rate = f"{density / clock_density:.3f}" if clock_density else "-"
            rows.append([net, driver, unit, f"{capacitance:.2f}", rate, f"{1e3 * switching[net]:.4f}"])
        return rows

    clock_switching = sum(value for net, value in switching.items() if net in breakdown.clock_nets)
    text.append(f"switching power of all nets {1e3 * sum(switching.values()):.3f} mW, of the cells "
                f"{milliwatts(total[1])} mW, of the clock nets {1e3 * clock_switching:.3f} mW\n\n")
    net_header = ["net", "driver", "unit", "cap fF", "activity vs clock", "switching mW"]
    text.append(table("NETS OF HIGHEST SWITCHING POWER", net_header, net_rows(switching)))
    text.append(table("SIGNAL NETS OF HIGHEST SWITCHING POWER", net_header,
                      net_rows([net for net in switching if net not in breakdown.clock_nets])))

    # CLOCK GATES
    # A gate is open in a cycle when its gated clock pulses, so the share of open cycles is the density of the gated
    # clock over that of its clock input.
    gate_rows = []
    for name in sorted(name for name in netlist.master if CLOCK_GATE.match(netlist.master[name])):
        pins = netlist.pins[name]
        gated = pins.get("GCLK", [None])[0]
        clock = pins.get("CLK", [None])[0]
        enable = pins.get("ENA", [None])[0]
        if gated not in nets or clock not in nets:
            fail(f"clock gate {name} has no activity on its clock pins")
        registers = breakdown.registers_behind(name)
        behind = defaultdict(int)
        for register in registers:
            behind[breakdown.named_unit(register) or "other"] += 1
        open_share = nets[gated][2] / nets[clock][2] if nets[clock][2] else 0.0
        enable_duty = nets[enable][3] if enable in nets else float("nan")
        register_power = sum(power[register][3] for register in registers)
        gate_rows.append([name, str(len(registers)), ", ".join(f"{unit} {count}" for unit, count in sorted(behind.items())),
                          f"{100 * open_share:.1f}%", f"{100 * enable_duty:.1f}%", milliwatts(register_power)])
    gated = {register for name in netlist.master if CLOCK_GATE.match(netlist.master[name])
             for register in breakdown.registers_behind(name)}
    free = defaultdict(int)
    for name, group in breakdown.group.items():
        if group == "registers" and name not in gated:
            free[breakdown.named_unit(name) or "other"] += 1
    all_registers = sum(1 for group in breakdown.group.values() if group == "registers")
    text.append(f"{len(gated)} of {all_registers} registers are behind a clock gate, and those that are not belong to "
                f"{', '.join(f'{unit} {count}' for unit, count in sorted(free.items())) or 'no unit'}\n\n")
    text.append(table("CLOCK GATES", ["gate", "registers", "units", "open cycles", "enable high", "registers mW"],
                      gate_rows))
    Path(args.out).write_text("".join(text))
    print("".join(text[:3]), end="")


if __name__ == "__main__":
    main()
