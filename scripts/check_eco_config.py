#!/usr/bin/env python3
"""The ECO's sign-off configuration must be release 1.1's but for its own parts.

The ECO judges the same design on the same limits and feed points, so its
configuration may differ from the base one only in the files it names (the
DEF and GDS of the ECO layout), its [frozen] table, its own goals and its
committed views. Everything else, the included files among it, must be equal.
"""

import argparse
import sys
import tomllib

OWN_KEYS = {"frozen", "goal", "rebuilt"}
OWN_FILES = {"def", "gds"}


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="release 1.1's configuration")
    parser.add_argument("--eco", required=True, help="the ECO's configuration")
    args = parser.parse_args()
    misses = 0
    try:
        base = load(args.base)
        eco = load(args.eco)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL could not read the configurations: {error}")
        sys.exit(1)

    for key in sorted(set(base) | set(eco)):
        if key in OWN_KEYS:
            continue
        if key == "files":
            base_files = {k: v for k, v in base.get("files", {}).items() if k not in OWN_FILES}
            eco_files = {k: v for k, v in eco.get("files", {}).items() if k not in OWN_FILES}
            same = base_files == eco_files
        else:
            same = base.get(key) == eco.get(key)
        if not same:
            misses += 1
        print(f"{'PASS' if same else 'FAIL'} [{key}] is {'the same' if same else 'not the same'} in both")

    for key in ("frozen", "goal", "rebuilt"):
        if key not in eco:
            misses += 1
            print(f"FAIL the ECO's configuration has no [{key}]")
    frozen = eco.get("frozen", {})
    base_def = base.get("files", {}).get("def")
    if frozen.get("start") != base_def:
        misses += 1
        print(f"FAIL the ECO's [frozen] start is {frozen.get('start')!r}, not release 1.1's DEF {base_def!r}")
    for kept in ("netlist", "base_layers", "pins", "outline"):
        if kept not in frozen.get("keep", []):
            misses += 1
            print(f"FAIL the ECO's [frozen] table does not keep {kept}")
    if eco.get("files", {}).get("def") == base_def:
        misses += 1
        print("FAIL the ECO's configuration names release 1.1's DEF as its layout")
    base_views = {entry.get("committed") for entry in base.get("rebuilt", [])}
    shared = sorted(base_views & {entry.get("committed") for entry in eco.get("rebuilt", [])})
    if shared:
        misses += 1
        print(f"FAIL the ECO's committed views are release 1.1's: {', '.join(shared)}")

    print(f"check_eco_config: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
