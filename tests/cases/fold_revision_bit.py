#!/usr/bin/env python3
"""Write a copy of a netlist in which one revision bit is folded: its tie cell drives nothing and the
cells that read it take the constant instead."""

import pathlib
import re
import sys

netlist, bit, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
text = pathlib.Path(netlist).read_text()

head = re.compile(r"^\s*(TIE(HI|LO)\w*)\s+\\u_regs\.g_revision\[" + str(bit) + r"\]\.\S*\s*\(", re.MULTILINE)
found = head.search(text)
if not found:
    sys.exit(f"{netlist}: no tie cell for revision bit {bit}")
start = found.end()
end = text.index(");", start)
pin = re.search(r"\.([HL])\(\s*(\\\S+ |[^()\s]+)\s*\)", text[start:end])
if not pin:
    sys.exit(f"{netlist}: the tie cell of revision bit {bit} has no output net")
net = pin.group(2).strip()
constant = "1'b1" if pin.group(1) == "H" else "1'b0"

# Readers take the constant, and the tie's own pin is left open.
reader = re.compile(r"(\.\w+\()\s*" + re.escape(net) + r"\s*\)")
before, after = text[:start], text[end:]
before, count_before = reader.subn(lambda match: match.group(1) + constant + ")", before)
after, count_after = reader.subn(lambda match: match.group(1) + constant + ")", after)
body = text[start:end].replace(pin.group(0), f".{pin.group(1)}()")
if count_before + count_after == 0:
    sys.exit(f"{netlist}: {net} has no reader")
pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(target).write_text(before + body + after)
print(f"revision bit {bit}: {found.group(1)} output {net} left open, {count_before + count_after} readers tied to {constant}")
