#!/usr/bin/env python3
"""Checks of mdp's hand-off views against the final layout and its flat timing."""

import argparse
import json
import re
import shutil
import sys
import tomllib
from bisect import bisect_right
from pathlib import Path

TOP_LAYER = "M7"
SDC_TOLERANCE_PS = 0.5

# Port groups by name prefix. The resets have no budget (a set_max_delay
# bounds them), and scan_en and test_mode are held by case analysis, so none
# of them is compared.
PORT_GROUPS = [
    ("issue", "input", r"iss_(ld|st)_|iss_region"),
    ("load address", "input", r"lda_"),
    ("store address", "input", r"sta_"),
    ("commit and flush", "input", r"cmt_"),
    ("uncore link in", "input", r"unc_"),
    ("scan in", "input", r"scan_in"),
    ("issue ready", "output", r"iss_"),
    ("predictions", "output", r"prd_"),
    ("rollback", "output", r"rbk_"),
    ("uncore link out", "output", r"unc_"),
    ("scan out", "output", r"scan_out"),
]
UNCOMPARED = r"rst_core_n|rst_uncore_n|scan_en|test_mode|clk_core|clk_uncore"


class Verdicts:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def pairs(values, what):
    found = {}
    for value in values or []:
        if "=" not in value:
            sys.exit(f"check_views: {what} takes CORNER=FILE, not {value}")
        corner, path = value.split("=", 1)
        found[corner] = path
    return found


# Layouts

def layer_map(lyt_path):
    """Names and GDS layer numbers of a KLayout technology's layer map."""
    text = Path(lyt_path).read_text()
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        sys.exit(f"check_views: no layer map in {lyt_path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def removed_layers(lyt_path, kit_lyt_path):
    """GDS layer numbers that the kit maps and the seven-layer stack does not, by name."""
    stack = layer_map(lyt_path)
    kit = layer_map(kit_lyt_path)
    kept = {layer for layer, _ in stack.values()}
    removed = {}
    for name, (layer, _) in kit.items():
        if name not in stack and layer not in kept:
            removed.setdefault(layer, name.split(".")[0])
    if not removed:
        sys.exit(f"check_views: {kit_lyt_path} maps no layer that {lyt_path} leaves out")
    return removed


def check_gds(args, verdicts):
    import klayout.db as db

    removed = removed_layers(args.lyt, args.kit_lyt)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    verdicts.check(len(tops) == 1 and tops[0].name == args.top,
                   f"GDS {args.gds} has the one top cell {args.top} ({', '.join(cell.name for cell in tops)})")
    top = tops[0]
    found = []
    above = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.begin_shapes_rec(index).at_end():
            continue
        found.append(f"{info.layer}/{info.datatype}")
        if info.layer in removed:
            above.append(f"{removed[info.layer]} ({info.layer}/{info.datatype})")
    stack = layer_map(args.lyt)
    metals = sorted({name for name in stack if re.fullmatch(r"M\d+", name)}, key=lambda name: int(name[1:]))
    empty = [name for name in metals if f"{stack[name][0]}/{stack[name][1]}" not in found]
    verdicts.check(not empty, f"GDS has shapes on {metals[0]} to {metals[-1]}" + (f": none on {', '.join(empty)}" if empty else ""))
    ok = verdicts.check(not above, f"GDS has no shape above {TOP_LAYER}" +
                        (f": found {', '.join(above)}" if above else f" ({len(found)} layers with shapes)"))
    if ok and args.out and not verdicts.failed:
        shutil.copyfile(args.gds, args.out)
        print(f"copied {args.gds} to {args.out}")
    if args.def_path:
        check_layout_notch(args, layout, top, stack, verdicts)


def check_layout_notch(args, layout, top, stack, verdicts):
    """Nothing of the final layout in the notch: no drawn shape in the GDS and no component in the DEF."""
    import klayout.db as db

    _, outline = def_pins(args.def_path)
    notch = notch_of(outline)
    names = {value: name for name, value in stack.items()}
    area = db.Region(db.Box(*(round(value / layout.dbu) for value in notch)))

    # The search goes by bounding box, so each shape it finds is cut against
    # the notch itself: the L of the die boundary has the whole box as its own.
    found = []
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers += 1
        shapes = top.begin_shapes_rec_overlapping(index, area.bbox())
        count = 0
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                if not (db.Region(shape.polygon.transformed(shapes.trans())) & area).is_empty():
                    count += 1
            shapes.next()
        if count:
            found.append(f"{names.get((info.layer, info.datatype), 'unnamed')} {info.layer}/{info.datatype} ({count})")
    verdicts.check(not found, f"GDS has no shape in the notch {box_text(notch)}, on any of its {layers} layers" +
                   (f": found {', '.join(found[:6])}" if found else ""))

    sizes = macro_sizes(args.lef)
    components = def_components(args.def_path, sizes)
    inside = [name for name, box in components if overlaps(box, notch)]
    verdicts.check(not inside, f"no component of the final DEF lies in the notch ({len(components)} placed)" +
                   (f": {len(inside)} do, such as {', '.join(inside[:4])}" if inside else ""))


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths or []:
        macro = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"MACRO\s+(\S+)", line)
            if found:
                macro = found[1]
                continue
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
            if found and macro and macro not in sizes:
                sizes[macro] = (float(found[1]), float(found[2]))
    if not sizes:
        sys.exit("check_views: no macro sizes in the LEF files given with --lef")
    return sizes


