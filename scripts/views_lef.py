#!/usr/bin/env python3
"""Finish the LEF abstract of mdp: supply pins under the feed points, obstructions cut back to the L."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

TOP_LAYER = "M7"


def die_outline(def_path):
    """DIEAREA of a DEF as a list of (x, y) points in um."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found[1])
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            sys.exit(f"views_lef: {def_path} has no DIEAREA")
    if units is None:
        sys.exit(f"views_lef: {def_path} has no UNITS")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return [(x / units, y / units) for x, y in points]


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def outline_rectangles(polygon):
    """A rectilinear outline as rectangles, one for each run of inside cells in a horizontal band."""
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    boxes = []
    for y0, y1 in zip(ys, ys[1:]):
        start = None
        for x0, x1 in zip(xs, xs[1:]):
            if inside(polygon, (x0 + x1) / 2, (y0 + y1) / 2):
                start = x0 if start is None else start
                end = x1
            elif start is not None:
                boxes.append((start, y0, end, y1))
                start = None
        if start is not None:
            boxes.append((start, y0, end, y1))
    return boxes


def clip(box, outline):
    """Parts of a box that lie inside the outline's rectangles."""
    parts = []
    for left, bottom, right, top in outline:
        part = (max(box[0], left), max(box[1], bottom), min(box[2], right), min(box[3], top))
        if part[0] < part[2] and part[1] < part[3]:
            parts.append(part)
    return parts


def supply_pins(wires_path, power_toml):
    """Supply wires on TOP_LAYER that lie under the feed points, by net."""
    straps = {}
    for line in Path(wires_path).read_text().splitlines():
        net, layer, *box = line.split()
        if layer == TOP_LAYER:
            straps.setdefault(net, []).append(tuple(float(value) for value in box))
    sources = tomllib.loads(Path(power_toml).read_text())["power"]["sources"]
    pins = {}
    missing = []
    for net, points in sources.items():
        chosen = []
        for layer, x, y in points:
            if layer != TOP_LAYER:
                sys.exit(f"views_lef: a feed point of {net} is on {layer}, not {TOP_LAYER}")
            under = [box for box in straps.get(net, []) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not under:
                missing.append(f"{net} ({x:g}, {y:g})")
            for box in under:
                if box not in chosen:
                    chosen.append(box)
        pins[net] = sorted(chosen)
    if missing:
        sys.exit(f"views_lef: no {TOP_LAYER} strap of the net under {len(missing)} feed points, such as {', '.join(missing[:4])}")
    return pins


def rect(box, indent=8):
    return " " * indent + "RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box) + " ;"


def obstructions(text, outline):
    """The OBS section with every shape clipped to the outline, and an OVERLAP layer that draws it."""
    found = re.search(r"  OBS\n(.*?)  END\nEND mdp", text, re.S)
    if not found:
        sys.exit("views_lef: the abstract has no OBS section")
    blocks = []
    layers = 0
    for line in found[1].splitlines():
        layer = re.fullmatch(r"\s*LAYER\s+(\S+)\s*;", line)
        box = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if layer:
            blocks.append(f"    LAYER {layer[1]} ;")
            layers += 1
        elif box:
            blocks.extend(rect(part, indent=5) for part in clip(tuple(float(value) for value in box.groups()), outline))
        else:
            sys.exit(f"views_lef: unexpected obstruction line {line.strip()!r}")

    # OVERLAP goes last. A reader whose technology has no such layer drops
    # the rest of the OBS section from there on, and the metal must survive.
    blocks.append("    LAYER OVERLAP ;")
    blocks.extend(rect(box, indent=5) for box in outline)
    body = "\n".join(blocks) + "\n"
    return text[:found.start(1)] + body + text[found.end(1):], layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF abstract written by the layout tool")
    parser.add_argument("--supply-wires", required=True, help="supply wires, one 'NET LAYER x0 y0 x1 y1' a line")
    parser.add_argument("--power", required=True, help="sign-off power file with [power.sources]")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.abstract).read_text()
    pins = supply_pins(args.supply_wires, args.power)

    # Supply pins
    for net, boxes in pins.items():
        pattern = re.compile(rf"(  PIN {net}\n.*?    PORT\n)(.*?)(    END\n  END {net}\n)", re.S)
        body = f"      LAYER {TOP_LAYER} ;\n" + "\n".join(rect(box) for box in boxes) + "\n"
        text, count = pattern.subn(lambda match: match[1] + body + match[3], text)
        if count != 1:
            sys.exit(f"views_lef: the abstract has no single PIN {net} to replace")

    # Obstructions inside the L
    # The writer blocks every layer it finds over the whole bounding box. The
    # shapes are cut back to the outline, and OVERLAP tells a placer that the
    # rest of the box is free.
    polygon = die_outline(args.def_path)
    outline = outline_rectangles(polygon)
    text, layers = obstructions(text, outline)

    corners = ", ".join(f"({x:g}, {y:g})" for x, y in polygon)
    header = [
        "# Abstract of mdp from the final layout, written by make views (flow/views_layout.tcl,",
        "# scripts/views_lef.py); do not edit.",
        "# SIZE is the bounding box. The block is the die outline, drawn on OVERLAP,",
        f"# {corners} um,",
        "# and every pin and obstruction lies inside it. A reader needs the line",
        "# LAYER OVERLAP TYPE OVERLAP ; END OVERLAP in its technology LEF.",
        f"# VDD and VSS are the {TOP_LAYER} straps under the chip's feed points of signoff/mdp.power.toml.",
    ]
    # The writer's own stamp line names the tool, which the header replaces.
    lines = [line for line in text.splitlines() if not line.startswith("# generated-by")]
    lines = header + lines
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{net} {len(boxes)}" for net, boxes in pins.items())
    print(f"views_lef: {args.out}, supply straps {counts}, {layers} layers obstructed over an outline of {len(outline)} rectangles")


if __name__ == "__main__":
    main()
