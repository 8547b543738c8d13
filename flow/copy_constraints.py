#!/usr/bin/env python3
"""Copy SDC files and every file that they source into one folder that reads on its own."""

import argparse
import re
import sys
from pathlib import Path

PLAIN_SOURCE = re.compile(r"^(\s*)source\s+([^\s;#\[\]{}$\"]+)\s*$")
ANY_SOURCE = re.compile(r"(^|[;\[{])\s*source\b")
PLAIN_DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b[^\\]*$")
ANY_DRIVING_CELL = re.compile(r"\bset_driving_cell\b")
NEXT_TO_SCRIPT = "source [file join [file dirname [info script]] %s]"


def code(line):
    return "" if line.lstrip().startswith("#") else line


def copy(path, output, strip, copied, removed):
    real = path.resolve()
    name = path.name
    if name in copied:
        if copied[name] != real:
            sys.exit(f"{path}: a different {name} is already copied from {copied[name]}")
        return
    copied[name] = real
    try:
        lines = real.read_text().splitlines()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")

    kept = []
    for number, line in enumerate(lines, 1):
        text = code(line)
        if strip and ANY_DRIVING_CELL.search(text):
            if not PLAIN_DRIVING_CELL.match(text):
                sys.exit(f"{path}:{number}: set_driving_cell in a form this script does not remove: {line.strip()}")
            removed.append(f"{path}:{number}")
            continue
        match = PLAIN_SOURCE.match(text)
        if match:
            target = Path(match.group(2))
            copy(target, output, strip, copied, removed)
            kept.append(match.group(1) + NEXT_TO_SCRIPT % target.name)
            continue
        if ANY_SOURCE.search(text):
            sys.exit(f"{path}:{number}: source line this script cannot follow: {line.strip()}")
        kept.append(line)
    (output / name).write_text("\n".join(kept) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, type=Path, help="folder to write")
    parser.add_argument("--strip-driving-cell", action="store_true",
                        help="leave out the set_driving_cell lines, and fail if there are none")
    parser.add_argument("sdc", nargs="+", type=Path)
    args = parser.parse_args()

    # Relative paths in source lines count from the project's root, where the flow runs.
    args.output.mkdir(parents=True, exist_ok=True)
    copied, removed = {}, []
    for sdc in args.sdc:
        copy(sdc, args.output, args.strip_driving_cell, copied, removed)
    if args.strip_driving_cell and not removed:
        sys.exit("no set_driving_cell line found to remove")

    print(f"copied {len(copied)} files into {args.output}: {' '.join(sorted(copied))}")
    if args.strip_driving_cell:
        print(f"removed set_driving_cell at {' '.join(removed)}")


if __name__ == "__main__":
    main()
