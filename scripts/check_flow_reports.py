#!/usr/bin/env python3
"""Hold the routed flow's reports to the rules of a landing."""

import argparse
import re
import sys

# Figures of the report stage, each an integer count or a slack in ps
FIGURES = {
    "unconstrained_endpoints": "unconstrained endpoints",
    "unclocked_pins": "register clock pins without a clock",
    "illegal_macros": "macros outside the core or over each other",
    "unconnected_supply": "supply pins off their net, or a grid in pieces",
    "unrouted_nets": "nets without wires",
    "router_violations": "router violations",
    "slew_violations": "pins over their slew limit at either corner",
    "setup_wns_ps": "worst setup slack",
    "hold_wns_ps": "worst hold slack",
}
# Figures that are printed and judged through their worst slack
INFORMATION = {"setup_tns_ps", "hold_tns_ps"}
# What signoff/pending may excuse: a row for the whole check, or one for
# an item of the right kind; the flow times mission mode only.
EXCUSED_BY = {
    "router_violations": ("routing", "routing:"),
    "slew_violations": ("electrical", "electrical:slew/"),
    "setup_wns_ps": ("slack", "slack:setup/func/"),
    "hold_wns_ps": ("slack", "slack:hold/func/"),
}
# The project's own rows, for figures of the flow's estimates that sign-off
# measures afresh: a key without a colon.
OWN_KEYS = {
    "router_violations": "flow-router",
    "slew_violations": "flow-slew",
    "setup_wns_ps": "flow-setup",
    "hold_wns_ps": "flow-hold",
}
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing)")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in FIGURES.keys() | INFORMATION:
                raise ValueError(f"{path}:{number}: unknown line: {line.strip()}")
            figures[words[0]] = float(words[1])
    missing = sorted((FIGURES.keys() | INFORMATION) - set(figures))
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return figures


def pending_keys(path, design):
    keys = []
    own = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].startswith(design + ":"):
                keys.append(words[0][len(design) + 1:])
            elif words and ":" not in words[0]:
                own.append(words[0])
    return keys, own


def excused(name, keys, own, design):
    for key in keys:
        for prefix in EXCUSED_BY.get(name, ()):
            if key == prefix or (prefix.endswith((":", "/")) and key.startswith(prefix)):
                return f"{design}:{key}"
    if OWN_KEYS.get(name) in own:
        return OWN_KEYS[name]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", required=True, help="figures of the report stage")
    parser.add_argument("--logs", nargs="+", required=True, help="stage logs that read the constraints")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", default="mdp")
    args = parser.parse_args()

    misses = 0
    try:
        figures = read_figures(args.checks)
        keys, own = pending_keys(args.pending, args.design)
        unmatched = []
        for path in args.logs:
            with open(path) as handle:
                unmatched += [line.strip() for line in handle if UNMATCHED.search(line)]
        print(f"check_flow_reports: {args.checks}")
        ok = not unmatched
        misses += not ok
        print(f"{'PASS' if ok else 'FAIL'} every constraint matches something ({len(unmatched)} warnings"
              + (f", such as {unmatched[0]}" if unmatched else "") + ")")
        for name in sorted(INFORMATION):
            print(f"  {name}: {figures[name]:g}")
        for name, text in FIGURES.items():
            value = figures[name]
            bad = value < 0 if name.endswith("_ps") else value > 0
            if not bad:
                print(f"PASS {text}: {value:g}")
                continue
            key = excused(name, keys, own, args.design)
            if key:
                print(f"PASS {text}: {value:g}, listed in pending as {key}")
                continue
            misses += 1
            print(f"FAIL {text}: {value:g}")
    except (OSError, ValueError) as error:
        print(f"FAIL could not check: {error}")
        misses += 1
    print(f"check_flow_reports: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
