#!/usr/bin/env python3
"""Share of the logic cells of a layout that are SLVT."""

import argparse
import re
import sys

# Cells that hold no logic: taps, fillers, decaps and macros
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK", "PAD", "COVER")


def read_classes(paths):
    classes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", match.group(2), re.M)
            classes[match.group(1)] = kind.group(1) if kind else ""
    return classes


def read_masters(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not body:
        raise ValueError("no COMPONENTS section")
    return [entry.split()[2] for entry in body.group(1).split(";") if entry.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--suffix", default="_ASAP7_75t_SL", help="master name ending of the SLVT cells")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    args = parser.parse_args()

    misses = 0
    try:
        classes = read_classes(args.lef)
        masters = read_masters(args.def_file)
        unknown = sorted({master for master in masters if master not in classes})
        if unknown:
            raise ValueError(f"no LEF for {len(unknown)} masters, such as {unknown[0]}")
        logic = [master for master in masters if not classes[master].startswith(PHYSICAL_CLASSES)]
        if not logic:
            raise ValueError("no logic cells")
        slvt = sum(1 for master in logic if master.endswith(args.suffix))
        value = 100.0 * slvt / len(logic)
        print(f"check_vt_share: {args.def_file}")
        print(f"  logic_cells: {len(logic)}")
        print(f"  slvt_cells: {slvt}")
        ok = value <= args.limit
        misses += not ok
        print(f"{'PASS' if ok else 'FAIL'} SLVT cells are {value:.1f}% of the logic cells (at most {args.limit:g}%)")
    except (OSError, ValueError) as error:
        print(f"FAIL could not check: {error}")
        misses += 1
    print(f"check_vt_share: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
