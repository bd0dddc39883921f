#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_table.py: pin places of a routed DEF as a Tcl table
# ---------------------------------------------------------------------------
"""Write the place and layer of every signal pin of a DEF as a Tcl list for flow/pins.tcl."""

import argparse
import hashlib
import re
import sys


def pins_of(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nPINS ")
    section = text[start:text.index("END PINS", start)]
    table = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            sys.exit(f"pin {name}: no layer or place in the DEF")
        table.append((name, layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    data = open(args.def_file, "rb").read()
    table = pins_of(data.decode())
    if not table:
        sys.exit("no signal pin in the DEF")
    digest = hashlib.sha256(data).hexdigest()

    with open(args.out, "w") as out:
        out.write("# " + "-" * 75 + "\n")
        out.write("# pins_release.tcl: pin places of the released top, generated\n")
        out.write("# " + "-" * 75 + "\n")
        out.write(f"# Written by scripts/pin_table.py from {args.source},\n")
        out.write(f"# DEF sha256 {digest}. Do not edit.\n\n")
        out.write("set pin_table {\n")
        for name, layer, x, y in table:
            out.write(f"    {{{name}}} {layer} {x:.3f} {y:.3f}\n")
        out.write("}\n")
    print(f"{len(table)} pins written to {args.out}")


if __name__ == "__main__":
    main()
