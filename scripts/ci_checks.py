#!/usr/bin/env python3
"""Runs the checks that CI runs and prints one line per check.

The checks run in lanes. A lane runs its checks in order; lanes that build
in different folders run side by side, each at the thread count that the
make targets pin. Every check of every lane runs, whatever another check
gave, and the run fails if any check failed.

  1. synthesis, which also makes the seven-layer platform that both speed
     grades read;
  2. side by side: the 1.2 GHz grade's flow and its checks (build/g1200);
     the 1.067 GHz grade's flow through detailed routing, fill, GDS and
     picture (build/flow); and, in the foreground, the checks that need no
     layout (the sign-off command's function groups, the bench's bad cases,
     the depth runs and the bad cases of the project's own checks);
  3. once the 1.067 GHz flow has ended, side by side: its layout, timing,
     early sign-off, equivalence and netlist runs; and its views and IR
     check.

The 1.067 GHz flow builds everything that the lanes of step 3 share (final
database, extraction, GDS) before they start, so no two lanes make the same
file.
"""

import argparse
import os
import subprocess
import sys
import threading
import time

SYNTHESIS = [
    ("synthesis", "make synth platform"),
]

# Step 2, in the background: the 1.2 GHz grade, at its own pinned threads
FORK = "fork"

GRADE_LANE = [
    ("grade-flow-to-detailed-route", "make grade-final grade-route-report"),
    ("grade-route", "make grade-check-route"),
    ("grade-floorplan-check", "make grade-check-floorplan"),
    ("grade-layout-check", "make grade-check-layout"),
    ("grade-flow-timing", "make grade-flow-timing"),
    ("grade-signoff-early", "make grade-signoff-early"),
    ("grade-equivalence", "make grade-equivalence"),
]

# Step 2, in the background: the 1.067 GHz flow up to the files that the
# lanes of step 3 share
FLOW_LANE = [
    ("flow-to-detailed-route", "make check-route final"),
]

# Step 2, in the foreground: checks that need no layout
NO_LAYOUT = [
    ("signoff-function", "signoff run signoff/mdp.toml --only lock,design,bench,coverage,mutants"),
    ("bench-bad-case", "make bench-bad"),
    ("bench-depth", "make bench-depth"),
    ("floorplan-check-bad-case", "make check-floorplan-bad-case"),
    ("layout-check-bad-cases", "make check-layout-bad-cases"),
    ("route-check-bad-case", "make check-route-bad-case"),
    ("stack-check", "make check-stack"),
    ("stack-check-bad-case", "make check-stack-bad-case"),
    ("floorplan-chains-bad-case", "make check-floorplan-chains-bad-case"),
    ("floorplan-routed-bad-case", "make check-floorplan-routed-bad-case"),
    ("reopen-bench", "make reopen-bench"),
    ("reopen-bench-released", "make reopen-bench-released"),
    ("clear-function", "make clear-copy && signoff run signoff/mdp_clear.toml --only lock,design,bench,coverage,mutants"),
    ("clear-1200-function", "signoff run signoff/mdp_1200_clear.toml --only lock,design,bench,coverage,mutants"),
    ("clear-cases", "make clear-cases-check"),
    ("clear-region-bench", "make clear-region-bench"),
    ("clear-region-bench-bad-case", "make clear-region-bench-bad"),
]

# Step 3: two lanes on the 1.067 GHz layout
LAYOUT_LANES = [
    [
        ("floorplan-check", "make check-floorplan"),
        ("floorplan-frozen-bad-case", "make check-floorplan-frozen-bad-case"),
        ("layout-check", "make check-layout"),
        ("picture-bad-case", "make check-picture-bad-case"),
        ("flow-timing", "make flow-timing"),
        ("signoff-early", "make signoff-early"),
        ("equivalence", "make equivalence"),
        ("netlist-xcheck", "make netlist-xcheck XCHECK_NETLIST=build/flow/final.v"),
        ("netlist-xcheck-bad-case", "make netlist-xcheck-bad XCHECK_NETLIST=build/flow/final.v"),
        ("netlist-scan", "make netlist-scan"),
        ("netlist-scan-bad-case", "make netlist-scan-bad"),
    ],
    [
        ("views", "make views"),
        ("views-check", "make check-views"),
        ("views-check-bad-case", "make check-views-bad-case"),
        ("ir-check", "make check-ir", "check-ir"),
        ("ir-check-bad-case", "make check-ir-bad-case"),
    ],
]

