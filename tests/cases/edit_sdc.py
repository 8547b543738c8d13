#!/usr/bin/env python3
"""Write a copy of a written SDC file with one input delay moved, or with the commands that match a pattern left out."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sdc")
parser.add_argument("output")
parser.add_argument("--move-input", nargs=3, metavar=("PORT", "SIDE", "PS"), help="add PS to the -min or -max delay")
parser.add_argument("--drop", metavar="PATTERN", help="regular expression of the command lines to leave out")
args = parser.parse_args()

lines = pathlib.Path(args.sdc).read_text().splitlines()
kept = []
changed = 0
for line in lines:
    if args.drop and re.search(args.drop, line):
        changed += 1
        continue
    if args.move_input:
        port, side, shift = args.move_input
        match = re.match(r"^set_input_delay (\S+) (.*-%s .*\[get_ports \{%s\}\])$" % (side, re.escape(port)), line)
        if match:
            line = f"set_input_delay {float(match.group(1)) + float(shift):.4f} {match.group(2)}"
            changed += 1
    kept.append(line)
if changed == 0:
    sys.exit(f"{args.sdc}: no line to change")
pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.output).write_text("\n".join(kept) + "\n")
print(f"{args.output}: {changed} lines changed or left out")
