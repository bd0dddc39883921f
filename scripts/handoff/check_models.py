#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_models.py: corner order of a level's timing models
# ---------------------------------------------------------------------------
"""Checks that each corner's model of a level holds its own corner's conditions and delays."""

import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")
CONDITIONS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}


def groups(text, keyword):
    """Yields (argument, body) of every group 'keyword(argument) { body }' at any depth."""
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth, at = 1, match.end()
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        yield match.group(1), text[match.end():at - 1]


def clock_to_output(text):
    """Largest clock-to-output delay in ps of each output pin, over its tables."""
    found = {}
    for pin, body in groups(text, "pin"):
        for _, timing in groups(body, "timing"):
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", timing):
                continue
            for table in ("cell_rise", "cell_fall"):
                for _, values in groups(timing, table):
                    numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values.split("values", 1)[1])]
                    found[pin] = max(found.get(pin, float("-inf")), max(numbers))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder of the level")
    parser.add_argument("level")
    args = parser.parse_args()

    misses = 0
    delays = {}
    for corner in CORNERS:
        path = f"{args.folder}/{args.level}_{corner}.lib"
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            print(f"MISS model    {path} cannot be read: {error}")
            sys.exit(1)
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
        conditions = (float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None)
        ok = conditions == CONDITIONS[corner]
        misses += not ok
        print(f"{'PASS' if ok else 'MISS'} model    {args.level}_{corner}: {conditions[0]} V, {conditions[1]} C")
        delays[corner] = clock_to_output(text)
        if not delays[corner]:
            print(f"MISS model    {args.level}_{corner}: no clock-to-output arcs")
            sys.exit(1)

    # Each output must be slower at the slow corner than at the typical, and slower there than at the fast.
    pins = sorted(delays["slow"])
    disordered = [pin for pin in pins
                  if not all(pin in delays[corner] for corner in CORNERS)
                  or not delays["slow"][pin] > delays["typical"][pin] > delays["fast"][pin]]
    misses += bool(disordered)
    print(f"{'MISS' if disordered else 'PASS'} model    {args.level}: clock to output of {len(pins)} pins, "
          f"{len(disordered)} out of corner order {' '.join(disordered[:5])}")
    print("FIGURE {} clock_to_output_max_ps {}".format(
        args.level, " ".join(f"{corner} {max(delays[corner].values()):.1f}" for corner in CORNERS)))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
