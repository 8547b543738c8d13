#!/usr/bin/env python3
"""Write a copy of a DEF in which every RVT and LVT logic cell is its SLVT twin."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
master = re.compile(r"^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_)(R|L)\b")
count = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        line, renamed = master.subn(r"\1SL", line)
        count += renamed
        out.write(line)
if not count:
    sys.exit(f"{source}: no RVT or LVT cell")
print(f"{target}: {count} cells renamed to SLVT")
