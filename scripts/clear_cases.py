#!/usr/bin/env python3
"""Holds the patched copy's cases to what the copy's generator writes, and to the released cases.

The copy holds the files of the cases folder and none of its subfolders, so only those files are
compared."""

import argparse
import filecmp
import os
import sys


def files(root):
    return set(name for name in os.listdir(root) if os.path.isfile(os.path.join(root, name)))


def differing(a, b):
    names_a, names_b = files(a), files(b)
    out = names_a ^ names_b
    for name in names_a & names_b:
        if not filecmp.cmp(os.path.join(a, name), os.path.join(b, name), shallow=False):
            out.add(name)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="the released cases")
    parser.add_argument("--copy", required=True, help="the patched copy's cases")
    parser.add_argument("--generated", required=True, help="the released cases with the copy's generator run over them")
    parser.add_argument("--changed", nargs="+", required=True, help="the files that the ECO may change or add")
    args = parser.parse_args()

    for folder in (args.released, args.copy, args.generated):
        if not os.path.isdir(folder) or not files(folder):
            sys.exit("clear_cases: no cases in %s" % folder)

    stale = sorted(differing(args.copy, args.generated))
    changed = differing(args.released, args.copy)
    allowed = set(args.changed)
    unexpected = sorted(changed - allowed)
    unchanged = sorted(allowed - changed)

    for name in stale:
        print("differs from what the copy's generator writes: %s" % name)
    for name in unexpected:
        print("changed by the ECO, but must stay as released: %s" % name)
    for name in unchanged:
        print("expected to change, but equal to the released file: %s" % name)
    print("%d files compared, %d changed by the ECO: %s" % (len(files(args.copy)), len(changed),
                                                            " ".join(sorted(changed))))
    if stale or unexpected or unchanged:
        print("CASES FAIL")
        sys.exit(1)
    print("CASES PASS")


if __name__ == "__main__":
    main()