def def_components(def_path, sizes):
    """Placed components of a DEF as (name, box in um)."""
    units = None
    components = []
    unread = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found[1])
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not line.lstrip().startswith("- "):
                continue
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;", line)
            if not found or found[2] not in sizes:
                unread.append(line.strip())
                continue
            name, master, x, y, orient = found.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / units, int(y) / units
            components.append((name, (x, y, x + width, y + height)))
    if unread or not components:
        sys.exit(f"check_views: {len(unread)} components of {def_path} not read, such as {unread[:2]}" if unread
                 else f"check_views: {def_path} has no placed component")
    return components


# LEF abstract

def def_pins(def_path):
    """Signal pins of a DEF as {name: (direction, layer, (x0, y0, x1, y1))} in um, and the outline."""
    pins = {}
    units = None
    outline = None
    current = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found[1])
            if outline is None and line.lstrip().startswith("DIEAREA"):
                outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if line.startswith("PINS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END PINS"):
                break
            found = re.match(r"\s*- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", line)
            if found:
                name, direction, use = found.groups()
                current = {"name": name, "direction": direction, "use": use, "shapes": []}
                pins[name] = current
                continue
            found = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and current:
                current["shapes"].append((found[1], [int(value) for value in found.groups()[1:]]))
                continue
            found = re.match(r"\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and current:
                if found[3] != "N":
                    sys.exit(f"check_views: pin {current['name']} has orientation {found[3]}, which this check does not turn")
                x, y = int(found[1]), int(found[2])
                current["shapes"] = [(layer, ((x + box[0]) / units, (y + box[1]) / units,
                                              (x + box[2]) / units, (y + box[3]) / units))
                                     for layer, box in current["shapes"]]
    if not pins or outline is None:
        sys.exit(f"check_views: {def_path} has no PINS section or no DIEAREA")
    return pins, outline


def stack_layers(tech_lef):
    """Routing and cut layers of a technology LEF in order, and all layer names."""
    text = Path(tech_lef).read_text()
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M)
    ordered = [name for name, kind in layers if kind in ("ROUTING", "CUT")]
    kinds = dict(layers)
    return ordered, kinds


def covered(boxes, region):
    """Whether a union of boxes covers a rectangle."""
    x0, y0, x1, y1 = region
    xs = sorted({x0, x1} | {value for box in boxes for value in (box[0], box[2]) if x0 < value < x1})
    ys = sorted({y0, y1} | {value for box in boxes for value in (box[1], box[3]) if y0 < value < y1})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def overlaps(box, other):
    """Whether two boxes share an area, not only an edge."""
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def clearance(box, other):
    """Distance between two boxes, 0 where they touch or overlap."""
    dx = max(other[0] - box[2], box[0] - other[2], 0)
    dy = max(other[1] - box[3], box[1] - other[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def box_text(box):
    return f"({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g})"


def notch_of(outline):
    """The one rectangle of the bounding box outside the outline."""
    _, parts = outline_parts(outline)
    if len(parts["out"]) != 1:
        sys.exit(f"check_views: the outline {outline} has {len(parts['out'])} parts outside it, not one notch")
    return parts["out"][0]


def outline_parts(outline):
    """The bounding box, and its parts inside and outside a rectilinear outline."""
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})

    def inside(x, y):
        crossings = 0
        for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
            if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
                crossings += 1
        return crossings % 2 == 1

    parts = {"in": [], "out": []}
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            parts["in" if inside((x0 + x1) / 2, (y0 + y1) / 2) else "out"].append((x0, y0, x1, y1))
    return (xs[0], ys[0], xs[-1], ys[-1]), parts


