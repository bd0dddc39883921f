#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_gds.py: top cell and block instances of a hand-off GDS
# ---------------------------------------------------------------------------
"""Opens a GDS in KLayout and checks its one top cell and the instance counts of named cells in it."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="name the one top cell must have")
    parser.add_argument("--count", action="append", default=[], metavar="PATTERN=N",
                        help="instances of cells matching PATTERN placed directly in the top cell")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"MISS gds       {args.gds} cannot be read: {error}")
        sys.exit(1)

    misses = 0
    tops = [cell.name for cell in layout.top_cells()]
    ok = tops == [args.top]
    misses += not ok
    print(f"{'PASS' if ok else 'MISS'} gds_top   {args.gds}: top cells {', '.join(tops) or 'none'}")
    if not ok:
        sys.exit(1)

    top = layout.cell(args.top)
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    shapes = sum(1 for layer in layout.layer_indexes() for _ in top.each_shape(layer))
    print(f"FIGURE {args.top} instances {sum(placed.values())} cells {len(placed)} own shapes {shapes}")

    for item in args.count:
        pattern, _, expected = item.rpartition("=")
        names = sorted(name for name in placed if fnmatch.fnmatchcase(name, pattern))
        found = sum(placed[name] for name in names)
        ok = found == int(expected)
        misses += not ok
        detail = ", ".join(f"{placed[name]} {name}" for name in names) or "none"
        print(f"{'PASS' if ok else 'MISS'} gds_count {pattern}: {found} instances, {int(expected)} expected ({detail})")

    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
