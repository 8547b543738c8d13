#!/usr/bin/env python3
"""Write the design description of a patched copy, with its files under the copy's folder."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the base")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy")
    parser.add_argument("--output", required=True)
    parser.add_argument("--add-file", action="append", default=[], metavar="NAME",
                        help="a file that a patch creates, added to the RTL files")
    args = parser.parse_args()
    design = json.loads(Path(args.design).read_text())
    design["files"] = [f"{args.prefix}/{name}" for name in design["files"] + args.add_file]
    design["bench"]["files"] = [f"{args.prefix}/{name}" for name in design["bench"]["files"]]
    for name in design["files"] + design["bench"]["files"]:
        if not Path(name).is_file():
            raise SystemExit(f"{name}: missing in the patched copy")
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