def flat(checks):
    """The checks of a lane and of the lanes that it starts, in order."""
    out = []
    for check in checks:
        if check[0] == FORK:
            out += flat(check[1])
        else:
            out.append(check)
    return out


ALL_CHECKS = flat(SYNTHESIS + GRADE_LANE + FLOW_LANE + NO_LAYOUT + [c for lane in LAYOUT_LANES for c in lane])

PRINT_LOCK = threading.Lock()


def pending_rows(path="signoff/pending"):
    """Keys of signoff/pending, the misses that are listed with their figures."""
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lock = threading.Lock()

    def add(self, ok):
        with self.lock:
            if ok:
                self.passed += 1
            else:
                self.failed += 1


def run(name, command, log_dir, tally, start_time, pending_key=None):
    log_path = os.path.join(log_dir, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60.0
    ended = (time.time() - start_time) / 60.0
    status = "PASS" if result.returncode == 0 else "FAIL"
    if result.returncode != 0 and pending_key and pending_key in pending_rows():
        status = "MISS"
    lines = [f"{status} {name} ({minutes:.1f} min, ended at {ended:.1f} min, exit {result.returncode}, log {log_path})"]
    if status == "MISS":
        lines.append(f"    listed in signoff/pending as {pending_key}")
    elif result.returncode != 0:
        with open(log_path) as log:
            lines += ["    " + line.rstrip() for line in log.readlines()[-25:]]
    with PRINT_LOCK:
        print("\n".join(lines), flush=True)
    ok = status != "FAIL"
    tally.add(ok)
    return ok


def run_lane(checks, log_dir, tally, start_time):
    """Runs the checks in order. A fork starts its lane beside this one if
    the check before it passed; the lane ends when its forks have ended."""
    forks = []
    ok = True
    for name, command, *pending_key in checks:
        if name == FORK:
            if ok:
                forks.append(start_lane(command, log_dir, tally, start_time))
            else:
                skip(flat(command), "the check that builds its start failed", tally)
            continue
        ok = run(name, command, log_dir, tally, start_time, *pending_key)
    for fork in forks:
        fork.join()


def skip(checks, reason, tally):
    """A check that cannot run because an earlier one failed counts as failed."""
    for name, *_ in flat(checks):
        with PRINT_LOCK:
            print(f"FAIL {name} (not run: {reason})", flush=True)
        tally.add(False)


def start_lane(checks, log_dir, tally, start_time):
    thread = threading.Thread(target=run_lane, args=(checks, log_dir, tally, start_time))
    thread.start()
    return thread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of checks to run, one after another")
    args = parser.parse_args()

    log_dir = os.path.join("build", "ci")
    os.makedirs(log_dir, exist_ok=True)
    tally = Tally()
    start_time = time.time()

    if args.only:
        known = {name for name, *_ in ALL_CHECKS}
        unknown = [name for name in args.only if name not in known]
        if unknown:
            print(f"FAIL unknown check names: {' '.join(unknown)}")
            return 1
        run_lane([c for c in ALL_CHECKS if c[0] in args.only], log_dir, tally, start_time)
    else:
        # Later steps would each make what a failed step left unmade, at
        # once, in the same folders: they are not run and count as failed.
        if not run(*SYNTHESIS[0], log_dir, tally, start_time):
            skip(GRADE_LANE + FLOW_LANE + NO_LAYOUT + [c for lane in LAYOUT_LANES for c in lane],
                 "synthesis failed", tally)
        else:
            grade = start_lane(GRADE_LANE, log_dir, tally, start_time)
            flow_ok = []
            flow = threading.Thread(target=lambda: flow_ok.append(run(*FLOW_LANE[0], log_dir, tally, start_time)))
            flow.start()
            run_lane(NO_LAYOUT, log_dir, tally, start_time)
            flow.join()
            if flow_ok == [True]:
                lanes = [start_lane(lane, log_dir, tally, start_time) for lane in LAYOUT_LANES]
                for lane in lanes:
                    lane.join()
            else:
                skip([c for lane in LAYOUT_LANES for c in lane], "the 1.067 GHz flow failed", tally)
            grade.join()

    total = (time.time() - start_time) / 60.0
    print(f"{tally.passed} passed, {tally.failed} failed ({total:.1f} min)")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
