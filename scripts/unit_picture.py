#!/usr/bin/env python3
"""Draws the placed cells of each unit in a colour of their own, with the
macros and the M6 and M7 supply straps, from a DEF and the cell LEFs."""

import argparse
import collections
import re
import struct
import sys
import zlib

# Top-level instances of rtl/mdp.sv
UNITS = [
    ("u_issue", (230, 159, 0)),
    ("u_predict", (86, 180, 233)),
    ("u_lfst", (0, 158, 115)),
    ("u_lq", (213, 94, 0)),
    ("u_violation", (204, 121, 167)),
    ("u_train", (240, 228, 66)),
    ("u_region", (0, 114, 178)),
    ("u_uncore", (120, 60, 160)),
    ("u_ssit", (153, 153, 51)),
    ("u_lq_ram", (136, 34, 85)),
    ("u_core_reset_sync", (68, 170, 153)),
    ("u_uncore_reset_sync", (51, 34, 136)),
]
UNIT_NAMES = [unit for unit, _ in UNITS]
CLOCK_TREE = ("clock tree", (0, 0, 0))
TOP_LEVEL = ("top level", (221, 204, 119))
MACRO = ("SRAM macros", (60, 60, 60))
OTHER = ("grey", (150, 150, 150))
MARK = (255, 0, 255)
BACKGROUND = (255, 255, 255)
STRAPS = {"M6": (200, 200, 255), "M7": (255, 200, 200)}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|PHY_|DECAP)")


def read_library(lef_paths):
    sizes = {}
    pins = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin[2], re.M)
                directions[pin[1]] = direction[1] if direction else None
            pins[name] = directions
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    outline = re.search(r"DIEAREA(.*?);", text, re.S)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;.*?^END COMPONENTS", text, re.S | re.M)
    if not (units and outline and components):
        raise ValueError("no UNITS, DIEAREA or COMPONENTS section")
    units = int(units[1])
    xs_ys = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline[1])]
    die = (max(x for x, _ in xs_ys) / units, max(y for _, y in xs_ys) / units)

    cells = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components[0]):
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if len(cells) != int(components[1]):
        raise ValueError(f"{components[1]} components declared, {len(cells)} of them placed")

    straps = []
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if special:
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M[67])\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", special[0]):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            box = (min(int(x0), int(x1)) - half, min(int(y0), int(y1)) - half,
                   max(int(x0), int(x1)) + half, max(int(y0), int(y1)) + half)
            straps.append((layer, tuple(value / units for value in box)))

    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS section")
    nets = [read_net(statement) for statement in section[2].split(";")[:-1]]
    if len(nets) != int(section[1]):
        raise ValueError(f"{section[1]} nets declared, {len(nets)} read")
    return die, cells, straps, nets


