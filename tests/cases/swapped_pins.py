#!/usr/bin/env python3
"""Write a copy of a placed DEF with the places of two north-edge pins exchanged."""

import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()
places = {}
for name in (first, second):
    match = re.search(rf"- {re.escape(name)} .*?\+ (?:PLACED|FIXED) \( (-?\d+ -?\d+) \)", text, re.S)
    if not match:
        sys.exit(f"{source}: no pin {name}")
    places[name] = match
if places[first].group(1) == places[second].group(1):
    sys.exit(f"{source}: {first} and {second} share a place")
# Later match first, so the earlier offsets stay valid.
for name, other in sorted(((first, second), (second, first)), key=lambda pair: -places[pair[0]].start(1)):
    match = places[name]
    text = text[:match.start(1)] + places[other].group(1) + text[match.end(1):]
open(target, "w").write(text)
