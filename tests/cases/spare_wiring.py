#!/usr/bin/env python3
"""Write a copy of a DEF in which one spare output drives a net of the design and one spare input floats."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--output", default="spare_c00_nand2x1_0/Y", help="spare output to connect")
parser.add_argument("--floating", default="spare_c01_nor2x1_0/A", help="spare input to take off its tie net")
args = parser.parse_args()

text = Path(args.source).read_text()
nets = re.search(r"^NETS \d+ ;\n", text, re.M)
if not nets:
    sys.exit(f"{args.source}: no NETS section")

inst, pin = args.floating.split("/")
tie_pin = re.compile(r" \( " + re.escape(inst) + " " + re.escape(pin) + r" \)")
found = tie_pin.search(text, nets.end())
if not found:
    sys.exit(f"{args.source}: {args.floating} is on no net")
text = text[:found.start()] + text[found.end():]

inst, pin = args.output.split("/")
victim = re.compile(r"^\s*- (?!spare_)(\S+)", re.M).search(text, nets.end())
if not victim:
    sys.exit(f"{args.source}: no net outside the spares")
text = text[:victim.end()] + f" ( {inst} {pin} )" + text[victim.end():]

Path(args.target).write_text(text)
print(f"{args.target}: {args.output} drives {victim.group(1)}, {args.floating} floats")
