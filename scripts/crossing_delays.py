#!/usr/bin/env python3
"""Reads the crossing delays of both handshakes from the crossing-bound report of a layout (scripts/crossing_bound.tcl)
and writes them as the handshake bench's plusargs, in ns.

The report must hold, in this order, a line "LOOP: request R ps, acknowledge A ps" for the commit and for the status
read, each followed by one margin line per clk period, and end with the report's verdict. A missing or empty report, an
unparsed line, a loop missing or given twice, or no verdict line fails, and no output is written. The output file is
rewritten only when its content changes, so that runs that depend on it are redone only when the delays change.
"""
import argparse
import re
import sys
from pathlib import Path

LOOPS = ("commit", "status")
DELAY = re.compile(r"^(commit|status): request (\d+(?:\.\d+)?) ps, acknowledge (\d+(?:\.\d+)?) ps$")
MARGIN = re.compile(r"^  clk \d+(?:\.\d+)? ps, hclk \d+(?:\.\d+)? ps: 2 hclk - 3 clk - r - a = [+-]\d+(?:\.\d+)? ps$")
VERDICT = re.compile(r"^crossing bound: (PASS|FAIL, \d+ grades short)$")


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    if not lines:
        raise ValueError(f"{path} is empty")
    delays = {}
    for number, line in enumerate(lines, 1):
        last = number == len(lines)
        match = DELAY.match(line)
        if match and not last:
            loop = match.group(1)
            if loop in delays:
                raise ValueError(f"{path}:{number}: {loop} given twice")
            delays[loop] = (float(match.group(2)), float(match.group(3)))
        elif MARGIN.match(line) and delays and not last:
            continue
        elif VERDICT.match(line) and last:
            continue
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
    if not VERDICT.match(lines[-1]):
        raise ValueError(f"{path}: no verdict line at the end")
    missing = [loop for loop in LOOPS if loop not in delays]
    if missing:
        raise ValueError(f"{path}: no delays for {', '.join(missing)}")
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the crossing-bound report of the layout")
    parser.add_argument("--out", required=True, help="file for the plusargs")
    args = parser.parse_args()
    out = Path(args.out)
    try:
        delays = read_report(args.report)
    except ValueError as error:
        out.unlink(missing_ok=True)
        print(f"crossing_delays: {error}", file=sys.stderr)
        return 1
    plusargs = " ".join(f"+{loop}_request_ns={delays[loop][0] / 1000:.4f} +{loop}_acknowledge_ns={delays[loop][1] / 1000:.4f}"
                        for loop in LOOPS)
    text = plusargs + "\n"
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    print(f"crossing_delays: {args.report}: {plusargs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