def read_net(statement):
    # Only the head before the routing holds the connections.
    head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement, maxsplit=1)[0]
    match = re.fullmatch(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*((?:\+.*)?)", head, re.S)
    if not match:
        raise ValueError(f"cannot read the net statement {head.strip()[:80]!r}")
    name, connections, _ = match.groups()
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return name, use[1] if use else "SIGNAL", pins


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head != name else None


def attribute(cells, nets, pins):
    """Group of every non-physical cell: its unit, the clock tree, the top level or None."""
    masters = {name: master for name, master, *_ in cells}
    groups = {}
    unknown = collections.Counter()
    for name, master in masters.items():
        unit = unit_of(name)
        if unit in UNIT_NAMES:
            groups[name] = unit
        elif unit:
            unknown[unit] += 1

    # Connections by pin direction
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    on_port = set()
    clock_drivers = set()
    for net, use, connections in nets:
        drivers, sinks = [], []
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in masters:
                raise ValueError(f"net {net} names {instance}, which is not placed")
            direction = pins.get(masters[instance], {}).get(pin, "missing")
            if direction == "OUTPUT":
                drivers.append(instance)
            elif direction == "INPUT":
                sinks.append(instance)
            elif direction == "missing":
                raise ValueError(f"net {net}: {masters[instance]} has no pin {pin} in the LEFs")
        if any(instance == "PIN" for instance, _ in connections):
            on_port.update(drivers + sinks)
        if use == "CLOCK":
            clock_drivers.update(drivers)
        for driver in drivers:
            fanout[driver].extend(sinks)
        for sink in sinks:
            fanin[sink].extend(drivers)

    for name in clock_drivers:
        if not unit_of(name):
            groups.setdefault(name, CLOCK_TREE[0])

    # A cell takes the unit that most of the pins it drives belong to, and
    # failing that the unit of its drivers. Each round sees only the units of
    # the rounds before it, so the result does not depend on the cell order.
    # Cells named under an unknown instance stay grey, so that a renamed unit
    # raises the grey share instead of taking its neighbours' colours.
    open_cells = {name for name in masters if name not in groups and not unit_of(name)
                  and not PHYSICAL.match(name) and not PHYSICAL.match(masters[name])}
    changed = True
    while changed:
        changed = False
        for links, back in ((fanout, fanin), (fanin, fanout)):
            frontier = set(open_cells)
            while frontier:
                found = {}
                for name in frontier:
                    votes = collections.Counter(groups.get(other) for other in links[name])
                    ranked = [(votes[unit], -index, unit) for index, unit in enumerate(UNIT_NAMES) if votes[unit]]
                    if ranked:
                        found[name] = max(ranked)[2]
                groups.update(found)
                open_cells -= found.keys()
                changed |= bool(found)
                frontier = {other for name in found for other in back[name] if other in open_cells}

    # What is left and reaches a port only through other such cells
    frontier = open_cells & on_port
    while frontier:
        groups.update((name, TOP_LEVEL[0]) for name in frontier)
        open_cells -= frontier
        frontier = {other for name in frontier for other in fanout[name] + fanin[name] if other in open_cells}
    return groups, unknown


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--max-grey", type=float, default=5.0,
                        help="largest share of the placed standard-cell area left unattributed, in percent")
    parser.add_argument("--mark", help="name prefix of cells to mark with a ring, such as the cells of an ECO")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes, pins = read_library(args.lef)
    try:
        (die_w, die_h), cells, straps, nets = read_def(args.def_path)
    except ValueError as error:
        raise SystemExit(f"FAIL could not read {args.def_path}: {error}")
    missing = sorted({master for _, master, *_ in cells if master not in sizes})
    if missing:
        raise SystemExit(f"no LEF size for {len(missing)} masters, first {missing[0]}")
    try:
        groups, unknown = attribute(cells, nets, pins)
    except ValueError as error:
        raise SystemExit(f"FAIL could not trace the nets: {error}")

    width, height = int(die_w * args.scale) + 1, int(die_h * args.scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value * args.scale) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[row + x] = colour

    legend = [*UNITS, CLOCK_TREE, TOP_LEVEL, MACRO, OTHER]
    colours = dict(legend)
    counts = collections.Counter()
    areas = collections.Counter()
    for name, master, x, y, orient in cells:
        if PHYSICAL.match(name) or PHYSICAL.match(master):
            continue
        cell_w, cell_h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_w, cell_h = cell_h, cell_w
        group = MACRO[0] if master.startswith("fake") else groups.get(name, OTHER[0])
        counts[group] += 1
        areas[group] += cell_w * cell_h
        fill((x, y, x + cell_w, y + cell_h), colours[group])

    for layer, box in straps:
        x0, y0, x1, y1 = box
        # Straps are drawn as thin lines over the cells.
        if x1 - x0 > y1 - y0:
            fill((x0, (y0 + y1) / 2, x1, (y0 + y1) / 2), STRAPS[layer])
        else:
            fill(((x0 + x1) / 2, y0, (x0 + x1) / 2, y1), STRAPS[layer])
    # Marked cells are too small to see at this scale, so each gets a ring
    # 3 um across, drawn last.
    marked = 0
    if args.mark:
        for name, master, x, y, orient in cells:
            if not name.startswith(args.mark) or PHYSICAL.match(master):
                continue
            marked += 1
            cell_w, cell_h = sizes[master]
            centre_x, centre_y = x + cell_w / 2, y + cell_h / 2
            x0, y0, x1, y1 = centre_x - 1.5, centre_y - 1.5, centre_x + 1.5, centre_y + 1.5
            for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
                fill(edge, MARK)
        if marked == 0:
            raise SystemExit(f"FAIL no placed cell is named {args.mark}*")
        print(f"marked {marked} cells named {args.mark}* with rings of RGB {','.join(map(str, MARK))}")

    write_png(args.output, width, height, pixels)
    print(f"{args.output}: {width} x {height} pixels, {len(cells)} placed instances, {len(straps)} M6 and M7 straps")

    # Legend
    placed = sum(areas.values())
    logic = placed - areas[MACRO[0]]
    print(f"{'colour':<20} {'RGB':<13} {'cells':>7} {'area um2':>9} {'placed':>7} {'logic':>7}")
    for group, colour in legend:
        logic_share = "" if group == MACRO[0] else f"{100 * areas[group] / logic:.1f}%"
        print(f"{group:<20} {','.join(map(str, colour)):<13} {counts[group]:>7} {areas[group]:>9.1f} "
              f"{100 * areas[group] / placed:>6.1f}% {logic_share:>7}")
    grey = 100 * areas[OTHER[0]] / logic if logic else 100.0
    print(f"grey: {100 * areas[OTHER[0]] / placed:.2f}% of the placed cell area, "
          f"{grey:.2f}% of the standard-cell area (at most {args.max_grey:g}%)")

    misses = []
    if grey > args.max_grey:
        misses.append(f"{grey:.2f}% of the standard-cell area is grey, above {args.max_grey:g}%")
    misses.extend(f"{count} cells stand under {unit}, which is no unit of the picture"
                  for unit, count in sorted(unknown.items()))
    named = {unit_of(name) for name, *_ in cells}
    misses.extend(f"no cell is named under {unit}" for unit in UNIT_NAMES if unit not in named)
    for miss in misses:
        print(f"FAIL {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
