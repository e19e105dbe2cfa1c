#!/usr/bin/env python3
"""Write faulty copies of mdp's views, on which scripts/check_views.py must fail."""

import argparse
import re
import sys
from pathlib import Path

SETUP_SHIFT_PS = 50.0
BUDGET_SHIFT_PS = 20.0
# One row high and a little wider than the AND2 in the corner (um)
CORNER_WIDTH = 0.36
CORNER_HEIGHT = 0.27


def bad_lef(source, out):
    """An M8 pin shape on scan_en and an M8 obstruction."""
    text = Path(source).read_text()
    text, pins = re.subn(r"(  PIN scan_en\n(?:.*\n)*?    PORT\n)",
                         lambda match: match[1] + "      LAYER M8 ;\n        RECT  0 120 0.1 120.1 ;\n", text, count=1)
    text, obstructions = re.subn(r"(  OBS\n)", r"\1    LAYER M8 ;\n     RECT  0 0 252.72 127.44 ;\n", text, count=1)
    if pins != 1 or obstructions != 1:
        sys.exit(f"views_bad_cases: {source} has no PIN scan_en or no OBS")
    Path(out).write_text(text)


def notch_obstructed_lef(source, notch_path, out):
    """The notch obstructed on M1 to M7, which shuts the chip out of it."""
    text = Path(source).read_text()
    notch = " ".join(Path(notch_path).read_text().split())
    for number in range(1, 8):
        text, count = re.subn(rf"(  OBS\n(?:.*\n)*?    LAYER M{number} ;\n)", lambda match: match[1] + f"     RECT  {notch} ;\n",
                              text, count=1)
        if count != 1:
            sys.exit(f"views_bad_cases: {source} has no M{number} obstruction")
    Path(out).write_text(text)


def corner_obstructed_lef(source, notch_path, out):
    """An M2 obstruction over the first cell in the notch's inner corner, where the small top's wires start."""
    x0, y0, _, _ = (float(value) for value in Path(notch_path).read_text().split())
    box = f"{x0:g} {y0:g} {x0 + CORNER_WIDTH:g} {y0 + CORNER_HEIGHT:g}"
    text, count = re.subn(r"(  OBS\n(?:.*\n)*?    LAYER M2 ;\n)", lambda match: match[1] + f"     RECT  {box} ;\n",
                          Path(source).read_text(), count=1)
    if count != 1:
        sys.exit(f"views_bad_cases: {source} has no M2 obstruction")
    Path(out).write_text(text)


def outline_free_lef(source, out):
    """The abstract without its OVERLAP outline."""
    text, count = re.subn(r"    LAYER OVERLAP ;\n(?:     RECT .*\n)+", "", Path(source).read_text())
    if count != 1:
        sys.exit(f"views_bad_cases: {source} has no OVERLAP outline")
    Path(out).write_text(text)


def bad_liberty(source, port, out):
    """The setup of one input port made SETUP_SHIFT_PS later."""
    text = Path(source).read_text()
    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"views_bad_cases: {source} has no pin {port}")
    end = text.find("    pin(", start + 1)
    block = text[start:end]
    timing = re.search(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : setup_rising;.*?\n      \}\n", block, re.S)
    if not timing:
        sys.exit(f"views_bad_cases: {port} has no setup_rising arc")

    def shift(match):
        values = [f"{float(value) + SETUP_SHIFT_PS:g}" for value in match[1].split(",")]
        return '"' + ",".join(values) + '"'

    arc = re.sub(r'"([-\d.,]+)"', shift, timing[0])
    Path(out).write_text(text[:start] + block.replace(timing[0], arc) + text[end:])


def arcless_liberty(source, port, out):
    """One output port left without its clock-to-output arcs."""
    text = Path(source).read_text()
    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"views_bad_cases: {source} has no pin {port}")
    end = text.find("    pin(", start + 1)
    block = text[start:end]
    stripped, count = re.subn(r"      timing\(\) \{.*?\n      \}\n", "", block, flags=re.S)
    if not count:
        sys.exit(f"views_bad_cases: {port} has no arc")
    Path(out).write_text(text[:start] + stripped + text[end:])


