#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"remove_ports: {message}")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat Verilog netlist with the named outputs of its top module "
                                     "turned into internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # HEADER
    headers = list(re.finditer(r"^module\s+" + re.escape(args.top) + r"\s*\(([^;]*)\);", text, re.MULTILINE))
    if len(headers) != 1:
        fail(f"found {len(headers)} headers of module {args.top} in {args.netlist}, expected 1")
    header = headers[0]
    names = [name.strip() for name in header.group(1).split(",")]
    if not all(re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) for name in names):
        fail(f"the port list of {args.top} holds a name that is not a plain identifier")
    for port in args.ports:
        if names.count(port) != 1:
            fail(f"port {port} is listed {names.count(port)} times in the header of {args.top}")
    kept = [name for name in names if name not in args.ports]
    body_start = header.end()
    end = text.find("\nendmodule", body_start)
    if end < 0:
        fail(f"module {args.top} has no endmodule")

    # DECLARATIONS
    body = text[body_start:end]
    for port in args.ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        found = pattern.findall(body)
        if len(found) != 1:
            fail(f"found {len(found)} output declarations of {port}, expected 1")
        body = pattern.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)

    indent = "\n    "
    new_header = f"module {args.top} ({(',' + indent).join(kept)});"
    with open(args.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
