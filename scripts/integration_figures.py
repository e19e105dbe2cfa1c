#!/usr/bin/env python3
"""Print the figures of the integration notes from the final layout and its own checks."""

import argparse
import csv
import math
import os
import re
import sys
import tomllib
from statistics import mean

from settings import read_settings

LOADS = {"spec": "the specified SRAM load", "views": "the SRAM views' own load"}
RAILS = ("VDD", "VSS")
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")


class FigureError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []

    def heading(self, text):
        self.lines.append("")
        self.lines.append(f"== {text}")

    def figure(self, name, value, source):
        self.lines.append(f"{name}: {value}  [{source}]")

    def table(self, header, rows, source):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        for row in [header] + rows:
            self.lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.lines.append(f"  [{source}]")


def read_lines(path):
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def bit_ranges(bits):
    """Compact bit list, such as 16:0 or 61:48."""
    bits = sorted(bits)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous + 1:
            runs.append((start, previous))
            start = bit
        previous = bit
    runs.append((start, previous))
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


# Layout from the DEF

def read_def_head(path):
    """UNITS, DIEAREA, ROWs and PINS; the file is read up to the end of its PINS."""
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    units = None
    die = None
    rows = []
    pins = []
    pin = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            elif text.startswith("ROW "):
                words = text.split()
                if len(words) < 12 or words[6] != "DO" or words[8] != "BY":
                    raise FigureError(f"{path}: unparsed row: {text}")
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif text.startswith("PINS "):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", text)
                if match:
                    direction = re.search(r"\+ DIRECTION (\w+)", match.group(3))
                    use = re.search(r"\+ USE (\w+)", match.group(3))
                    pin = {"name": match.group(1), "direction": direction.group(1) if direction else "",
                           "use": use.group(1) if use else "SIGNAL", "shapes": [], "place": None}
                    pins.append(pin)
                    continue
                shape = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                place = re.match(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if shape and pin is not None:
                    pin["shapes"].append((shape.group(1), *map(int, shape.groups()[1:])))
                elif place and pin is not None:
                    pin["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
                elif text not in ("+ PORT", ";") and not text.startswith("+ SPECIAL"):
                    raise FigureError(f"{path}: unparsed pin line: {text}")
    if units is None or not die or not rows or not pins:
        raise FigureError(f"{path}: no UNITS, DIEAREA, ROW or PINS")
    return units, die, rows, pins


def pin_boxes(pin, units):
    if pin["place"] is None:
        raise FigureError(f"pin {pin['name']} is not placed")
    x, y, orient = pin["place"]
    if orient != "N":
        raise FigureError(f"pin {pin['name']} has orientation {orient}, which this script does not turn")
    return [(layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
            for layer, x0, y0, x1, y1 in pin["shapes"]]


def outline_figures(report, def_path, units, die, rows):
    points = [(x / units, y / units) for x, y in die]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in points if box[0] < x < box[2] and box[1] < y < box[3]]
    if len(points) != 6 or len(inner) != 1:
        raise FigureError(f"{def_path}: DIEAREA is not an L with one inner corner: {points}")
    corners = {(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])}
    missing = corners - set(points)
    if len(missing) != 1:
        raise FigureError(f"{def_path}: DIEAREA does not cut one corner of its box")
    cut = missing.pop()
    notch = (min(cut[0], inner[0][0]), min(cut[1], inner[0][1]), max(cut[0], inner[0][0]), max(cut[1], inner[0][1]))
    area = 0.5 * abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])))

    # Core from the rows: each row's span, joined per height
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    spans = {}
    for x, y, count, step in rows:
        low, high = spans.get(y, (x, x + count * step))
        spans[y] = (min(low, x), max(high, x + count * step))
    core = (min(s[0] for s in spans.values()) / units, heights[0] / units,
            max(s[1] for s in spans.values()) / units, (heights[-1] + row_height) / units)
    short = [y for y, (_, high) in spans.items() if high / units < core[2]]
    core_notch_x = max(spans[y][1] for y in short) / units if short else core[2]
    core_notch_y = min(short) / units if short else core[3]
    core_area = (core[2] - core[0]) * (core_notch_y - core[1]) + (core_notch_x - core[0]) * (core[3] - core_notch_y)

    source = f"{def_path} (DIEAREA, ROW)"
    report.heading("Outline")
    report.figure("die polygon (um)", " ".join(f"({x:.2f}, {y:.2f})" for x, y in points), f"{def_path} (DIEAREA)")
    report.figure("die box (um)", f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), "
                  f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}, {(box[2] - box[0]) * (box[3] - box[1]):.0f} um2",
                  f"{def_path} (DIEAREA)")
    report.figure("die area of the L (um2)", f"{area:.0f}", f"{def_path} (DIEAREA)")
    report.figure("notch of the die (um)", f"({notch[0]:.2f}, {notch[1]:.2f}) to ({notch[2]:.2f}, {notch[3]:.2f}), "
                  f"{notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f}", f"{def_path} (DIEAREA)")
    report.figure("core box (um)", f"({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), "
                  f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}", source)
    report.figure("core inner corner (um)", f"({core_notch_x:.2f}, {core_notch_y:.2f})", source)
    report.figure("core legs (um)", f"lower {core[0]:.2f} to {core[2]:.2f} by {core[1]:.2f} to {core_notch_y:.2f}, "
                  f"west {core[0]:.2f} to {core_notch_x:.2f} by {core_notch_y:.2f} to {core[3]:.2f}", source)
    report.figure("core area of the L (um2)", f"{core_area:.0f}", source)
    report.figure("core to die margin (um)", f"{core[0] - box[0]:.2f} west, {core[1] - box[1]:.2f} south, "
                  f"{box[2] - core[2]:.2f} east, {box[3] - core[3]:.2f} north, "
                  f"{notch[0] - core_notch_x:.2f} and {notch[1] - core_notch_y:.2f} at the notch", source)
    report.figure("row height and rows", f"{row_height / units:.3f} um, {len(heights)} rows", source)
    return box, notch


