#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bump_sites.py: modelled bump sites of the top as sign-off sources
# ---------------------------------------------------------------------------
"""Print the sources.VDD and sources.VSS lines of signoff/komarno_rcp.toml.

Each net's bumps stand on a square grid over the die, on that net's M9 straps,
in rows centred on the die's height. A bump is a pad of --pad um, modelled as
five points along the strap that it lands on.
"""

import argparse


def points(first_x, width, rows, pitch, pad):
    sites = []
    for y in rows:
        x = first_x
        while x <= width:
            for step in range(5):
                sites.append(["M9", round(x, 3), round(y - pad / 2 + step * pad / 4, 3)])
            x += pitch
    return sites


def toml_list(sites):
    return "[" + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in sites) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of one net in um")
    parser.add_argument("--rows", type=int, default=3, help="rows of bumps")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size in um")
    parser.add_argument("--vdd-x", type=float, default=7.8, help="x of the first VDD strap's bumps in um")
    parser.add_argument("--vss-x", type=float, default=25.0, help="x of the first VSS strap's bumps in um")
    args = parser.parse_args()

    middle = args.height / 2
    rows = [middle + (row - (args.rows - 1) / 2) * args.pitch for row in range(args.rows)]
    print("sources.VDD = " + toml_list(points(args.vdd_x, args.width, rows, args.pitch, args.pad)))
    print("sources.VSS = " + toml_list(points(args.vss_x, args.width, rows, args.pitch, args.pad)))


if __name__ == "__main__":
    main()
