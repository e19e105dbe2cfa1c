#!/usr/bin/env python3
"""Write faulty copies of mdp's views, on which scripts/check_views.py must fail."""

import argparse
import re
import sys
from pathlib import Path

SETUP_SHIFT_PS = 50.0
BUDGET_SHIFT_PS = 20.0


def bad_lef(source, out):
    """An M8 pin shape on scan_en and an M8 obstruction."""
    text = Path(source).read_text()
    text, pins = re.subn(r"(  PIN scan_en\n(?:.*\n)*?    PORT\n)",
                         lambda match: match[1] + "      LAYER M8 ;\n        RECT  0 120 0.1 120.1 ;\n", text, count=1)
    text, obstructions = re.subn(r"(  OBS\n)", r"\1    LAYER M8 ;\n     RECT  0 0 252.72 127.44 ;\n", text, count=1)
    if pins != 1 or obstructions != 1:
        sys.exit(f"views_bad_cases: {source} has no PIN scan_en or no OBS")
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


def bad_gds(lyt, kit_lyt, out):
    """A small mdp with shapes on M1, V7 and M8, by the kit's layer numbers."""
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
    layout.write(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef")
    parser.add_argument("--lib")
    parser.add_argument("--port", help="input port whose setup is shifted")
    parser.add_argument("--output-port", help="output port whose arcs are taken out")
    parser.add_argument("--sdc")
    parser.add_argument("--gds-like", help="seven-layer KLayout technology, for a GDS with an M8 shape")
    parser.add_argument("--kit-lyt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.lef:
        bad_lef(args.lef, out / "mdp_m8.lef")
    if args.lib:
        bad_liberty(args.lib, args.port, out / "mdp_ss_setup.lib")
        arcless_liberty(args.lib, args.output_port, out / "mdp_ss_arcless.lib")
    if args.sdc:
        bad_sdc(args.sdc, out / "mdp_func_budget.sdc")
    if args.gds_like:
        bad_gds(args.gds_like, args.kit_lyt, out / "mdp_m8.gds")
    print(f"views_bad_cases: written to {out}")


if __name__ == "__main__":
    main()