def pin_edge(boxes, box, notch, tolerance=1e-3):
    edges = set()
    for _, x0, y0, x1, y1 in boxes:
        if abs(x0 - box[0]) < tolerance:
            edges.add("west")
        elif abs(x1 - box[2]) < tolerance and y1 <= notch[1] + tolerance:
            edges.add("east")
        elif abs(y0 - box[1]) < tolerance:
            edges.add("south")
        elif abs(y1 - box[3]) < tolerance and x1 <= notch[0] + tolerance:
            edges.add("north")
        elif (abs(x1 - notch[0]) < tolerance and y1 >= notch[1]) or (abs(y1 - notch[1]) < tolerance and x1 >= notch[0]):
            edges.add("notch")
        else:
            edges.add("inside")
    if len(edges) != 1:
        raise FigureError(f"a pin lies on {sorted(edges)}")
    return edges.pop()


def pin_figures(report, def_path, units, pins, box, notch):
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    groups = {}
    per_edge = {}
    sizes = {}
    positions = {}
    for pin in signals:
        boxes = pin_boxes(pin, units)
        if len(boxes) != 1:
            raise FigureError(f"pin {pin['name']} has {len(boxes)} shapes")
        layer, x0, y0, x1, y1 = boxes[0]
        edge = pin_edge(boxes, box, notch)
        match = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        group = groups.setdefault((base, pin["direction"].lower(), edge, layer), {"bits": [], "along": []})
        group["bits"].append(bit)
        group["along"].append(along)
        per_edge.setdefault((edge, layer), []).append(pin["name"])
        sizes.setdefault(layer, set()).add((round(x1 - x0, 3), round(y1 - y0, 3)))
        positions.setdefault((edge, layer), []).append(along)

    order = {"west": 0, "south": 1, "east": 2, "north": 3, "notch": 4, "inside": 5}
    rows = []
    for (base, direction, edge, layer), group in sorted(groups.items(), key=lambda item: (order[item[0][2]], min(item[1]["along"]))):
        bits = [bit for bit in group["bits"] if bit is not None]
        name = f"{base}[{bit_ranges(bits)}]" if bits else base
        rows.append((name, len(group["bits"]), direction, edge, layer,
                     f"{min(group['along']):.2f}", f"{max(group['along']):.2f}"))
    report.heading("Pins")
    report.figure("signal pins", len(signals), f"{def_path} (PINS)")
    report.figure("supply pins", ", ".join(pin["name"] for pin in pins if pin["use"] in ("POWER", "GROUND")), f"{def_path} (PINS)")
    for (edge, layer), names in sorted(per_edge.items(), key=lambda item: order[item[0][0]]):
        spots = sorted(positions[(edge, layer)])
        pitch = min(b - a for a, b in zip(spots, spots[1:])) if len(spots) > 1 else float("nan")
        report.figure(f"pins on the {edge} edge, {layer}", f"{len(names)}, closest pitch {pitch:.3f} um", f"{def_path} (PINS)")
    for layer, shapes in sorted(sizes.items()):
        report.figure(f"pin shape on {layer} (um)", ", ".join(f"{w:.3f} x {h:.3f}" for w, h in sorted(shapes)), f"{def_path} (PINS)")
    notch_pins = per_edge.get(("notch", "M4"), []) + per_edge.get(("notch", "M5"), [])
    notch_pins += [name for (edge, _), names in per_edge.items() if edge in ("notch", "inside") for name in names
                   if name not in notch_pins]
    report.figure("pins on the notch edges or inside", len(notch_pins) if not notch_pins else ", ".join(notch_pins),
                  f"{def_path} (PINS)")
    report.lines.append("pin groups (span is the pin centres along the edge, um; x on south and north, y on west and east):")
    report.table(("bus", "width", "dir", "edge", "layer", "from", "to"), rows, f"{def_path} (PINS)")


