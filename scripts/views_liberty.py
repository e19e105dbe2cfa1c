#!/usr/bin/env python3
"""Finish a timing model of mdp: header comment on its sources and leakage of the block."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = {
    "ss": "slow corner (SS, 0.63 V, 100 C)",
    "ff": "fast corner (FF, 0.77 V, 0 C)",
    "tt": "typical corner (TT, 0.70 V, 25 C)",
}
SRAMS = "fakeregfile_128x64 and fakeram_256x64"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty written by write_timing_model")
    parser.add_argument("--power", required=True, help="figures of the same session, with leakage_w")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.model).read_text()
    figures = dict(line.split() for line in Path(args.power).read_text().splitlines() if line.strip())
    leakage_pw = float(figures["leakage_w"]) * 1e12

    unit = re.search(r'leakage_power_unit\s*:\s*"?1pW"?\s*;', text)
    if not unit:
        sys.exit(f"views_liberty: {args.model} does not give leakage in pW")
    nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)\s*;", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)\s*;", text)
    corner = CORNERS[args.corner]
    if not nominal or not temperature or f"{float(nominal[1]):.2f} V" not in corner or f"{float(temperature[1]):g} C" not in corner:
        sys.exit(f"views_liberty: {args.model} is not at the {corner}")

    note = (f"mdp at the {corner}, from the final layout and its extracted parasitics in mission mode. "
            f"The SRAM views ({SRAMS}) are typical only and serve every corner, "
            "so the arcs through the SRAMs and their share of the leakage are estimates.")
    text, count = re.subn(r'comment\s*:\s*"[^"]*"\s*;', f'comment : "{note}" ;', text, count=1)
    if count != 1:
        sys.exit(f"views_liberty: {args.model} has no comment attribute")

    text, count = re.subn(r'(\n(\s*)area\s*:\s*[\d.]+\s*;)',
                          lambda match: f"{match[1]}\n{match[2]}cell_leakage_power : {leakage_pw:.1f} ;", text, count=1)
    if count != 1:
        sys.exit(f"views_liberty: {args.model} has no cell area")

    header = [
        f"/* Timing model of mdp at the {corner}, written by make views (flow/views.tcl,",
        "   scripts/views_liberty.py) from the final layout and its extracted parasitics in mission",
        "   mode; do not edit.",
        "   Setup and hold at the inputs include the block's on-chip variation derates and no clock",
        "   uncertainty. The clock-to-output arcs carry no derate, which the chip applies with its own.",
        f"   Estimates: the SRAM views ({SRAMS}) are typical only and serve every",
        "   corner, so every arc through an SRAM and the SRAMs' share of cell_leakage_power rest on",
        "   typical-only views. */",
    ]
    # The writer's own stamp line names the tool, which the header replaces.
    lines = [line for line in text.splitlines() if not line.startswith("/* generated-by")]
    lines = header + lines
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"views_liberty: {args.out}, leakage {leakage_pw / 1e9:.3f} mW")


if __name__ == "__main__":
    main()
