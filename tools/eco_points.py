#!/usr/bin/env python3
"""List the outputs that the equivalence checker found different, from its log and report."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--status", type=int, required=True, help="exit code of the checker")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.status == 0:
        sys.exit("eco points: the views are equal, so no sink changed")
    if args.status != 1:
        sys.exit(f"eco points: the checker gave no answer (exit {args.status})")
    report = json.loads(Path(args.report).read_text())
    undecided = report.get("diagnosis", {}).get("undecided")
    found = report.get("diagnosis", {}).get("failing_found")
    if undecided != 0:
        sys.exit(f"eco points: {undecided} outputs undecided")
    points = []
    for line in Path(args.log).read_text().splitlines():
        match = re.search(r"Found difference for PO: (\S+)", line)
        if match and match.group(1) not in points:
            points.append(match.group(1))
    if len(points) != found:
        sys.exit(f"eco points: the log names {len(points)} outputs, the report counts {found}")
    Path(args.output).write_text("".join(f"{point}\n" for point in points))
    print(f"eco points: {len(points)} sinks differ, none undecided")


if __name__ == "__main__":
    main()
