#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^(\s*module\s+)(\w+)_ASAP7_75t_R\b", re.MULTILINE)
PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b[^\n]*\n", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(
        description="Writes copies of the kit's RVT cell models renamed for the other threshold voltages.")
    parser.add_argument("out", help="folder for the copies, outside the repository")
    parser.add_argument("models", nargs="+", help="RVT model files")
    parser.add_argument("--vt", nargs="+", default=["L", "SL"])
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in map(Path, args.models):
        text = path.read_text()
        if not MODULE.search(text):
            sys.exit(f"cell_models: no RVT module in {path}")
        (out / path.name).write_text(text)

        # The copies share the primitives of the RVT file, so only the modules are renamed and kept.
        modules = PRIMITIVE.sub("", text)
        for vt in args.vt:
            renamed, count = MODULE.subn(lambda match: f"{match.group(1)}{match.group(2)}_ASAP7_75t_{vt}", modules)
            (out / f"{path.stem}_{vt}{path.suffix}").write_text(renamed)
            print(f"{path.name}: {count} modules as {vt}")


if __name__ == "__main__":
    main()
