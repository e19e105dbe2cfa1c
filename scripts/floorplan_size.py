#!/usr/bin/env python3
"""Size the L-shaped core of mdp from the synthesized netlist."""

import argparse
import json
import math
import re
import sys

from settings import read_settings

# Scan twins of the plain flops, as the scan swap maps them
SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    return sizes


def netlist_masters(path, known):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def tap_estimate(width, row_height, tap_distance, tap_area):
    """Endcaps at both ends of every row and a tap every tap_distance along it."""
    rows_per_leg = round(width / 2 / 2 / row_height)
    taps = rows_per_leg * (2 + math.ceil(width / tap_distance))
    taps += rows_per_leg * (2 + math.ceil(width / 2 / tap_distance))
    return taps, taps * tap_area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-json", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    target = float(settings["target_utilization"])
    macro_area = float(settings["macro_area"])
    row_height = float(settings["row_height"])
    site_width = float(settings["site_width"])
    tap_distance = float(settings["tap_distance"])
    macro_masters = {settings["ssit_master"], settings["lq_ram_master"], settings["region_master"]}

    sizes = lef_sizes(args.lef)
    counts = netlist_masters(args.netlist, sizes)
    if not counts:
        sys.exit(f"floorplan_size: no library cell found in {args.netlist}")

    cell_area = 0.0
    scan_delta = 0.0
    flops = 0
    macros = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if master in macro_masters:
            macros += count
            continue
        cell_area += count * width * height
        base, _, suffix = master.partition("_")
        if base in SCAN_TWIN:
            twin = SCAN_TWIN[base] + "_" + suffix
            if twin not in sizes:
                sys.exit(f"floorplan_size: scan twin {twin} is not in the LEF")
            flops += count
            scan_delta += count * (sizes[twin][0] - width) * height

    tap_master = "TAPCELL_ASAP7_75t_L"
    if tap_master not in sizes:
        sys.exit(f"floorplan_size: {tap_master} is not in the LEF")
    tap_area = sizes[tap_master][0] * sizes[tap_master][1]

    # The core is a W by W/2 box without its northeast quarter, 3 W^2 / 8.
    # The cells count as at the start of global placement, with scan flops
    # and taps, and the taps follow W, so W is settled by a few rounds.
    width = 200.0
    for _ in range(5):
        taps, taps_area = tap_estimate(width, row_height, tap_distance, tap_area)
        standard = cell_area + scan_delta + taps_area
        width = math.sqrt(8.0 * (standard + macro_area) / (3.0 * target))

    # W/2 is a whole number of rows and W/2 a whole number of sites
    step = 4 * row_height
    if abs(step / site_width - round(step / site_width)) > 1e-9:
        sys.exit("floorplan_size: rows and sites do not share a grid step")
    rows_per_leg = round(width / step)

    # An outline frozen at RTL freeze is kept, and the netlist then only
    # gives the utilization that it reaches in it.
    if "frozen_core_width" in settings:
        frozen = float(settings["frozen_core_width"])
        rows_per_leg = round(frozen / step)
        if abs(rows_per_leg * step - frozen) > 1e-6:
            sys.exit(f"floorplan_size: frozen core width {frozen} is not a whole number of grid steps")
        taps, taps_area = tap_estimate(frozen, row_height, tap_distance, tap_area)
        standard = cell_area + scan_delta + taps_area
    core_width = round(rows_per_leg * step, 4)
    core_height = core_width / 2
    core_area = 3.0 * core_width ** 2 / 8.0
    utilization = (standard + macro_area) / core_area

    figures = {
        "netlist_cells": sum(counts.values()),
        "macros": macros,
        "flops_to_swap": flops,
        "cell_area_um2": round(cell_area, 3),
        "scan_swap_area_um2": round(scan_delta, 3),
        "tap_estimate": taps,
        "tap_area_um2": round(taps_area, 3),
        "standard_cell_area_um2": round(standard, 3),
        "macro_area_um2": macro_area,
        "width_exact_um": round(width, 3),
        "core_width_um": core_width,
        "core_height_um": round(core_height, 4),
        "rows_per_leg": rows_per_leg,
        "core_area_um2": round(core_area, 3),
        "utilization_estimate": round(utilization, 4),
    }
    with open(args.out_json, "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")
    with open(args.out_tcl, "w") as handle:
        handle.write(f"set core_width {core_width}\n")
        handle.write(f"set core_height {core_height:.4f}\n")
        handle.write(f"set rows_per_leg {rows_per_leg}\n")
    for name, value in figures.items():
        print(f"{name} {value}")


if __name__ == "__main__":
    main()
