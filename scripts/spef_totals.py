#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_totals.py: capacitance and resistance totals of SPEF files
# ---------------------------------------------------------------------------
"""Adds up the ground capacitance, coupling capacitance and resistance of each SPEF file."""

import argparse
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_spef(path):
    """Totals in pF and ohm, and each net's total capacitance in pF by name."""
    totals = {"nets": 0, "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
    nets = {}
    names = {}
    cap_unit = res_unit = 1.0
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif section is None and len(words) == 2 and re.fullmatch(r"\*\d+", key):
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                totals["nets"] += 1
                nets[names.get(words[1], words[1])] = float(words[2]) * cap_unit
                section = "net"
            elif key in ("*CAP", "*RES", "*CONN"):
                section = key
            elif key == "*END":
                section = "end"
            elif key.startswith("*"):
                continue
            elif section == "*CAP":
                # A coupling names two nodes and stands in the section of each of its nets.
                totals["ground" if len(words) == 3 else "coupling"] += float(words[-1]) * cap_unit
            elif section == "*RES":
                totals["resistance"] += float(words[3]) * res_unit
    return totals, nets


def read_def_lengths(path):
    """Wire length in um by net and layer, and via count by net, of a DEF's routed nets."""
    lengths = {}
    vias = {}
    units = 1000.0
    net = None
    inside = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS"):
                inside = True
                continue
            elif text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = {}
                vias[net] = 0
            found = re.search(r"(?:ROUTED|NEW|FIXED)\s+(\S+)(.*)", text)
            if not found or net is None or "RECT" in found.group(2):
                continue
            layer, rest = found.groups()
            points = POINT.findall(rest)
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[:2]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                length = (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / units
                lengths[net][layer] = lengths[net].get(layer, 0.0) + length
            after = POINT.sub("", rest).split()
            if after and after[0] not in (";", "+"):
                vias[net] += 1
    return lengths, vias


def fit_layers(def_path, spefs):
    """Capacitance per um of each layer, fitted by least squares over the nets that every file holds."""
    import numpy

    lengths, vias = read_def_lengths(def_path)
    layers = sorted({layer for net in lengths.values() for layer in net})
    common = set(lengths)
    for _, nets in spefs:
        common &= set(nets)
    names = sorted(net for net in common if lengths[net])
    matrix = numpy.array([[lengths[net].get(layer, 0.0) for layer in layers] + [vias[net]] for net in names])
    print(f"\nfitted over {len(names)} nets, fF per um of wire and per via")
    print(f"{'file':40s} " + " ".join(f"{layer:>7s}" for layer in layers + ["via"]))
    for path, nets in spefs:
        caps = numpy.array([1000.0 * nets[net] for net in names])
        coefficients = numpy.linalg.lstsq(matrix, caps, rcond=None)[0]
        print(f"{path[-40:]:40s} " + " ".join(f"{value:7.4f}" for value in coefficients))
    print(f"{'wire length, um':40s} " + " ".join(f"{sum(lengths[net].get(layer, 0.0) for net in names):7.0f}"
                                                 for layer in layers))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--def", dest="def_path", help="routed DEF of the same layout, for the fit by layer")
    args = parser.parse_args()

    spefs = []
    print(f"{'file':40s} {'nets':>6s} {'ground pF':>10s} {'coupling pF':>12s} {'total pF':>9s} {'R kohm':>9s}")
    for path in args.spef:
        try:
            totals, nets = read_spef(path)
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f"ERROR cannot read {path}: {error}")
            sys.exit(2)
        spefs.append((path, nets))
        print(f"{path[-40:]:40s} {totals['nets']:6d} {totals['ground']:10.3f} {totals['coupling']:12.3f} "
              f"{totals['ground'] + totals['coupling']:9.3f} {totals['resistance'] / 1e3:9.1f}")
    if args.def_path:
        fit_layers(args.def_path, spefs)


if __name__ == "__main__":
    main()
