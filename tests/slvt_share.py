#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of a final DEF."""

import argparse
import re
import subprocess
import sys
from collections import Counter

from utilization import classify, read_def, read_settings

# Specification of ocm, "Verification": at most 32% of cells
SLVT_LIMIT = 0.32
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="final", required=True, help="final DEF")
    args = parser.parse_args()

    try:
        settings = read_settings()
        _, _, masters = read_def(args.final)
    except (OSError, ValueError, KeyError, IndexError, subprocess.CalledProcessError) as error:
        print(f"ERROR SLVT share not measured: {error}")
        sys.exit(2)

    groups = Counter(classify(master, settings) for master in masters)
    flavours = Counter()
    for master in masters:
        if classify(master, settings) == "cells":
            match = FLAVOUR.search(master)
            if not match:
                print(f"ERROR SLVT share not measured: no threshold flavour in {master}")
                sys.exit(2)
            flavours[match.group(1)] += 1
    cells = groups["cells"]
    if not cells:
        print(f"ERROR SLVT share not measured: {args.final} has no logic cells")
        sys.exit(2)

    print(f"{args.final}: {cells:,} logic cells counted; {groups['taps']:,} tap cells, "
          f"{groups['fill']:,} fillers and decaps and {groups['macros']} macros left out")
    for flavour in ("R", "L", "SL"):
        print(f"  {flavour:3s} {flavours[flavour]:7,d} {100 * flavours[flavour] / cells:6.2f}%")
    share = flavours["SL"] / cells
    passed = share <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'} SLVT share: {flavours['SL']:,} of {cells:,} cells, {100 * share:.2f}%, "
          f"bar {100 * SLVT_LIMIT:.0f}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
