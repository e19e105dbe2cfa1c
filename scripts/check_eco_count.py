#!/usr/bin/env python3
"""The ECO stage's count of nets with changed wires, against the two DEFs.

A net counts when the shapes of its wiring differ between the start and the
ECO layout: the segments, patches and vias of its routed wire, and the
stripes and vias of a supply net. A segment reads the same in either
direction, and the order of the statements is not compared, so a wire that
the router only wrote out again does not count. The figure must equal
nets_rerouted in the stage's summary.
"""

import argparse
import collections
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_OPTIONS = {"SHAPE", "STYLE"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def point(tokens, start, previous):
    end = tokens.index(")", start)
    values = tokens[start + 1:end]
    if len(values) not in (2, 3) or previous is None and "*" in values:
        raise DefError(f"point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), end + 1


def statement_shapes(tokens, special, rule, shapes):
    layer = tokens[0]
    at = 1
    if special:
        width = int(tokens[1])
        at = 2
        while at < len(tokens) and tokens[at] == "+":
            if tokens[at + 1] not in SPECIAL_OPTIONS:
                raise DefError(f"option + {tokens[at + 1]} in a supply wire")
            at += 3
    else:
        width = rule
        if tokens[at] == "TAPER":
            width = None
            at += 1
    if at >= len(tokens) or tokens[at] != "(":
        raise DefError(f"statement {' '.join(tokens)}")
    current, at = point(tokens, at, None)
    after_via = False
    while at < len(tokens):
        token = tokens[at]
        if token == "(":
            if after_via:
                raise DefError(f"path goes on after a via: {' '.join(tokens)}")
            following, at = point(tokens, at, current)
            ends = sorted([current, following], key=lambda corner: corner[:2])
            shapes[("segment", layer, width, ends[0], ends[1])] += 1
            current = following
        elif token == "RECT":
            end = tokens.index(")", at)
            box = [int(value) for value in tokens[at + 2:end]]
            if len(box) != 4:
                raise DefError(f"patch {' '.join(tokens[at:end + 1])}")
            x, y = current[0], current[1]
            shapes[("patch", layer, x + box[0], y + box[1], x + box[2], y + box[3])] += 1
            at = end + 1
        elif token in ("VIRTUAL", "MASK", "DO", "+"):
            raise DefError(f"{token} in {' '.join(tokens)}")
        else:
            orient = "N"
            at += 1
            if at < len(tokens) and tokens[at] in ORIENTS:
                orient = tokens[at]
                at += 1
            shapes[("via", token, orient, current[0], current[1])] += 1
            after_via = True
    if not shapes:
        raise DefError(f"statement with no shape: {' '.join(tokens)}")


def net_shapes(tokens, special):
    name = tokens[1]
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        at = tokens.index(")", at) + 1
    rule = "default"
    wiring = []
    while at < len(tokens):
        if tokens[at] != "+":
            raise DefError(f"net {name}: {tokens[at]} where an option belongs")
        option = tokens[at + 1]
        if option in WIRING:
            end = at + 2
            while end < len(tokens) and not (tokens[end] == "+" and tokens[end + 1] not in SPECIAL_OPTIONS):
                end += 1
            wiring.append(tokens[at + 2:end])
            at = end
        elif option == "NONDEFAULTRULE":
            rule = tokens[at + 2]
            at += 3
        elif option in NET_OPTIONS:
            at += 3
        else:
            raise DefError(f"net {name}: option + {option}")
    shapes = collections.Counter()
    for block in wiring:
        statement = []
        for token in block + ["NEW"]:
            if token != "NEW":
                statement.append(token)
                continue
            if not statement:
                raise DefError(f"net {name}: empty wiring statement")
            own = collections.Counter()
            statement_shapes(statement, special, rule, own)
            shapes.update(own)
            statement = []
    return name, shapes


def read_def(path):
    nets = {}
    supply = set()
    declared = {}
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if section is None:
                if fields[:1] in (["NETS"], ["SPECIALNETS"]):
                    section = fields[0]
                    declared[section] = int(fields[1])
                    found = 0
                continue
            if fields == ["END", section]:
                if text:
                    raise DefError(f"{section} ends inside a net")
                if found != declared[section]:
                    raise DefError(f"{section} declares {declared[section]} nets and holds {found}")
                section = None
                continue
            if not text and fields[:1] != ["-"]:
                raise DefError(f"unparsed line in {section}: {line.strip()}")
            text.extend(fields)
            if text[-1] == ";":
                # A net can have wiring in both sections; its shapes are taken together.
                name, shapes = net_shapes(text[:-1], section == "SPECIALNETS")
                nets.setdefault(name, collections.Counter()).update(shapes)
                if section == "SPECIALNETS":
                    supply.add(name)
                found += 1
                text = []
            elif text[-1].endswith(";"):
                raise DefError(f"unparsed line in {section}: {line.strip()}")
    if section is not None:
        raise DefError(f"{section} has no end")
    for section in ("NETS", "SPECIALNETS"):
        if section not in declared:
            raise DefError(f"no {section} section")
    return nets, supply


def summary_count(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise DefError(f"unparsed summary line: {line.strip()}")
            figures[fields[0]] = fields[1]
    if "nets_rerouted" not in figures:
        raise DefError(f"{path} gives no nets_rerouted")
    return int(figures["nets_rerouted"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout the ECO starts from")
    parser.add_argument("--end", required=True, help="DEF of the ECO layout")
    parser.add_argument("--summary", required=True, help="the ECO stage's summary.rpt")
    parser.add_argument("--list", help="file to take the names of the changed nets")
    args = parser.parse_args()
    try:
        start, start_supply = read_def(args.start)
        end, end_supply = read_def(args.end)
        stated = summary_count(args.summary)
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"FAIL could not read the layouts or the summary: {error}")
        sys.exit(1)

    changed = sorted(name for name in set(start) | set(end) if start.get(name) != end.get(name))
    supply = len(set(changed) & (start_supply | end_supply))
    if args.list:
        with open(args.list, "w") as handle:
            handle.writelines(f"{name}\n" for name in changed)
    ok = stated == len(changed)
    print(f"{'PASS' if ok else 'FAIL'} nets_rerouted {stated} in the summary, {len(changed)} nets with changed wires"
          f" in the DEFs, {supply} of them supply nets")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
