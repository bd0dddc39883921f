#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# changed_windows.py: DRC windows that hold wiring changed by a fix
# ---------------------------------------------------------------------------
"""Compare the routed wiring of two DEFs of one die and list the DRC windows that hold a changed wire or via.

Every wiring statement of every regular net (a layer with its points and via, up to the next NEW) is
compared as text between the start and the final DEF. A statement found in one and not the other is a
change; its box, from its points, marks each window of the die's grid that it touches. The grid is that of
sign-off's DRC windows: ceil(width / 10 um) columns by ceil(height / 10 um) rows, each the die's width and
height divided evenly. With --windows, the CSV of drc_windows.py for the final layout, each changed window
must have been drawn.

    changed_windows.py --start START.def --final FINAL.def [--windows WINDOWS.csv]

Exit status: 0 when every changed window was drawn (or without --windows), 1 when one was not, 2 on an error.
"""
import argparse
import csv
import math
import re
import sys

WINDOW_UM = 10.0


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def read_wiring(path):
    """Die box in database units, units per micron, and each net's wiring statements."""
    units = None
    die = None
    nets = {}
    section = False
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif stripped.startswith("NETS "):
                section = True
            elif stripped.startswith("END NETS"):
                section = False
            elif section:
                text.append(stripped)
                if stripped.endswith(";"):
                    joined = " ".join(text)
                    text = []
                    name = joined.split()[1]
                    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", joined)
                    statements = []
                    for part in parts[1:]:
                        part = re.split(r"\+ (?:USE|PROPERTY|SOURCE|WEIGHT|NONDEFAULTRULE|SHAPE)\b", part)[0]
                        for statement in re.split(r"\bNEW\b", part):
                            statement = " ".join(statement.replace(";", " ").split())
                            if statement:
                                statements.append(statement)
                    nets[name] = statements
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return units, die, nets


def statement_box(statement):
    """Box of a wiring statement: its points, '*' standing for the previous coordinate, and any RECT."""
    xs, ys = [], []
    x = y = None
    tokens = re.findall(r"\(([^)]*)\)|(RECT)", statement)
    rect_next = False
    for point, rect in tokens:
        if rect:
            rect_next = True
            continue
        fields = point.split()
        if rect_next:
            if len(fields) != 4 or x is None:
                return None
            offsets = [int(value) for value in fields]
            xs += [x + offsets[0], x + offsets[2]]
            ys += [y + offsets[1], y + offsets[3]]
            rect_next = False
            continue
        if len(fields) < 2:
            return None
        x = x if fields[0] == "*" else int(fields[0])
        y = y if fields[1] == "*" else int(fields[1])
        xs.append(x)
        ys.append(y)
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--windows")
    args = parser.parse_args()

    units, die, start = read_wiring(args.start)
    final_units, final_die, final = read_wiring(args.final)
    if (units, die) != (final_units, final_die):
        fail("the two DEFs have different units or die boxes")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    step_x = width / columns
    step_y = height / rows

    windows = {}
    changed_nets = set()
    for net in sorted(set(start) | set(final)):
        before = set(start.get(net, []))
        after = set(final.get(net, []))
        for kind, statements in (("gone", before - after), ("new", after - before)):
            for statement in statements:
                changed_nets.add(net)
                box = statement_box(statement)
                if box is None:
                    fail(f"net {net}: no box for '{statement}'")
                x0 = (box[0] - die[0]) / units
                y0 = (box[1] - die[1]) / units
                x1 = (box[2] - die[0]) / units
                y1 = (box[3] - die[1]) / units
                for column in range(max(0, int(x0 // step_x)), min(columns - 1, int(x1 // step_x)) + 1):
                    for row in range(max(0, int(y0 // step_y)), min(rows - 1, int(y1 // step_y)) + 1):
                        windows.setdefault((column, row), set()).add(net)

    drawn = {}
    if args.windows:
        with open(args.windows) as handle:
            for record in csv.DictReader(handle):
                drawn[(int(record["column"]), int(record["row"]))] = record["draws"].split()

    print(f"{len(changed_nets)} nets with changed wiring, {len(windows)} windows of {columns} x {rows}")
    print(f"{'column':>6} {'row':>4} {'x0_um':>9} {'y0_um':>9}  draws on the final layout    nets")
    missing = 0
    for (column, row), nets in sorted(windows.items()):
        draws = drawn.get((column, row), []) if args.windows else ["-"]
        if args.windows and not draws:
            missing += 1
        print(f"{column:6d} {row:4d} {column * step_x:9.3f} {row * step_y:9.3f}  "
              f"{' '.join(draws) if draws else 'NOT DRAWN':28s} {' '.join(sorted(nets)[:6])}"
              f"{' and %d more' % (len(nets) - 6) if len(nets) > 6 else ''}")
    if args.windows:
        print(f"{len(windows) - missing} of {len(windows)} changed windows drawn")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
