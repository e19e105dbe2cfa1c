#!/usr/bin/env python3
"""Lists the supply feed points of the sign-off configuration and the supply voltage of the views."""

import argparse
import gzip
import re
import sys
import tomllib


def nominal_voltage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([-+\d.eE]+)\s*;", line)
            if match:
                return float(match.group(1))
    sys.exit(f"{path}: no nom_voltage")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="TOML file with [power.sources]")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # One supply for every view
    voltages = {path: nominal_voltage(path) for path in args.lib}
    supply = voltages[args.lib[0]]
    for path, voltage in voltages.items():
        if abs(voltage - supply) > 1e-6:
            sys.exit(f"{path}: nom_voltage {voltage} V, {args.lib[0]}: {supply} V")
    if supply <= 0:
        sys.exit(f"supply of {supply} V")

    with open(args.power, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"{args.power}: no [power.sources]")

    lines = [f"# Written by scripts/ir_sources.py from {args.power} and the views' nom_voltage", f"supply {supply:g}"]
    for net, points in sources.items():
        if not points:
            sys.exit(f"{args.power}: no feed point for {net}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                sys.exit(f"{args.power}: feed point {point} of {net} is not [layer, x, y]")
            layer, x, y = point
            lines.append(f"{net} {layer} {float(x):.4f} {float(y):.4f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {', '.join(f'{len(points)} {net}' for net, points in sources.items())} feed points, "
          f"supply {supply:g} V")


if __name__ == "__main__":
    main()
