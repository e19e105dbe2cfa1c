#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, on the seven-layer map."""

import argparse
import os
import re
import sys

import klayout.db as db

# GDS layers of the removed part of the stack: V7, M8, V8, M9, V9 and the pad
REMOVED_LAYERS = {75, 80, 85, 90, 95, 96}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the seven-layer stack")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cell layouts")
    parser.add_argument("--allow-empty", default="^$", help="masters that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's own LEF list counts from the DEF's folder, so every LEF
    # is named here with its full path instead.
    tech = db.Technology()
    tech.load(os.path.abspath(args.lyt))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    # Placement blockages and regions are the placer's, not layout.
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: the DEF has no cell {args.top}")

    # Cell layouts, copied into the placeholders that the DEF reader made
    library = {}
    sources = []
    for path in args.cells:
        source = db.Layout()
        source.read(path)
        sources.append(source)
        for cell in source.each_cell():
            library.setdefault(cell.name, cell)

    used = set()
    for instance in top.each_inst():
        used.add(instance.cell_index)
    missing = []
    copied = 0
    empty = []
    for index in sorted(used):
        cell = layout.cell(index)
        # Vias of the DEF come with their shapes; only the masters are
        # placeholders.
        if not cell.is_ghost_cell():
            continue
        source = library.get(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            copied += 1
        elif re.search(args.allow_empty, cell.name):
            cell.clear()
            empty.append(cell.name)
        else:
            missing.append(cell.name)
        cell.ghost_cell = False
    if missing:
        sys.exit(f"stream_gds: no layout for {len(missing)} masters, such as {', '.join(missing[:5])}")

    # Nothing of the removed layers may reach the file.
    above = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer in REMOVED_LAYERS and not top.begin_shapes_rec(layer).at_end():
            above.append(f"{info.layer}/{info.datatype}")
    if above:
        sys.exit(f"stream_gds: shapes on removed layers {', '.join(above)}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_all_cells()
    layout.write(args.out, save)
    print(f"stream_gds: {args.out}, {copied} cell layouts copied, {len(empty)} masters left empty ({', '.join(sorted(empty))})")


if __name__ == "__main__":
    main()
