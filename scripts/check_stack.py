#!/usr/bin/env python3
"""Hold a derived metal stack to the installed ASAP7 kit it came from."""

import argparse
import copy
import difflib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

KIT_LEF = "lef/asap7_tech_1x_201209.lef"
SET_RC = "setRC.tcl"
TRACKS = "openRoad/make_tracks.tcl"
LYT = "KLayout/asap7.lyt"
LYP = "KLayout/asap7.lyp"

# LEF statements this check reads, by block
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLEARANCEMEASURE", "USEMINSPACING",
                     "MANUFACTURINGGRID", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN", "FIXEDMASK"}
LIST_BLOCKS = {
    "UNITS": {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "DATABASE", "FREQUENCY"},
    "PROPERTYDEFINITIONS": {"LIBRARY", "COMPONENTPIN", "PIN", "MACRO", "VIA", "VIARULE", "LAYER",
                            "NONDEFAULTRULE"},
}
NAMED_BLOCKS = {
    "LAYER": {"TYPE", "MASK", "PITCH", "DIAGPITCH", "OFFSET", "DIAGWIDTH", "DIAGSPACING", "DIAGMINEDGELENGTH",
              "DIRECTION", "WIDTH", "MINWIDTH", "MAXWIDTH", "AREA", "SPACING", "SPACINGTABLE", "WIREEXTENSION",
              "MINIMUMCUT", "MINSTEP", "MINENCLOSEDAREA", "MINSIZE", "PROTRUSIONWIDTH", "RESISTANCE",
              "CAPACITANCE", "HEIGHT", "THICKNESS", "SHRINKAGE", "CAPMULTIPLIER", "EDGECAPACITANCE",
              "MINIMUMDENSITY", "MAXIMUMDENSITY", "DENSITYCHECKWINDOW", "DENSITYCHECKSTEP",
              "FILLACTIVESPACING", "ENCLOSURE", "PREFERENCLOSURE", "ARRAYSPACING", "PROPERTY",
              "ANTENNAMODEL", "ANTENNAAREARATIO", "ANTENNADIFFAREARATIO", "ANTENNACUMAREARATIO",
              "ANTENNACUMDIFFAREARATIO", "ANTENNAAREAFACTOR", "ANTENNASIDEAREARATIO",
              "ANTENNADIFFSIDEAREARATIO", "ANTENNACUMSIDEAREARATIO", "ANTENNACUMDIFFSIDEAREARATIO",
              "ANTENNASIDEAREAFACTOR", "ANTENNACUMROUTINGPLUSCUT", "ANTENNAGATEPLUSDIFF",
              "ANTENNAAREAMINUSDIFF"},
    "VIA": {"LAYER", "RECT", "POLYGON", "RESISTANCE", "VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE",
            "ROWCOL", "ORIGIN", "OFFSET", "PATTERN", "PROPERTY"},
    "VIARULE": {"LAYER", "DIRECTION", "ENCLOSURE", "WIDTH", "RECT", "SPACING", "RESISTANCE", "OVERHANG",
                "METALOVERHANG", "PROPERTY", "VIA"},
    "SITE": {"CLASS", "SYMMETRY", "ROWPATTERN", "SIZE"},
}


