#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

KEYS = ("setup_wns_ps", "hold_wns_ps", "registers", "unclocked_registers", "clock_gates_freed")

# Warnings of the kit's own Liberty files, which every session reads.
KNOWN = re.compile(r"^Warning 1212: .*\.lib(\.gz)? line \d+, timing group from output port\.$")


class TableError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_session(folder):
    metrics_path = folder / "metrics.txt"
    if not metrics_path.is_file():
        raise TableError(f"{metrics_path} is missing")
    metrics = {}
    for number, line in enumerate(metrics_path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise TableError(f"{metrics_path}:{number}: unreadable line: {line}")
        metrics[words[0]] = words[1]
    for key in KEYS:
        if key not in metrics:
            raise TableError(f"{metrics_path}: no {key}")
    for report in ("setup.rpt", "hold.rpt"):
        if not (folder / report).is_file() or (folder / report).stat().st_size == 0:
            raise TableError(f"{folder / report} is missing or empty")

    # The constraints must read cleanly: any other warning or error fails the session.
    log = folder / "timing.log"
    if not log.is_file():
        raise TableError(f"{log} is missing")
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if re.match(r"^(Warning|Error)\b", line) and not KNOWN.match(line):
            raise TableError(f"{log}:{number}: {line}")
    return metrics


def signoff_figures(folder, level, layout):
    """Sign-off's figures of a level, and whether its report judged the same layout."""
    report_path = folder / level / "report.json"
    if not report_path.is_file():
        return None, f"{level}: no sign-off report at {report_path}"
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    # A report may read several DEFs, such as the start of a [frozen] table, so the judged one is the configuration's
    # files.def.
    config = Path("signoff") / f"{level}.toml"
    judged = tomllib.loads(config.read_text()).get("files", {}).get("def") if config.is_file() else None
    recorded = report.get("inputs", {}).get(judged) if judged else None
    digest = sha256(layout) if layout and Path(layout).is_file() else None
    if recorded is None:
        note = f"{level}: {report_path} records no digest of the configuration's files.def, so its layout is not known"
    elif digest == recorded:
        note = f"{level}: sign-off judged this layout ({layout}, sha256 {digest[:12]})"
    else:
        note = f"{level}: sign-off judged another layout ({judged}, sha256 {recorded[:12]}), not {layout}"
    return figures, note


def main():
    parser = argparse.ArgumentParser(description="Table of the hand-off constraints' worst slacks.")
    parser.add_argument("folder", help="one folder LEVEL_MODE_CORNER a session")
    parser.add_argument("runs", nargs="+", help="LEVEL:MODE:CORNER")
    parser.add_argument("--signoff", help="folder of sign-off's NAME/report.json")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DEF")
    args = parser.parse_args()

    layouts = dict(item.split("=", 1) for item in args.layout)
    folder = Path(args.folder)
    failures = []
    rows = []
    notes = {}
    figures = {}
    for run in args.runs:
        level, mode, corner = run.split(":")
        if args.signoff and level not in figures:
            figures[level], notes[level] = signoff_figures(Path(args.signoff), level, layouts.get(level))
        try:
            metrics = read_session(folder / f"{level}_{mode}_{corner}")
        except (TableError, OSError) as error:
            failures.append(str(error))
            rows.append((level, mode, corner.upper(), "failed", "failed", "", "", ""))
            continue

        setup = float(metrics["setup_wns_ps"])
        hold = float(metrics["hold_wns_ps"])
        signoff_setup = signoff_hold = ""
        level_figures = figures.get(level)
        if level_figures:
            key = f"{mode}_{corner.upper()}_ns"
            if f"setup_slack_{key}" in level_figures and f"hold_slack_{key}" in level_figures:
                signoff_setup = f"{1000 * level_figures[f'setup_slack_{key}']:+.1f}"
                signoff_hold = f"{1000 * level_figures[f'hold_slack_{key}']:+.1f}"
        freed = metrics["clock_gates_freed"]
        rows.append((level, mode, corner.upper(), f"{setup:+.1f}", f"{hold:+.1f}", signoff_setup, signoff_hold,
                     f"{metrics['registers']}" + (f", {freed} gates freed" if freed != "0" else "")))

    header = ("level", "mode", "corner", "setup ps", "hold ps", "sign-off setup", "sign-off hold", "registers")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for level in notes:
        print(notes[level])
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
