#!/usr/bin/env python3
"""Compare two abstracts of the block: size, pins with their shapes, and blockages."""

import argparse
import re
import sys
from pathlib import Path


def read_lef(path):
    size = None
    pins = {}
    blockages = {}
    pin = None
    shapes = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            shapes = pins.setdefault(pin, {"direction": None, "use": None, "shapes": []})
        elif words[0] == "DIRECTION" and pin:
            shapes["direction"] = words[1]
        elif words[0] == "USE" and pin:
            shapes["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = (layer, *(float(value) for value in words[1:5]))
            if pin == "OBS":
                blockages.setdefault(layer, []).append(rect)
            elif pin:
                shapes["shapes"].append(rect)
    return size, pins, blockages


def move_pin(source, name, output):
    # The first shape of the pin moves north by two tracks (48 nm).
    lines = Path(source).read_text().splitlines()
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif inside and words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            lines[index] = re.sub(r"RECT.*", f"RECT  {x1:g} {y1 + 0.048:g} {x2:g} {y2 + 0.048:g} ;", line)
            break
    else:
        sys.exit(f"no pin {name}")
    Path(output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lefs", nargs="+", help="reference LEF and LEF to compare, or one LEF with --move-pin")
    parser.add_argument("--move-pin", help="write a copy of the LEF with this pin moved")
    parser.add_argument("--output")
    args = parser.parse_args()
    if args.move_pin:
        move_pin(args.lefs[0], args.move_pin, args.output)
        return
    reference, candidate = (read_lef(path) for path in args.lefs)
    faults = []
    if reference[0] != candidate[0]:
        faults.append(f"size {candidate[0]}, not {reference[0]}")
    for name in sorted(set(reference[1]) | set(candidate[1])):
        if name not in candidate[1] or name not in reference[1]:
            faults.append(f"pin {name} is in one abstract only")
        elif reference[1][name] != candidate[1][name]:
            faults.append(f"pin {name} differs")
    if reference[2] != candidate[2]:
        faults.append("blockages differ")
    for fault in faults:
        print(f"lef FAIL: {fault}")
    if faults:
        sys.exit(1)
    shapes = sum(len(value) for value in reference[2].values())
    supply = sum(1 for pin in reference[1].values() if pin["use"] in ("POWER", "GROUND"))
    print(f"lef PASS: size {reference[0][0]} x {reference[0][1]} um, {len(reference[1]) - supply} signal and "
          f"{supply} supply pins and {shapes} blockage shapes on {len(reference[2])} layers as in the reference")


if __name__ == "__main__":
    main()
