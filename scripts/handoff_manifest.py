#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.tsv"
CORNERS = {"all", "ss", "tt", "ff"}


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(args)}: {result.stderr.strip() or 'exit ' + str(result.returncode)}")
    return result.stdout.strip()


def parse_entry(entry):
    parts = entry.split(":")
    if len(parts) != 4 or not all(parts):
        raise ManifestError(f"entry '{entry}' is not FILE:SOURCE:CORNER:TARGET")
    name, source, corner, target = parts
    if corner not in CORNERS:
        raise ManifestError(f"entry '{entry}': corner '{corner}' is none of {', '.join(sorted(CORNERS))}")
    return name, source, corner, target


def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of the hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("entries", nargs="+", help="FILE:SOURCE:CORNER:TARGET, FILE relative to the folder")
    parser.add_argument("--generated", action="append", default=[], metavar="TARGET",
                        help="a target whose files are written from their source, not copied")
    args = parser.parse_args()

    # A failed run leaves no manifest behind, so an old one can't pass for the new content.
    folder = Path(args.folder)
    try:
        if not folder.is_dir():
            raise ManifestError(f"{folder} is not a folder")
        (folder / MANIFEST).unlink(missing_ok=True)
        entries = [parse_entry(entry) for entry in args.entries]
        names = [entry[0] for entry in entries]
        twice = sorted({name for name in names if names.count(name) > 1})
        if twice:
            raise ManifestError(f"listed twice: {', '.join(twice)}")

        # Every listed file must be there and not empty, and nothing else may be.
        present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
        present.discard(MANIFEST)
        missing = [name for name in names if name not in present]
        if missing:
            raise ManifestError(f"{len(missing)} listed files missing from {folder}, such as {missing[0]}")
        unlisted = sorted(present - set(names))
        if unlisted:
            raise ManifestError(f"{len(unlisted)} files in {folder} not listed, such as {unlisted[0]}")

        commit = git("rev-parse", "HEAD")
        changes = git("status", "--porcelain", "--untracked-files=no")

        rows = []
        for name, source, corner, target in entries:
            path = folder / name
            size = path.stat().st_size
            if size == 0:
                raise ManifestError(f"{path} is empty")
            digest = sha256(path)
            # A copy must still match its source, which a rebuild elsewhere may have replaced meanwhile.
            if target not in args.generated:
                if not Path(source).is_file():
                    raise ManifestError(f"{name}: source {source} is gone")
                if sha256(source) != digest:
                    raise ManifestError(f"{name}: differs from its source {source}, which changed after the copy")
            rows.append((name, str(size), digest, corner, f"make {target}", source))
    except (ManifestError, OSError) as error:
        sys.exit(f"handoff_manifest: {error}")

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    state = "with uncommitted changes to tracked files" if changes else "clean"
    lines = [
        "# Groutite-ZPE hand-off manifest, written by scripts/handoff_manifest.py",
        f"# checkout {commit} ({state}), written {written}",
        "# corner: ss, tt or ff, or all for a view that serves every corner",
        "file\tbytes\tsha256\tcorner\twritten_by\tsource",
    ]
    lines.extend("\t".join(row) for row in rows)
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files listed in {folder / MANIFEST}, checkout {commit[:7]} ({state})")


if __name__ == "__main__":
    main()