# Supply

def lattice(points):
    xs = sorted({x for _, x, _ in points})
    ys = sorted({y for _, _, y in points})
    steps = [b - a for a, b in zip(xs, xs[1:])] + [b - a for a, b in zip(ys, ys[1:])]
    pitch = min(steps)
    return pitch, xs[0] % pitch, ys[0] % pitch


def read_em(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("Node0 Layer,Node0 X location"):
        raise FigureError(f"{path}: unknown header")
    edges = []
    for line in csv.reader(lines[1:]):
        try:
            edges.append((line[0], float(line[1]), float(line[2]), line[3], float(line[4]), float(line[5]), float(line[6])))
        except (ValueError, IndexError):
            raise FigureError(f"{path}: unparsed line: {','.join(line)}") from None
    return edges


def read_vsrc(path):
    squares = []
    for line in read_lines(path):
        words = [word.strip() for word in line.split(",")]
        if len(words) != 4:
            raise FigureError(f"{path}: unparsed line: {line}")
        squares.append(tuple(float(word) for word in words))
    return squares


def feed_currents(em_path, squares, layer):
    """Current through each feed square: the sum over the resistors that leave it.

    The solver ties every node inside a square to the source, so the resistors
    between two such nodes carry nothing, and every resistor that leaves the
    square carries current away from it (VDD) or into it (VSS), because the
    source is the extreme voltage of its rail. The sum of their magnitudes is
    therefore the source current."""
    edges = read_em(em_path)
    tolerance = 1e-4

    def square_of(node_layer, x, y):
        if node_layer != layer:
            return None
        for index, (cx, cy, size, _) in enumerate(squares):
            if abs(x - cx) <= size / 2 + tolerance and abs(y - cy) <= size / 2 + tolerance:
                return index
        return None

    currents = [0.0] * len(squares)
    inside = 0.0
    for layer0, x0, y0, layer1, x1, y1, current in edges:
        first = square_of(layer0, x0, y0)
        second = square_of(layer1, x1, y1)
        if first is not None and first == second:
            inside = max(inside, abs(current))
        elif first is not None and second is not None:
            raise FigureError(f"{em_path}: a resistor joins two feed squares")
        elif first is not None or second is not None:
            currents[first if first is not None else second] += abs(current)
    if inside > 1e-9:
        raise FigureError(f"{em_path}: {inside:.3g} A flows inside a feed square, which the method takes as tied")
    return currents


def read_ir_log(path):
    runs = {}
    current = None
    window = None
    for line in read_lines(path):
        match = re.match(r"IR RUN (spec|views) (VDD|VSS)$", line)
        if match:
            current = runs.setdefault((match.group(1), match.group(2)), {})
            continue
        if line.startswith("IR LAYER"):
            current = None
        match = re.match(r"IR WINDOW (\S+) ns to (\S+) ns", line)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"(Total power|Supply voltage|Worstcase IR drop)\s*:\s*(\S+) (W|V)$", line)
        if match and current is not None:
            current[match.group(1)] = float(match.group(2))
    return runs, window