def check_lef(args, verdicts):
    ordered, kinds = stack_layers(args.tech_lef)
    kit_ordered, _ = stack_layers(args.kit_tech_lef)
    below = set(ordered[:ordered.index(TOP_LAYER) + 1])
    above = set(kit_ordered[kit_ordered.index(TOP_LAYER) + 1:])

    # Layers named in the file, read as text, so that a layer the reader drops still counts
    text = Path(args.lef).read_text()
    named = {}
    section = "header"
    for line in text.splitlines():
        found = re.match(r"\s*(PIN|OBS)\b\s*(\S*)", line)
        if found:
            section = f"{found[1]} {found[2]}".strip()
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            named.setdefault(found[1], set()).add(section)
    wrong = []
    for layer, where in sorted(named.items()):
        if layer in above:
            wrong.append(f"{layer} lies above {TOP_LAYER} ({', '.join(sorted(where))})")
        elif layer not in kinds:
            wrong.append(f"{layer} is not a layer of the seven-layer technology ({', '.join(sorted(where))})")
        elif kinds[layer] in ("ROUTING", "CUT") and layer not in below:
            wrong.append(f"{layer} lies above {TOP_LAYER} ({', '.join(sorted(where))})")
    verdicts.check(not wrong, f"LEF {args.lef} names no layer above {TOP_LAYER}" + (": " + "; ".join(wrong) if wrong else ""))

    # The reader's own complaints, less those about the kit's files and the
    # small top's floorplan
    complaints = []
    lines = Path(args.log).read_text().splitlines()
    for number, line in enumerate(lines):
        if not re.search(r"\[(WARNING|ERROR) \w+-\d+\]", line) or args.kit_dir in line or "IFP-0028" in line:
            continue
        if "ORD-2056" in line:
            listed = []
            for following in lines[number + 1:]:
                if not following.startswith(" "):
                    break
                listed.append(following.strip())
            if "mdp" not in listed:
                continue
        complaints.append(line.strip())
    verdicts.check(not complaints, "the open tool read the LEF and the Liberty models without a warning of its own" +
                   (": " + " | ".join(complaints[:5]) if complaints else ""))

    # The abstract as the open tool read it
    macro = None
    lef_pins = {}
    obstructions = {}
    for line in Path(args.dump).read_text().splitlines():
        words = line.split()
        if words[0] == "lef_macro":
            macro = words[1:]
        elif words[0] == "lef_pin":
            name, direction, use, layer = words[1:5]
            lef_pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})["shapes"].append(
                (layer, tuple(float(value) for value in words[5:9])))
        elif words[0] == "lef_obs":
            obstructions.setdefault(words[1], []).append(tuple(float(value) for value in words[2:6]))
    pins, outline = def_pins(args.def_path)
    box, parts = outline_parts(outline)
    width, height = box[2] - box[0], box[3] - box[1]
    verdicts.check(macro is not None and macro[1] == "BLOCK" and abs(float(macro[2]) - width) < 1e-3
                   and abs(float(macro[3]) - height) < 1e-3,
                   f"macro mdp is a BLOCK of {width:g} x {height:g} um, the die's bounding box (read {' '.join(macro or ['nothing'])})")

    # Signal pins, each on its edge and layer
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signal) - set(lef_pins))
    extra = sorted(name for name in set(lef_pins) - set(pins))
    moved = []
    off_edge = []
    for name, pin in signal.items():
        read = lef_pins.get(name)
        if read is None:
            continue
        expected = sorted((layer, tuple(round(value, 3) for value in shape)) for layer, shape in pin["shapes"])
        found = sorted((layer, tuple(round(value, 3) for value in shape)) for layer, shape in read["shapes"])
        if expected != found or read["direction"] != pin["direction"]:
            moved.append(f"{name} (DEF {pin['direction']} {expected}, LEF {read['direction']} {found})")
        for layer, shape in read["shapes"]:
            if not (abs(shape[0] - box[0]) < 1e-3 or abs(shape[2] - box[2]) < 1e-3 or
                    abs(shape[1] - box[1]) < 1e-3 or abs(shape[3] - box[3]) < 1e-3):
                off_edge.append(name)
    verdicts.check(not missing and not extra, f"LEF has the {len(signal)} signal pins of the layout" +
                   (f": missing {missing[:5]}" if missing else "") + (f": not in the layout {extra[:5]}" if extra else ""))
    verdicts.check(not moved, f"every signal pin has the layout's direction, layer and shape" +
                   (f": {len(moved)} differ, such as {moved[0]}" if moved else ""))
    verdicts.check(not off_edge, "every signal pin lies on the outline" +
                   (f": {len(off_edge)} do not, such as {off_edge[:3]}" if off_edge else ""))

    # Supplies on the top layer under the feed points
    sources = tomllib.loads(Path(args.power).read_text())["power"]["sources"]
    for net, points in sources.items():
        read = lef_pins.get(net)
        if read is None:
            verdicts.check(False, f"LEF has a {net} pin")
            continue
        layers = {layer for layer, _ in read["shapes"]}
        uncovered = [f"({x:g}, {y:g})" for layer, x, y in points
                     if not any(layer == shape_layer and shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]
                                for shape_layer, shape in read["shapes"])]
        verdicts.check(layers == {TOP_LAYER} and not uncovered and read["use"] in ("POWER", "GROUND"),
                       f"{net} is a {read['use']} pin on {', '.join(sorted(layers))}, {len(read['shapes'])} straps under "
                       f"{len(points)} feed points" + (f": no strap under {', '.join(uncovered[:4])}" if uncovered else ""))

    # Obstructions over the L on every routing layer
    routing = [layer for layer in ordered if kinds[layer] == "ROUTING" and layer in below]
    open_layers = [layer for layer in routing if not all(covered(obstructions.get(layer, []), part) for part in parts["in"])]
    verdicts.check(not open_layers, f"obstructions cover the L on {routing[0]} to {routing[-1]}, so no track inside the block is free" +
                   (f": open on {', '.join(open_layers)}" if open_layers else ""))

    # Nothing in the notch
    notch = notch_of(outline)
    inside = [f"{layer} obstruction {box_text(shape)}" for layer, shapes in obstructions.items() for shape in shapes
              if overlaps(shape, notch)]
    inside += [f"pin {name} on {layer} {box_text(shape)}" for name, pin in lef_pins.items() for layer, shape in pin["shapes"]
               if overlaps(shape, notch)]
    verdicts.check(not inside, f"nothing of the abstract lies in the notch {box_text(notch)}" +
                   (f": {len(inside)} shapes do, such as {'; '.join(inside[:4])}" if inside else ""))

    # The L on OVERLAP
    outline_shapes = obstructions.get("OVERLAP", [])
    if not outline_shapes:
        verdicts.check(False, "the abstract draws the L on OVERLAP: it has no OVERLAP outline")
    else:
        uncovered = [box_text(part) for part in parts["in"] if not covered(outline_shapes, part)]
        beyond = [box_text(shape) for shape in outline_shapes
                  if any(overlaps(shape, part) for part in parts["out"]) or not covered([box], shape)]
        verdicts.check(not uncovered and not beyond, f"the abstract draws the L on OVERLAP ({len(outline_shapes)} rectangles)" +
                       (f": leaves out {', '.join(uncovered)}" if uncovered else "") + (f": reaches beyond the L with {', '.join(beyond)}" if beyond else ""))

    # A reader whose technology has no OVERLAP layer drops the rest of the OBS
    # section from that layer on, so it must come last.
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    order = re.findall(r"^\s*LAYER\s+(\S+)\s*;", section[1], re.M) if section else []
    verdicts.check(bool(order) and order[-1] == "OVERLAP" and order.count("OVERLAP") == 1,
                   f"OVERLAP is the last layer of the OBS section ({', '.join(order[-2:]) or 'no OBS section'})")


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def liberty_tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty near {text[position:position + 60]!r}")
            return
        position = found.end()
        comment, string, punctuation, continuation, word = found.groups()
        if comment is not None or continuation is not None:
            continue
        if string is not None:
            yield string
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word


