#!/usr/bin/env python3
"""List the die windows that a drc run judged, from the window files in its drc folder."""

import argparse
import collections
import math
import multiprocessing
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy

COLUMNS = 32
ROWS = 21
BOUNDARY_LAYER = (235, 0)
PLATFORM_LEFS = [f"platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
EcoLayout = collections.namedtuple("EcoLayout", "cells cell_count nets bare wire die")


class LayoutError(Exception):
    pass


def window_tile(path):
    # Each shape in a window file touches its window, and cells and wires are kept whole, so the
    # window is the tile that the most shapes touch.
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    width = die.width() / COLUMNS
    height = die.height() / ROWS
    boxes = []
    for layer in layout.layer_indexes():
        if (layout.get_info(layer).layer, layout.get_info(layer).datatype) == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    if not boxes:
        raise ValueError(f"{path}: no shapes")
    boxes = numpy.array(boxes)
    counts = numpy.zeros((COLUMNS, ROWS), dtype=int)
    for column in range(COLUMNS):
        left, right = column * width, (column + 1) * width
        in_x = (boxes[:, 0] < right) & (boxes[:, 2] > left)
        for row in range(ROWS):
            bottom, top_edge = row * height, (row + 1) * height
            counts[column, row] = numpy.count_nonzero(in_x & (boxes[:, 1] < top_edge) & (boxes[:, 3] > bottom))
    column, row = numpy.unravel_index(numpy.argmax(counts), counts.shape)
    return int(column), int(row), (die.left, die.bottom, die.right, die.top)


# LISTS OF NEW CELLS AND REROUTED NETS

def plain_name(name):
    # DEF escapes brackets in names and other lists may not, so names are compared without backslashes.
    return name.replace("\\", "")


def read_cell_list(path):
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise LayoutError(f"{path}:{number}: expected NAME MASTER, got: {line.strip()}")
        cells[plain_name(words[0])] = words[1]
    if not cells:
        raise LayoutError(f"{path}: no cells")
    return cells


def read_net_list(path):
    nets = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 1:
            raise LayoutError(f"{path}:{number}: expected one net name, got: {line.strip()}")
        nets.add(plain_name(words[0]))
    if not nets:
        raise LayoutError(f"{path}: no nets")
    return nets


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# ROUTED DEF

def route_segments(words):
    segments = []
    pins = 0
    header = True
    routing = False
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if header and word == "(":
            pins += 1
        if word == "+":
            header = False
            routing = index + 1 < len(words) and words[index + 1] in ROUTE_STARTS
            previous = None
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            previous = None
            index += 2
        elif word == "RECT":
            index += 7
        elif word == "VIRTUAL":
            previous = None
            index += 1
        elif word == "(":
            end = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous and (x, y) != previous:
                segments.append((previous[0], previous[1], x, y))
            previous = (x, y)
            index = end + 1
        else:
            index += 1
    return segments, pins


def read_def(path, cells, nets):
    units = 1000
    die = None
    placements = {}
    segments = {}
    section = None
    statement = None
    keep = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if statement is not None:
                if keep:
                    statement.extend(words)
            elif words[0] == "-" and section in ("COMPONENTS", "NETS") and len(words) > 1:
                wanted = cells if section == "COMPONENTS" else nets
                keep = plain_name(words[1]) in wanted
                statement = words
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
                continue
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(points) != 4:
                    raise LayoutError(f"{path}: DIEAREA is not a rectangle")
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                continue
            else:
                continue
            if words[-1] != ";":
                continue

            # whole statement read
            if keep:
                name = plain_name(statement[1])
                if section == "COMPONENTS":
                    placements[name] = component_place(statement)
                else:
                    segments[name] = route_segments(statement)
            statement = None
            keep = False

    if die is None:
        raise LayoutError(f"{path}: no DIEAREA")
    return units, die, placements, segments


def component_place(words):
    master = words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
            return master, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return master, None, None, None


# TILES OF CELLS AND WIRES

def cell_tiles(box, die):
    # Integer edges, because the tile pitch is not a whole number of DEF units.
    left, bottom, right, top = box
    width = die[2] - die[0]
    height = die[3] - die[1]
    first_column = max(0, (COLUMNS * (left - die[0])) // width)
    last_column = min(COLUMNS - 1, -(-COLUMNS * (right - die[0]) // width) - 1)
    first_row = max(0, (ROWS * (bottom - die[1])) // height)
    last_row = min(ROWS - 1, -(-ROWS * (top - die[1]) // height) - 1)
    return [(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)]


def segment_lengths(segment, die):
    x1, y1, x2, y2 = segment
    width = (die[2] - die[0]) / COLUMNS
    height = (die[3] - die[1]) / ROWS
    u1, u2 = (x1 - die[0]) / width, (x2 - die[0]) / width
    v1, v2 = (y1 - die[1]) / height, (y2 - die[1]) / height
    cuts = {0.0, 1.0}
    for start, end in ((u1, u2), (v1, v2)):
        if start != end:
            for edge in range(math.ceil(min(start, end)), math.floor(max(start, end)) + 1):
                cuts.add((edge - start) / (end - start))
    cuts = sorted(cut for cut in cuts if 0.0 <= cut <= 1.0)
    length = math.hypot(x2 - x1, y2 - y1)
    for low, high in zip(cuts, cuts[1:]):
        middle = (low + high) / 2
        column = min(COLUMNS - 1, max(0, math.floor(u1 + middle * (u2 - u1))))
        row = min(ROWS - 1, max(0, math.floor(v1 + middle * (v2 - v1))))
        yield (column, row), (high - low) * length


def read_layout(def_path, cell_lists, net_list):
    cells = {}
    for path in cell_lists:
        cells.update((name, path) for name in read_cell_list(path))
    nets = read_net_list(net_list) if net_list else set()
    units, die, placements, segments = read_def(def_path, cells, nets)

    # names missing from the DEF
    missing = [f"  cell {name} ({path})" for name, path in sorted(cells.items()) if name not in placements]
    missing += [f"  net {name} ({net_list})" for name in sorted(nets) if name not in segments]
    if missing:
        raise LayoutError("\n".join([f"{def_path} lacks {len(missing)} of the listed names:", *missing]))

    # Sizes go by the master in the DEF, because the timing repair can resize a new cell after its list is written.
    sizes = read_macro_sizes(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / lef for lef in PLATFORM_LEFS)
    cell_count = {}
    for name in cells:
        master, x, y, orientation = placements[name]
        if x is None:
            raise LayoutError(f"{def_path}: new cell {name} is not placed")
        if master not in sizes:
            raise LayoutError(f"{def_path}: new cell {name} is a {master}, which the platform LEFs do not hold")
        width, height = (round(size * units) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        for tile in cell_tiles((x, y, x + width, y + height), die):
            cell_count[tile] = cell_count.get(tile, 0) + 1

    # A listed net without two pins has no wire to route, so it is counted and not taken as an error.
    wire = {}
    unrouted = sorted(name for name in nets if not segments[name][0] and segments[name][1] >= 2)
    if unrouted:
        raise LayoutError(f"{def_path}: {len(unrouted)} listed nets with pins have no routed wire, "
                          f"first {unrouted[0]}")
    bare = sum(1 for name in nets if segments[name][1] < 2 and not segments[name][0])
    for name in nets:
        for segment in segments[name][0]:
            for tile, length in segment_lengths(segment, die):
                wire[tile] = wire.get(tile, 0.0) + length / units
    return EcoLayout(len(cells), cell_count, len(nets), bare, wire, tuple(edge / units for edge in die))


def draw_labels(folders):
    labels = [folder.parent.name if folder.name == "drc" else folder.name for folder in folders]
    if len(set(labels)) < len(labels):
        return [str(folder) for folder in folders]
    return labels


def report_layout(layout, judged, labels):
    cell_count = layout.cell_count
    wire = layout.wire
    union = set(judged)
    tiles = sorted(cell_count)
    judged_tiles = [tile for tile in tiles if tile in union]
    print(f"tiles with new cells, {len(tiles)} tiles for {layout.cells} cells, "
          f"{len(judged_tiles)} judged by at least one draw (column,row, new cells, draws that judged it):")
    for tile in tiles:
        draws = " ".join(label for label in labels if label in judged.get(tile, ())) or "not judged"
        print(f"  {tile[0]:2d},{tile[1]:<2d} {cell_count[tile]:5d}  {draws}")

    if wire:
        total = sum(wire.values())
        in_judged = sum(length for tile, length in wire.items() if tile in union)
        in_cells = sum(length for tile, length in wire.items() if tile in cell_count)
        print(f"rerouted wire, {layout.nets} nets ({layout.bare} with fewer than two pins and no wire), "
              f"{total:.1f} um in {len(wire)} tiles:")
        print(f"  in tiles judged by at least one draw  {in_judged:10.1f} um  {100.0 * in_judged / total:5.1f}%")
        print(f"  in tiles with new cells               {in_cells:10.1f} um  {100.0 * in_cells / total:5.1f}%")

    print(f"new cells over the union (column,row of {COLUMNS} x {ROWS}, from the lower-left corner; "
          "@ new cells judged, o new cells not judged, # judged):")
    for row in reversed(range(ROWS)):
        marks = []
        for column in range(COLUMNS):
            tile = (column, row)
            if tile in cell_count:
                marks.append("@" if tile in union else "o")
            else:
                marks.append("#" if tile in union else ".")
        print("  " + "".join(marks))


def main():
    global COLUMNS, ROWS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="drc folders of sign-off runs")
    parser.add_argument("--jobs", type=int, default=4, help="window files read side by side")
    parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF of the die")
    parser.add_argument("--cells", nargs="+", type=Path, default=[], help="lists of new cells, NAME MASTER a line")
    parser.add_argument("--nets", type=Path, help="list of nets routed again, one a line")
    parser.add_argument("--grid", nargs=2, type=int, default=[COLUMNS, ROWS], metavar=("COLUMNS", "ROWS"),
                        help="windows across and up the die, as the sign-off counts them (32 x 22 on the derivative)")
    args = parser.parse_args()
    if (args.cells or args.nets) and not args.def_file:
        parser.error("--cells and --nets need --def")
    if args.def_file and not (args.cells or args.nets):
        parser.error("--def needs --cells or --nets")
    if args.jobs < 1:
        parser.error("--jobs must be at least 1")
    if min(args.grid) < 1:
        parser.error("--grid needs at least one column and row")

    # The workers are forked after this, so they see the grid too.
    COLUMNS, ROWS = args.grid

    # window files of every draw
    draws = []
    for folder in args.folders:
        files = sorted(folder.glob("window*.gds"), key=lambda p: int(re.findall(r"\d+", p.stem)[0]))
        if not files:
            sys.exit(f"{folder}: no window files")
        draws.append((folder, files))
    for path in [args.def_file, args.nets, *args.cells]:
        if path and not path.is_file():
            sys.exit(f"{path}: no such file")

    # The DEF is read by one of the workers, so it runs beside the window files and is checked first.
    labels = draw_labels(args.folders)
    union = set()
    judged = {}
    layout = None
    try:
        with multiprocessing.Pool(args.jobs) as pool:
            if args.def_file:
                layout_job = pool.apply_async(read_layout, (args.def_file, args.cells, args.nets))
            draw_jobs = [pool.map_async(window_tile, files) for _, files in draws]
            if args.def_file:
                layout = layout_job.get()
            for (folder, files), label, job in zip(draws, labels, draw_jobs):
                results = job.get()
                tiles = {(column, row) for column, row, _ in results}
                if layout:
                    dies = {die for _, _, die in results}
                    if any(max(abs(a - b) for a, b in zip(die, layout.die)) > 0.001 for die in dies):
                        sys.exit(f"{folder}: window files span {sorted(dies)}, not the DEF's die {layout.die}")
                for tile in tiles:
                    judged.setdefault(tile, set()).add(label)
                new = tiles - union
                union |= tiles
                print(f"{folder}: {len(files)} windows, {len(tiles)} tiles, {len(new)} not judged before, "
                      f"union {len(union)} of {COLUMNS * ROWS} ({100.0 * len(union) / (COLUMNS * ROWS):.1f}%)")
                print("  tiles: " + " ".join(f"{c},{r}" for c, r in sorted(tiles)))
    except (ValueError, OSError, RuntimeError, LayoutError) as error:
        sys.exit(str(error))
    print(f"union, {len(union)} tiles (column,row of {COLUMNS} x {ROWS}, from the lower-left corner):")
    for row in reversed(range(ROWS)):
        print("  " + "".join("#" if (column, row) in union else "." for column in range(COLUMNS)))

    if layout:
        report_layout(layout, judged, labels)


if __name__ == "__main__":
    main()
