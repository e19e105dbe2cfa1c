#!/usr/bin/env python3
"""Copies a netlist with one input pin of one instance tied to a constant, for the checks that must fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="regular expression on the instance name")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", default="1'b0")
    parser.add_argument("--all", action="store_true", help="every matching instance, not only the first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pattern = re.compile(args.instance)
    pin = re.compile(r"\.%s\s*\(\s*([^()]*?)\s*\)" % re.escape(args.pin))
    with open(args.netlist) as f:
        text = f.read()

    # Instances are "CELL NAME ( .PIN(NET), ... );", one statement each.
    done = []
    out = []
    pos = 0
    for m in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", text, re.M | re.S):
        name = m.group(2).lstrip("\\")
        if (args.all or not done) and pattern.search(name) and pin.search(m.group(3)):
            body = m.group(3)
            p = pin.search(body)
            done.append((name, p.group(1)))
            body = body[:p.start()] + ".%s(%s)" % (args.pin, args.value) + body[p.end():]
            out.append(text[pos:m.start(3)])
            out.append(body)
            pos = m.end(3)
    out.append(text[pos:])
    if not done:
        sys.exit("no instance matches %s with pin %s" % (args.instance, args.pin))
    with open(args.out, "w") as f:
        f.write("".join(out))
    for name, net in done:
        print("%s: pin %s of %s (net %s) tied to %s" % (args.out, args.pin, name, net, args.value))


if __name__ == "__main__":
    main()
