#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder for one log per check")
    parser.add_argument("checks", nargs="+", help="NAME=COMMAND pairs, run in the order given")
    args = parser.parse_args()

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for check in args.checks:
        name, separator, command = check.partition("=")
        if not separator or not name or not command:
            print(f"FAIL {check}: not NAME=COMMAND")
            failed += 1
            continue

        log = logs / f"{name}.log"
        start = time.monotonic()
        with log.open("w") as output:
            result = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start

        if result.returncode == 0:
            passed += 1
            print(f"PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"FAIL {name} ({seconds:.0f} s, exit {result.returncode}); last lines of {log}:", flush=True)
            lines = log.read_text(errors="replace").splitlines()
            for line in lines[-25:]:
                print(f"    {line}")

    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
