#!/usr/bin/env python3
"""List the die windows that a drc run judged, from the window files in its drc folder."""

import argparse
import multiprocessing
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy

COLUMNS = 32
ROWS = 21
BOUNDARY_LAYER = (235, 0)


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
    return int(column), int(row)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="drc folders of sign-off runs")
    parser.add_argument("--jobs", type=int, default=4, help="window files read side by side")
    args = parser.parse_args()
    union = set()
    for folder in args.folders:
        files = sorted(folder.glob("window*.gds"), key=lambda p: int(re.findall(r"\d+", p.stem)[0]))
        if not files:
            sys.exit(f"{folder}: no window files")
        try:
            with multiprocessing.Pool(args.jobs) as pool:
                tiles = set(pool.map(window_tile, files))
        except (ValueError, OSError, RuntimeError) as error:
            sys.exit(str(error))
        new = tiles - union
        union |= tiles
        print(f"{folder}: {len(files)} windows, {len(tiles)} tiles, {len(new)} not judged before, "
              f"union {len(union)} of {COLUMNS * ROWS} ({100.0 * len(union) / (COLUMNS * ROWS):.1f}%)")
        print("  tiles: " + " ".join(f"{c},{r}" for c, r in sorted(tiles)))
    print(f"union, {len(union)} tiles (column,row of {COLUMNS} x {ROWS}, from the lower-left corner):")
    for row in reversed(range(ROWS)):
        print("  " + "".join("#" if (column, row) in union else "." for column in range(COLUMNS)))


if __name__ == "__main__":
    main()
