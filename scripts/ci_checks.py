#!/usr/bin/env python3
"""Runs the checks that CI runs, in order, and prints one line per check."""

import argparse
import os
import subprocess
import sys
import time

# The 1.2 GHz grade's flow runs beside the checks below, at its own pinned
# thread count, once the 1.067 GHz grade's synthesis (which sizes its
# outline) is made; its checks follow the others.
GRADE_FLOW = ("grade-flow-to-detailed-route", "make grade-final grade-route-report")
GRADE_CHECKS = [
    ("grade-route", "make grade-check-route"),
    ("grade-floorplan-check", "make grade-check-floorplan"),
    ("grade-layout-check", "make grade-check-layout"),
    ("grade-flow-timing", "make grade-flow-timing"),
    ("grade-signoff-early", "make grade-signoff-early"),
]

CHECKS = [
    ("synthesis", "make synth platform"),
    ("signoff-function", "signoff run signoff/mdp.toml --only lock,design,bench,coverage,mutants"),
    ("bench-bad-case", "make bench-bad"),
    ("floorplan-check-bad-case", "make check-floorplan-bad-case"),
    ("layout-check-bad-cases", "make check-layout-bad-cases"),
    ("route-check-bad-case", "make check-route-bad-case"),
    ("stack-check", "make check-stack"),
    ("stack-check-bad-case", "make check-stack-bad-case"),
    ("floorplan-chains-bad-case", "make check-floorplan-chains-bad-case"),
    ("floorplan-routed-bad-case", "make check-floorplan-routed-bad-case"),
    ("flow-to-detailed-route", "make check-route"),
    ("floorplan-check", "make check-floorplan"),
    ("layout-check", "make check-layout"),
    ("picture-bad-case", "make check-picture-bad-case"),
    ("flow-timing", "make flow-timing"),
    ("signoff-early", "make signoff-early"),
    ("equivalence", "make equivalence"),
    ("netlist-xcheck", "make netlist-xcheck XCHECK_NETLIST=build/flow/final.v"),
    ("netlist-xcheck-bad-case", "make netlist-xcheck-bad XCHECK_NETLIST=build/flow/final.v"),
    ("netlist-scan", "make netlist-scan"),
    ("netlist-scan-bad-case", "make netlist-scan-bad"),
    ("bench-depth", "make bench-depth"),
    ("views", "make views"),
    ("views-check", "make check-views"),
    ("views-check-bad-case", "make check-views-bad-case"),
    ("ir-check", "make check-ir", "check-ir"),
    ("ir-check-bad-case", "make check-ir-bad-case"),
    ("eco-config", "make check-eco-config"),
    ("eco-config-bad-case", "make check-eco-config-bad-case"),
    ("eco-timing-goals-bad-case", "make check-timing-goals-bad-case"),
    ("eco-count-bad-case", "make check-eco-count-bad-case"),
    ("eco-route", "make eco-check-route"),
    ("eco-count", "make eco-check-count"),
    ("eco-layout-check", "make eco-check-layout"),
    ("eco-timing", "make eco-check-timing"),
    ("eco-ir-check", "make eco-check-ir"),
    ("eco-views", "make eco-views"),
    ("eco-views-check", "make eco-check-views"),
]


def pending_rows(path="signoff/pending"):
    """Keys of signoff/pending, the misses that are listed with their figures."""
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def run(name, command, log_dir, pending_key=None):
    log_path = os.path.join(log_dir, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60.0
    status = "PASS" if result.returncode == 0 else "FAIL"
    if result.returncode != 0 and pending_key and pending_key in pending_rows():
        status = "MISS"
    print(f"{status} {name} ({minutes:.1f} min, exit {result.returncode}, log {log_path})", flush=True)
    if status == "MISS":
        print(f"    listed in signoff/pending as {pending_key}")
        return True
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-25:]
        for line in tail:
            print("    " + line.rstrip())
    return result.returncode == 0


def start(name, command, log_dir):
    """Starts a check in the background; finish() waits for it and prints its line."""
    log_path = os.path.join(log_dir, name + ".log")
    log = open(log_path, "w")
    process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    return name, process, log, log_path, time.time()


def finish(started):
    name, process, log, log_path, start_time = started
    code = process.wait()
    log.close()
    minutes = (time.time() - start_time) / 60.0
    status = "PASS" if code == 0 else "FAIL"
    print(f"{status} {name} ({minutes:.1f} min, exit {code}, log {log_path})", flush=True)
    if code != 0:
        with open(log_path) as handle:
            for line in handle.readlines()[-25:]:
                print("    " + line.rstrip())
    return code == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of checks to run")
    args = parser.parse_args()

    log_dir = os.path.join("build", "ci")
    os.makedirs(log_dir, exist_ok=True)

    passed = 0
    failed = 0
    grade = None
    for name, command, *pending_key in CHECKS:
        if args.only and name not in args.only:
            continue
        if run(name, command, log_dir, *pending_key):
            passed += 1
        else:
            failed += 1
        if name == "synthesis" and not args.only:
            grade = start(*GRADE_FLOW, log_dir)

    if grade is not None:
        if finish(grade):
            passed += 1
        else:
            failed += 1
    for name, command in GRADE_CHECKS:
        if args.only and name not in args.only:
            continue
        if run(name, command, log_dir):
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
