#!/usr/bin/env python3
"""Write a copy of a netlist and its chain file with one clocked flop on no chain: the middle flop of a chain
taken off it as a plain flop, or with --spare the first unused spare flop (one on no chain) on that flop's
clock."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
import gate_run  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("chain", type=int)
parser.add_argument("target_netlist")
parser.add_argument("target_chains")
parser.add_argument("--spare", action="store_true", help="clock a spare flop instead")
args = parser.parse_args()

lines = pathlib.Path(args.chains).read_text().splitlines(keepends=True)
members = [(index, gate_run.verilog_name(line.split()[2])) for index, line in enumerate(lines)
           if len(line.split()) == 4 and line.split()[0] == str(args.chain)]
flops = [entry for entry in members if lines[entry[0]].split()[1].isdigit()]
if len(flops) < 3:
    sys.exit(f"{args.chains}: chain {args.chain} has fewer than three flops")
victim_line, victim = flops[len(flops) // 2]
after = members[members.index((victim_line, victim)) + 1][1]
instances = gate_run.read_instances(args.netlist)
text = pathlib.Path(args.netlist).read_text()


def statement(name):
    head = re.compile(r"^ \w+ +" + re.escape(name) + r" *\(", re.MULTILINE).search(text)
    if not head:
        sys.exit(f"{args.netlist}: no instance {name}")
    return head.start(), text.index(");", head.end()) + 2


if args.spare:
    # A spare used by a metal revision is on a chain and already clocked: take one on no chain.
    chained = {gate_run.verilog_name(line.split()[2]) for line in lines if len(line.split()) == 4}
    spare = next((name for name, (cell, _) in sorted(instances.items())
                  if name.startswith("spare_") and cell.startswith("SDFH") and name not in chained), None)
    if not spare:
        sys.exit(f"{args.netlist}: no unused spare flop")
    clock = instances[victim][1]["CLK"]
    start, end = statement(spare)
    body, count = re.subn(r"\.CLK\([^()]*\)", f".CLK({clock})", text[start:end])
    text = text[:start] + body + text[end:]
    report = f"CLK of {spare} now {clock}, the clock of {victim}"
else:
    pins = instances[victim][1]
    start, end = statement(victim)
    text = (text[:start] + f" DFFHQNx1_ASAP7_75t_R {victim} (.CLK({pins['CLK']}),\n    .D({pins['D']}),\n"
            f"    .QN({pins['QN']}));" + text[end:])
    start, end = statement(after)
    data_pin = "SI" if "SI" in instances[after][1] else "D"
    body, count = re.subn(rf"\.{data_pin}\([^()]*\)", f".{data_pin}({pins['SI']})", text[start:end])
    text = text[:start] + body + text[end:]
    del lines[victim_line]
    report = f"chain {args.chain}: {victim} taken off as a DFFHQNx1, {after} takes {pins['SI']}"
if count != 1:
    sys.exit(f"{args.netlist}: no single pin to change")

pathlib.Path(args.target_netlist).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.target_netlist).write_text(text)
pathlib.Path(args.target_chains).write_text("".join(lines))
print(report)
