#!/usr/bin/env python3
"""An ECO's sign-off configuration must be its base configuration but for the ECO's own parts."""

import argparse
import collections
import json
import os
import sys
import tomllib

# The ECO's own keys, which may differ from the base: the files of its
# netlist and layout, its [frozen] table, its goals, its committed views, its
# name and its design file. Every other key must be equal in both.
OWN_KEYS = ("files", "frozen", "goal", "rebuilt", "name", "design")
REQUIRED_KEYS = ("frozen", "goal", "rebuilt")

# Lists whose order means nothing to the sign-off command, by table and key,
# are compared as sets. Every other list keeps its order: include (the first
# limits file binds), the sdc files of a mode (read one after another), a
# macro's model files and the entries of every [[table]] (the first mode is
# the main one, and the first crossing entry that matches binds).
UNORDERED = {
    ("allow", "names"),
    ("crossing", "from"),
    ("crossing", "to"),
    ("crossing", "modes"),
    ("inserted", "ports"),
}

# The sign-off command wants the technology LEF first in [platform] lef, so
# that entry must be the same in both, and the list is compared as a set.
FIRST_FIXED = {("platform", "lef")}

METAL_ONLY_KEEP = ("netlist", "base_layers", "pins", "outline")


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def show(value):
    return json.dumps(value, ensure_ascii=False)


def entry_label(table, index, entry):
    label = f"[[{table}]] entry {index + 1}"
    for field in ("name", "what", "scheme"):
        if isinstance(entry, dict) and isinstance(entry.get(field), str):
            return f"{label} ({entry[field]})"
    return label


def set_differences(where, base, eco):
    base_count = collections.Counter(map(show, base))
    eco_count = collections.Counter(map(show, eco))
    found = []
    for item in sorted(set(base_count) | set(eco_count)):
        in_base, in_eco = base_count[item], eco_count[item]
        if not in_eco:
            found.append(("differs", f"{where}: {item} is in the base only"))
        elif not in_base:
            found.append(("differs", f"{where}: {item} is in the ECO only"))
        elif in_base != in_eco:
            found.append(("differs", f"{where}: {item} is listed {in_base} times in the base, {in_eco} in the ECO"))
    if not found and base != eco:
        found.append(("reordered", f"{where}: the same entries in another order"))
    return found


def differences(where, base, eco, table=None, key=None):
    """Differences between two parsed values, and lists that differ only in an order that means nothing"""
    if isinstance(base, dict) and isinstance(eco, dict):
        found = []
        for name in sorted(set(base) | set(eco)):
            inner = f"{where} {name}"
            if name not in eco:
                found.append(("differs", f"{inner}: in the base only"))
            elif name not in base:
                found.append(("differs", f"{inner}: in the ECO only"))
            else:
                found += differences(inner, base[name], eco[name], table, name)
        return found

    if isinstance(base, list) and isinstance(eco, list):
        if (table, key) in UNORDERED:
            return set_differences(where, base, eco)
        if (table, key) in FIRST_FIXED:
            found = []
            if base[:1] != eco[:1]:
                first = [show(side[0]) if side else "nothing" for side in (base, eco)]
                found.append(("differs", f"{where}: first entry {first[0]} in the base, {first[1]} in the ECO"))
            return found + set_differences(where, base, eco)

        # Arrays of tables, entry by entry
        if base and eco and all(isinstance(entry, dict) for entry in base + eco):
            found = []
            for index in range(max(len(base), len(eco))):
                if index >= len(eco):
                    found.append(("differs", f"{entry_label(key, index, base[index])}: in the base only"))
                elif index >= len(base):
                    found.append(("differs", f"{entry_label(key, index, eco[index])}: in the ECO only"))
                else:
                    found += differences(entry_label(key, index, base[index]), base[index], eco[index], key)
            return found

        if base == eco:
            return []
        if sorted(map(show, base)) == sorted(map(show, eco)):
            return [("differs", f"{where}: the same entries in another order, and here the order counts: "
                                f"{show(base)} in the base, {show(eco)} in the ECO")]
        return [("differs", f"{where}: {show(base)} in the base, {show(eco)} in the ECO")]

    if base == eco and type(base) is type(eco):
        return []
    return [("differs", f"{where}: {show(base)} in the base, {show(eco)} in the ECO")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the configuration of the release that the ECO changes")
    parser.add_argument("--eco", required=True, help="the ECO's configuration")
    parser.add_argument("--start", help="the DEF that the ECO's [frozen] table starts at (default: the base's DEF)")
    parser.add_argument("--keep", nargs="+", default=list(METAL_ONLY_KEEP),
                        help=f"what the ECO's [frozen] table must keep (default: {' '.join(METAL_ONLY_KEEP)})")
    args = parser.parse_args()
    misses = 0
    try:
        base = load(args.base)
        eco = load(args.eco)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL could not read the configurations: {error}")
        sys.exit(1)

    # Shared keys
    for key in sorted(set(base) | set(eco)):
        if key in OWN_KEYS:
            print(f"OWN  [{key}] is the ECO's own and is not compared")
            continue
        if key not in eco:
            found = [("differs", f"{key}: in the base only")]
        elif key not in base:
            found = [("differs", f"{key}: in the ECO only")]
        else:
            where = f"[{key}]" if isinstance(base[key], dict) else key
            found = differences(where, base[key], eco[key], key, key)
        differs = [text for kind, text in found if kind == "differs"]
        if differs:
            misses += 1
            print(f"FAIL [{key}] is not the same in both")
        else:
            print(f"PASS [{key}] is the same in both")
        for kind, text in found:
            print(f"  {text}")

    # The ECO's own parts
    for key in REQUIRED_KEYS:
        if key not in eco:
            misses += 1
            print(f"FAIL the ECO's configuration has no [{key}]")
    frozen = eco.get("frozen", {})
    base_def = base.get("files", {}).get("def")
    start = args.start or base_def
    if frozen.get("start") != start:
        misses += 1
        print(f"FAIL the ECO's [frozen] start is {frozen.get('start')!r}, not the starting DEF {start!r}")
    for kept in args.keep:
        if kept not in frozen.get("keep", []):
            misses += 1
            print(f"FAIL the ECO's [frozen] table does not keep {kept}")
    base_synth = base.get("files", {}).get("synth")
    if "netlist" in args.keep and eco.get("files", {}).get("synth") != base_synth:
        misses += 1
        print(f"FAIL the ECO must keep the netlist, but does not name the base's synthesized netlist {base_synth!r}")
    if eco.get("files", {}).get("def") == base_def:
        misses += 1
        print(f"FAIL the ECO's configuration names the base's DEF {base_def!r} as its layout")
    base_name = base.get("name", os.path.splitext(os.path.basename(args.base))[0])
    eco_name = eco.get("name", os.path.splitext(os.path.basename(args.eco))[0])
    if eco_name == base_name:
        misses += 1
        print(f"FAIL the ECO's name {eco_name!r} is the base's, so their records would mix")
    base_views = {entry.get("committed") for entry in base.get("rebuilt", [])}
    shared = sorted(base_views & {entry.get("committed") for entry in eco.get("rebuilt", [])})
    if shared:
        misses += 1
        print(f"FAIL the ECO's committed views are the base's: {', '.join(shared)}")

    print(f"check_eco_config: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
