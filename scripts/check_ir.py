#!/usr/bin/env python3
"""Judges the static IR drop that flow/ir_check.tcl measured, per rail and load."""

import argparse
import math
import os
import re
import sys

LOADS = {
    "spec": "the specified SRAM load",
    "views": "the SRAM views' own load",
}
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class CheckError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def read_sources(path):
    supply = None
    counts = {}
    for line in read_lines(path):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "supply" and len(words) == 2:
            supply = float(words[1])
        elif len(words) == 4:
            counts[words[0]] = counts.get(words[0], 0) + 1
        else:
            raise CheckError(f"{path}: unparsed line: {line}")
    if supply is None or supply <= 0:
        raise CheckError(f"{path} gives no supply")
    return supply, counts


def read_log(path):
    """Tool reports of each run, keyed by (kind, load or layer, net)."""
    runs = {}
    failed = []
    rails = {}
    window = None
    current = None
    for line in read_lines(path):
        match = re.match(r"IR (RUN|LAYER) (\S+) (\S+)$", line)
        if match:
            current = runs.setdefault((match.group(1), match.group(2), match.group(3)), {})
            continue
        if re.match(r"IR (RUN|LAYER) FAILED", line):
            failed.append(line)
            continue
        match = re.match(r"IR SOURCES (\S+) (\d+) points at (\S+) V$", line)
        if match:
            rails[match.group(1)] = (int(match.group(2)), float(match.group(3)))
            continue
        match = re.match(r"IR WINDOW (\S+) ns to (\S+) ns", line)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
            continue
        match = re.match(r"(Total power|Supply voltage|Worstcase voltage|Worstcase IR drop)\s*:\s*(\S+) (W|V)$", line)
        if match and current is not None:
            current[match.group(1)] = match.group(2)
    if re.search(r"^\[ERROR", "\n".join(read_lines(path)), re.M):
        failed.append("the tool's log has an ERROR message")
    return runs, failed, rails, window


def read_power(path):
    groups = {}
    for line in read_lines(path):
        words = line.split()
        if words and words[0] in POWER_GROUPS:
            if len(words) < 5:
                raise CheckError(f"{path}: unparsed line: {line}")
            groups[words[0]] = float(words[4])
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)} row")
    return groups


def read_macros(report_path, list_path):
    masters = {}
    outlines = []
    for line in read_lines(list_path):
        words = line.split()
        if len(words) != 6:
            raise CheckError(f"{list_path}: unparsed line: {line}")
        name = words[0].replace("\\", "")
        masters[name] = words[1]
        outlines.append((name, *map(float, words[2:])))
    power = {}
    for line in read_lines(report_path):
        words = line.split()
        if len(words) == 5 and re.match(r"[-+\d.eE]+$", words[3]):
            power[words[4].replace("\\", "")] = float(words[3])
    missing = [name for name in masters if name not in power]
    if missing:
        raise CheckError(f"{report_path} has no power for {', '.join(missing)}")
    return masters, outlines, power


def read_annotation(path):
    counts = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif line.strip():
            raise CheckError(f"{path}: unparsed line: {line}")
    if "unannotated" not in counts or "vcd" not in counts:
        raise CheckError(f"{path} has no vcd or unannotated count")
    return counts


def read_voltages(path):
    lines = read_lines(path)
    if not lines or lines[0] != VOLTAGE_HEADER:
        raise CheckError(f"{path}: header is not {VOLTAGE_HEADER}")
    rows = []
    for line in lines[1:]:
        words = line.split(",")
        try:
            if len(words) != 6:
                raise ValueError
            rows.append((words[0].replace("\\", ""), float(words[3]), float(words[4]), float(words[5])))
        except ValueError:
            raise CheckError(f"{path}: unparsed line: {line}") from None
    if not rows:
        raise CheckError(f"{path} has no pin")
    return rows


def reported_allowance(text):
    """Half a unit in the last place of a figure that the tool prints, such as 4.77e-02."""
    match = re.match(r"[-+]?\d\.(\d+)e([-+]\d+)$", text)
    if not match:
        raise CheckError(f"unparsed figure {text}")
    return 0.5 * 10 ** (int(match.group(2)) - len(match.group(1)))


