#!/usr/bin/env python3
"""Hold a placed mdp to its floorplan and scan targets."""

import argparse
import json
import os
import re
import sys

from settings import read_settings

# Ports by edge and layer: west and east pins are horizontal (M4), north and
# south pins vertical (M5).
# The counts are those of the fixed port list of mdp.
PIN_SIDES = [
    ("west", "west_pin_layer", r"^(iss_|prd_|scan_en$|test_mode$|scan_in\[|scan_out\[)", 326),
    ("south", "south_pin_layer", r"^(lda_|sta_|clk_core$|rst_core_n$)", 366),
    ("east", "east_pin_layer", r"^(rbk_|cmt_)", 43),
    ("north", "north_pin_layer", r"^(unc_|clk_uncore$|rst_uncore_n$)", 134),
]
TEST_PINS = r"^(scan_en$|test_mode$|scan_in\[|scan_out\[)"

# DEF orientations with the macro pins still on a vertical edge. The kit's
# macros have their pins on the west edge, so R0 and MX keep them west and
# MY and R180 turn them east; a unit pairs one of each around its channel.
VERTICAL_PIN_ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
PINS_WEST = ("N", "FS")
PINS_EAST = ("FN", "S")

# Scan chains on clk_core; one more runs on clk_uncore
SCAN_CHAINS_CORE = 16

# Clock wire that may run below the clock layers, to reach the register pins
CLOCK_LAYER_SHARE = 0.85

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
RESET_SYNC_FLOP = re.compile(r"^DFFASRHQN")
PASS_CELL = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")


class Check:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value):
        print(f"  {name}: {value}")

    def expect(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.misses += 1


# Readers

def read_lefs(paths):
    """Layers in stack order, and each macro's class, size and pin directions."""
    layers = []
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
            if kind and kind.group(1) in ("ROUTING", "CUT"):
                layers.append((match.group(1), kind.group(1)))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            klass = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": klass.group(1) if klass else "",
                "pins": pins,
            }
    return layers, masters


