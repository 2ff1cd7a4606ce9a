#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

SIBLING = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
INSTALLED = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
BINDING = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay"}
FORBIDDEN = ("at_mean_arrival", "mean_clock_arrival", "/opt/", "signoff")


class SdcError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def inlined(path, seen=()):
    """The SDC's lines with every file that it sources from its own folder put in place."""
    path = Path(path)
    if path in seen:
        raise SdcError(f"{path} sources itself")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SIBLING.match(line)
        if match:
            lines.extend(inlined(path.parent / match.group(1), seen + (path,)))
        elif re.match(r"^\s*source\b", line) and not INSTALLED.match(line):
            raise SdcError(f"{path}:{number}: sources a file that the hand-off does not carry: {line.strip()}")
        else:
            lines.append((path, number, line))
    return lines


def split_head(lines):
    """Lines ahead of the sign-off install's procedures, and the rest from there on."""
    for index, (_, _, line) in enumerate(lines):
        if INSTALLED.match(line):
            return lines[:index], lines[index:]
    return lines, []


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 9 or words[1::2] != ["registers", "early_ps", "late_ps", "mean_ps"]:
            raise SdcError(f"{path}:{number}: unreadable line: {line}")
        try:
            arrivals[words[0]] = {
                "registers": int(words[2]),
                "early": float(words[4]),
                "late": float(words[6]),
                "mean": float(words[8]),
            }
        except ValueError:
            raise SdcError(f"{path}:{number}: unreadable line: {line}") from None
    if not arrivals:
        raise SdcError(f"{path}: no clock")
    return arrivals


def rewrite_delay(match, clock, arrival, where):
    """One port delay against a mean arrival, as plain delays against the clock."""
    indent, command, _, rest = match.groups()
    words = rest.split(None, 1)
    flags = []
    while words and words[0] in FLAGS:
        flags.append(words[0])
        words = words[1].split(None, 1) if len(words) > 1 else []
    if len(words) != 2 or not NUMBER.match(words[0]):
        raise SdcError(f"{where}: no budget and objects after the flags: {match.group(0).strip()}")
    budget = float(words[0])
    objects = words[1]

    # A -max delay counts from the late mean and a -min delay from the early one, as a reference pin at the mean
    # would. Inputs add the arrival, outputs take it off.
    sides = [flag for flag in flags if flag in ("-max", "-min")] or ["-max", "-min"]
    others = [flag for flag in flags if flag not in ("-max", "-min")]
    lines = []
    for side in sides:
        shift = arrival["late"] if side == "-max" else arrival["early"]
        value = budget + shift if command == "set_input_delay" else budget - shift
        options = " ".join([f"-clock {clock}", side] + others)
        lines.append(f"{indent}{command} {options} {value:.2f} {objects}")
    return lines


def with_settings(lines, settings, source):
    """The lines with each NAME=VALUE of settings in place of the value of the one line 'set NAME VALUE'."""
    lines = list(lines)
    for setting in settings:
        name, equals, value = setting.partition("=")
        if not equals or not NUMBER.match(value):
            raise SdcError(f"--set {setting}: not NAME=NUMBER")
        pattern = re.compile(r"^(\s*set\s+" + re.escape(name) + r"\s+)(\S+)(.*)$")
        found = [index for index, (_, _, line) in enumerate(lines) if pattern.match(line)]
        if len(found) != 1:
            raise SdcError(f"{source}: {len(found)} lines set {name}, so {value} has no single place")
        path, number, line = lines[found[0]]
        match = pattern.match(line)
        if not NUMBER.match(match.group(2)):
            raise SdcError(f"{path}:{number}: {name} is not a number: {line.strip()}")
        lines[found[0]] = (path, number, f"{match.group(1)}{value}{match.group(3)}")
    return lines