def nearest_logic_cell(rows, x, y, physical):
    best = None
    for name, px, py, _ in rows:
        if name in physical:
            continue
        distance = math.hypot(px - x, py - y)
        if best is None or distance < best[0]:
            best = (distance, name)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="output folder of flow/ir_check.tcl")
    parser.add_argument("--sources", required=True, help="feed points and supply from scripts/ir_sources.py")
    parser.add_argument("--macro-mw", nargs="+", required=True, help="MASTER MW pairs of the specified load")
    parser.add_argument("--limit", type=float, required=True, help="largest drop in percent of the supply")
    parser.add_argument("--limit-views", action="store_true", help="hold the views' load to the limit too")
    # A pin that the dump misses gets the tool's default activity, which is a guess.
    parser.add_argument("--min-annotated", type=float, default=99.0, help="least share of pins with dumped activity, in percent")
    args = parser.parse_args()
    if len(args.macro_mw) % 2:
        parser.error("--macro-mw takes MASTER MW pairs")

    results = args.results
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    try:
        supply, source_counts = read_sources(args.sources)
        runs, failed_runs, rails, window = read_log(os.path.join(results, "ir_check.log"))
        groups = read_power(os.path.join(results, "power.rpt"))
        masters, outlines, macro_views = read_macros(os.path.join(results, "macros.rpt"), os.path.join(results, "macros.txt"))
        annotation = read_annotation(os.path.join(results, "annotation.rpt"))
        physical = set(name.replace("\\", "") for name in read_lines(os.path.join(results, "physical.txt")))
    except CheckError as error:
        fail(str(error))
        print("IR CHECK FAIL")
        return 1

    specified = {master: float(mw) for master, mw in zip(args.macro_mw[0::2], args.macro_mw[1::2])}
    for line in failed_runs:
        fail(f"tool run: {line}")

    print(f"supply {supply:g} V, the nom_voltage of the typical-corner views")
    if window is None:
        fail("the log gives no activity window")
    else:
        print(f"activity from {window[0]:.3f} to {window[1]:.3f} ns of the workload dump")

    # Activity
    pins = sum(annotation.values())
    share = 100.0 * (pins - annotation["unannotated"]) / pins if pins else 0.0
    print(f"pins with activity from the dump: {annotation['vcd']} of {pins} ({share:.2f}%)")
    if share < args.min_annotated:
        fail(f"only {share:.2f}% of the pins have activity from the dump (at least {args.min_annotated:g}%)")

    # Power
    logic_mw = (groups["Total"] - groups["Macro"]) * 1e3
    views_mw = sum(macro_views.values()) * 1e3
    counts = {}
    for master in masters.values():
        counts[master] = counts.get(master, 0) + 1
    unknown = [master for master in counts if master not in specified]
    if unknown:
        fail(f"no specified power for {', '.join(unknown)}")
    spec_mw = sum(counts[master] * specified.get(master, 0.0) for master in counts)
    if abs(views_mw - groups["Macro"] * 1e3) > 0.01 * max(views_mw, 1e-9):
        fail(f"the SRAMs' own power ({views_mw:.3f} mW) is not the Macro group of the report ({groups['Macro'] * 1e3:.3f} mW)")
    totals = {"views": logic_mw + views_mw, "spec": logic_mw + spec_mw}
    print(f"power on the workload: logic {logic_mw:.2f} mW (sequential {groups['Sequential'] * 1e3:.2f}, "
          f"combinational {groups['Combinational'] * 1e3:.2f}, clock {groups['Clock'] * 1e3:.2f}), "
          f"SRAMs {views_mw:.2f} mW, total {groups['Total'] * 1e3:.2f} mW")
    for master in sorted(counts):
        own = [macro_views[name] * 1e3 for name, kind in masters.items() if kind == master]
        print(f"  {counts[master]} x {master}: {min(own):.3f} to {max(own):.3f} mW each from its view, "
              f"{specified.get(master, float('nan')):g} mW specified")
    print(f"load spec: SRAMs {spec_mw:.2f} mW (the specification's estimates), total {totals['spec']:.2f} mW")
    print(f"load views: SRAMs {views_mw:.2f} mW (estimate from the typical-only SRAM views), total {totals['views']:.2f} mW")

    # Rails
    for net in ("VDD", "VSS"):
        if net not in rails:
            fail(f"no feed points reached the tool for {net}")
        elif rails[net][0] != source_counts.get(net):
            fail(f"{net}: {rails[net][0]} feed points in the tool, {source_counts.get(net)} in the list")
    for net in sorted(set(source_counts) - set(rails)):
        fail(f"feed points of {net} never reached the tool")

    for load in ("spec", "views"):
        for net in ("VDD", "VSS"):
            label = f"{net} drop at {LOADS[load]}"
            report = runs.get(("RUN", load, net))
            if report is None or net not in rails:
                fail(f"{label}: the tool never ran it")
                continue
            try:
                rows = read_voltages(os.path.join(results, load, f"{net}.voltage.csv"))
            except CheckError as error:
                fail(f"{label}: {error}")
                continue
            missing = [key for key in ("Total power", "Supply voltage", "Worstcase IR drop") if key not in report]
            if missing:
                fail(f"{label}: the tool's report has no {', '.join(missing)}")
                continue

            rail_volts = rails[net][1]
            power_rail = rail_volts > 0
            if power_rail and abs(rail_volts - supply) > 1e-6:
                fail(f"{label}: fed at {rail_volts} V, supply {supply} V")
            if power_rail:
                worst = min(rows, key=lambda row: row[3])
                drop = rail_volts - worst[3]
            else:
                worst = max(rows, key=lambda row: row[3])
                drop = worst[3] - rail_volts
            reported = float(report["Worstcase IR drop"])
            if abs(reported - drop) > reported_allowance(report["Worstcase IR drop"]) + 1e-6:
                fail(f"{label}: {drop * 1e3:.2f} mV in the voltage file, {reported * 1e3:.2f} mV in the tool's report")
            tool_mw = float(report["Total power"]) * 1e3
            if abs(tool_mw - totals[load]) > 0.005 * totals[load] + reported_allowance(report["Total power"]) * 1e3:
                fail(f"{label}: the tool loaded the rail with {tool_mw:.2f} mW, not {totals[load]:.2f} mW")

            name, x, y, _ = worst
            percent = 100.0 * drop / supply
            place = f"at ({x:.3f}, {y:.3f}) um, instance {name}"
            if name in physical:
                nearest = nearest_logic_cell(rows, x, y, physical)
                if nearest:
                    place += f" (no logic; nearest logic cell {nearest[1]}, {nearest[0]:.2f} um away)"
            inside = [macro for macro, x0, y0, x1, y1 in outlines if x0 <= x <= x1 and y0 <= y <= y1]
            if inside and inside[0] != name:
                place += f", inside {inside[0]}"
            figure = f"{label}: {drop * 1e3:.2f} mV, {percent:.2f}% of {supply:g} V, {place}"
            judged = load == "spec" or args.limit_views
            if judged and percent > args.limit:
                fail(f"{figure}; limit {args.limit:g}%")
            elif judged:
                print(f"PASS {figure}; limit {args.limit:g}%")
            else:
                print(f"FIGURE {figure}")

    print("IR CHECK FAIL" if failures else "IR CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
