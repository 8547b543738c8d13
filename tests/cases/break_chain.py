#!/usr/bin/env python3
"""Write a copy of a netlist in which the middle flop of one scan chain takes its SI from the next chain."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
import gate_run  # noqa: E402

netlist, chains, chain, target = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
members = {}
for line in pathlib.Path(chains).read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and fields[1].isdigit():
        members.setdefault(int(fields[0]), []).append(gate_run.verilog_name(fields[2]))

victim = members[chain][len(members[chain]) // 2]
source = members[(chain + 1) % len(members)][len(members[chain]) // 2]
instances = gate_run.read_instances(netlist)
new_net = instances[source][1]["QN"]

text = pathlib.Path(netlist).read_text()
head = re.compile(r"^ \w+ +" + re.escape(victim) + r" *\(", re.MULTILINE)
start = head.search(text).end()
end = text.index(");", start)
body, count = re.subn(r"\.SI\([^()]*\)", f".SI({new_net})", text[start:end])
if count != 1:
    sys.exit(f"{netlist}: no SI pin on {victim}")
pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(target).write_text(text[:start] + body + text[end:])
print(f"chain {chain}: SI of {victim} now {new_net}, the QN of {source}")
