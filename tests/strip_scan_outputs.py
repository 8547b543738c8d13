#!/usr/bin/env python3
"""Copy a netlist with the scan outputs turned into internal wires, for an equivalence check
in functional mode, where the reference has no scan outputs."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(');')
header = text[:header_end]
header = re.sub(r',\s*scan_out\b', '', header)
header = re.sub(r'\bscan_out\s*,\s*', '', header)
text = header + text[header_end:]
text, count = re.subn(r'\boutput\s+\[15:0\]\s+scan_out\s*;', 'wire [15:0] scan_out;', text)
if count != 1:
    sys.exit(f'{source}: no scan_out output declaration')
open(target, 'w').write(text)
