#!/usr/bin/env python3
"""Derive a reduced ASAP7 metal stack (M1 to M7 by default) from the installed kit."""

import argparse
import os
import re
import sys

KIT_LEF = "lef/asap7_tech_1x_201209.lef"
KIT_SET_RC = "setRC.tcl"
KIT_TRACKS = "openRoad/make_tracks.tcl"
KIT_LYT = "KLayout/asap7.lyt"
KIT_LYP = "KLayout/asap7.lyp"
KIT_FILES = (KIT_LEF, KIT_SET_RC, KIT_TRACKS, KIT_LYT, KIT_LYP)

LAYER_TYPES = ("ROUTING", "CUT", "MASTERSLICE", "IMPLANT", "OVERLAP")

EXIT_FILE = 1
EXIT_USAGE = 2
EXIT_UNKNOWN = 3
EXIT_NOTHING = 4

HELP = f"""\
inputs, read from the kit folder:
  {', '.join(KIT_FILES)}

outputs, written to the output folder:
  asap7_tech_<N>m.lef    technology LEF with N routing layers, M1 to the top layer
  setRC.tcl              layer and via RC values
  make_tracks.tcl        routing tracks
  KLayout/asap7.lyt      KLayout technology
  KLayout/asap7.lyp      KLayout layer properties

removed:
  every routing and cut layer above the top layer (with M7: V7, M8, V8, M9, V9
  and Pad), the VIA and VIARULE blocks that name one, their set_layer_rc and
  make_tracks lines, their layer-map entries, connections and symbols in the
  .lyt, and the .lyp entries on their GDS layers. Everything else is copied
  byte for byte. Nothing is written unless all five files derive cleanly.

exit status:
  0  the five files are written
  1  a kit file is missing or unreadable, or an output cannot be written
  2  bad arguments, or a top layer that is not a routing layer of the kit
  3  a layer, via or line the script cannot classify, or a removed layer
     still named in an output
  4  nothing to remove from one of the five files
"""


class StackError(Exception):
    def __init__(self, message, code):
        super().__init__(message)
        self.code = code


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def words(text):
    return set(re.findall(r"[A-Za-z]\w*", text))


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
            raise StackError(f"no END for {kind} {name} in the technology LEF", EXIT_UNKNOWN)
        stop = end.end()
        if text[stop:stop + 1] == "\n":
            stop += 1
        blocks.append((kind, name, match.start(), stop))
        position = stop


def layer_types(text):
    """Type of every LAYER block, in the LEF's order."""
    types = {}
    for kind, name, start, end in lef_blocks(text):
        if kind != "LAYER":
            continue
        found = re.search(r"^\s*TYPE\s+(\w+)", text[start:end], re.M)
        if not found or found.group(1) not in LAYER_TYPES:
            raise StackError(f"layer {name} has no type this script knows", EXIT_UNKNOWN)
        types[name] = found.group(1)
    return types


def layers_above(types, top):
    """Routing and cut layers above the top layer, in the LEF's order."""
    if types.get(top) != "ROUTING":
        raise StackError(f"{top} is not a routing layer of the technology LEF", EXIT_USAGE)
    names = list(types)
    above = names[names.index(top) + 1:]
    for name in above:
        if types[name] not in ("ROUTING", "CUT"):
            raise StackError(f"layer {name} ({types[name]}) stands above {top} in the technology LEF", EXIT_UNKNOWN)
    if not above:
        raise StackError(f"the technology LEF has no layer above {top}", EXIT_NOTHING)
    return above


def without_comments(text):
    """LEF text with its comments blanked; a # inside a quoted string stays."""
    kept = []
    quoted = False
    comment = False
    for character in text:
        if comment:
            comment = character != "\n"
        elif character == '"':
            quoted = not quoted
        elif character == "#" and not quoted:
            comment = True
        if not comment:
            kept.append(character)
    return "".join(kept)


