#!/usr/bin/env python3
"""Derive the seven-layer ASAP7 stack (M1 to M7) from the installed kit."""

import argparse
import os
import re
import sys

TOP_LAYER = "M7"
MUST_REMOVE = ("V7", "M8", "V8", "M9")
MUST_KEEP = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
OUT_LEF = "asap7_tech_7m.lef"


class StackError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise StackError(f"missing kit file {path}")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# Technology LEF

BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)([^\n]*)$", re.M)


def lef_blocks(text):
    """Top-level LAYER, VIA and VIARULE blocks as (kind, name, start, end)."""
    blocks = []
    position = 0
    while True:
        match = BLOCK_START.search(text, position)
        if not match:
            return blocks
        kind, name = match.group(1), match.group(2)
        closing = re.compile(r"^END\s+" + re.escape(name) + r"\s*$", re.M)
        end = closing.search(text, match.end())
        if not end:
            raise StackError(f"no END for {kind} {name} in the technology LEF")
        stop = end.end()
        if text[stop:stop + 1] == "\n":
            stop += 1
        blocks.append((kind, name, match.start(), stop))
        position = stop


def layers_above(text):
    """Routing and cut layers above TOP_LAYER, in the LEF's order."""
    stack = []
    for kind, name, start, end in lef_blocks(text):
        if kind != "LAYER":
            continue
        body = text[start:end]
        layer_type = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if layer_type and layer_type.group(1) in ("ROUTING", "CUT"):
            stack.append(name)
    for name in MUST_KEEP:
        if name not in stack:
            raise StackError(f"layer {name} is missing from the technology LEF")
    above = stack[stack.index(TOP_LAYER) + 1:]
    for name in MUST_REMOVE:
        if name not in above:
            raise StackError(f"layer {name} is missing above {TOP_LAYER} in the technology LEF")
    return above


def strip_lef(text, removed):
    kept = []
    dropped = []
    last = 0
    for kind, name, start, end in lef_blocks(text):
        body = text[start:end]
        named = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
        if (kind == "LAYER" and name in removed) or (kind != "LAYER" and named & removed):
            kept.append(text[last:start])
            dropped.append(f"{kind} {name}")
            last = end
    kept.append(text[last:])
    result = "".join(kept)
    leftover = [name for name in removed if re.search(r"\b" + re.escape(name) + r"\b", result)]
    if leftover:
        raise StackError("the technology LEF still names " + ", ".join(sorted(leftover)))
    return result, dropped


# Tcl settings that name layers one a line

def strip_tcl_lines(text, removed, pattern, what):
    lines = text.splitlines(keepends=True)
    kept = []
    dropped = 0
    for line in lines:
        match = pattern.search(line)
        if match and match.group(1) in removed:
            dropped += 1
            continue
        kept.append(line)
    result = "".join(kept)
    for name in removed:
        if re.search(r"(^|[\s{])" + re.escape(name) + r"(\s|$)", result, re.M):
            raise StackError(f"{what} still names {name} on a line this script does not know")
    return result, dropped


# KLayout technology and layer properties

def gds_numbers(lyt, removed):
    numbers = {}
    for name, number in re.findall(r"<symbols>(\w+)='(\d+)/\d+'</symbols>", lyt):
        if name in removed:
            numbers[name] = number
    for name in MUST_REMOVE:
        if name not in numbers:
            raise StackError(f"no GDS layer for {name} in the KLayout technology")
    return set(numbers.values())


def strip_lyt(text, removed):
    def clean_map(match):
        entries = re.findall(r"'([^']*)'", match.group(1))
        kept = [entry for entry in entries if entry.split(":")[0].strip().split(".")[0] not in removed]
        return "layer_map(" + ";".join(f"'{entry}'" for entry in kept) + ")"

    result, count = re.subn(r"layer_map\(([^)]*)\)", clean_map, text)
    if count == 0:
        raise StackError("no layer map in the KLayout technology")

    def named(line):
        return set(re.findall(r"[A-Za-z]\w*", line)) & removed

    lines = []
    for line in result.splitlines(keepends=True):
        if ("<connection>" in line or "<symbols>" in line) and named(line):
            continue
        lines.append(line)
    result = "".join(lines)
    for name in removed:
        if re.search(r"['>,]" + re.escape(name) + r"[\s,.'=<:]", result):
            raise StackError(f"the KLayout technology still names {name}")
    return result


def strip_lyp(text, numbers):
    block = re.compile(r"[ \t]*<properties>(?:(?!<properties>).)*?</properties>\n", re.S)
    dropped = 0

    def drop(match):
        nonlocal dropped
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", match.group(0))
        if source and source.group(1) in numbers:
            dropped += 1
            return ""
        return match.group(0)

    result = block.sub(drop, text)
    if dropped == 0:
        raise StackError("no layer of the removed stack in the KLayout layer properties")
    return result, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    os.makedirs(os.path.join(args.out, "KLayout"), exist_ok=True)

    lef = read(os.path.join(args.kit, TECH_LEF))
    removed = set(layers_above(lef))
    lef, dropped = strip_lef(lef, removed)
    write(os.path.join(args.out, OUT_LEF), lef)
    print(f"{OUT_LEF}: removed {', '.join(dropped)}")

    set_rc = read(os.path.join(args.kit, "setRC.tcl"))
    set_rc, count = strip_tcl_lines(set_rc, removed, re.compile(r"set_layer_rc\s+-(?:layer|via)\s+(\S+)"), "setRC.tcl")
    write(os.path.join(args.out, "setRC.tcl"), set_rc)
    print(f"setRC.tcl: removed {count} lines")

    tracks = read(os.path.join(args.kit, "openRoad", "make_tracks.tcl"))
    tracks, count = strip_tcl_lines(tracks, removed, re.compile(r"^\s*make_tracks\s+(\S+)"), "make_tracks.tcl")
    write(os.path.join(args.out, "make_tracks.tcl"), tracks)
    print(f"make_tracks.tcl: removed {count} lines")

    lyt = read(os.path.join(args.kit, "KLayout", "asap7.lyt"))
    numbers = gds_numbers(lyt, removed)
    write(os.path.join(args.out, "KLayout", "asap7.lyt"), strip_lyt(lyt, removed))
    print(f"KLayout/asap7.lyt: removed GDS layers {', '.join(sorted(numbers, key=int))}")

    lyp = read(os.path.join(args.kit, "KLayout", "asap7.lyp"))
    lyp, count = strip_lyp(lyp, numbers)
    write(os.path.join(args.out, "KLayout", "asap7.lyp"), lyp)
    print(f"KLayout/asap7.lyp: removed {count} layer entries")



if __name__ == "__main__":
    try:
        main()
    except StackError as error:
        print(f"setup_stack: {error}", file=sys.stderr)
        sys.exit(1)
