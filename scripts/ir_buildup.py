#!/usr/bin/env python3
"""Shows where the static IR drop of each rail builds up."""

import argparse
import math
import os
import re
import sys

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
EM_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


def read_csv(path, header):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != header:
        sys.exit(f"{path}: header is not {header}")
    return [line.split(",") for line in lines[1:]]


def read_supply(path):
    for line in open(path):
        match = re.match(r"supply\s+(\S+)$", line.strip())
        if match:
            return float(match.group(1))
    sys.exit(f"{path} gives no supply")


def read_log(path):
    """Worst drop of each run in the tool's log, keyed by (kind, load or layer, net)."""
    drops = {}
    current = None
    for line in open(path):
        match = re.match(r"IR (RUN|LAYER) (\S+) (\S+)$", line.strip())
        if match:
            current = match.groups()
            continue
        match = re.match(r"Worstcase IR drop\s*:\s*(\S+) V$", line.strip())
        if match and current:
            drops[current] = float(match.group(1))
            current = None
    return drops


def read_macros(path):
    outlines = []
    for line in open(path):
        name, master, *box = line.split()
        outlines.append((name.replace("\\", ""), master, *map(float, box)))
    return outlines


def overlaps(box, outline):
    x0, y0, x1, y1 = box
    return outline[2] < x1 and outline[4] > x0 and outline[3] < y1 and outline[5] > y0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="output folder of flow/ir_check.tcl")
    parser.add_argument("--sources", required=True, help="feed points and supply from scripts/ir_sources.py")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--radius", type=float, default=10.0, help="reach around the worst point, in um")
    parser.add_argument("--tiles", type=int, default=6, help="worst tiles to list")
    args = parser.parse_args()

    supply = read_supply(args.sources)
    drops = read_log(os.path.join(args.results, "ir_check.log"))
    outlines = read_macros(os.path.join(args.results, "macros.txt"))
    rails = {}
    for line in open(args.sources):
        words = line.split()
        if len(words) == 4:
            rails.setdefault(words[0], []).append((float(words[2]), float(words[3])))

    for load in ("spec", "views"):
        for net in ("VDD", "VSS"):
            rows = read_csv(os.path.join(args.results, load, f"{net}.voltage.csv"), VOLTAGE_HEADER)
            power_rail = net == "VDD"
            pins = [(words[0].replace("\\", ""), float(words[3]), float(words[4]),
                     supply - float(words[5]) if power_rail else float(words[5])) for words in rows]
            worst = max(pins, key=lambda pin: pin[3])
            print(f"== {net}, {load} load: worst {worst[3] * 1e3:.2f} mV ({100 * worst[3] / supply:.2f}%) "
                  f"at ({worst[1]:.2f}, {worst[2]:.2f}) um, {worst[0]}")

            # Worst tiles
            tiles = {}
            for _, x, y, drop in pins:
                key = (int(x // args.tile), int(y // args.tile))
                tiles[key] = max(tiles.get(key, 0.0), drop)
            print(f"  worst {args.tile:g} um tiles (drop, tile, macros in it):")
            for (i, j), drop in sorted(tiles.items(), key=lambda item: -item[1])[:args.tiles]:
                box = (i * args.tile, j * args.tile, (i + 1) * args.tile, (j + 1) * args.tile)
                inside = [outline[0] for outline in outlines if overlaps(box, outline)]
                print(f"    {drop * 1e3:6.2f} mV  x {box[0]:g}-{box[2]:g}, y {box[1]:g}-{box[3]:g}  "
                      f"{', '.join(inside) if inside else 'logic only'}")
            nearest = min(rails.get(net, [(math.nan, math.nan)]),
                          key=lambda point: math.hypot(point[0] - worst[1], point[1] - worst[2]))
            print(f"  nearest {net} feed point ({nearest[0]:g}, {nearest[1]:g}), "
                  f"{math.hypot(nearest[0] - worst[1], nearest[1] - worst[2]):.1f} um away")

            # Each layer's share, from the runs with that layer made nearly ideal
            base = drops.get(("RUN", load, net))
            shares = [(name, drop) for (kind, name, rail), drop in drops.items() if kind == "LAYER" and rail == net]
            if load == "spec" and base and shares:
                print("  worst drop with one layer made 1000 times less resistive:")
                for name, drop in sorted(shares, key=lambda item: item[1]):
                    print(f"    {name:3s} {drop * 1e3:6.2f} mV  ({(base - drop) * 1e3:+6.2f} mV of {base * 1e3:.2f})")

            # Currents near the worst point, by layer
            pieces = read_csv(os.path.join(args.results, load, f"{net}.em.csv"), EM_HEADER)
            near = {}
            for words in pieces:
                x0, y0, x1, y1 = float(words[1]), float(words[2]), float(words[4]), float(words[5])
                mx, my = (x0 + x1) / 2, (y0 + y1) / 2
                if math.hypot(mx - worst[1], my - worst[2]) > args.radius:
                    continue
                kind = words[0] if words[0] == words[3] else f"{words[0]}-{words[3]}"
                current = float(words[6])
                entry = near.setdefault(kind, [0, 0.0, 0.0, None])
                entry[0] += 1
                entry[1] += current
                if current > entry[2]:
                    entry[2] = current
                    entry[3] = (x0, y0, x1, y1)
            print(f"  wire pieces and vias within {args.radius:g} um of the worst point (count, largest current and where):")
            for kind, (count, _, largest, ends) in sorted(near.items(), key=lambda item: -item[1][2]):
                print(f"    {kind:6s} {count:6d}  {largest * 1e3:7.3f} mA  ({ends[0]:.2f}, {ends[1]:.2f}) to ({ends[2]:.2f}, {ends[3]:.2f})")
            print()


if __name__ == "__main__":
    main()
