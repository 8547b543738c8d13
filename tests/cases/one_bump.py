#!/usr/bin/env python3
"""Keeps the feed points of one bump per net, the one nearest the middle of all feed points."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sources", help="power_sources.toml of the power grid stage")
parser.add_argument("output")
parser.add_argument("--pad", type=float, required=True, help="bump pad in um")
args = parser.parse_args()

points = {}
net = None
for number, line in enumerate(pathlib.Path(args.sources).read_text().splitlines(), 1):
    text = line.strip()
    if not text or text.startswith("#") or text == "[power.sources]":
        continue
    start = re.fullmatch(r"(\w+) = \[", text)
    point = re.fullmatch(r'\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\],?', text)
    if start:
        net = start.group(1)
        points[net] = []
    elif net and point:
        points[net].append((point.group(1), float(point.group(2)), float(point.group(3))))
    elif net and text == "]":
        net = None
    else:
        sys.exit(f"one_bump: unread line {number} of {args.sources}: {line}")
if not points or not all(points.values()):
    sys.exit(f"one_bump: no feed points in {args.sources}")

# The feed points of one bump lie within a pad of each other, and those of the next bump of the
# same net at least a pitch less a pad away, so a window of one pad around a point holds its bump.
every = [point for net_points in points.values() for point in net_points]
middle_x = (min(x for _, x, _ in every) + max(x for _, x, _ in every)) / 2
middle_y = (min(y for _, _, y in every) + max(y for _, _, y in every)) / 2
lines = ["[power.sources]"]
for net, net_points in points.items():
    _, x0, y0 = min(net_points, key=lambda point: (point[1] - middle_x) ** 2 + (point[2] - middle_y) ** 2)
    kept = [point for point in net_points if abs(point[1] - x0) <= args.pad and abs(point[2] - y0) <= args.pad]
    print(f"one_bump: {net} keeps {len(kept)} of {len(net_points)} feed points, near ({x0:.3f}, {y0:.3f})")
    lines.append(f"{net} = [")
    lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in kept]
    lines.append("]")
pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
