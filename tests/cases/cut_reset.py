#!/usr/bin/env python3
"""Write a copy of a netlist in which the output flop of the core reset synchronizer has its reset pin left open."""

import pathlib
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = pathlib.Path(source).read_text()
head = re.compile(r"^ DFFASRHQNx\d_ASAP7_75t_\w+ +\\u_rst_core\.second\S* *\(", re.MULTILINE)
match = head.search(text)
if not match:
    sys.exit(f"{source}: no core reset synchronizer flop")
end = text.index(");", match.end())
body, count = re.subn(r"\.RESETN\([^()]*\)", ".RESETN()", text[match.end():end])
if count != 1:
    sys.exit(f"{source}: no RESETN pin on the core reset synchronizer flop")
pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(target).write_text(text[:match.end()] + body + text[end:])