def supply_figures(report, settings_path, power_path, def_path, units, pins, ir_dir):
    settings = read_settings(settings_path)
    width = float(settings["strap_m7_width"])
    pitch = float(settings["strap_m7_pitch"])
    with open(power_path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    report.heading("Supply")
    report.figure("M7 straps", f"{width:g} um wide, one of each rail every {pitch:g} um", f"{settings_path} (strap_m7_width, strap_m7_pitch)")
    for net in RAILS:
        points = sources.get(net)
        if not points:
            raise FigureError(f"{power_path} has no feed points for {net}")
        layers = sorted({layer for layer, _, _ in points})
        lattice_pitch, phase_x, phase_y = lattice(points)
        report.figure(f"{net} feed points", f"{len(points)} on {','.join(layers)}, lattice pitch {lattice_pitch:g} um, "
                      f"at ({phase_x:g} + {lattice_pitch:g} i, {phase_y:g} + {lattice_pitch:g} j) um from the die origin",
                      power_path)

        # Every feed point on a strap of its own rail, among the DEF's supply pin shapes
        pin = next((pin for pin in pins if pin["name"] == net), None)
        if pin is None:
            raise FigureError(f"{def_path} has no {net} pin")
        straps = [shape for shape in pin_boxes(pin, units) if shape[0] == "M7"]
        off = [(x, y) for _, x, y in points
               if not any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in straps)]
        centres = sorted({round((x0 + x1) / 2, 3) for _, x0, _, x1, _ in straps})
        strap_pitch = min(b - a for a, b in zip(centres, centres[1:]))
        report.figure(f"{net} M7 pin straps", f"{len(straps)}, pitch {strap_pitch:g} um, first at x = {centres[0]:g} um; "
                      f"feed points off a {net} strap: {len(off)}", f"{def_path} (PINS {net})")

        # The points that the IR check used
        squares = read_vsrc(os.path.join(ir_dir, f"{net}.vsrc"))
        used = sorted((round(x, 3), round(y, 3)) for x, y, _, _ in squares)
        given = sorted((round(x, 3), round(y, 3)) for _, x, y in points)
        if used != given:
            raise FigureError(f"{ir_dir}/{net}.vsrc does not hold the feed points of {power_path}; run make check-ir again")
        report.figure(f"{net} feed squares in the IR check", f"{len(squares)}, {squares[0][2]:g} um on a side",
                      os.path.join(ir_dir, f"{net}.vsrc"))

    runs, window = read_ir_log(os.path.join(ir_dir, "ir_check.log"))
    if window is None:
        raise FigureError(f"{ir_dir}/ir_check.log has no IR WINDOW line")
    report.figure("activity window", f"{window[0]:.3f} to {window[1]:.3f} ns of the workload", f"{ir_dir}/ir_check.log")
    rows = []
    for load in LOADS:
        for net in RAILS:
            run = runs.get((load, net))
            if not run or any(key not in run for key in ("Total power", "Supply voltage")):
                raise FigureError(f"{ir_dir}/ir_check.log has no report of the {load} {net} run")
            supply = max(run["Supply voltage"], runs[(load, "VDD")]["Supply voltage"])
            squares = read_vsrc(os.path.join(ir_dir, f"{net}.vsrc"))
            em_path = os.path.join(ir_dir, load, f"{net}.em.csv")
            currents = feed_currents(em_path, squares, "M7")
            total = run["Total power"] / supply
            measured = sum(currents)
            # The report gives the power to three digits.
            if abs(measured - total) > 0.01 * total:
                raise FigureError(f"{em_path}: the feed squares carry {measured * 1e3:.2f} mA, "
                                  f"the rail's power gives {total * 1e3:.2f} mA")
            largest = max(range(len(currents)), key=lambda index: currents[index])
            smallest = min(range(len(currents)), key=lambda index: currents[index])
            rows.append((load, net, f"{run['Total power'] * 1e3:.1f}", f"{total * 1e3:.1f}", f"{measured * 1e3:.1f}",
                         len(currents), f"{measured / len(currents) * 1e3:.2f}",
                         f"{currents[largest] * 1e3:.2f} at ({squares[largest][0]:g}, {squares[largest][1]:g})",
                         f"{currents[smallest] * 1e3:.2f} at ({squares[smallest][0]:g}, {squares[smallest][1]:g})"))
    report.lines.append("feed-point currents at the workload (power / supply, and the sum over the feed squares, mA):")
    report.table(("load", "rail", "power mW", "P/V mA", "sum mA", "points", "mean mA", "largest mA", "smallest mA"), rows,
                 f"{ir_dir}/ir_check.log, {ir_dir}/{{spec,views}}/{{VDD,VSS}}.em.csv, {ir_dir}/{{VDD,VSS}}.vsrc")
    return supply