def bad_sdc(source, out):
    """Every input budget BUDGET_SHIFT_PS longer, as a misread budget would be."""
    text = Path(source).read_text()
    text, count = re.subn(r"^(set_input_delay .*-max )([\d.]+)", lambda match: f"{match[1]}{float(match[2]) + BUDGET_SHIFT_PS:g}",
                          text, flags=re.M)
    if not count:
        sys.exit(f"views_bad_cases: {source} has no input budget")
    Path(out).write_text(text)


def bad_gds(lyt, kit_lyt, notch_path, out):
    """A small mdp with shapes on M1, V7 and M8, by the kit's layer numbers, and one on M3 in the notch."""
    import klayout.db as db

    def layers(path):
        text = Path(path).read_text()
        return {name: (int(layer), int(datatype)) for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}

    kit = layers(kit_lyt)
    stack = layers(lyt)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mdp")
    for position, name in enumerate(["M1", "V7", "M8"]):
        source = stack if name in stack else kit
        if name not in source:
            sys.exit(f"views_bad_cases: no layer {name} in {lyt} or {kit_lyt}")
        layer = layout.layer(*source[name])
        top.shapes(layer).insert(db.Box(position * 1000, 0, position * 1000 + 500, 500))
    if notch_path:
        x0, y0, x1, y1 = (float(value) for value in Path(notch_path).read_text().split())
        x, y = round((x0 + x1) / 2 / layout.dbu), round((y0 + y1) / 2 / layout.dbu)
        top.shapes(layout.layer(*stack["M3"])).insert(db.Box(x, y, x + 500, y + 500))
    layout.write(out)


def notch_def(def_path, notch_path, out):
    """A DEF with the final layout's units and outline, one pin, and one cell in the notch."""
    header = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith(("UNITS", "DIEAREA")):
                header.append(line.rstrip("\n"))
            if len(header) == 2:
                break
    found = re.match(r"UNITS DISTANCE MICRONS (\d+)", header[0]) if header else None
    if len(header) != 2 or not found:
        sys.exit(f"views_bad_cases: {def_path} has no UNITS and DIEAREA at its head")
    units = int(found[1])
    x0, y0, x1, y1 = (float(value) for value in Path(notch_path).read_text().split())
    x, y = round((x0 + x1) / 2 * units), round((y0 + y1) / 2 * units)
    lines = ["VERSION 5.8 ;", "DESIGN mdp ;"] + header + [
        "COMPONENTS 1 ;",
        f"    - notch_cell BUFx2_ASAP7_75t_L + PLACED ( {x} {y} ) N ;",
        "END COMPONENTS",
        "PINS 1 ;",
        "    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL",
        "      + PORT",
        "        + LAYER M5 ( -12 0 ) ( 12 84 )",
        "        + PLACED ( 136716 0 ) N ;",
        "END PINS",
        "END DESIGN",
    ]
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef")
    parser.add_argument("--notch", help="the notch, 'x0 y0 x1 y1' in um, for an abstract obstructed there")
    parser.add_argument("--lib")
    parser.add_argument("--port", help="input port whose setup is shifted")
    parser.add_argument("--output-port", help="output port whose arcs are taken out")
    parser.add_argument("--sdc")
    parser.add_argument("--gds-like", help="seven-layer KLayout technology, for a GDS with an M8 shape")
    parser.add_argument("--kit-lyt")
    parser.add_argument("--def", dest="def_path", help="final DEF, whose outline a DEF with a cell in the notch takes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.lef:
        bad_lef(args.lef, out / "mdp_m8.lef")
        outline_free_lef(args.lef, out / "mdp_no_overlap.lef")
    if args.lef and args.notch:
        notch_obstructed_lef(args.lef, args.notch, out / "mdp_notch_obs.lef")
        corner_obstructed_lef(args.lef, args.notch, out / "mdp_corner_obs.lef")
    if args.lib:
        bad_liberty(args.lib, args.port, out / "mdp_ss_setup.lib")
        arcless_liberty(args.lib, args.output_port, out / "mdp_ss_arcless.lib")
    if args.sdc:
        bad_sdc(args.sdc, out / "mdp_func_budget.sdc")
    if args.gds_like:
        bad_gds(args.gds_like, args.kit_lyt, args.notch, out / "mdp_m8.gds")
    if args.def_path and args.notch:
        notch_def(args.def_path, args.notch, out / "mdp_notch.def")
    print(f"views_bad_cases: written to {out}")


if __name__ == "__main__":
    main()