def strip_lef(text, types, removed):
    kept = []
    dropped = []
    last = 0
    for kind, name, start, end in lef_blocks(text):
        body = text[start:end]
        named = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
        for layers in re.findall(r"^\s*LAYERS\s+([^;]*);", body, re.M):
            named |= set(layers.split())
        if kind != "LAYER" and not named:
            raise StackError(f"{kind} {name} names no layer", EXIT_UNKNOWN)
        if kind != "LAYER" and named - set(types):
            raise StackError(f"{kind} {name} names {', '.join(sorted(named - set(types)))}, "
                             "not a layer of the technology LEF", EXIT_UNKNOWN)
        if (kind == "LAYER" and name in removed) or (kind != "LAYER" and named & removed):
            kept.append(text[last:start])
            dropped.append(f"{kind} {name}")
            last = end
    kept.append(text[last:])
    result = "".join(kept)
    rules = without_comments(result)
    leftover = [name for name in removed if re.search(r"\b" + re.escape(name) + r"\b", rules)]
    if leftover:
        raise StackError("the technology LEF still names " + ", ".join(sorted(leftover)), EXIT_UNKNOWN)
    return result, dropped


# Tcl settings that name layers one a line

def strip_tcl_lines(text, removed, pattern, wanted, types, what):
    kept = []
    dropped = 0
    for line in text.splitlines(keepends=True):
        match = pattern.search(line)
        if match and types.get(match.group(2)) != wanted[match.group(1)]:
            raise StackError(f"{what} names {match.group(2)}, not a {wanted[match.group(1)].lower()} layer "
                             "of the technology LEF", EXIT_UNKNOWN)
        if match and match.group(2) in removed:
            dropped += 1
            continue
        kept.append(line)
    result = "".join(kept)
    for name in removed:
        if re.search(r"(^|[\s{])" + re.escape(name) + r"(\s|$)", result, re.M):
            raise StackError(f"{what} still names {name} on a line this script does not know", EXIT_UNKNOWN)
    return result, dropped


# KLayout technology and layer properties

MAP_ENTRY = re.compile(r"^\s*([A-Za-z]\w*)(?:\.\w+)?\s*:\s*(\d+)/\d+\s*$")


def map_entries(lyt):
    """Layer-map entries of the technology as (text, layer name, GDS layer)."""
    entries = []
    for body in re.findall(r"layer_map\(([^)]*)\)", lyt):
        for entry in re.findall(r"'([^']*)'", body):
            match = MAP_ENTRY.match(entry)
            if not match:
                raise StackError(f"layer-map entry '{entry}' in the KLayout technology is not NAME : LAYER/TYPE",
                                 EXIT_UNKNOWN)
            entries.append((entry, match.group(1), match.group(2)))
    return entries


def gds_numbers(lyt, removed):
    """GDS layers of the removed layers, which no kept layer may share."""
    numbers = {}
    for name, number in re.findall(r"<symbols>(\w+)='(\d+)/\d+'</symbols>", lyt):
        numbers.setdefault(number, set()).add(name)
    for _, name, number in map_entries(lyt):
        numbers.setdefault(number, set()).add(name)
    gone = {number for number, names in numbers.items() if names & removed}
    for number in gone:
        if numbers[number] - removed:
            raise StackError(f"GDS layer {number} serves both {', '.join(sorted(numbers[number]))} "
                             "in the KLayout technology", EXIT_UNKNOWN)
    if not gone:
        raise StackError("no GDS layer of the removed stack in the KLayout technology", EXIT_NOTHING)
    return gone


def strip_lyt(text, removed):
    dropped = 0

    def clean_map(match):
        nonlocal dropped
        entries = re.findall(r"'([^']*)'", match.group(1))
        kept = [entry for entry in entries if MAP_ENTRY.match(entry).group(1) not in removed]
        dropped += len(entries) - len(kept)
        return "layer_map(" + ";".join(f"'{entry}'" for entry in kept) + ")"

    result, count = re.subn(r"layer_map\(([^)]*)\)", clean_map, text)
    if count == 0:
        raise StackError("no layer map in the KLayout technology", EXIT_UNKNOWN)

    lines = []
    for line in result.splitlines(keepends=True):
        if ("<connection>" in line or "<symbols>" in line) and words(line) & removed:
            dropped += 1
            continue
        lines.append(line)
    result = "".join(lines)
    for name in removed:
        if re.search(r"['>,]" + re.escape(name) + r"[\s,.'=<:]", result):
            raise StackError(f"the KLayout technology still names {name}", EXIT_UNKNOWN)
    if dropped == 0:
        raise StackError("nothing of the removed stack in the KLayout technology", EXIT_NOTHING)
    return result