# IR drop and power

def ir_figures(report, check_path, ir_dir):
    lines = read_lines(check_path)
    verdict = [line for line in lines if line in ("IR CHECK PASS", "IR CHECK FAIL")]
    if len(verdict) != 1:
        raise FigureError(f"{check_path} has no verdict line")
    report.heading("IR drop (own check)")
    found = 0
    for line in lines:
        match = re.match(r"^(PASS|FAIL|FIGURE) (VDD|VSS) drop at (.+?): ([\d.]+) mV, ([\d.]+)% of ([\d.]+) V, "
                         r"at \(([-\d.]+), ([-\d.]+)\) um, instance ([^\s;]+)(.*)$", line)
        if match:
            found += 1
            state, net, load, millivolts, percent, supply, x, y, name, rest = match.groups()
            inside = re.search(r"inside (\S+?)(;|$)", rest)
            place = f"({float(x):.1f}, {float(y):.1f}) um, {inside.group(1) if inside else name}"
            limit = re.search(r"limit ([\d.]+)%$", rest)
            if state != "FIGURE" and not limit:
                raise FigureError(f"{check_path}: no limit on the line: {line}")
            judged = f", limit {limit.group(1)}% ({float(limit.group(1)) * float(supply) * 10:.1f} mV)" if limit else ", not judged"
            report.figure(f"{net} drop at {load}", f"{millivolts} mV, {percent}% of {supply} V, worst at {place}{judged}",
                          check_path)
        elif line.startswith("load ") or line.startswith("power on the workload") or line.startswith("supply "):
            report.figure("IR check says", line, check_path)
    if found != 4:
        raise FigureError(f"{check_path}: {found} drop figures, not 4")
    report.figure("verdict", verdict[0], check_path)

    groups = {}
    power_path = os.path.join(ir_dir, "power.rpt")
    for line in read_lines(power_path):
        words = line.split()
        if words and words[0] in POWER_GROUPS:
            groups[words[0]] = [float(word) for word in words[1:5]]
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        raise FigureError(f"{power_path} has no {', '.join(missing)} row")
    report.heading("Power on the workload, typical corner")
    rows = []
    logic = [sum(groups[group][column] for group in ("Sequential", "Combinational", "Clock")) for column in range(4)]
    for name, values in [(group, groups[group]) for group in ("Sequential", "Combinational", "Clock")] + \
            [("logic", logic), ("SRAMs (estimate)", groups["Macro"]), ("total", groups["Total"])]:
        rows.append((name, *(f"{value * 1e3:.2f}" for value in values)))
    report.table(("group", "internal mW", "switching mW", "leakage mW", "total mW"), rows, power_path)


# Clocks and scan

