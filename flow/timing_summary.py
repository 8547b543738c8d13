#!/usr/bin/env python3
"""Worst slack of each mode and corner of the hand-off timing."""

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder with the MODE_CORNER.slack tables")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Recovery and removal (the asynchronous group) stand apart.
    row = "{:<8}{:<7}{:>10}{:>10}{:>7}"
    lines = ["Worst slack in ps of the hand-off timing on the hand-off SPEF", "",
             row.format("mode", "corner", "setup", "hold", "fails"), "-" * 42]
    for mode in args.modes:
        for corner in args.corners:
            path = args.work / f"{mode}_{corner}.slack"
            try:
                table = [line.split("\t") for line in path.read_text().splitlines()]
            except OSError as error:
                sys.exit(f"timing summary: {path}: {error.strerror}")
            worst = {}
            fails = 0
            for fields in table:
                if len(fields) != 5:
                    sys.exit(f"timing summary: {path}: unread line {fields}")
                delay, group, slack, _, count = fields
                fails += int(count)
                if group != "asynchronous":
                    worst[delay] = min(worst.get(delay, float(slack)), float(slack))
            if set(worst) != {"max", "min"}:
                sys.exit(f"timing summary: {path} lacks setup or hold")
            lines.append(row.format(mode, corner.upper(), f"{worst['max']:.2f}", f"{worst['min']:.2f}", fails))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
