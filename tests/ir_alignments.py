#!/usr/bin/env python3
"""Drop per rail at each bump alignment, from the logs of the static IR check."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--case", required=True)
parser.add_argument("runs", nargs="+", metavar="ALIGNMENT=LOG")
args = parser.parse_args()

rows = []
failed = []
for run in args.runs:
    alignment, _, log = run.partition("=")
    text = pathlib.Path(log).read_text() if pathlib.Path(log).exists() else ""
    verdict = re.search(r"^(PASS|FAIL) static IR \S+ at ([0-9.]+) times, limit ([0-9.]+) % of ([0-9.]+) V, (\d+) feed points$",
                        text, re.MULTILINE)
    rails = dict(re.findall(r"^(\w+)\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)  (?:PASS|FAIL)", text.split("IR RESULTS")[-1],
                            re.MULTILINE))
    if not verdict or not rails:
        rows.append((alignment, "-", {}, "ERROR"))
        failed.append(alignment)
        continue
    rows.append((alignment, verdict.group(5), rails, verdict.group(1)))
    if verdict.group(1) != "PASS":
        failed.append(alignment)

nets = sorted({net for _, _, rails, _ in rows for net in rails})
print(f"IR ALIGNMENTS {args.case}, drop in % of the supply")
print(f"{'alignment':<10} {'feed points':>11} " + " ".join(f"{net + ' %':>7}" for net in nets) + "  result")
for alignment, points, rails, result in rows:
    print(f"{alignment:<10} {points:>11} " + " ".join(f"{rails.get(net, '-'):>7}" for net in nets) + f"  {result}")
figures = [(float(drop), net, alignment) for alignment, _, rails, _ in rows for net, drop in rails.items()]
worst = max(figures, default=None)
worst_text = f", worst {worst[0]:.2f} % on {worst[1]} at {worst[2]}" if worst else ""
if failed:
    print(f"FAIL static IR {args.case} at {', '.join(failed)}{worst_text}")
    sys.exit(1)
print(f"PASS static IR {args.case} at every alignment{worst_text}")
