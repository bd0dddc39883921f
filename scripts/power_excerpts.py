#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_excerpts.py: power excerpts of the three loads for runs/
# ---------------------------------------------------------------------------
"""Write runs/power_full.txt, power_partial.txt and power_idle.txt from the group reports of measure-power."""

import argparse
import pathlib
import sys
import textwrap

# Bench run, excerpt name, banner title, load
LOADS = (
    ("workload", "full", "full-load", "full load, eight channels"),
    ("partial", "partial", "partial-load", "partial load, channels 0 and 5"),
    ("idle", "idle", "idle", "idle, pipeline drained"),
)
GROUPS = ("sequential", "combinational", "clock", "macro", "pad", "passthrough")
HEADER_KEYS = ("load", "corner", "voltage_v", "temperature_c", "activity_source", "saif", "window_start_ns",
               "window_ns", "annotated_pct", "top_netlist", "tile_netlist", "sram_views", "sram_full_rate_mw")
FIGURE_KEYS = ("stdcell_mw", "passthrough_mw", "passthrough_cells", "sram_mw_estimate", "total_mw_estimate")

WIDTH = 100

# Each figure is written to 0.1 uW, so a sum of three may be off by that much twice over.
ROUNDING_MW = 0.0005


class ReportError(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}:{line_number}: not a number: {text}") from None


def read_groups(path):
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    header = {}
    scopes = {}
    scope = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) >= 2 and words[0] in HEADER_KEYS and scope is None:
            header[words[0]] = " ".join(words[1:])
        elif len(words) == 3 and words[0] == "scope" and words[1] in ("top", "tile"):
            scope = scopes.setdefault(words[1], {"instance": words[2], "groups": {}})
        elif len(words) == 7 and words[0] == "group" and words[1] in GROUPS and scope is not None:
            values = [number(word, path, line_number) for word in words[2:]]
            scope["groups"][words[1]] = {"cells": int(values[0]), "internal": values[1], "switching": values[2],
                                         "leakage": values[3], "total": values[4]}
        elif len(words) == 2 and words[0] == "sram_rate_mw" and scope is not None:
            scope["sram_rate"] = number(words[1], path, line_number)
        else:
            raise ReportError(f"{path}:{line_number}: unparsed line: {line!r}")

    missing = [key for key in HEADER_KEYS if key not in header]
    for name in ("top", "tile"):
        if name not in scopes:
            missing.append(f"scope {name}")
            continue
        missing += [f"{name} group {group}" for group in GROUPS if group not in scopes[name]["groups"]]
        if "sram_rate" not in scopes[name]:
            missing.append(f"{name} sram_rate_mw")
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    for key in ("voltage_v", "temperature_c", "window_ns", "annotated_pct"):
        number(header[key], path, key)
    rates = header["sram_full_rate_mw"].split()
    if len(rates) % 2:
        raise ReportError(f"{path}: sram_full_rate_mw is not a list of SRAMs and figures")
    for figure in rates[1::2]:
        number(figure, path, "sram_full_rate_mw")
    if header["sram_views"].split()[0] != "typical_only":
        raise ReportError(f"{path}: SRAM views {header['sram_views']}, typical_only expected")
    if header["activity_source"] not in ("bench", "given"):
        raise ReportError(f"{path}: unknown activity source {header['activity_source']}")
    if header["activity_source"] == "bench":
        number(header["window_start_ns"], path, "window_start_ns")
    return header, scopes


def read_figures(path):
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    figures = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ReportError(f"{path}:{line_number}: unparsed line: {line!r}")
        figures[words[0]] = number(words[1], path, line_number)
    missing = [key for key in FIGURE_KEYS if key not in figures]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    return figures


def sums(scope):
    groups = scope["groups"]
    cells = {column: sum(groups[group][column] for group in ("sequential", "combinational", "clock"))
             for column in ("cells", "internal", "switching", "leakage", "total")}
    total = {column: cells[column] + groups["macro"][column] + groups["pad"][column]
             for column in ("cells", "internal", "switching", "leakage", "total")}
    return cells, total, cells["total"] + scope["sram_rate"]


def check_agreement(load, scopes, figures, path):
    top = scopes["top"]
    cells, _, with_rate = sums(top)
    passthrough = top["groups"]["passthrough"]
    pairs = (("stdcell_mw", cells["total"]), ("passthrough_mw", passthrough["total"]),
             ("sram_mw_estimate", top["sram_rate"]), ("total_mw_estimate", with_rate))
    for key, value in pairs:
        if abs(figures[key] - value) > ROUNDING_MW:
            raise ReportError(f"{path}: {key} is {figures[key]:.4f}, the group report of {load} gives {value:.4f}")
    if int(figures["passthrough_cells"]) != passthrough["cells"]:
        raise ReportError(f"{path}: {int(figures['passthrough_cells'])} pass-through cells, "
                          f"the group report of {load} has {passthrough['cells']}")


def row(name, values, mark=""):
    return (f"{name:<24}{values['cells']:>9,}{values['internal']:>11.3f}{values['switching']:>11.3f}"
            f"{values['leakage']:>11.3f}{values['total']:>11.3f}  {mark}").rstrip()