def write(args):
    source = Path(args.sdc)
    lines = with_settings(inlined(source), args.settings, source)
    head, rest = split_head(lines)
    arrivals = read_arrivals(args.arrivals)

    bindings = {}
    body = []
    for path, number, line in rest:
        where = f"{path}:{number}"
        if INSTALLED.match(line):
            continue
        binding = BINDING.match(line)
        if binding:
            name, clock = binding.groups()
            if clock not in arrivals:
                raise SdcError(f"{where}: no arrival measured for {clock}")
            bindings[name] = clock
            continue
        delay = DELAY.match(line)
        if delay and delay.group(3) in bindings:
            clock = bindings[delay.group(3)]
            body.extend(rewrite_delay(delay, clock, arrivals[clock], where))
            continue
        used = [name for name in bindings if re.search(r"\$" + name + r"\b", line)]
        if used:
            raise SdcError(f"{where}: ${used[0]} used other than as a port delay's clock: {line.strip()}")
        body.append(line)

    if not rest:
        raise SdcError(f"{source}: no port budgets against the mean clock arrival")
    unused = sorted(set(arrivals) - set(bindings.values()))
    spef_digest = sha256(args.spef)
    netlist_digest = sha256(args.netlist)

    text = [
        f"# Hand-off constraints of {args.design}, mode {args.mode}, corner {args.corner}, written by",
        f"# scripts/handoff_sdc.py from {source}{''.join(f', with {item}' for item in args.settings)}. They read",
        "# without any other file.",
        "#",
        "# The port budgets count from the mean clock arrival at the level's own registers (the macros aside), each",
        "# register at the middle of its early and late arrival. The means were measured by scripts/mean_arrival.tcl",
        f"# in OpenSTA on the routed layout of {args.database}, from the hand-off views",
        f"#   {args.netlist_name} (sha256 {netlist_digest})",
        f"#   {args.spef_name} (sha256 {spef_digest})",
        f"# with the {args.corner} Liberty, propagated clocks, and the clocks, drivers, loads and derates below in",
        "# func mode, whose case analysis leaves every clock gate passing. They serve both modes.",
        "#",
    ]
    for clock in sorted(arrivals):
        arrival = arrivals[clock]
        text.append(
            f"#   {clock}: {arrival['registers']} registers, early {arrival['early']:.2f} ps, "
            f"late {arrival['late']:.2f} ps, mean {arrival['mean']:.2f} ps"
        )
    text.append("")
    text.extend(line for _, _, line in head)
    text.append("# The delays below hold for propagated clocks on the routed netlist. A -max delay counts from the late")
    text.append("# mean and a -min delay from the early mean. An input delay is the budget plus the arrival, and an")
    text.append("# output delay the budget less the arrival.")
    text.append("set_propagated_clock [all_clocks]")
    text.extend(body)
    result = "\n".join(text).rstrip() + "\n"

    for word in FORBIDDEN:
        for number, line in enumerate(result.splitlines(), 1):
            if word in line and not line.lstrip().startswith("#"):
                raise SdcError(f"{args.output}:{number}: still names '{word}': {line.strip()}")
    Path(args.output).write_text(result)
    note = f", {', '.join(unused)} unused" if unused else ""
    print(f"handoff_sdc: {args.output} written, {len(bindings)} arrival bindings{note}")


def head(args):
    lines, rest = split_head(inlined(args.sdc))
    if not rest:
        raise SdcError(f"{args.sdc}: no port budgets against the mean clock arrival")
    Path(args.output).write_text("\n".join(line for _, _, line in lines) + "\n")
    print(f"handoff_sdc: {args.output} written, {len(lines)} lines ahead of the port budgets")


def main():
    parser = argparse.ArgumentParser(description="Hand-off SDC with the mean clock arrivals as numbers.")
    commands = parser.add_subparsers(dest="command", required=True)

    part = commands.add_parser("head", help="clocks, mode, drivers, loads and derates, for the measurement")
    part.add_argument("sdc")
    part.add_argument("-o", "--output", required=True)

    whole = commands.add_parser("write", help="the hand-off SDC of one mode and corner")
    whole.add_argument("sdc")
    whole.add_argument("--arrivals", required=True, help="output of scripts/mean_arrival.tcl")
    whole.add_argument("--design", required=True)
    whole.add_argument("--mode", required=True)
    whole.add_argument("--corner", required=True)
    whole.add_argument("--database", required=True, help="the final database that the views come from")
    whole.add_argument("--netlist", required=True)
    whole.add_argument("--netlist-name", required=True, help="the netlist's name in the hand-off")
    whole.add_argument("--spef", required=True)
    whole.add_argument("--spef-name", required=True, help="the parasitics' name in the hand-off")
    whole.add_argument("--set", dest="settings", action="append", default=[], metavar="NAME=VALUE",
                       help="a value in place of the SDC's own 'set NAME VALUE', such as a clock's period in ps")
    whole.add_argument("-o", "--output", required=True)

    args = parser.parse_args()
    try:
        if args.command == "head":
            head(args)
        else:
            write(args)
    except (SdcError, OSError) as error:
        sys.exit(f"handoff_sdc: {error}")


if __name__ == "__main__":
    main()
