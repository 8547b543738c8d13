#!/usr/bin/env python3
"""Write a copy of a DEF whose core keeps only the rows in the lower given share of its height."""

import re
import sys

source, share, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
row = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) ")
with open(source) as lines:
    heights = [int(match.group(1)) for match in map(row.match, lines) if match]
if not heights:
    sys.exit(f"{source}: no rows")
cut = min(heights) + share * (max(heights) - min(heights))

kept = dropped = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        match = row.match(line)
        if match and int(match.group(1)) > cut:
            dropped += 1
            continue
        kept += int(bool(match))
        out.write(line)
print(f"{target}: {kept} rows kept, {dropped} above y = {cut / 1000:.2f} um dropped")