class Check:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value):
        print(f"  {name}: {value}")

    def expect(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.misses += 1


class Unparsed(Exception):
    pass


def normal(text):
    return " ".join(text.split())


def names_in(text):
    return set(re.findall(r"[A-Za-z]\w*", text))


# Technology LEF

def without_comments(text):
    """LEF text with comments blanked; a # inside a quoted string stays."""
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


class LefReader:
    def __init__(self, text):
        self.text = without_comments(text)
        self.position = 0

    def line(self):
        return self.text.count("\n", 0, self.position) + 1

    def skip_space(self):
        while self.position < len(self.text) and self.text[self.position].isspace():
            self.position += 1

    def peek_word(self):
        self.skip_space()
        match = re.compile(r"\S+").match(self.text, self.position)
        return match.group(0) if match else None

    def word(self):
        found = self.peek_word()
        if found is None:
            raise Unparsed(f"line {self.line()}: the file ends inside a block")
        self.position += len(found)
        return found

    def rest_of_line(self):
        end = self.text.find("\n", self.position)
        end = len(self.text) if end < 0 else end
        found = self.text[self.position:end]
        self.position = end
        return normal(found)

    def statement(self):
        """Text up to the next semicolon outside a quoted string."""
        start = self.position
        quoted = False
        while self.position < len(self.text):
            character = self.text[self.position]
            self.position += 1
            if character == '"':
                quoted = not quoted
            elif character == ";" and not quoted:
                return normal(self.text[start:self.position])
        raise Unparsed(f"line {self.text.count(chr(10), 0, start) + 1}: statement without a closing semicolon")

    def body(self, kind, name, keywords):
        statements = []
        while True:
            first = self.peek_word()
            if first is None:
                raise Unparsed(f"{kind} {name} has no END")
            if first == "END":
                line = self.line()
                self.word()
                closing = self.word()
                if closing != name:
                    raise Unparsed(f"line {line}: END {closing} inside {kind} {name}")
                return statements
            if first not in keywords:
                raise Unparsed(f"line {self.line()}: {first} is no statement of {kind} {name} that this check reads")
            statements.append(self.statement())

    def blocks(self):
        """Every top-level block as a dict; anything not understood raises Unparsed."""
        found = []
        while True:
            first = self.peek_word()
            if first is None:
                raise Unparsed("no END LIBRARY")
            line = self.line()
            if first in HEADER_STATEMENTS:
                found.append({"kind": "statement", "name": first, "header": "", "body": [self.statement()],
                              "line": line})
            elif first in LIST_BLOCKS:
                self.word()
                found.append({"kind": first, "name": first, "header": self.rest_of_line(),
                              "body": self.body(first, first, LIST_BLOCKS[first]), "line": line})
            elif first in NAMED_BLOCKS:
                self.word()
                name = self.word()
                header = self.rest_of_line()
                found.append({"kind": first, "name": name, "header": header,
                              "body": self.body(first, name, NAMED_BLOCKS[first]), "line": line})
            elif first == "END":
                self.word()
                if self.word() != "LIBRARY" or self.peek_word() is not None:
                    raise Unparsed(f"line {line}: END outside a block, or text after END LIBRARY")
                return found
            else:
                raise Unparsed(f"line {line}: no reader for {first}")


def block_layers(block):
    named = set()
    for statement in block["body"]:
        words = statement.rstrip(";").split()
        if words[0] == "LAYER":
            named.add(words[1])
        elif words[0] == "LAYERS":
            named |= set(words[1:])
    return named


def layer_type(block):
    for statement in block["body"]:
        words = statement.rstrip(";").split()
        if words[0] == "TYPE" and len(words) > 1:
            return words[1]
    return None


def label(block):
    return block["name"] if block["kind"] in ("statement", block["name"]) else f"{block['kind']} {block['name']}"


def first_difference(kit_lines, stack_lines):
    for tag, kit_start, _, stack_start, _ in \
            difflib.SequenceMatcher(a=kit_lines, b=stack_lines, autojunk=False).get_opcodes():
        if tag == "replace":
            return f"'{kit_lines[kit_start]}' is '{stack_lines[stack_start]}' in the stack"
        if tag == "delete":
            return f"'{kit_lines[kit_start]}' is missing from the stack"
        if tag == "insert":
            return f"the stack adds '{stack_lines[stack_start]}'"
    return None


def block_difference(kit, stack):
    if kit["header"] != stack["header"]:
        return f"header '{kit['header']}' is '{stack['header']}' in the stack"
    return first_difference(kit["body"], stack["body"])


def read_lef(check, path, what):
    try:
        with open(path) as handle:
            blocks = LefReader(handle.read()).blocks()
    except (OSError, UnicodeDecodeError, Unparsed) as error:
        check.expect(False, f"{what} technology LEF parses ({error})")
        return None
    keys = [(block["kind"], block["name"]) for block in blocks]
    twice = sorted({f"{kind} {name}" for kind, name in keys if keys.count((kind, name)) > 1})
    check.expect(not twice, f"{what} technology LEF parses ({len(blocks)} blocks"
                 + (f"; {twice[0]} stands twice)" if twice else ")"))
    return blocks if not twice else None


def check_lef(check, kit_dir, stack_dir, top):
    """Removed layers as a set, or None when the kit cannot tell them."""
    kit = read_lef(check, os.path.join(kit_dir, KIT_LEF), "the kit's")
    if kit is None:
        return None
    layers = [block for block in kit if block["kind"] == "LAYER"]
    stack_layers = [block["name"] for block in layers if layer_type(block) in ("ROUTING", "CUT")]
    routing = [block["name"] for block in layers if layer_type(block) == "ROUTING"]
    if top not in routing:
        check.expect(False, f"{top} is a routing layer of the kit")
        return None
    removed = stack_layers[stack_layers.index(top) + 1:]
    check.figure("removed_layers", " ".join(removed) or "none")
    check.expect(bool(removed), f"the kit has layers above {top}")
    removed = set(removed)

    lef_name = f"asap7_tech_{routing.index(top) + 1}m.lef"
    stack = read_lef(check, os.path.join(stack_dir, lef_name), "the stack's")
    if stack is None:
        return removed

    stack_by_key = {(block["kind"], block["name"]): block for block in stack}
    kit_keys = {(block["kind"], block["name"]) for block in kit}
    gone = [block for block in kit if (block["kind"] == "LAYER" and block["name"] in removed)
            or (block["kind"] in ("VIA", "VIARULE") and block_layers(block) & removed)]
    gone_keys = {(block["kind"], block["name"]) for block in gone}
    kept = [block for block in kit if (block["kind"], block["name"]) not in gone_keys]

    stack_routing = [block["name"] for block in stack if block["kind"] == "LAYER" and layer_type(block) == "ROUTING"]
    check.expect(stack_routing[-1:] == [top], f"{top} is the top routing layer of the stack"
                 + (f" (top is {stack_routing[-1]})" if stack_routing and stack_routing[-1] != top else ""))

    for kinds, what in ((("LAYER",), f"every layer above {top} is gone"),
                        (("VIA", "VIARULE"), "every via and via rule that names one is gone")):
        blocks = [block for block in gone if block["kind"] in kinds]
        left = [block["name"] for block in blocks if (block["kind"], block["name"]) in stack_by_key]
        check.expect(bool(blocks) and not left, f"{what} ("
                     + (f"{', '.join(left)} still there" if left else ", ".join(block["name"] for block in blocks)) + ")")

    groups = [
        ("header statements, units and property definitions unchanged", ("statement", "UNITS", "PROPERTYDEFINITIONS")),
        ("every kept layer unchanged", ("LAYER",)),
        ("every kept via unchanged", ("VIA",)),
        ("every kept via rule unchanged", ("VIARULE",)),
        ("every site unchanged", ("SITE",)),
    ]
    for what, kinds in groups:
        blocks = [block for block in kept if block["kind"] in kinds]
        if not blocks:
            print(f"  note: the kit's technology LEF has no {'/'.join(kinds)} block to compare")
            continue
        faults = []
        for block in blocks:
            other = stack_by_key.get((block["kind"], block["name"]))
            if other is None:
                faults.append(f"{label(block)} is missing")
                continue
            difference = block_difference(block, other)
            if difference:
                faults.append(f"{label(block)}: {difference}")
        check.expect(not faults, f"{what} ({len(blocks)}" + (f"; {len(faults)} differ, first {faults[0]})" if faults else ")"))

    # Properties and spacing tables are inside the layers, and are counted on their own
    for keyword, what in (("PROPERTY", "property"), ("SPACINGTABLE", "spacing table")):
        count = 0
        faults = []
        for block in kept:
            if block["kind"] != "LAYER":
                continue
            wanted = [statement for statement in block["body"] if statement.split()[0] == keyword]
            other = stack_by_key.get((block["kind"], block["name"]))
            found = [statement for statement in other["body"] if statement.split()[0] == keyword] if other else []
            count += len(wanted)
            difference = first_difference(wanted, found)
            if difference:
                faults.append(f"LAYER {block['name']}: {difference}")
        check.expect(not faults, f"every {what} of the kept layers unchanged ({count}"
                     + (f"; first {faults[0]})" if faults else ")"))

    extra = [label(block) for block in stack if (block["kind"], block["name"]) not in kit_keys]
    check.expect(not extra, "the stack has no block the kit lacks" + (f" ({extra[0]})" if extra else ""))
    order = [(block["kind"], block["name"]) for block in stack if (block["kind"], block["name"]) in kit_keys]
    wanted = [(block["kind"], block["name"]) for block in kept if (block["kind"], block["name"]) in stack_by_key]
    check.expect(order == wanted, "the stack keeps the kit's order of blocks")
    named = sorted({name for block in stack for text in [block["header"]] + block["body"]
                    for name in names_in(text) & removed})
    check.expect(not named, "the stack's LEF names no removed layer" + (f" ({', '.join(named)})" if named else ""))
    return removed


# Tcl settings

RC_LINE = re.compile(r"^(set_layer_rc\s+-(?:layer|via)\s+\S+|set_wire_rc)\s")
TRACKS_LINE = re.compile(r"^make_tracks\s+\S+\s")


def tcl_lines(path, pattern):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = normal(line)
            if not text:
                continue
            if not text.startswith("#") and not pattern.match(text + " "):
                raise Unparsed(f"line {number}: {text}")
            lines.append(text)
    return lines


def check_tcl(check, kit_path, stack_path, name, pattern, removed):
    try:
        kit = tcl_lines(kit_path, pattern)
        stack = tcl_lines(stack_path, pattern)
    except (OSError, UnicodeDecodeError, Unparsed) as error:
        check.expect(False, f"{name}: could not read every line ({error})")
        return
    wanted = [line for line in kit if not names_in(line) & removed]
    difference = first_difference(wanted, stack)
    check.expect(difference is None, f"{name}: only the lines that name a removed layer are gone "
                 f"({len(kit) - len(wanted)} of {len(kit)})" + (f"; {difference}" if difference else ""))


# KLayout files

MAP_ENTRY = re.compile(r"^\s*([A-Za-z]\w*)(?:\.\w+)?\s*:\s*(\d+)/\d+\s*$")


def read_xml(path):
    parser = ElementTree.XMLParser(target=ElementTree.TreeBuilder(insert_comments=True, insert_pis=True))
    return ElementTree.parse(path, parser).getroot()


def map_entries(text):
    """Layer-map entries as (layer name, GDS layer, text)."""
    match = re.fullmatch(r"\s*layer_map\((.*)\)\s*", text or "", re.S)
    if not match:
        raise Unparsed(f"layer map '{normal(text or '')}'")
    entries = []
    for entry in re.findall(r"'([^']*)'", match.group(1)):
        parsed = MAP_ENTRY.match(entry)
        if not parsed:
            raise Unparsed(f"layer-map entry '{entry}'")
        entries.append((parsed.group(1), parsed.group(2), normal(entry)))
    return entries


def canonical(element, path="", found=None):
    """Every element as one line of path, attributes and text, whitespace normalised.
    A layer map becomes its list of entries, and a layer-properties entry is
    named by its source in the path."""
    found = [] if found is None else found
    tag = element.tag if isinstance(element.tag, str) else "#comment"
    source = element.find("source") if isinstance(element.tag, str) else None
    here = f"{path}/{tag}" + (f"[{normal(source.text or '')}]" if source is not None else "")
    text = normal(element.text or "")
    entries = map_entries(element.text) if tag == "layer-map" else []
    if tag == "layer-map":
        text = "layer_map"
    attributes = "".join(f" {key}='{value}'" for key, value in sorted(element.attrib.items()))
    tail = normal(element.tail or "")
    found.append(f"{here}{attributes} = {text}" + (f" + {tail}" if tail else ""))
    found += [f"{here}/entry = {entry}" for _, _, entry in entries]
    for child in element:
        canonical(child, here, found)
    return found


def prune(element, drop):
    for child in list(element):
        if drop(child):
            element.remove(child)
        else:
            prune(child, drop)


def compare_trees(wanted, stack):
    return first_difference(canonical(wanted), canonical(stack))


def check_lyt(check, kit_dir, stack_dir, removed):
    """GDS layers of the removed layers, or None."""
    try:
        kit = read_xml(os.path.join(kit_dir, LYT))
        stack = read_xml(os.path.join(stack_dir, LYT))
        numbers = {}
        for element in kit.iter("symbols"):
            match = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/\d+(?:\s*-\s*\d+/\d+)?'\s*", element.text or "")
            if not match:
                raise Unparsed(f"symbol '{element.text}'")
            numbers.setdefault(match.group(2), set()).add(match.group(1))
        for element in kit.iter("layer-map"):
            for name, number, _ in map_entries(element.text):
                numbers.setdefault(number, set()).add(name)
        for element in stack.iter("layer-map"):
            map_entries(element.text)
    except (OSError, ElementTree.ParseError, Unparsed) as error:
        check.expect(False, f"{LYT}: could not read every element ({error})")
        return None

    gone = {number for number, names in numbers.items() if names & removed}
    shared = sorted(number for number in gone if numbers[number] - removed)
    check.expect(bool(gone) and not shared, f"{LYT}: the removed layers have GDS layers of their own ("
                 + (f"{shared[0]} is shared)" if shared else ", ".join(sorted(gone, key=int)) + ")"))

    wanted = copy.deepcopy(kit)
    dropped = 0
    for element in wanted.iter("layer-map"):
        entries = map_entries(element.text)
        kept = [entry for name, _, entry in entries if name not in removed]
        dropped += len(entries) - len(kept)
        element.text = "layer_map(" + ";".join(f"'{entry}'" for entry in kept) + ")"

    def named(element):
        return element.tag in ("connection", "symbols") and bool(names_in(element.text or "") & removed)

    dropped += sum(1 for element in wanted.iter() if named(element))
    prune(wanted, named)
    difference = compare_trees(wanted, stack)
    check.expect(difference is None, f"{LYT}: only the layer-map entries, connections and symbols of the removed "
                 f"layers are gone ({dropped})" + (f"; {difference}" if difference else ""))
    left = sorted({name for element in stack.iter() for name in names_in(element.text or "") & removed})
    check.expect(not left, f"{LYT}: names no removed layer" + (f" ({', '.join(left)})" if left else ""))
    return gone


def source_layer(element):
    source = element.find("source")
    match = re.match(r"\s*(\d+)/\d+", source.text or "") if source is not None else None
    return match.group(1) if match else None


def check_lyp(check, kit_dir, stack_dir, removed, numbers):
    try:
        kit = read_xml(os.path.join(kit_dir, LYP))
        stack = read_xml(os.path.join(stack_dir, LYP))
    except (OSError, ElementTree.ParseError) as error:
        check.expect(False, f"{LYP}: could not read every element ({error})")
        return

    def on_removed(element):
        return element.tag == "properties" and source_layer(element) in numbers

    wanted = copy.deepcopy(kit)
    dropped = sum(1 for element in wanted.iter() if on_removed(element))
    prune(wanted, on_removed)
    difference = compare_trees(wanted, stack)
    check.expect(difference is None, f"{LYP}: only the entries on GDS layers {', '.join(sorted(numbers, key=int))} "
                 f"are gone ({dropped})" + (f"; {difference}" if difference else ""))
    left = sorted({source_layer(element) for element in stack.iter("properties") if source_layer(element) in numbers}
                  | {name for element in stack.iter("name") for name in names_in(element.text or "") & removed})
    check.expect(not left, f"{LYP}: names no removed layer or its GDS layer" + (f" ({', '.join(left)})" if left else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, metavar="DIR", help="ASAP7 platform folder the stack came from")
    parser.add_argument("--stack", required=True, metavar="DIR", help="output folder of setup_stack.py")
    parser.add_argument("--top", default="M7", metavar="LAYER", help="top routing layer of the stack (default M7)")
    args = parser.parse_args()

    check = Check()
    print(f"check_stack: {args.stack} against {args.kit}, top layer {args.top}")
    removed = check_lef(check, args.kit, args.stack, args.top)
    if removed:
        check_tcl(check, os.path.join(args.kit, SET_RC), os.path.join(args.stack, SET_RC), SET_RC, RC_LINE, removed)
        check_tcl(check, os.path.join(args.kit, TRACKS), os.path.join(args.stack, "make_tracks.tcl"),
                  "make_tracks.tcl", TRACKS_LINE, removed)
        numbers = check_lyt(check, args.kit, args.stack, removed)
        if numbers:
            check_lyp(check, args.kit, args.stack, removed, numbers)
        else:
            check.expect(False, f"{LYP}: compared (no GDS layers known for the removed layers)")
    else:
        check.expect(False, "setRC.tcl, make_tracks.tcl and the KLayout files compared (no removed layers known)")

    print(f"check_stack: {check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