def section(text, name):
    match = re.search(r"^\s*" + name + r"\s+\d+\s*;(.*?)^\s*END\s+" + name, text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError("no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die:
        raise ValueError("no DIEAREA")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append({
            "x": int(x) / scale, "y": int(y) / scale,
            "width": int(count_x) * int(step_x) / scale if int(count_x) > 1 else int(step_x) / scale,
            "site_step": int(step_x) / scale,
        })

    components = {}
    for entry in statements(section(text, "COMPONENTS")):
        words = entry.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in statements(section(text, "PINS")):
        name = entry.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    nets = {}
    wiring = {"clock": {}, "signal": {}}
    try:
        body = section(text, "NETS")
    except ValueError:
        body = ""
    for entry in statements(body):
        name = entry.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        kind = "clock" if re.search(r"\+\s+USE\s+CLOCK", entry) else "signal"
        for layer, length in wire_lengths(entry, scale):
            wiring[kind][layer] = wiring[kind].get(layer, 0.0) + length

    used_layers = set(re.findall(r"\b(?:LAYER|NEW)\s+(\w+)", text))
    used_layers |= set(re.findall(r"^TRACKS\s+[XY]\s+-?\d+\s+DO\s+\d+\s+STEP\s+\d+\s+LAYER\s+(\w+)", text, re.M))
    return {"points": points, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "layers": used_layers, "wiring": wiring}


WIRE_START = re.compile(r"(?:ROUTED|NEW)\s+(\w+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wire_lengths(entry, scale):
    """Length of each routed segment of a net, by layer, in um."""
    starts = list(WIRE_START.finditer(entry))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(entry)
        text = entry[start.end():end].split("RECT")[0]
        last = None
        length = 0.0
        for x, y in POINT.findall(text):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        if length:
            yield start.group(1), length / scale


# Geometry of the L

def outline(points):
    """Bounding box and notch of an L with its northeast quarter cut away."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise ValueError(f"die is not an L of six corners: {points}")
    x0, xi, x1 = xs
    y0, yi, y1 = ys
    if (x1, y1) in points or (xi, yi) not in points:
        raise ValueError("die notch is not at the northeast corner")
    return (x0, y0, x1, y1), (xi, yi, x1, y1)


def overlaps(box, notch):
    return box[0] < notch[2] and box[2] > notch[0] and box[1] < notch[3] and box[3] > notch[1]


def edge_of(x, y, bbox, notch, tolerance=0.05):
    x0, y0, x1, y1 = bbox
    xi, yi = notch[0], notch[1]
    if abs(x - x0) < tolerance:
        return "west"
    if abs(y - y0) < tolerance:
        return "south"
    if abs(x - x1) < tolerance and y <= yi + tolerance:
        return "east"
    if abs(y - y1) < tolerance and x <= xi + tolerance:
        return "north"
    if abs(x - xi) < tolerance or abs(y - yi) < tolerance:
        return "notch"
    return "inside"


# Checks

def check_outline(check, design, settings, size):
    bbox, notch = outline(design["points"])
    width = bbox[2] - bbox[0]
    height = bbox[3] - bbox[1]
    check.figure("die_bbox_um", f"{width:.3f} x {height:.3f}")
    check.figure("notch_um", f"x {notch[0]:.3f}..{notch[2]:.3f}, y {notch[1]:.3f}..{notch[3]:.3f}")
    margin = float(settings["die_margin"])
    core_width = width - 2 * margin
    check.figure("core_width_um", f"{core_width:.3f}")
    check.expect(abs((width - 2 * margin) - 2 * (height - 2 * margin)) < 0.01,
                 "core outline is a 2:1 box")
    check.expect(abs((notch[2] - notch[0]) - core_width / 2) < 0.01 and abs((notch[3] - notch[1]) - core_width / 4) < 0.01,
                 "notch is the northeast quarter of the core")
    if size is not None:
        check.expect(abs(core_width - float(size["core_width_um"])) < 0.01,
                     f"core width matches the sizing ({size['core_width_um']} um)")
    return bbox, notch, core_width


def check_keepouts(check, design, bbox, notch, masters):
    rows_in = [row for row in design["rows"]
               if overlaps((row["x"], row["y"], row["x"] + row["width"], row["y"] + 0.27), notch)]
    check.figure("rows", len(design["rows"]))
    check.expect(not rows_in, f"no row in the notch ({len(rows_in)} found)")

    cells_in = []
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        width, height = masters.get(component["master"], {"size": (0, 0)})["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if overlaps(box, notch):
            cells_in.append(name)
    check.expect(not cells_in, f"no cell or macro in the notch ({len(cells_in)} found{': ' + cells_in[0] if cells_in else ''})")

    widths = sorted(row["width"] for row in design["rows"])
    if widths:
        check.figure("narrowest_row_um", f"{widths[0]:.3f}")


def check_pins(check, design, bbox, notch, settings):
    pins = design["pins"]
    per_edge = {}
    for side, layer_key, pattern, count in PIN_SIDES:
        layer = settings[layer_key]
        names = [name for name in pins if re.match(pattern, name)]
        wrong = []
        for name in names:
            pin = pins[name]
            if pin["x"] is None:
                wrong.append(f"{name} unplaced")
                continue
            edge = edge_of(pin["x"], pin["y"], bbox, notch)
            if edge != side or pin["layer"] != layer:
                wrong.append(f"{name} on {edge} {pin['layer']}")
        per_edge[side] = names
        check.figure(f"pins_{side}", len(names))
        check.expect(len(names) == count, f"{count} ports on the {side} edge")
        check.expect(not wrong, f"{side} pins on the {side} edge on {layer}"
                     + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))

    known = set().union(*per_edge.values())
    stray = sorted(set(pins) - known)
    check.expect(not stray, "every port belongs to a planned edge" + (f" ({', '.join(stray[:5])})" if stray else ""))

    facing = [name for name, pin in pins.items()
              if pin["x"] is not None and edge_of(pin["x"], pin["y"], bbox, notch) in ("notch", "inside")]
    check.expect(not facing, f"no pin on the edges facing the notch ({len(facing)} found)")

    # Scan pins at the north end of the west edge
    west = [pins[name] for name in per_edge["west"] if pins[name]["y"] is not None]
    test = [pins[name]["y"] for name in per_edge["west"] if re.match(TEST_PINS, name) and pins[name]["y"] is not None]
    other = [pin["y"] for pin in west if pin["y"] not in test]
    if test and other:
        check.expect(min(test) > max(other), "test pins sit north of the issue and prediction pins")

    # Load addresses west of store addresses
    lda = [pins[name]["x"] for name in per_edge["south"] if name.startswith("lda_")]
    sta = [pins[name]["x"] for name in per_edge["south"] if name.startswith("sta_")]
    if lda and sta:
        check.expect(max(lda) < min(sta), "load address pins lie west of the store address pins")
    clock = pins.get("clk_core")
    if clock and clock["x"] is not None:
        offset = clock["x"] - (bbox[0] + bbox[2]) / 2
        check.figure("clk_core_from_south_centre_um", f"{offset:.2f}")

    # Spacing along each edge
    for side, _, _, _ in PIN_SIDES:
        along = sorted(pins[name]["y"] if side in ("west", "east") else pins[name]["x"]
                       for name in per_edge[side] if pins[name]["x"] is not None)
        gaps = [b - a for a, b in zip(along, along[1:])]
        if gaps:
            check.figure(f"pin_spacing_{side}_um", f"min {min(gaps):.3f}")
            check.expect(min(gaps) >= 0.096, f"{side} pins at least two tracks apart")


def check_macros(check, design, settings, masters):
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    expected = {settings["ssit_master"]: 0, settings["region_master"]: 0}
    expected[settings["ssit_master"]] += int(settings["ssit_count"])
    expected[settings["lq_ram_master"]] = expected.get(settings["lq_ram_master"], 0) + int(settings["lq_ram_count"])
    expected[settings["region_master"]] += int(settings["region_count"])
    found = {}
    for component in macros.values():
        found[component["master"]] = found.get(component["master"], 0) + 1
    check.figure("macros", ", ".join(f"{master} {count}" for master, count in sorted(found.items())))
    check.expect(found == expected, "macro count per master as planned")

    rows = design["rows"]
    if not rows:
        check.expect(False, "rows to find the placement grid")
        return
    origin_x = min(row["x"] for row in rows)
    origin_y = min(row["y"] for row in rows)
    site = float(settings["site_width"])
    row_height = float(settings["row_height"])
    bad_orient = []
    off_grid = []
    unplaced = []
    orients = {}
    boxes = []
    for name, component in sorted(macros.items()):
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            unplaced.append(name)
            continue
        orients[VERTICAL_PIN_ORIENTS.get(component["orient"], component["orient"])] = \
            orients.get(VERTICAL_PIN_ORIENTS.get(component["orient"], component["orient"]), 0) + 1
        if component["orient"] not in VERTICAL_PIN_ORIENTS:
            bad_orient.append(f"{name} {component['orient']}")
        dx = (component["x"] - origin_x) / site
        dy = (component["y"] - origin_y) / row_height
        if abs(dx - round(dx)) > 1e-6 or abs(dy - round(dy)) > 1e-6:
            off_grid.append(name)
        width, height = masters[component["master"]]["size"]
        boxes.append((name, (component["x"], component["y"], component["x"] + width, component["y"] + height)))
    check.figure("macro_orientations", ", ".join(f"{orient} {count}" for orient, count in sorted(orients.items())))
    check.expect(not unplaced, f"every macro placed ({len(unplaced)} not)")
    check.expect(not bad_orient, "macro pins on a vertical edge (R0, MY, MX, R180)" + (f": {bad_orient[0]}" if bad_orient else ""))
    check.expect(not off_grid, "macros on the site and row grid" + (f": {off_grid[0]}" if off_grid else ""))
    clashes = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:] if overlaps(box_a, box_b)]
    check.expect(not clashes, "macros do not overlap" + (f": {clashes[0]}" if clashes else ""))


def check_channels(check, design, settings, masters):
    """Each unit of two mirrored macros keeps a rowed channel between them."""
    channel = float(settings["channel_width"])
    halo = float(settings["macro_halo"])
    row_height = float(settings["row_height"])
    macros = [(name, component) for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    units = 0
    short = []
    for name, west in macros:
        if west["orient"] not in PINS_EAST:
            continue
        width, height = masters[west["master"]]["size"]
        east_x = west["x"] + width + channel
        partner = [other for other, east in macros
                   if east["orient"] in PINS_WEST and abs(east["x"] - east_x) < 0.06 and abs(east["y"] - west["y"]) < 0.01]
        if not partner:
            short.append(f"{name} has no mirrored partner {channel:g} um east")
            continue
        units += 1
        x0 = west["x"] + width + halo
        x1 = east_x - halo
        rows = [row for row in design["rows"]
                if row["y"] >= west["y"] - 1e-6 and row["y"] + row_height <= west["y"] + height + 1e-6
                and row["x"] < x1 and row["x"] + row["width"] > x0]
        covered = sum(min(row["x"] + row["width"], x1) - max(row["x"], x0) for row in rows) * row_height
        wanted = (x1 - x0) * round(height / row_height) * row_height
        if covered < 0.95 * wanted:
            short.append(f"channel east of {name}: {covered:.0f} of {wanted:.0f} um2 in rows")
    check.figure("macro_units", units)
    check.expect(units * 2 == len(macros) and not short,
                 "every macro sits in a unit with a rowed channel" + (f" ({short[0]})" if short else ""))


def check_layers(check, design, settings, layers):
    routing = [name for name, kind in layers if kind == "ROUTING"]
    check.figure("routing_layers", " ".join(routing))
    top = routing[-1] if routing else None
    check.expect(top == "M7", f"technology LEF ends at M7 (top routing layer {top})")
    for key in ("max_routing_layer",):
        value = settings.get(key)
        check.expect(value in routing and routing.index(value) <= routing.index("M7") if "M7" in routing else False,
                     f"setting {key} = {value} is at or below M7")
    above = sorted(name for name in design["layers"] if re.match(r"^(M8|M9|V7|V8|V9|Pad)$", name))
    check.expect(not above, "DEF names no layer above M7" + (f" ({', '.join(above)})" if above else ""))


def check_wiring(check, design, settings, layers):
    """Routed signal wires within the routing layers, clock wires on the clock layers."""
    routing = [name for name, kind in layers if kind == "ROUTING"]
    signal = design["wiring"]["signal"]
    clock = design["wiring"]["clock"]
    if not signal or not clock:
        check.expect(False, "the design has routed signal and clock nets")
        return
    top = routing.index(settings["max_routing_layer"])
    # A wire on a layer that the LEF does not list counts as above the top,
    # because the seven-layer LEF has no M8 or M9 to rank it against.
    high = sorted(layer for layer in set(signal) | set(clock) if layer not in routing or routing.index(layer) > top)
    for kind, lengths in (("signal", signal), ("clock", clock)):
        check.figure(f"{kind}_wire_um", ", ".join(f"{layer} {lengths[layer]:.0f}" for layer in routing if layer in lengths))
    check.expect(not high, f"no routed wire above {settings['max_routing_layer']}" + (f" ({', '.join(high)})" if high else ""))
    low = routing.index(settings["min_routing_layer"])
    below = sum(length for layer, length in signal.items() if layer in routing and routing.index(layer) < low)
    check.figure("signal_wire_below_min_layer_pct", f"{100.0 * below / sum(signal.values()):.2f}")
    clock_layers = routing[routing.index(settings["min_clock_layer"]):routing.index(settings["max_clock_layer"]) + 1]
    share = sum(length for layer, length in clock.items() if layer in clock_layers) / sum(clock.values())
    check.figure("clock_wire_on_clock_layers_pct", f"{100.0 * share:.1f}")
    check.expect(share >= CLOCK_LAYER_SHARE, f"clock wires on {'/'.join(clock_layers)} "
                 f"(at least {100 * CLOCK_LAYER_SHARE:.0f}% of their length; the rest is the way into the pins)")


def clock_root(design, masters, inst, pin, drivers):
    for _ in range(64):
        net = drivers["pin_net"].get((inst, pin))
        if net is None:
            return None
        source = drivers["driver"].get(net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        inst = source[0]
        master = design["components"][inst]["master"]
        if master.startswith("ICG"):
            pin = "CLK"
        elif PASS_CELL.match(master):
            pin = "A"
        else:
            return None
    return None


def cone_clocks(design, masters, inst, pin, drivers):
    """Clocks of the flops in the fan-in cone of a pin, through at most six
    levels of gates; buffers and inverters count as no level."""
    clocks = set()
    frontier = [(inst, pin)]
    visited = 0
    level = 0
    while frontier and level < 6:
        following = []
        passed = []
        for current in frontier:
            net = drivers["pin_net"].get(current)
            source = drivers["driver"].get(net) if net else None
            if source is None or source[0] == "PIN":
                continue
            master = design["components"][source[0]]["master"]
            info = masters.get(master, {})
            if info.get("class", "").startswith("BLOCK"):
                return None
            if FLOP.match(master):
                clocks.add(clock_root(design, masters, source[0], "CLK", drivers))
                continue
            visited += 1
            if visited > 64:
                return None
            inputs = [(source[0], name) for name, direction in info.get("pins", {}).items() if direction == "INPUT"]
            if PASS_CELL.match(master):
                passed += inputs
            else:
                following += inputs
        if passed:
            frontier = passed + following
            continue
        frontier = following
        level += 1
    return clocks


def check_scan(check, design, masters, nonscan_path):
    drivers = {"pin_net": {}, "driver": {}}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                drivers["pin_net"][("PIN", pin)] = net
                drivers["driver"].setdefault(net, ("PIN", pin))
                continue
            drivers["pin_net"][(inst, pin)] = net
            master = design["components"].get(inst, {}).get("master")
            if master and masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers["driver"][net] = (inst, pin)

    flops = {name: component for name, component in design["components"].items() if FLOP.match(component["master"])}
    scan = [name for name, component in flops.items() if SCAN_FLOP.match(component["master"])]
    reset_sync = [name for name, component in flops.items() if RESET_SYNC_FLOP.match(component["master"])]
    plain = [name for name in flops if name not in scan and name not in reset_sync]
    first_stages = []
    wrong = []
    for name in plain:
        own = clock_root(design, masters, name, "CLK", drivers)
        sources = cone_clocks(design, masters, name, "D", drivers)
        if sources and own and None not in sources and own not in sources:
            first_stages.append(name)
        else:
            wrong.append(name)
    check.figure("flops", len(flops))
    check.figure("scan_flops", len(scan))
    check.figure("reset_synchronizer_flops", len(reset_sync))
    check.figure("synchronizer_first_stages", len(first_stages))
    check.expect(len(scan) > 0, "the design has scan flops")
    check.expect(not wrong, "every other flop is a scan flop" + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))

    unchained = [name for name in scan if drivers["pin_net"].get((name, "SE")) is None]
    check.expect(not unchained, f"every scan flop has its scan enable connected ({len(unchained)} not)")

    if nonscan_path:
        with open(nonscan_path) as handle:
            listed = {line.split("\t")[0] for line in handle if line.strip()}
        check.expect(listed == set(reset_sync) | set(first_stages),
                     "flops left without scan match the list of the scan swap")
    return drivers, scan


def chain_step(design, masters, drivers, loads, net):
    """Scan inputs and scan-out ports that a net reaches through buffers and inverters alone."""
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen or len(seen) > 4096:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, ()):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                continue
            master = design["components"][inst]["master"]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((inst, pin))
            elif PASS_CELL.match(master):
                outputs = [name for name, direction in masters.get(master, {}).get("pins", {}).items() if direction == "OUTPUT"]
                for output in outputs:
                    following = drivers["pin_net"].get((inst, output))
                    if following:
                        frontier.append(following)
    return found


def check_chains(check, design, masters, drivers, scan, chains_dir, core_chains):
    """Trace each chain from scan_in to scan_out through the nets."""
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    loads.setdefault(net, []).append((inst, pin))
                continue
            master = design["components"].get(inst, {}).get("master")
            direction = masters.get(master, {}).get("pins", {}).get(pin)
            if direction == "INPUT":
                loads.setdefault(net, []).append((inst, pin))

    traced = {}
    faults = []
    for chain in range(core_chains + 1):
        net = drivers["pin_net"].get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None:
            step = chain_step(design, masters, drivers, loads, net)
            if len(step) != 1:
                faults.append(f"chain {chain} splits or stops after {len(order)} flops ({len(step)} ways on)")
                break
            inst, pin = step[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if inst in order:
                faults.append(f"chain {chain} loops at {inst}")
                break
            order.append(inst)
            net = drivers["pin_net"].get((inst, "QN"))
        traced[chain] = order
    check.figure("scan_chain_lengths", " ".join(str(len(traced[chain])) for chain in sorted(traced)))
    check.expect(not faults, "every chain runs from its scan_in to its scan_out" + (f" ({faults[0]})" if faults else ""))

    chained = [inst for order in traced.values() for inst in order]
    check.expect(len(chained) == len(set(chained)) and set(chained) == set(scan),
                 f"every scan flop is on exactly one chain ({len(set(scan) - set(chained))} on none)")

    mixed = []
    for chain, order in traced.items():
        wanted = "clk_uncore" if chain == core_chains else "clk_core"
        roots = {clock_root(design, masters, inst, "CLK", drivers) for inst in order}
        if roots != {wanted}:
            mixed.append(f"chain {chain} on {', '.join(sorted(str(root) for root in roots))}")
    check.expect(not mixed, f"chains 0 to {core_chains - 1} on clk_core and chain {core_chains} on clk_uncore"
                 + (f" ({mixed[0]})" if mixed else ""))
    lengths = [len(traced[chain]) for chain in range(core_chains)]
    check.expect(max(lengths) - min(lengths) <= 1, f"clk_core chains balanced ({min(lengths)} to {max(lengths)} flops)")

    if chains_dir:
        differ = []
        for chain, order in traced.items():
            path = os.path.join(chains_dir, f"chain_{chain:02d}.txt")
            with open(path) as handle:
                listed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
            if listed != order:
                differ.append(os.path.basename(path))
        check.expect(not differ, "chain files match the traced chains" + (f" ({differ[0]} differs)" if differ else ""))


def utilization(design, masters, core_width):
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        info = masters.get(component["master"])
        if info is None:
            raise ValueError(f"no LEF for {component['master']}")
        area = info["size"][0] * info["size"][1]
        if info["class"].startswith("BLOCK"):
            macros += area
        elif not info["class"].startswith("CORE SPACER"):
            cells += area
    core = 3.0 * core_width ** 2 / 8.0
    return cells, macros, core


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--start-def", help="design at the start of global placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--size", help="sizing figures of the flow")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nonscan", help="flops the scan swap left alone")
    parser.add_argument("--chains", nargs="?", const="", help="trace the scan chains; with a folder, compare them with its chain files")
    parser.add_argument("--routed", action="store_true", help="also hold the routed wires to the routing layers")
    args = parser.parse_args()

    check = Check()
    try:
        settings = read_settings(args.settings)
        layers, masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        size = None
        if args.size:
            with open(args.size) as handle:
                size = json.load(handle)

        print(f"check_floorplan: {args.def_file}")
        bbox, notch, core_width = check_outline(check, design, settings, size)
        check_keepouts(check, design, bbox, notch, masters)
        check_pins(check, design, bbox, notch, settings)
        check_macros(check, design, settings, masters)
        check_channels(check, design, settings, masters)
        check_layers(check, design, settings, layers)
        if args.routed:
            check_wiring(check, design, settings, layers)
        else:
            print("  note: placed design, routed wires not judged")
        drivers, scan = check_scan(check, design, masters, args.nonscan)
        if args.chains is not None:
            check_chains(check, design, masters, drivers, scan, args.chains or None, SCAN_CHAINS_CORE)
        else:
            print("  note: chains not traced (no --chains given)")

        target = float(settings["target_utilization"])
        cells, macros, core = utilization(design, masters, core_width)
        check.figure("core_area_um2", f"{core:.1f}")
        check.figure("placed_cell_area_um2", f"{cells:.1f}")
        check.figure("placed_utilization", f"{(cells + macros) / core:.4f}")
        if args.start_def:
            start = read_def(args.start_def)
            cells, macros, core = utilization(start, masters, core_width)
            value = (cells + macros) / core
            check.figure("start_cell_area_um2", f"{cells:.1f}")
            check.figure("start_utilization", f"{value:.4f}")
            if "frozen_core_width" in settings:
                # The outline set at RTL freeze stays; a later netlist only
                # fills it further.
                frozen = float(settings["frozen_core_width"])
                check.expect(abs(core_width - frozen) < 0.01, f"core width is the {frozen} um frozen at RTL freeze")
                check.expect(value >= target - 0.01, f"starting utilization at least {target - 0.01:.2f}, the outline no larger than the target asks")
            else:
                check.expect(abs(value - target) <= 0.01, f"starting utilization within one point of {target:.2f}")
        else:
            check.expect(False, "starting utilization measured (no --start-def given)")
    # A file that cannot be read or a section that is missing is a miss
    except (OSError, ValueError, KeyError) as error:
        check.expect(False, f"could not check: {error}")

    print(f"check_floorplan: {check.misses} misses")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