def read_clocks(path):
    data = {"corner": None, "ports": {}, "pins": [], "capture": [], "launch": [], "chains": {}, "unused": [], "constant": []}
    for line in read_lines(path):
        words = line.split()
        if words[0] == "corner" and len(words) == 2:
            data["corner"] = words[1]
        elif words[0] == "port" and len(words) == 5:
            data["ports"][words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "pin" and len(words) == 6:
            data["pins"].append((words[1], words[2], words[3], float(words[4]), float(words[5])))
        elif words[0] == "ports" and len(words) == 5:
            data["port_counts"] = (int(words[2]), int(words[4]))
        elif words[0] in ("capture", "launch") and len(words) == 6:
            data[words[0]].append((words[1], words[2], words[3], float(words[4]), float(words[5])))
        elif words[0] == "capture" and words[2:4] == ["none", "loads"] and len(words) == 5:
            data["unused"].append((words[1], int(words[4])))
        elif words[0] == "launch" and words[2:4] == ["none", "driver"]:
            data["constant"].append((words[1], words[4] if len(words) > 4 else ""))
        elif words[0] == "chain" and len(words) == 10:
            data["chains"][int(words[1])] = {key: int(value) for key, value in zip(words[2::2], words[3::2])}
        else:
            raise FigureError(f"{path}: unparsed line: {line}")
    if data["corner"] is None or not data["ports"] or not data["pins"]:
        raise FigureError(f"{path} has no corner, clock port or register")
    return data


def port_list(ports):
    buses = {}
    for name in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, [])
    return ", ".join(f"{base}[{bit_ranges(bits)}]" if bits else base for base, bits in sorted(buses.items()))


def clock_figures(report, clock_paths):
    report.heading("Clocks (final layout and its extracted parasitics, no on-chip variation derates)")
    rows = []
    port_rows = []
    corners = []
    for path in clock_paths:
        data = read_clocks(path)
        corners.append(data)
        corner = data["corner"].upper()
        for clock, (port, offset, slew) in sorted(data["ports"].items()):
            report.figure(f"{corner} {clock} at its port", f"arrival {offset:.1f} ps, slew {slew:.1f} ps "
                          f"(the constraints' input driver)", path)
            for kind in ("flop", "sram"):
                pins = [pin for pin in data["pins"] if pin[0] == clock and pin[1] == kind]
                if not pins:
                    continue
                middle = [(early + late) / 2 for _, _, _, early, late in pins]
                spread = max(late - early for _, _, _, early, late in pins)
                rows.append((corner, clock, "registers" if kind == "flop" else "SRAM clock pins", len(pins),
                             f"{min(middle):.1f}", f"{mean(middle):.1f}", f"{max(middle):.1f}",
                             f"{max(middle) - min(middle):.1f}", f"{spread:.1f}"))

            # Port registers, and the clock gates that take an input on their enable
            registers = {name for owner, _, name, _, _ in data["pins"] if owner == clock}
            sinks = {}
            for side in ("capture", "launch"):
                for port, port_clock, pin, early, late in data[side]:
                    if port_clock == clock:
                        entry = sinks.setdefault((side, pin), [(early + late) / 2, set()])
                        entry[1].add(port)
            groups = (("input flops", ("capture",), True), ("input clock gates", ("capture",), False),
                      ("output flops", ("launch",), True), ("all port flops", ("capture", "launch"), True))
            for label, sides, flops in groups:
                chosen = {}
                for (side, pin), entry in sinks.items():
                    if side in sides and (pin in registers) == flops:
                        chosen.setdefault(pin, [entry[0], set()])[1].update(entry[1])
                if not chosen:
                    continue
                values = [entry[0] for entry in chosen.values()]
                ports = {port for entry in chosen.values() for port in entry[1]}
                port_rows.append((corner, clock, label, len(ports), len(chosen), f"{min(values):.1f}",
                                  f"{mean(values):.1f}", f"{max(values):.1f}", f"{max(values) - min(values):.1f}"))
            gated = sorted({pin for (_, pin) in sinks if pin not in registers})
            if gated:
                report.figure(f"{corner} {clock} clock gates that inputs reach", ", ".join(gated), path)
    report.lines.append("insertion delay, port to register clock pin, midway between early and late arrival (ps):")
    report.table(("corner", "clock", "sinks", "count", "min", "mean", "max", "skew", "early-late"), rows, ", ".join(clock_paths))
    report.lines.append("port registers, the flops that capture the inputs and launch the outputs, and the clock gates "
                        "whose enable an input reaches (ps):")
    report.table(("corner", "clock", "sinks", "ports", "pins", "min", "mean", "max", "skew"), port_rows,
                 ", ".join(clock_paths))

    first = corners[0]
    unused = [name for name, _ in first["unused"]]
    loads = sorted({count for _, count in first["unused"]})
    report.figure("inputs with no register behind them", f"{len(unused)}: {port_list(unused)} (loads on their nets: "
                  f"{','.join(map(str, loads))})", clock_paths[0])
    constant = [name for name, _ in first["constant"]]
    drivers = sorted({driver for _, driver in first["constant"]})
    report.figure("outputs with no register behind them", f"{len(constant)}: {port_list(constant)} (driven by "
                  f"{','.join(drivers)})", clock_paths[0])
    return corners