def table(scope, rate_mark):
    groups = scope["groups"]
    cells, total, with_rate = sums(scope)
    rate_row = "{:<24}{:>53.3f}  {}"
    lines = [
        f"{'Group':<24}{'Cells':>9}{'Internal':>11}{'Switching':>11}{'Leakage':>11}{'Total':>11}",
        row("Sequential", groups["sequential"]),
        row("Combinational", groups["combinational"]),
        row("Clock network", groups["clock"]),
        row("Standard cells", cells),
        row("SRAMs, Liberty", groups["macro"], "*" if groups["macro"]["cells"] else ""),
        row("Pads", groups["pad"]),
        row("Total, Liberty", total, "*" if groups["macro"]["cells"] else ""),
    ]
    if groups["macro"]["cells"] or scope["sram_rate"] or groups["passthrough"]["cells"]:
        lines += [
            "",
            rate_row.format("SRAMs by access rate", scope["sram_rate"], rate_mark).rstrip(),
            rate_row.format("Cells and SRAMs by rate", with_rate, rate_mark).rstrip(),
            row("Pass-through stages", groups["passthrough"], "left out"),
        ]
    return lines


def excerpt(name, banner_title, title, header, scopes, full, source, label, sram_names):
    window_ns = float(header["window_ns"])
    if header["activity_source"] == "bench":
        start = float(header["window_start_ns"])
        activity = (f"bench run {header['load']} on the routed netlists, zero delay, "
                    f"{start:.3f} to {start + window_ns:.3f} ns ({window_ns:.3f} ns)")
    else:
        activity = f"activity file {pathlib.Path(header['saif']).name} given to the run, {window_ns:.3f} ns"
    process = header["corner"].split()[1]
    top = scopes["top"]
    tile = scopes["tile"]
    rate_mark = "*" if top["sram_rate"] or top["groups"]["macro"]["cells"] else ""

    banner = "# " + "-" * 75
    lines = [
        banner,
        f"# power_{name}.txt: {banner_title} power by group, top and tile",
        banner,
        f"Generated by scripts/power_excerpts.py from {source}; do not edit.",
        "Regenerate with make power-excerpts LABEL=... after make measure-power.",
        "",
        f"{'Build':<14}{label}",
        f"{'Load':<14}{title}, bench run {header['load']}",
        f"{'Corner':<14}{process}, {float(header['voltage_v']):.2f} V, {float(header['temperature_c']):.0f} C, "
        "typical libraries and extracted parasitics",
        f"{'Activity':<14}{activity}",
        f"{'Annotated':<14}{float(header['annotated_pct']):.2f}% of the pins",
        f"{'Unit':<14}mW, mean over the window",
        "",
        f"Top {top['instance']}, its tiles included, pass-through stages in their own row",
        "",
        *table(top, rate_mark),
        "",
        f"Tile {tile['instance']}",
        "",
        *table(tile, "*" if tile["sram_rate"] or tile["groups"]["macro"]["cells"] else ""),
        "",
    ]
    if not (tile["groups"]["macro"]["cells"] or tile["sram_rate"] or tile["groups"]["passthrough"]["cells"]):
        lines += ["The tile holds no SRAM and no pass-through cell.", ""]

    if full is not None:
        full_cells, _, full_rate = sums(full["top"])
        cells, _, with_rate = sums(top)
        lines += [
            f"Against full load: standard cells {100.0 * cells['total'] / full_cells['total']:.2f}%, "
            f"cells and SRAMs by rate {100.0 * with_rate / full_rate:.2f}% *.",
            "",
        ]

    passthrough = top["groups"]["passthrough"]
    rates = header["sram_full_rate_mw"].split()
    full_rates = ", ".join(f"{float(figure):g} mW a {name}" for name, figure in zip(rates[0::2], rates[1::2]))
    notes = (f"The pass-through stages (u_passthrough and the repeaters on its nets, {passthrough['cells']:,} "
             f"cells) take {passthrough['total']:.3f} mW. They are the neighbour's power, so the rows above them "
             "and every ratio leave them out. The ratios compare the standard cells, and the cells and SRAMs by "
             "rate. SRAMs by access rate takes the specification's full-rate figure of each SRAM "
             f"({full_rates}), scaled by its access rate in the run.")
    lines += [
        *textwrap.wrap(notes, WIDTH),
        "",
        *textwrap.wrap(f"* Estimate: rests on the SRAMs' typical-only views ({', '.join(sram_names)}).", WIDTH),
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="power folder of measure-power")
    parser.add_argument("--label", required=True, help="build that the reports come from")
    parser.add_argument("--out", default="runs", help="folder of the excerpts")
    args = parser.parse_args()
    if not args.label.strip():
        parser.error("--label is empty")

    reports = pathlib.Path(args.reports)
    try:
        loaded = {}
        for load, *_ in LOADS:
            groups_path = reports / f"{load}.groups.txt"
            header, scopes = read_groups(groups_path)
            if header["load"] != load:
                raise ReportError(f"{groups_path}: load {header['load']}, not {load}")
            figures_path = reports / f"{load}.txt"
            check_agreement(load, scopes, read_figures(figures_path), figures_path)
            loaded[load] = (header, scopes, groups_path)
    except ReportError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    full = loaded["workload"][1]
    for load, name, banner_title, title in LOADS:
        header, scopes, groups_path = loaded[load]
        sram_names = header["sram_views"].split()[1:]
        text = excerpt(name, banner_title, title, header, scopes, None if load == "workload" else full,
                       groups_path, args.label.strip(), sram_names)
        path = out / f"power_{name}.txt"
        path.write_text(text)
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
