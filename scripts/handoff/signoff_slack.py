#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# signoff_slack.py: sign-off's worst slacks of one mode and corner
# ---------------------------------------------------------------------------
"""Prints the worst setup and hold slack in ps that sign-off recorded in its report."""

import argparse
import json
import sys

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("mode")
    parser.add_argument("corner", choices=sorted(CORNER_TAGS))
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            figures = json.load(file)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR cannot read sign-off figures from {args.report}: {error}")
        sys.exit(2)

    tag = CORNER_TAGS[args.corner]
    slacks = []
    for side in ("setup", "hold"):
        name = f"{side}_slack_{args.mode}_{tag}_ns"
        if not isinstance(figures.get(name), (int, float)):
            print(f"ERROR {args.report} has no figure {name}")
            sys.exit(2)
        slacks.append(f"{1000.0 * figures[name]:.3f}")
    print(" ".join(slacks))


if __name__ == "__main__":
    main()