def scan_figures(report, chains_dir, corners, clock_paths):
    report.heading("Scan")
    rows = []
    headers = {}
    for name in sorted(os.listdir(chains_dir)):
        match = re.match(r"chain_(\d+)\.txt$", name)
        if not match:
            continue
        path = os.path.join(chains_dir, name)
        lines = read_lines(path)
        header = re.match(r"# chain (\d+) on (\S+), (\d+) flops from (\S+) to (\S+); (.*)$", lines[0]) if lines else None
        if not header:
            raise FigureError(f"{path}: no header line")
        flops = [line for line in lines[1:] if line.strip() and not line.startswith("#")]
        if int(header.group(3)) != len(flops):
            raise FigureError(f"{path}: header names {header.group(3)} flops, the file lists {len(flops)}")
        headers[int(match.group(1))] = header.group(6)
        walk = corners[0]["chains"].get(int(match.group(1)))
        if walk is None or walk["flops"] != len(flops):
            raise FigureError(f"{clock_paths[0]}: no walk of chain {match.group(1)} over {len(flops)} flops")
        for other in corners[1:]:
            if other["chains"].get(int(match.group(1))) != walk:
                raise FigureError(f"the corners disagree on the walk of chain {match.group(1)}")
        inversions = walk["qn"] + walk["buffers_inverting"] + walk["to_first"]
        rows.append((int(match.group(1)), header.group(2), len(flops), header.group(4), header.group(5),
                     walk["qn"], walk["buffers_inverting"] + walk["to_first"], inversions,
                     "inverted" if inversions % 2 else "true"))
    if not rows:
        raise FigureError(f"{chains_dir} holds no chain file")
    notes = sorted(set(headers.values()))
    report.figure("chains", f"{len(rows)}: " + ", ".join(f"{sum(1 for row in rows if row[1] == clock)} on {clock}"
                  for clock in sorted({row[1] for row in rows})), chains_dir)
    report.figure("chain files say", "; ".join(notes), f"{chains_dir}/chain_*.txt (first line)")
    report.figure("scan flops", sum(row[2] for row in rows), chains_dir)
    report.lines.append("chains, walked in the final netlist from scan_in through each flop to scan_out:")
    report.table(("chain", "clock", "flops", "in", "out", "QN stages", "inverters", "inversions", "scan_out is"), rows,
                 f"{chains_dir}/chain_*.txt, {clock_paths[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="layout settings (flow/settings.tcl)")
    parser.add_argument("--power", required=True, help="feed points (signoff/mdp.power.toml)")
    parser.add_argument("--chains", required=True, help="folder of the scan chain files")
    parser.add_argument("--ir", required=True, help="results folder of the own IR check")
    parser.add_argument("--check-ir", required=True, help="output of scripts/check_ir.py on that folder")
    parser.add_argument("--clocks", nargs="+", required=True, help="figures of flow/integration_figures.tcl, one per corner")
    parser.add_argument("--out", help="file to write the figures to as well")
    args = parser.parse_args()

    report = Report()
    try:
        units, die, rows, pins = read_def_head(args.def_path)
        box, notch = outline_figures(report, args.def_path, units, die, rows)
        pin_figures(report, args.def_path, units, pins, box, notch)
        supply_figures(report, args.settings, args.power, args.def_path, units, pins, args.ir)
        ir_figures(report, args.check_ir, args.ir)
        corners = clock_figures(report, args.clocks)
        scan_figures(report, args.chains, corners, args.clocks)
    except (FigureError, OSError, KeyError, ValueError) as error:
        print("\n".join(report.lines))
        print(f"FIGURES FAILED: {error}")
        return 1
    text = "\n".join(report.lines).lstrip("\n") + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
