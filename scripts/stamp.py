#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Rewrite STAMP only when the content of its inputs changes.")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--set", dest="settings", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()

    lines = [f"set {setting}" for setting in sorted(args.settings)]
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        lines.append(f"file {file_digest(path)} {path}")
    text = "\n".join(lines) + "\n"
    text = hashlib.sha256(text.encode()).hexdigest() + "\n" + text

    try:
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    partial = args.stamp + ".new"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, args.stamp)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