def strip_lyp(text, numbers, removed):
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
        raise StackError("no layer of the removed stack in the KLayout layer properties", EXIT_NOTHING)
    for line in result.splitlines():
        source = re.search(r"<source>(\d+)/", line)
        if "<name>" in line and words(line) & removed or source and source.group(1) in numbers:
            raise StackError(f"the KLayout layer properties still name the removed stack: {line.strip()}",
                             EXIT_UNKNOWN)
    return result, dropped


def derive(kit, top):
    """Every output as (relative path, text), and what each lost."""
    missing = [os.path.join(kit, name) for name in KIT_FILES if not os.path.isfile(os.path.join(kit, name))]
    if missing:
        raise StackError("the kit lacks " + ", ".join(missing), EXIT_FILE)
    outputs = []
    notes = []

    lef = read(os.path.join(kit, KIT_LEF))
    types = layer_types(lef)
    removed = set(layers_above(types, top))
    routing = [name for name in types if types[name] == "ROUTING"]
    lef_name = f"asap7_tech_{routing.index(top) + 1}m.lef"
    lef, dropped = strip_lef(lef, types, removed)
    outputs.append((lef_name, lef))
    notes.append(f"{lef_name}: removed {', '.join(dropped)}")

    rc_pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)")
    set_rc, count = strip_tcl_lines(read(os.path.join(kit, KIT_SET_RC)), removed, rc_pattern,
                                    {"layer": "ROUTING", "via": "CUT"}, types, "setRC.tcl")
    if count == 0:
        raise StackError("setRC.tcl has no line for the removed stack", EXIT_NOTHING)
    outputs.append(("setRC.tcl", set_rc))
    notes.append(f"setRC.tcl: removed {count} lines")

    tracks_pattern = re.compile(r"^\s*(make_tracks)\s+(\S+)")
    tracks, count = strip_tcl_lines(read(os.path.join(kit, KIT_TRACKS)), removed, tracks_pattern,
                                    {"make_tracks": "ROUTING"}, types, "make_tracks.tcl")
    if count == 0:
        raise StackError("make_tracks.tcl has no line for the removed stack", EXIT_NOTHING)
    outputs.append(("make_tracks.tcl", tracks))
    notes.append(f"make_tracks.tcl: removed {count} lines")

    lyt = read(os.path.join(kit, KIT_LYT))
    numbers = gds_numbers(lyt, removed)
    outputs.append((KIT_LYT, strip_lyt(lyt, removed)))
    notes.append(f"{KIT_LYT}: removed GDS layers {', '.join(sorted(numbers, key=int))}")

    lyp, count = strip_lyp(read(os.path.join(kit, KIT_LYP)), numbers, removed)
    outputs.append((KIT_LYP, lyp))
    notes.append(f"{KIT_LYP}: removed {count} layer entries")
    return outputs, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--kit", required=True, metavar="DIR",
                        help="ASAP7 platform folder of the flow, such as $FLOW_HOME/platforms/asap7")
    parser.add_argument("--out", required=True, metavar="DIR", help="folder for the derived files, made if missing")
    parser.add_argument("--top", default="M7", metavar="LAYER", help="top routing layer to keep (default M7)")
    args = parser.parse_args()

    try:
        outputs, notes = derive(args.kit, args.top)
    except StackError as error:
        print(f"setup_stack: {error}", file=sys.stderr)
        return error.code
    except (OSError, UnicodeDecodeError) as error:
        print(f"setup_stack: cannot read the kit: {error}", file=sys.stderr)
        return EXIT_FILE

    try:
        for name, text in outputs:
            path = os.path.join(args.out, name)
            os.makedirs(os.path.dirname(path), exist_ok=True)
            write(path, text)
    except OSError as error:
        print(f"setup_stack: cannot write {args.out}: {error}", file=sys.stderr)
        return EXIT_FILE

    for note in notes:
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
