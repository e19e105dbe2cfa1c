#!/usr/bin/env python3
"""Writes four-state Verilog models of the standard cells that a netlist uses, from their Liberty functions."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as f:
        return f.read()


def cell_groups(text):
    """Yields (name, body) of every cell group, by brace matching."""
    for m in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 1
        i = m.end()
        while depth:
            c = text[i]
            if c == "{":
                depth += 1
            elif c == "}":
                depth -= 1
            i += 1
        yield m.group(1), text[m.end():i - 1]


def groups(body, kind):
    """Top-level groups of one kind in a cell body: (arguments, body)."""
    out = []
    for m in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, body):
        if depth_at(body, m.start()) != 0:
            continue
        depth = 1
        i = m.end()
        while depth:
            c = body[i]
            if c == "{":
                depth += 1
            elif c == "}":
                depth -= 1
            i += 1
        out.append(([a.strip().strip('"') for a in m.group(1).split(",")], body[m.end():i - 1]))
    return out


def depth_at(body, pos):
    return body.count("{", 0, pos) - body.count("}", 0, pos)


def attribute(body, name):
    for m in re.finditer(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body):
        if depth_at(body, m.start()) == 0:
            return m.group(1).strip()
    return None


TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^'])")


def expression(text, names):
    """A Liberty function as a Verilog expression; only the operators that the kit uses are taken."""
    out = []
    pos = 0
    text = text.strip()
    while pos < len(text):
        m = TOKEN.match(text, pos)
        if not m:
            raise ValueError("cannot read function '%s'" % text)
        tok = m.group(1)
        pos = m.end()
        if tok == "!":
            out.append("~")
        elif tok in ("*", "&"):
            out.append(" & ")
        elif tok in ("+", "|"):
            out.append(" | ")
        elif tok == "^":
            out.append(" ^ ")
        elif tok in ("(", ")"):
            out.append(tok)
        elif tok in ("0", "1"):
            out.append("1'b" + tok)
        elif tok == "'":
            raise ValueError("postfix negation in '%s'" % text)
        else:
            if tok not in names:
                raise ValueError("unknown name %s in '%s'" % (tok, text))
            out.append(tok)
    return "".join(out)


def model(name, body):
    pins = groups(body, "pin")
    inputs = [p[0][0] for p in pins if attribute(p[1], "direction") == "input"]
    outputs = [p for p in pins if attribute(p[1], "direction") == "output"]
    lines = []
    ports = [p[0][0] for p in outputs] + inputs
    lines.append("module %s (%s);" % (name, ", ".join(ports)))
    for p in outputs:
        lines.append("  output %s;" % p[0][0])
    for p in inputs:
        lines.append("  input %s;" % p)
    names = set(inputs)

    ffs = groups(body, "ff")
    latches = groups(body, "latch")
    icg = attribute(body, "clock_gating_integrated_cell")
    tables = groups(body, "statetable")

    for args, ff in ffs:
        state, inverse = args[0], args[1]
        names |= {state, inverse}
        clocked = expression(attribute(ff, "clocked_on"), names)
        nxt = expression(attribute(ff, "next_state"), names)
        clear = attribute(ff, "clear")
        preset = attribute(ff, "preset")
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        lines.append("  wire clock_in = %s;" % clocked)
        events = ["posedge clock_in"]
        if clear:
            lines.append("  wire clear_in = %s;" % expression(clear, names))
            events.append("posedge clear_in")
        if preset:
            lines.append("  wire preset_in = %s;" % expression(preset, names))
            events.append("posedge preset_in")
        lines.append("  always @(%s)" % " or ".join(events))
        if clear and preset:
            both = attribute(ff, "clear_preset_var1")
            value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
            lines.append("    if (clear_in === 1'b1 && preset_in === 1'b1) %s <= %s;" % (state, value))
            lines.append("    else if (clear_in === 1'b1) %s <= 1'b0;" % state)
            lines.append("    else if (preset_in === 1'b1) %s <= 1'b1;" % state)
            lines.append("    else if (clear_in !== 1'b0 || preset_in !== 1'b0) %s <= 1'bx;" % state)
            lines.append("    else %s <= %s;" % (state, nxt))
        elif clear or preset:
            sig, value = ("clear_in", "1'b0") if clear else ("preset_in", "1'b1")
            lines.append("    if (%s === 1'b1) %s <= %s;" % (sig, state, value))
            lines.append("    else if (%s !== 1'b0) %s <= 1'bx;" % (sig, state))
            lines.append("    else %s <= %s;" % (state, nxt))
        else:
            lines.append("    %s <= %s;" % (state, nxt))

    for args, latch in latches:
        state, inverse = args[0], args[1]
        names |= {state, inverse}
        enable = expression(attribute(latch, "enable"), names)
        data = expression(attribute(latch, "data_in"), names)
        if attribute(latch, "clear") or attribute(latch, "preset"):
            raise ValueError("%s: latch with clear or preset" % name)
        lines += latch_lines(state, enable, data)
        lines.append("  wire %s = ~%s;" % (inverse, state))

    if tables:
        # The kit's clock gates: a latch open while CLK is low takes ENA or SE, and GCLK is CLK and the latch.
        if icg != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE"} <= set(inputs):
            raise ValueError("%s: state table of an unknown kind" % name)
        state = tables[0][0][-1]
        names.add(state)
        lines += latch_lines(state, "~CLK", "ENA | SE")

    for p in outputs:
        function = attribute(p[1], "function") or attribute(p[1], "state_function")
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, p[0][0]))
        lines.append("  assign %s = %s;" % (p[0][0], expression(function, names)))
    lines.append("endmodule")
    return "\n".join(lines)


def latch_lines(state, enable, data):
    # An unknown enable leaves the latch known only where the data equals what it holds.
    return ["  reg %s;" % state,
            "  wire enable_in = %s;" % enable,
            "  wire data_in = %s;" % data,
            "  always @(enable_in or data_in)",
            "    if (enable_in === 1'b1) %s = data_in;" % state,
            "    else if (enable_in !== 1'b0 && %s !== data_in) %s = 1'bx;" % (state, state)]


def used_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as f:
            for line in f:
                m = re.match(r"\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", line)
                if m:
                    cells.add(m.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = used_cells(args.netlist)
    found = {}
    for path in args.lib:
        text = read_text(path)
        for name, body in cell_groups(text):
            if name in wanted and name not in found:
                found[name] = model(name, body)
    missing = sorted(wanted - set(found))
    if missing:
        sys.exit("no Liberty cell for: " + " ".join(missing))
    with open(args.out, "w") as f:
        f.write("// generated by scripts/liberty_models.py from the kit's Liberty files\n\n")
        for name in sorted(found):
            f.write(found[name] + "\n\n")
    print("%d cell models written to %s" % (len(found), args.out))


if __name__ == "__main__":
    main()
