#!/usr/bin/env python3
"""Utilization of the final layout, and of the layout after scan replacement where asked for."""

import argparse
import subprocess
import sys
from pathlib import Path

# The project's bar, not the specification's, which sets only the starting 53%. At 70% of the core the
# standard cells fill 60% of the core left beside the macros and their 2 um halos, close to the 62%
# density that global placement aims at (place_density).
FINAL_LIMIT = 0.70
SETTINGS = ["platform_dir", "tech_lef", "cell_lefs", "macro_masters", "tap_cell", "filler_cells"]


def read_settings(path="flow/settings.tcl"):
    lines = ["source {%s}" % path]
    lines += ['puts "%s\\t[string map {\\n { }} $%s]"' % (name, name) for name in SETTINGS]
    text = subprocess.run(["tclsh"], input="\n".join(lines) + "\n", capture_output=True,
                          text=True, check=True).stdout
    settings = dict(line.split("\t", 1) for line in text.splitlines())
    for name in ("cell_lefs", "macro_masters", "filler_cells"):
        settings[name] = settings[name].split()
    return settings


def read_sizes(settings):
    """Width and height in um of every site and macro of the LEFs that the flow reads."""
    paths = [settings["tech_lef"], *settings["cell_lefs"]]
    paths += [f"{settings['platform_dir']}/lef/{master}.lef" for master in settings["macro_masters"]]
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Units, rows and component masters of a DEF, read up to the end of its components."""
    units, rows, masters, declared = None, [], [], None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                step = (int(words[11]), int(words[12])) if len(words) > 12 and words[10] == "STEP" else (0, 0)
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), *step))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
            elif words[0] == "-" and declared is not None:
                masters.append(words[2])
            elif words[:2] == ["END", "COMPONENTS"]:
                break
    if units is None or not rows or declared is None:
        raise ValueError(f"{path}: no units, rows or components")
    if len(masters) != declared:
        raise ValueError(f"{path}: {len(masters)} components read, {declared} declared")
    return units, rows, masters


def core_box(units, rows, sizes):
    """Box round the rows in um, the core as the placer sees it."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sizes[site]
        boxes.append((x / units, y / units,
                      x / units + max(count_x - 1, 0) * step_x / units + width,
                      y / units + max(count_y - 1, 0) * step_y / units + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def classify(master, settings):
    if master in settings["macro_masters"]:
        return "macros"
    if master == settings["tap_cell"]:
        return "taps"
    if master in settings["filler_cells"]:
        return "fill"
    return "cells"


def utilization(path, settings, sizes):
    units, rows, masters = read_def(path)
    low_x, low_y, high_x, high_y = core_box(units, rows, sizes)
    core = (high_x - low_x) * (high_y - low_y)
    counts = dict.fromkeys(("cells", "taps", "macros", "fill"), 0)
    areas = dict.fromkeys(counts, 0.0)
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        raise ValueError(f"{path}: no LEF size for {', '.join(missing[:5])}")
    for master in masters:
        group = classify(master, settings)
        width, height = sizes[master]
        counts[group] += 1
        areas[group] += width * height
    used = areas["cells"] + areas["taps"] + areas["macros"]
    print(f"{path}: core {high_x - low_x:.2f} x {high_y - low_y:.2f} um ({core:,.0f} um2)")
    for group, label in (("cells", "standard cells"), ("taps", "tap cells"), ("macros", "macros"),
                         ("fill", "fillers and decaps, not counted")):
        print(f"  {label:32s} {counts[group]:7,d} {areas[group]:10,.0f} um2 {100 * areas[group] / core:6.2f}%")
    print(f"  utilization {100 * used / core:.2f}% with taps, {100 * (used - areas['taps']) / core:.2f}% without")
    return used / core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="final", required=True, help="final DEF")
    parser.add_argument("--start", help="DEF after scan replacement, for the starting utilization")
    args = parser.parse_args()

    try:
        settings = read_settings()
        sizes = read_sizes(settings)
        final = utilization(args.final, settings, sizes)
        if args.start:
            start = utilization(args.start, settings, sizes)
            print(f"growth from the start {100 * (final - start):+.2f} points")
    except (OSError, ValueError, KeyError, IndexError, subprocess.CalledProcessError) as error:
        print(f"ERROR final utilization not measured: {error}")
        sys.exit(2)

    passed = final <= FINAL_LIMIT
    print(f"{'PASS' if passed else 'FAIL'} final utilization: {100 * final:.2f}% of the core with taps and macros, "
          f"bar {100 * FINAL_LIMIT:.0f}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
