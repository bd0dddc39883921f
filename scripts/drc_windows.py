#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_windows.py: DRC windows covered by sign-off draws
# ---------------------------------------------------------------------------
"""Place each drawn DRC window on the die's grid and list those not yet drawn.

Sign-off's DRC runs the deck on a drawn subset of windows and leaves each window's clipped layout as
drc/windowN.gds in its output folder. This script reads those files and places each on the die's grid of
windows: ceil(width / 10 um) columns by ceil(height / 10 um) rows, each window the die's width and height
divided evenly; the die is the box on the boundary layer (--boundary, 235/0 in the platform's layer
map). A window's place is the middle of the clipped shapes (layers whose shapes all lie within
15 um), which the clip keeps to the window and a halo of under one micron.

    drc_windows.py --csv OUT.csv LABEL=FOLDER [LABEL=FOLDER ...]

FOLDER is a sign-off output folder (the one holding drc/). A window file that can't be read or placed, a
folder without window files, or two files of one draw on the same window stop the script with an error.
The CSV has one row per window: column, row, lower-left corner in um and the draws that covered it.
Exit status: 0 when every window is covered, 1 when some are not, 2 on an error.
"""
import argparse
import csv
import glob
import math
import multiprocessing
import os
import statistics
import sys

import klayout.db as db


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def window_place(path, boundary):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    die = None
    xs, ys = [], []
    for index in layout.layer_indexes():
        if layout.get_info(index).to_s() == boundary:
            die = top.dbbox_per_layer(index)
            continue
        box = db.Box()
        it = top.begin_shapes_rec(index)
        while not it.at_end():
            box += it.shape().bbox().transformed(it.trans())
            it.next()
        if box.empty():
            continue
        dbox = box.to_dtype(layout.dbu)
        if dbox.width() < 15.0 and dbox.height() < 15.0:
            xs.append(dbox.center().x)
            ys.append(dbox.center().y)
    if die is None or die.empty():
        raise RuntimeError(f"{path}: no die boundary on layer {boundary}")
    if not xs:
        raise RuntimeError(f"{path}: no layer confined to a window; its place can't be read")
    return die, statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--csv", required=True)
    parser.add_argument("--boundary", default="235/0", help="layer of the die boundary (the platform's map)")
    parser.add_argument("--jobs", type=int, default=4, help="files read in parallel")
    parser.add_argument("draws", nargs="+", help="LABEL=FOLDER")
    args = parser.parse_args()

    grid = None
    covered = {}
    for item in args.draws:
        if "=" not in item:
            fail(f"{item}: expected LABEL=FOLDER")
        label, folder = item.split("=", 1)
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            fail(f"{folder}: no drc/window*.gds")
        seen = set()
        with multiprocessing.Pool(args.jobs) as pool:
            places = pool.starmap(window_place, [(path, args.boundary) for path in files])
        for path, (die, x, y) in zip(files, places):
            width, height = die.width(), die.height()
            this_grid = (round(width, 3), round(height, 3), math.ceil(width / 10.0 - 1e-9),
                         math.ceil(height / 10.0 - 1e-9))
            if grid is None:
                grid = this_grid
            elif grid != this_grid:
                fail(f"{path}: die {width} x {height} differs from the first draw's")
            columns, rows = grid[2], grid[3]
            column = int((x - die.left) / (width / columns))
            row = int((y - die.bottom) / (height / rows))
            if not (0 <= column < columns and 0 <= row < rows):
                fail(f"{path}: place {x:.2f}, {y:.2f} lies off the die")
            if (column, row) in seen:
                fail(f"{path}: window {column},{row} twice in draw {label}")
            seen.add((column, row))
            covered.setdefault((column, row), []).append(label)
        print(f"{label}: {len(seen)} windows from {folder}")

    width, height, columns, rows = grid
    total = columns * rows
    missing = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in covered]
    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["column", "row", "x0_um", "y0_um", "draws"])
        for r in range(rows):
            for c in range(columns):
                writer.writerow([c, r, f"{c * width / columns:.3f}", f"{r * height / rows:.3f}",
                                 " ".join(covered.get((c, r), []))])
    print(f"die {width} x {height} um: {columns} x {rows} = {total} windows, "
          f"{total - len(missing)} covered, {len(missing)} not covered")
    print("map, north row first (x covered, . not covered):")
    for r in range(rows - 1, -1, -1):
        print(f"  {r:2d} " + "".join("x" if (c, r) in covered else "." for c in range(columns)))
    if missing:
        print("not covered: " + " ".join(f"{c},{r}" for c, r in missing))
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:  # a file that can't be read is an error, never a pass
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
