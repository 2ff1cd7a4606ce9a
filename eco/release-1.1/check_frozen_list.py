#!/usr/bin/env python3
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="Compare the cells that the ECO removed with the exceptions of the "
                                     "[frozen] table of a sign-off configuration.")
    parser.add_argument("config")
    parser.add_argument("removed", help="removed.txt of the change stage, a cell and its master a line")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen")
    if frozen is None:
        sys.exit(f"check_frozen_list: {args.config} has no [frozen] table")
    listed = set(frozen.get("except", []))
    with open(args.removed) as handle:
        removed = {line.split()[0] for line in handle if line.strip()}
    if not removed:
        sys.exit(f"check_frozen_list: {args.removed} lists no cell")

    unlisted = sorted(removed - listed)
    stale = sorted(listed - removed)
    for name in unlisted:
        print(f"removed but not listed: {name}")
    for name in stale:
        print(f"listed but not removed: {name}")
    if unlisted or stale:
        sys.exit(f"check_frozen_list: FAIL, {len(unlisted)} removed cells unlisted and {len(stale)} listed cells kept")
    print(f"check_frozen_list: PASS, {len(removed)} removed cells, each listed")


if __name__ == "__main__":
    main()
