#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True)
    if result.returncode != 0:
        sys.exit(f"golden_rtl: git {' '.join(arguments)} failed: {result.stderr.decode().strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Write the RTL of a revision, read from git, into OUT.")
    parser.add_argument("revision")
    parser.add_argument("out")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    sources = [name for name in git("ls-tree", "--name-only", args.revision, "rtl/").decode().split() if name.endswith(".sv")]
    if not sources:
        sys.exit(f"golden_rtl: {args.revision} has no RTL under rtl/")
    for name in sources:
        (out / pathlib.Path(name).name).write_bytes(git("show", f"{args.revision}:{name}"))

    # Release 1.1 kept its change as patches under eco/, which its make applied to a copy of rtl/
    patches = [name for name in git("ls-tree", "--name-only", args.revision, "eco/").decode().split() if name.endswith(".patch")]
    for name in patches:
        result = subprocess.run(["patch", "-s", "-p2", "-d", str(out)], input=git("show", f"{args.revision}:{name}"),
                                capture_output=True)
        if result.returncode != 0:
            sys.exit(f"golden_rtl: {name} of {args.revision} does not apply: {result.stdout.decode().strip()}")
    print(f"golden_rtl: {len(sources)} files of {args.revision} with {len(patches)} patches in {out}")


if __name__ == "__main__":
    main()
