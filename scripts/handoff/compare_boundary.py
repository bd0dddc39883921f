#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_boundary.py: tile model against layout, port by port
# ---------------------------------------------------------------------------
"""Compares the port figures of the tile's model with those of its routed layout at one corner."""

import argparse
import sys

# Slack of a check, or arrival of an output: a positive difference is the model's optimism.
SIGNS = {"setup": 1, "hold": 1, "late": -1, "early": 1}


def load(path):
    figures = {}
    try:
        with open(path) as file:
            for line in file:
                port, edge, check, value = line.split("\t")
                figures[port, edge, check] = float(value)
    except (OSError, ValueError) as error:
        print(f"ERROR cannot read {path}: {error}")
        sys.exit(2)
    if not figures:
        print(f"ERROR {path} holds no figures")
        sys.exit(2)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corner")
    parser.add_argument("layout")
    parser.add_argument("model")
    parser.add_argument("--limit-ps", type=float, required=True, help="largest difference allowed")
    args = parser.parse_args()

    layout = load(args.layout)
    model = load(args.model)
    missing = sorted(set(layout) ^ set(model))
    if missing:
        print(f"MISS boundary {args.corner}: {len(missing)} port figures in one view only, such as {missing[0]}")
        sys.exit(1)

    worst = {}
    for key in layout:
        port, edge, check = key
        difference = SIGNS[check] * (model[key] - layout[key])
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, port, edge, layout[key], model[key])

    largest = 0.0
    for check in ("setup", "hold", "late", "early"):
        if check not in worst:
            continue
        difference, port, edge, own, modelled = worst[check]
        largest = max(largest, abs(difference))
        print(f"FIGURE boundary {args.corner} {check:5} {difference:+8.2f} ps at {port} {edge} "
              f"(layout {own:.2f}, model {modelled:.2f})")
    ok = largest <= args.limit_ps
    print(f"{'PASS' if ok else 'MISS'} boundary {args.corner}: largest difference {largest:.2f} ps, "
          f"limit {args.limit_ps:.1f} ps, over {len(layout)} port figures")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