def parse_liberty(path):
    stream = list(liberty_tokens(Path(path).read_text()))
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(stream[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] != ";":
                    value.append(stream[position])
                    position += 1
                position += 1
                group.attrs[name] = " ".join(value).strip('"')
            elif stream[position] == "(":
                values = arguments()
                if stream[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    if stream[position] == ";":
                        position += 1
                    group.attrs.setdefault(name, values)
            else:
                raise ValueError(f"unexpected {stream[position]!r} after {name} in {path}")
        position += 1
        return group

    name = stream[0]
    position = 1
    values = arguments()
    if stream[position] != "{":
        raise ValueError(f"{path} does not open its library group")
    position += 1
    return body(Group(name, values))


def interpolate(indices, values, x):
    if len(indices) == 1:
        return values[0]
    i = max(0, min(len(indices) - 2, bisect_right(indices, x) - 1))
    return values[i] + (values[i + 1] - values[i]) * (x - indices[i]) / (indices[i + 1] - indices[i])


class Model:
    def __init__(self, path):
        self.path = path
        self.library = parse_liberty(path)
        self.templates = {group.args[0]: group.attrs for group in self.library.groups if group.kind == "lu_table_template"}
        cells = [group for group in self.library.groups if group.kind == "cell"]
        self.cell = cells[0] if len(cells) == 1 else None
        self.pins = {}
        for group in self.cell.groups if self.cell else []:
            if group.kind == "pin":
                self.pins[group.args[0]] = group
            elif group.kind == "bus":
                for member in group.groups:
                    if member.kind == "pin":
                        self.pins[member.args[0]] = member

    def lookup(self, table, x1, x2):
        template = self.templates.get(table.args[0]) if table.args else None
        rows = [[float(value) for value in row.split(",")] for row in table.attrs["values"]]
        if template is None:
            return rows[0][0]
        variables = [template.get("variable_1"), template.get("variable_2")]
        first = [float(value) for value in (table.attrs.get("index_1") or template["index_1"])[0].split(",")]
        if "index_2" not in template and "index_2" not in table.attrs:
            return interpolate(first, rows[0], x1)
        second = [float(value) for value in (table.attrs.get("index_2") or template["index_2"])[0].split(",")]
        if variables[0] not in ("related_pin_transition", "input_net_transition"):
            raise ValueError(f"{self.path}: table {table.args[0]} starts with {variables[0]}")
        return interpolate(first, [interpolate(second, row, x2) for row in rows], x1)

    def arcs(self, pin, timing_type, clock, late_only=False):
        found = []
        for timing in self.pins[pin].groups:
            if timing.kind != "timing" or timing.attrs.get("timing_type") != timing_type:
                continue
            if timing.attrs.get("related_pin") != clock:
                continue
            # The writer puts the early times in the groups with an sdf_cond.
            if late_only and "sdf_cond" in timing.attrs:
                continue
            found.append(timing)
        return found


def def_ports(def_path):
    pins, _ = def_pins(def_path)
    return {name: pin["direction"].lower() for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def read_flat(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[3] == "none":
            rows.append({"kind": words[0], "port": words[1], "edge": words[2], "clock": None})
            continue
        kind, port, edge, clock = words[:4]
        flat, port_slew, clock_slew = (float(value) for value in words[4:7])
        rows.append({"kind": kind, "port": port, "edge": edge, "clock": clock, "flat": flat,
                     "port_slew": port_slew, "clock_slew": clock_slew})
    return rows


def output_load(sdc_path):
    found = re.search(r"^set_load\s+(\S+)\s+\[all_outputs\]", Path(sdc_path).read_text(), re.M)
    if not found:
        sys.exit(f"check_views: {sdc_path} sets no load on all outputs")
    return float(found[1])


def group_of(kind, port):
    if re.fullmatch(UNCOMPARED, port):
        return None
    for name, direction, pattern in PORT_GROUPS:
        if direction == kind and re.match(pattern, port):
            return name
    return "other"


def check_liberty(args, verdicts):
    libs = pairs(args.lib, "--lib")
    flats = pairs(args.flat, "--flat")
    ports = def_ports(args.def_path)
    load = output_load(args.sdc)
    tolerance = args.tolerance
    for corner, path in libs.items():
        try:
            model = Model(path)
        except (ValueError, IndexError) as error:
            verdicts.check(False, f"{path} parses as Liberty: {error}")
            continue
        cell = model.cell
        if not verdicts.check(cell is not None and cell.args == ["mdp"], f"{path} has the one cell mdp"):
            continue
        area = float(cell.attrs.get("area", 0))
        leakage = cell.attrs.get("cell_leakage_power")
        verdicts.check(area > 0 and leakage is not None,
                       f"{corner}: area {area:g} um2, leakage {float(leakage or 0) / 1e6:.1f} uW (SRAM share an estimate)")
        comment = model.library.attrs.get("comment", "")
        verdicts.check("typical only" in comment and "estimates" in comment,
                       f"{corner}: the library comment marks the SRAM arcs as estimates on typical-only views")

        wrong = [f"{name} ({direction})" for name, direction in ports.items()
                 if name not in model.pins or model.pins[name].attrs.get("direction") != direction]
        extra = sorted(set(model.pins) - set(ports))
        verdicts.check(not wrong and not extra, f"{corner}: the model has the layout's {len(ports)} ports with their directions" +
                       (f": missing or turned {wrong[:4]}" if wrong else "") + (f": not in the layout {extra[:4]}" if extra else ""))
        clocks = [name for name in ("clk_core", "clk_uncore") if model.pins.get(name) and model.pins[name].attrs.get("clock") == "true"]
        verdicts.check(len(clocks) == 2, f"{corner}: clk_core and clk_uncore are clock pins of the model ({', '.join(clocks)})")

        if corner not in flats:
            continue

        # Agreement with the flat timing, port by port and edge by edge
        groups = {}
        arcless = []
        uncompared = set()
        for row in read_flat(flats[corner]):
            group = group_of(row["kind"], row["port"])
            if group is None:
                uncompared.add(row["port"])
                continue
            if row["clock"] is None:
                continue
            pin = row["port"]
            if pin not in model.pins:
                arcless.append(f"{pin} (no pin)")
                continue
            if row["kind"] == "input":
                setups = model.arcs(pin, "setup_rising", row["clock"])
                holds = model.arcs(pin, "hold_rising", row["clock"])
                tables = [table for arc in setups for table in arc.groups if table.kind == f"{row['edge']}_constraint"]
                if not tables or not holds:
                    arcless.append(f"{pin} ({'setup' if not tables else 'hold'} on {row['clock']})")
                    continue
                value = max(model.lookup(table, row["clock_slew"], row["port_slew"]) for table in tables)
                what = "setup"
            else:
                arcs = model.arcs(pin, "rising_edge", row["clock"], late_only=True)
                tables = [table for arc in arcs for table in arc.groups if table.kind == f"cell_{row['edge']}"]
                if not tables:
                    arcless.append(f"{pin} (clock to output on {row['clock']})")
                    continue
                # A timer counts the driving pin's own capacitance, which stands
                # for the block's wire to the port, into the load of the arc.
                total = load + float(model.pins[pin].attrs.get("capacitance", 0))
                value = max(model.lookup(table, row["clock_slew"], total) for table in tables)
                what = "clock to output"
            entry = dict(row, model=value, what=what, difference=value - row["flat"])
            groups.setdefault(group, []).append(entry)

        verdicts.check(not arcless, f"{corner}: the model has an arc for every port path of the flat timing" +
                       (f": none for {len(arcless)}, such as {', '.join(arcless[:4])}" if arcless else ""))
        for name, kind, _ in PORT_GROUPS + [("other", "input", ""), ("other", "output", "")]:
            entries = [entry for entry in groups.get(name, []) if entry["kind"] == kind]
            if not entries:
                if name != "other":
                    verdicts.check(False, f"{corner} {name}: no {kind} port of the group has a path in the flat timing")
                continue
            worst = max(entries, key=lambda entry: entry["flat"])
            off = [entry for entry in entries if abs(entry["difference"]) > tolerance]
            largest = max(entries, key=lambda entry: abs(entry["difference"]))
            text = (f"{corner} {name}: worst {worst['what']} {worst['port']} ({worst['edge']}, {worst['clock']}) "
                    f"flat {worst['flat']:.2f} ps, model {worst['model']:.2f} ps; largest difference "
                    f"{largest['difference']:+.2f} ps over {len(entries)} port edges (tolerance {tolerance:g} ps)")
            if off:
                text += "; off: " + ", ".join(f"{entry['port']} {entry['edge']} {entry['what']} model {entry['model']:.2f} "
                                               f"flat {entry['flat']:.2f} ({entry['difference']:+.2f} ps)" for entry in off[:4])
            verdicts.check(not off, text)
        print(f"note: {corner}: not compared, no port budget or held by case analysis: {', '.join(sorted(uncompared))}")


# Small top

def check_wrapper(args, verdicts):
    for corner, path in pairs(args.report, "--report").items():
        lines = Path(path).read_text().splitlines()
        placed = [line for line in lines if line.startswith("placed ")]
        verdicts.check(bool(placed) and " FIRM " in placed[0], f"{corner}: mdp is placed as a macro in the small top ({placed[0] if placed else 'not placed'})")
        cell = [line.split()[1] for line in lines if line.startswith("model_cell ")]
        verdicts.check(cell == [f"mdp_{corner}/mdp"], f"{corner}: the top's mdp is the Liberty model ({cell})")
        paths = [line.split() for line in lines if line.startswith("path ")]
        unmet = [" ".join(words[1:3]) for words in paths if words[3] == "none"]
        verdicts.check(len(paths) == 12 and not unmet, f"{corner}: every registered port times through the model, max and min" +
                       (f": no path through {', '.join(unmet)}" if unmet else ""))
        for words in paths:
            if words[3] != "none":
                print(f"     {corner} {words[1]} {words[2]}: {words[3]} to {words[4]}, slack {words[5]} ps")
        # The open inputs of mdp are endpoints without an arrival; only the
        # registered ports and the top's own registers count.
        setup = Path(path + ".setup").read_text()
        listed = [line.strip() for line in setup.splitlines() if line.startswith(" ")]
        registered = {f"u_mdp/{words[1]}" for words in paths}
        ours = [name for name in listed if name in registered or not name.startswith("u_mdp/")]
        verdicts.check(not ours, f"{corner}: no registered port or register of the small top is unconstrained or unclocked" +
                       (f": {', '.join(ours[:5])}" if ours else ""))
        print(f"note: {corner}: {len(listed) - len(ours)} open inputs of mdp in the small top are endpoints without an arrival")


# Notch of the small top

NOTCH_NETS = {"across_east": 0, "across_south": 1}
# Within this of each edge of the notch a net counts as reaching it (um)
NOTCH_REACH = 1.0


def write_tech(args):
    """A copy of the technology LEF with an OVERLAP layer, and the notch of the final layout."""
    text = Path(args.tech_lef).read_text()
    if re.search(r"^LAYER\s+\S+\s*\n\s*TYPE\s+OVERLAP\b", text, re.M):
        print(f"note: {args.tech_lef} has an OVERLAP layer already")
    else:
        first = re.search(r"^LAYER\s+\S+\s*$", text, re.M)
        if not first:
            sys.exit(f"check_views: no LAYER in {args.tech_lef}")
        text = text[:first.start()] + "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n" + text[first.start():]
    Path(args.out).write_text(text)
    _, outline = def_pins(args.def_path)
    notch = notch_of(outline)
    Path(args.notch_out).write_text(" ".join(f"{value:g}" for value in notch) + "\n")
    print(f"check_views: {args.out} with an OVERLAP layer; notch {box_text(notch)} in {args.notch_out}")


def tech_rules(tech_lef):
    """Width and least spacing of each layer, and the shapes of each fixed via."""
    text = Path(tech_lef).read_text()
    rules = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        rules[name] = (float(width[1]) if width else None, float(spacing[1]) if spacing else None)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1\b", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found[1]
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                vias.setdefault(name, []).append((layer, tuple(float(value) for value in found.groups())))
    return rules, vias


def lef_shapes(lef_path):
    """Every pin and obstruction rectangle of a one-macro LEF, by layer."""
    shapes = {}
    layer = None
    for line in Path(lef_path).read_text().splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found[1]
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found and layer:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
        elif re.match(r"\s*(POLYGON|VIA)\b", line):
            sys.exit(f"check_views: {lef_path} has a shape this check does not read: {line.strip()}")
    return shapes


def def_routes(def_path, rules, vias):
    """Wire, via and patch rectangles of every routed net of a DEF, by net, in um."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"check_views: {def_path} has no NETS section")
    nets = {}
    for statement in section[1].split(";"):
        found = re.match(r"\s*- (\S+)", statement)
        if not found:
            continue
        shapes = nets.setdefault(found[1], [])
        routed = statement.split("+ ROUTED", 1)
        if len(routed) < 2:
            continue
        for piece in re.split(r"\bNEW\b", routed[1]):
            tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            width = rules.get(layer, (None, None))[0]
            last = None
            after_via = False
            position = 1
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    if after_via or width is None or len(values) != 2:
                        sys.exit(f"check_views: {def_path}: a path of {found[1]} this check does not follow: {piece.strip()[:80]}")
                    point = (last[0] if values[0] == "*" else int(values[0]) / units,
                             last[1] if values[1] == "*" else int(values[1]) / units)
                    # Without an extension given, a wire ends half its width past each point.
                    if last is not None:
                        half = width / 2
                        shapes.append((layer, (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                               max(last[0], point[0]) + half, max(last[1], point[1]) + half)))
                    last = point
                    position = close + 1
                elif token == "RECT" and last is not None:
                    close = tokens.index(")", position)
                    dx0, dy0, dx1, dy1 = (int(value) / units for value in tokens[position + 2:close])
                    shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
                    position = close + 1
                elif token in vias and last is not None:
                    shapes.extend((via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                                  for via_layer, box in vias[token])
                    after_via = True
                    position += 1
                else:
                    sys.exit(f"check_views: {def_path}: {token} in the route of {found[1]} is not read by this check")
    return nets


def check_notch_top(args, verdicts):
    lines = Path(args.report).read_text().splitlines()
    words = [line.split() for line in lines if line.strip()]
    notch = next((tuple(float(value) for value in line[1:5]) for line in words if line[0] == "notch"), None)
    block = next((tuple(float(value) for value in line[2:6]) for line in words if line[0] == "block"), None)
    if notch is None or block is None:
        verdicts.check(False, f"{args.report} gives the block and its notch")
        return
    xs = sorted({block[0], block[2], notch[0], notch[2]})
    ys = sorted({block[1], block[3], notch[1], notch[3]})
    legs = [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])
            if not (notch[0] <= x0 and x1 <= notch[2] and notch[1] <= y0 and y1 <= notch[3])]

    # The run itself
    failures = [line for line in lines if " failed" in line and not line.startswith("check_placement")]
    verdicts.check(not failures, "the small top was placed and routed without an error" + (": " + " | ".join(failures) if failures else ""))

    # Cells: kept by the legalizer, inside the notch, clear of the L
    cells = {line[1]: (line[2], tuple(float(value) for value in line[3:7])) for line in words if line[0] == "cell"}
    wrong = []
    for name, (kept, box) in sorted(cells.items()):
        if kept != "kept":
            wrong.append(f"{name} moved by the legalizer to {box_text(box)}")
        elif not covered([notch], box) or any(overlaps(box, leg) for leg in legs):
            wrong.append(f"{name} at {box_text(box)} is not inside the notch")
    verdicts.check(len(cells) == 3 and not wrong,
                   f"{len(cells)} cells stay where they were put in the notch {box_text(notch)}, clear of the L" +
                   (": " + "; ".join(wrong) if wrong else ""))
    corner = cells.get("notch_corner", ("", (0, 0, 0, 0)))[1]
    verdicts.check(abs(corner[0] - notch[0]) < 1e-3 and abs(corner[1] - notch[1]) < 1e-3,
                   f"notch_corner stands in the inner corner of the L, against both legs ({box_text(corner)})")

    # The placement check reads mdp's bounding box for padding, not its
    # OVERLAP shapes, so it always names mdp once a cell is in the notch.
    placement = next((line for line in lines if line.startswith("check_placement")), None)
    if placement == "check_placement passed":
        verdicts.check(True, "check_placement passed")
    elif placement is None or not Path(args.placement).is_file():
        verdicts.check(False, f"check_placement ran and wrote its report ({placement})")
    else:
        categories = json.loads(Path(args.placement).read_text())["DPL"]["category"]
        found = {name: sorted({source["name"] for violation in category["violations"] for source in violation["sources"]})
                 for name, category in categories.items()}
        other = {name: sources for name, sources in found.items() if (name, sources) != ("Padding_failures", ["u_mdp"])}
        verdicts.check(not other, "check_placement finds no overlap, site or row fault" +
                       (": " + "; ".join(f"{name} {', '.join(sources[:4])}" for name, sources in other.items()) if other else ""))
        if "Padding_failures" in found and not other:
            print("note: check_placement's padding check names u_mdp by its bounding box, as it does for any cell in the notch")

    # Routes: across the notch, inside it, clear of every shape of the abstract
    markers = next((int(line[1]) for line in words if line[0] == "drc_markers"), None)
    verdicts.check(markers == 0, f"the detailed router left no DRC marker ({'no count' if markers is None else markers})")
    rules, vias = tech_rules(args.tech_lef)
    nets = def_routes(args.def_path, rules, vias)
    abstract = {layer: [(box[0] + block[0], box[1] + block[1], box[2] + block[0], box[3] + block[1]) for box in boxes]
                for layer, boxes in lef_shapes(args.lef).items() if layer != "OVERLAP"}
    for name, axis in NOTCH_NETS.items():
        shapes = nets.get(name, [])
        if not shapes:
            verdicts.check(False, f"{name} is routed")
            continue
        outside = [f"{layer} {box_text(box)}" for layer, box in shapes if not covered([notch], box)]
        low = min(box[axis] for _, box in shapes)
        high = max(box[axis + 2] for _, box in shapes)
        reach = low - notch[axis] <= NOTCH_REACH and notch[axis + 2] - high <= NOTCH_REACH
        verdicts.check(not outside and reach,
                       f"{name} runs inside the notch from {low:.3f} to {high:.3f} um in {'xy'[axis]}, across it" +
                       (f": {len(outside)} shapes outside, such as {outside[0]}" if outside else "") +
                       ("" if reach else f": short of the edges at {notch[axis]:g} and {notch[axis + 2]:g}"))
        nearest = {}
        close = []
        for layer, box in shapes:
            others = abstract.get(layer, [])
            if not others:
                continue
            gap = min(clearance(box, other) for other in others)
            spacing = rules.get(layer, (None, None))[1]
            if spacing is None or gap < spacing - 1e-6:
                close.append(f"{layer} {box_text(box)} {gap * 1000:.0f} nm from the block (spacing {spacing})")
            nearest[layer] = min(gap, nearest.get(layer, gap))
        verdicts.check(not close, f"{name} keeps the layer spacing to every pin and obstruction of the abstract (nearest: " +
                       ", ".join(f"{layer} {gap * 1000:.0f} nm" for layer, gap in sorted(nearest.items())) + ")" +
                       (": " + "; ".join(close[:3]) if close else ""))


# Constraints

def read_figures(path):
    return dict(line.split() for line in Path(path).read_text().splitlines() if line.strip())


def check_sdc(args, verdicts):
    committed = read_figures(args.committed)
    standalone = read_figures(args.standalone)
    verdicts.check(bool(committed) and set(committed) == set(standalone),
                   f"{args.mode}: both sessions give the same {len(committed)} figures")
    for name in committed:
        mine, theirs = standalone.get(name), committed[name]
        if theirs == "none" or mine == "none" or mine is None:
            verdicts.check(mine == theirs, f"{args.mode}: {name} {theirs} with the committed constraints, {mine} stand-alone")
            continue
        difference = float(mine) - float(theirs)
        verdicts.check(abs(difference) <= SDC_TOLERANCE_PS,
                       f"{args.mode}: {name} {float(theirs):.2f} ps with the committed constraints, {float(mine):.2f} ps stand-alone "
                       f"({difference:+.2f} ps, tolerance {SDC_TOLERANCE_PS} ps)")
    complaints = [line.strip() for line in Path(args.log).read_text().splitlines()
                  if re.search(r"\[(WARNING|ERROR) STA-|not found|no match", line, re.I)]
    verdicts.check(not complaints, f"{args.mode}: the stand-alone SDC reads without a warning" +
                   (": " + " | ".join(complaints[:3]) if complaints else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds", help="no shape above M7, and with --def nothing in the notch; copies the file once it passes")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lyt", required=True, help="KLayout technology of the seven-layer stack")
    gds.add_argument("--kit-lyt", required=True, help="the kit's own KLayout technology")
    gds.add_argument("--top", default="mdp")
    gds.add_argument("--out")
    gds.add_argument("--def", dest="def_path", help="final DEF: its outline, and components that the GDS leaves empty")
    gds.add_argument("--lef", nargs="*", help="cell and SRAM LEFs, for the DEF's component sizes")

    lef = commands.add_parser("lef", help="the abstract against the layout, the feed points and the stack")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--dump", required=True, help="the abstract as the open tool read it")
    lef.add_argument("--log", required=True, help="log of that session")
    lef.add_argument("--def", dest="def_path", required=True)
    lef.add_argument("--power", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--kit-tech-lef", required=True)
    lef.add_argument("--kit-dir", required=True, help="the kit's folder, whose files' warnings are not the views'")

    liberty = commands.add_parser("liberty", help="the timing models against the layout's ports and flat timing")
    liberty.add_argument("--lib", nargs="+", required=True, help="CORNER=FILE")
    liberty.add_argument("--flat", nargs="*", help="CORNER=FILE of flow/check_views_flat.tcl")
    liberty.add_argument("--def", dest="def_path", required=True)
    liberty.add_argument("--sdc", required=True, help="the SDC of the models, for the output load")
    liberty.add_argument("--tolerance", type=float, required=True, help="ps")

    wrapper = commands.add_parser("wrapper", help="timing of the small top through the models")
    wrapper.add_argument("--report", nargs="+", required=True, help="CORNER=FILE of flow/check_views.tcl")

    sdc = commands.add_parser("sdc", help="worst slacks of a stand-alone SDC against the committed one")
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--committed", required=True)
    sdc.add_argument("--standalone", required=True)
    sdc.add_argument("--log", required=True, help="log of the stand-alone session")

    tech = commands.add_parser("tech", help="the test's copy of the technology LEF with OVERLAP, and the notch")
    tech.add_argument("--tech-lef", required=True)
    tech.add_argument("--def", dest="def_path", required=True, help="final DEF, for the outline")
    tech.add_argument("--out", required=True)
    tech.add_argument("--notch-out", required=True, help="file for the notch, 'x0 y0 x1 y1' in um from mdp's origin")

    notch = commands.add_parser("notch", help="cells and wires of the small top in mdp's notch")
    notch.add_argument("--report", required=True, help="report of flow/check_views_notch.tcl")
    notch.add_argument("--placement", required=True, help="check_placement's report of that session")
    notch.add_argument("--def", dest="def_path", required=True, help="DEF of the small top")
    notch.add_argument("--lef", required=True, help="the abstract")
    notch.add_argument("--tech-lef", required=True, help="the technology LEF that the session read")

    args = parser.parse_args()
    if args.command == "tech":
        write_tech(args)
        return 0
    verdicts = Verdicts()
    {"notch": check_notch_top, "gds": check_gds, "lef": check_lef, "liberty": check_liberty, "wrapper": check_wrapper, "sdc": check_sdc}[args.command](args, verdicts)
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
