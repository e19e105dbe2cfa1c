#!/usr/bin/env python3
"""Draws the placed cells of each unit in a colour of their own, with the
macros and the M6 and M7 supply straps, from a DEF and the cell LEFs."""

import argparse
import re
import struct
import zlib

UNITS = [
    ("u_issue", (230, 159, 0)),
    ("u_predict", (86, 180, 233)),
    ("u_lfst", (0, 158, 115)),
    ("u_lq", (213, 94, 0)),
    ("u_violation", (204, 121, 167)),
    ("u_train", (240, 228, 66)),
    ("u_region", (0, 114, 178)),
    ("u_uncore", (120, 60, 160)),
]
OTHER = (150, 150, 150)
BACKGROUND = (255, 255, 255)
MACRO = (60, 60, 60)
STRAPS = {"M6": (200, 200, 255), "M7": (255, 200, 200)}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|PHY_|DECAP)")


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    xs_ys = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S)[1])]
    die = (max(x for x, _ in xs_ys) / units, max(y for _, y in xs_ys) / units)
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M)[0]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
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
    return die, cells, straps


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
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    (die_w, die_h), cells, straps = read_def(args.def_path)
    width, height = int(die_w * args.scale) + 1, int(die_h * args.scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value * args.scale) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[row + x] = colour

    missing = set()
    for name, master, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        cell_w, cell_h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_w, cell_h = cell_h, cell_w
        if PHYSICAL.match(name) or PHYSICAL.match(master):
            continue
        colour = MACRO if master.startswith("fake") else next(
            (colour for unit, colour in UNITS if name.startswith(unit + ".") or name.startswith(unit + "_")), OTHER)
        fill((x, y, x + cell_w, y + cell_h), colour)
    if missing:
        raise SystemExit(f"no LEF size for {len(missing)} masters, first {sorted(missing)[0]}")
    for layer, box in straps:
        x0, y0, x1, y1 = box
        # Straps are drawn as thin lines over the cells.
        if x1 - x0 > y1 - y0:
            fill((x0, (y0 + y1) / 2, x1, (y0 + y1) / 2), STRAPS[layer])
        else:
            fill(((x0 + x1) / 2, y0, (x0 + x1) / 2, y1), STRAPS[layer])
    write_png(args.output, width, height, pixels)
    print(f"{args.output}: {width} x {height} pixels, {len(cells)} placed instances, {len(straps)} M6 and M7 straps")


if __name__ == "__main__":
    main()
