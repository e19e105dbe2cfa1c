#!/usr/bin/env python3
"""Worst setup and hold slack of the flow's timing runs against the ECO's goals.

Each file is what flow/timing.tcl writes for one mode at one corner: a line
'setup SLACK_PS ENDPOINT' and a line 'hold SLACK_PS ENDPOINT' ('none' where
nothing is timed). Setup is judged at the slow corner, hold at every corner.
"""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", nargs="+", required=True, help="MODE_CORNER.txt files of flow/timing.tcl")
    parser.add_argument("--setup-min-ps", type=float, required=True)
    parser.add_argument("--hold-min-ps", type=float, required=True)
    args = parser.parse_args()
    worst = {"setup": None, "hold": None}
    misses = 0
    for path in args.timing:
        corner = os.path.basename(path)[:-4].split("_")[-1]
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            print(f"FAIL could not read {path}: {error}")
            misses += 1
            continue
        seen = set()
        for line in lines:
            if not line.strip():
                continue
            fields = line.split()
            if fields[0] not in worst or len(fields) < 2:
                print(f"FAIL unparsed line in {path}: {line}")
                misses += 1
                continue
            seen.add(fields[0])
            if fields[1] == "none":
                continue
            if fields[0] == "setup" and corner != "slow":
                continue
            try:
                slack = float(fields[1])
            except ValueError:
                print(f"FAIL unparsed slack in {path}: {line}")
                misses += 1
                continue
            if worst[fields[0]] is None or slack < worst[fields[0]][0]:
                worst[fields[0]] = (slack, os.path.basename(path), " ".join(fields[2:]))
        for check in ("setup", "hold"):
            if check not in seen:
                print(f"FAIL {path} gives no {check} line")
                misses += 1
    for check, limit in (("setup", args.setup_min_ps), ("hold", args.hold_min_ps)):
        if worst[check] is None:
            print(f"FAIL no {check} slack was read")
            misses += 1
            continue
        slack, where, endpoint = worst[check]
        ok = slack >= limit
        misses += not ok
        print(f"{'PASS' if ok else 'FAIL'} worst {check} slack {slack:.1f} ps ({where}, {endpoint}), goal at least {limit:g} ps")
    print(f"check_timing_goals: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
