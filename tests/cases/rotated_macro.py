#!/usr/bin/env python3
"""Write a copy of a placed DEF with its first codeword buffer turned by 90 degrees (R90)."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(fakeram7_256x256 \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\S+)")
bad, count = pattern.subn(lambda match: match.group(1) + "E", text, count=1)
if count != 1:
    sys.exit(f"{source}: no codeword buffer to turn")
open(target, "w").write(bad)
