#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def component_masters(path):
    """The masters named in a DEF's COMPONENTS section."""
    masters = set()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    if not masters:
        sys.exit(f"def2gds: {path} has no components")
    return masters


def fill(layout, library, cell, filled):
    """Copy one cell's shapes and its children, by name, from a library."""
    target = layout.cell(cell.name)
    if target is None:
        target = layout.create_cell(cell.name)
    else:
        target.clear()
    filled.add(cell.name)
    for layer_index in library.layer_indexes():
        info = library.get_info(layer_index)
        target.shapes(layout.layer(info)).insert(cell.shapes(layer_index))
    for instance in cell.each_inst():
        child = library.cell(instance.cell_index)
        if child.name not in filled:
            fill(layout, library, child, filled)
        array = instance.cell_inst.dup()
        array.cell_index = layout.cell(child.name).cell_index()
        target.insert(array)
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF beside the kit's")
    parser.add_argument("--gds", action="append", default=[], help="layout to merge beside the kit's cells")
    parser.add_argument("--empty", action="append", default=[],
                        help="master that may stay without a layout (prefix)")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options.dup()
    lefdef = options.lefdef_config

    # LEF paths are given whole, because the technology's own are relative to
    # the DEF's folder and a missing one only costs the vias, with a warning.
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", f"{name}.lef")
             for name in ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")]
    lefs += args.lef
    for path in lefs:
        if not os.path.exists(path):
            sys.exit(f"def2gds: {path} is missing")
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"def2gds: {args.def_file} gives {len(top)} top cells")
    top = top[0]

    # Cell layouts
    # Each master's abstract from the LEF is replaced by its layout. A merged
    # layout's own children join the cells of the same name, so a channel's
    # standard cells are not copied twice.
    sources = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
    sources += args.gds
    filled = set()
    for path in sources:
        if not os.path.exists(path):
            sys.exit(f"def2gds: {path} is missing")
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in filled or cell.name == top.name:
                continue
            if layout.has_cell(cell.name):
                fill(layout, library, cell, filled)

    # Every used master needs a layout of its own
    missing = []
    for name in component_masters(args.def_file):
        if name in filled or any(name.startswith(prefix) for prefix in args.empty):
            continue
        missing.append(name)
    if missing:
        sys.exit(f"def2gds: no layout for {len(missing)} masters, such as {sorted(missing)[:5]}")

    # No time stamps, so that the same database streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds_file, options)
    print(f"def2gds: {args.gds_file} with {len(filled)} cell layouts")


if __name__ == "__main__":
    main()
