#!/usr/bin/env python3
"""Share of the routing tracks on a layer that the power grid takes."""

import argparse
import bisect
import re
import sys


def read_layers(path):
    """Direction, wire width, spacing and wide-metal spacing table of each routing layer."""
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = []
        block = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n(.*?);", body, re.S)
        if block:
            for row in re.finditer(r"WIDTH\s+([\d.]+)\s+([\d.]+)", block.group(1)):
                table.append((float(row.group(1)), float(row.group(2))))
        if not (direction and width):
            raise ValueError(f"layer {match.group(1)} has no direction or width")
        layers[match.group(1)] = {
            "direction": direction.group(1),
            "width": float(width.group(1)),
            "spacing": float(spacing.group(1)) if spacing else 0.0,
            "table": table,
        }
    return layers


def spacing_for(layer, width):
    value = layer["spacing"]
    for least, spacing in layer["table"]:
        if width >= least - 1e-9:
            value = max(value, spacing)
    return value


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    tracks = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks[(layer, axis)] = (int(start) / scale, int(count), int(step) / scale)

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if not special:
        raise ValueError("no SPECIALNETS section")
    shapes = []
    for net in special.group(1).split(";"):
        if not re.search(r"\+\s+USE\s+(POWER|GROUND)", net):
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s*(?:\+\s*SHAPE\s+\w+\s*)?"
                                r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", net):
            layer, width, x0, y0, x1, y1 = wire.groups()
            x0, y0 = int(x0) / scale, int(y0) / scale
            x1 = x0 if x1 == "*" else int(x1) / scale
            y1 = y0 if y1 == "*" else int(y1) / scale
            half = int(width) / scale / 2
            if y0 == y1:
                shapes.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            elif x0 == x1:
                shapes.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        for rect in re.finditer(r"RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", net):
            layer, x0, y0, x1, y1 = rect.groups()
            coords = [int(v) / scale for v in (x0, y0, x1, y1)]
            shapes.append((layer, min(coords[0], coords[2]), min(coords[1], coords[3]),
                           max(coords[0], coords[2]), max(coords[1], coords[3])))
    return points, tracks, shapes


def crossings(points, position, horizontal):
    """Spans of the outline along a line at the given position."""
    edges = []
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if horizontal and ax == bx and min(ay, by) <= position < max(ay, by):
            edges.append(ax)
        elif not horizontal and ay == by and min(ax, bx) <= position < max(ax, bx):
            edges.append(ay)
    edges.sort()
    return list(zip(edges[0::2], edges[1::2]))


def union_length(intervals):
    total = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def track_lengths(layer_name, layer, points, tracks, shapes):
    """Position, length inside the outline and length the grid blocks, of every track."""
    horizontal = layer["direction"] == "HORIZONTAL"
    key = (layer_name, "Y" if horizontal else "X")
    if key not in tracks:
        raise ValueError(f"no tracks for {layer_name}")
    start, count, step = tracks[key]
    reach = layer["width"] / 2
    straps = [shape[1:] for shape in shapes if shape[0] == layer_name]
    lengths = []
    for index in range(count):
        position = start + index * step
        spans = crossings(points, position, horizontal)
        if not spans:
            continue
        blocked = []
        for x0, y0, x1, y1 in straps:
            width = (y1 - y0) if horizontal else (x1 - x0)
            gap = spacing_for(layer, width) + reach
            low, high = (y0, y1) if horizontal else (x0, x1)
            if low - gap < position < high + gap:
                along = (x0, x1) if horizontal else (y0, y1)
                blocked.append((along[0] - gap, along[1] + gap))
        total = 0.0
        taken = 0.0
        for span_low, span_high in spans:
            total += span_high - span_low
            clipped = [(max(low, span_low), min(high, span_high)) for low, high in blocked
                       if high > span_low and low < span_high]
            taken += union_length(clipped)
        lengths.append((position, total, taken))
    if not lengths or sum(total for _, total, _ in lengths) == 0:
        raise ValueError(f"no track of {layer_name} lies inside the outline")
    return lengths


def share(lengths):
    return 100.0 * sum(taken for *_, taken in lengths) / sum(total for _, total, _ in lengths)


def densest_window(lengths, extent, size):
    """Start, track count and share of the densest band of the given size across the tracks."""
    positions = [position for position, _, _ in lengths]
    low, high = extent
    if high - low <= size:
        return low, len(lengths), share(lengths)

    # The set of tracks in the band changes only where an edge of the band
    # meets a track, so the band is tried at every such start and halfway
    # between neighbouring ones.
    starts = {low, high - size}
    starts.update(position for position in positions if low <= position <= high - size)
    starts.update(position - size for position in positions if low <= position - size <= high - size)
    starts = sorted(starts)
    starts += [(first + second) / 2 for first, second in zip(starts, starts[1:])]

    totals = [0.0]
    taken = [0.0]
    for _, total, blocked in lengths:
        totals.append(totals[-1] + total)
        taken.append(taken[-1] + blocked)
    best = None
    for start in sorted(starts):
        first = bisect.bisect_left(positions, start - 1e-9)
        last = bisect.bisect_right(positions, start + size + 1e-9)
        length = totals[last] - totals[first]
        if length <= 0:
            continue
        value = 100.0 * (taken[last] - taken[first]) / length
        if best is None or value > best[2] + 1e-9:
            best = (start, last - first, value)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("--window", type=float, default=30.0, help="width of the band across the tracks, in um")
    args = parser.parse_args()

    misses = 0
    try:
        layers = read_layers(args.lef)
        points, tracks, shapes = read_def(args.def_file)
        print(f"check_grid_share: {args.def_file}")
        for name in args.layers:
            if name not in layers:
                raise ValueError(f"the LEF has no routing layer {name}")
            lengths = track_lengths(name, layers[name], points, tracks, shapes)
            value = share(lengths)
            ok = value <= args.limit
            misses += not ok
            print(f"{'PASS' if ok else 'FAIL'} supply grid takes {value:.1f}% of the {name} tracks (at most {args.limit:g}%)")

            axis = 1 if layers[name]["direction"] == "HORIZONTAL" else 0
            extent = (min(point[axis] for point in points), max(point[axis] for point in points))
            start, count, dense = densest_window(lengths, extent, args.window)
            narrow = f", wider than the block's {extent[1] - extent[0]:.2f} um" if extent[1] - extent[0] <= args.window else ""
            print(f"INFO densest {args.window:g} um window of {name}: {'xy'[axis]} {start:.2f} to {start + args.window:.2f} um"
                  f"{narrow}, {count} tracks, supply grid takes {dense:.1f}%")
    except (OSError, ValueError) as error:
        print(f"FAIL could not check: {error}")
        misses += 1
    print(f"check_grid_share: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
