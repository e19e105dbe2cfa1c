#!/usr/bin/env python3
"""Finish the LEF abstract of mdp: supply pins under the feed points, notch blocked on the cut layers."""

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


def cut_outs(polygon):
    """Rectangles of the bounding box that lie outside a rectilinear outline."""
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not inside(polygon, (x0 + x1) / 2, (y0 + y1) / 2):
                boxes.append((x0, y0, x1, y1))
    return boxes


def cut_layers(tech_lef):
    """CUT layers of the technology LEF up to the one below TOP_LAYER."""
    text = Path(tech_lef).read_text()
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M)
    names = [name for name, kind in layers if kind in ("ROUTING", "CUT")]
    if TOP_LAYER not in names:
        sys.exit(f"views_lef: {tech_lef} has no layer {TOP_LAYER}")
    below = names[:names.index(TOP_LAYER)]
    return [name for name, kind in layers if kind == "CUT" and name in below]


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF abstract written by the layout tool")
    parser.add_argument("--supply-wires", required=True, help="supply wires, one 'NET LAYER x0 y0 x1 y1' a line")
    parser.add_argument("--power", required=True, help="sign-off power file with [power.sources]")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the outline")
    parser.add_argument("--tech-lef", required=True)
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

    # Notch on the cut layers
    # The writer blocks the metal layers over the whole bounding box. The cut
    # layers get the parts of the box outside the outline too, so that the
    # notch is blocked on every layer.
    notch = cut_outs(die_outline(args.def_path))
    if not notch:
        sys.exit("views_lef: the outline has no notch")
    blocks = []
    for layer in cut_layers(args.tech_lef):
        blocks.append(f"    LAYER {layer} ;")
        blocks.extend(rect(box, indent=5) for box in notch)
    text, count = re.subn(r"(  OBS\n.*?)(  END\nEND mdp)", lambda match: match[1] + "\n".join(blocks) + "\n" + match[2], text, flags=re.S)
    if count != 1:
        sys.exit("views_lef: the abstract has no OBS section")

    notch_text = ", ".join(f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})" for x0, y0, x1, y1 in notch)
    header = [
        "# Abstract of mdp from the final layout, written by make views (flow/views_layout.tcl,",
        "# scripts/views_lef.py); do not edit.",
        "# The outline is the bounding box. The notch, " + notch_text + " um, is blocked on every layer.",
        f"# VDD and VSS are the {TOP_LAYER} straps under the chip's feed points of signoff/mdp.power.toml.",
    ]
    # The writer's own stamp line names the tool, which the header replaces.
    lines = [line for line in text.splitlines() if not line.startswith("# generated-by")]
    lines = header + lines
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{net} {len(boxes)}" for net, boxes in pins.items())
    print(f"views_lef: {args.out}, supply straps {counts}, notch blocked on {len(blocks) // (len(notch) + 1)} cut layers")


if __name__ == "__main__":
    main()
