#!/usr/bin/env python3
"""Draw a routed layout's metal layers from its GDS into a PNG.

Each routing layer of the kit (M1 to M9, GDS datatype 0) gets a colour of its
own, upper layers over lower ones, with every level of the hierarchy shown.
The SRAM models are empty in the project's GDS, so their areas show only the
wires that cross them.
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the kit's routing layers and a colour for each
LAYERS = [
    ("M1", 19, 0x9f9f9f),
    ("M2", 20, 0x3a78d8),
    ("M3", 30, 0x2fa84f),
    ("M4", 40, 0xd8a02a),
    ("M5", 50, 0xc0392b),
    ("M6", 60, 0x8e44ad),
    ("M7", 70, 0x16a6b6),
    ("M8", 80, 0xe67e22),
    ("M9", 90, 0x34495e),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_file)
    if layout.top_cells() == [] or len(layout.top_cells()) != 1:
        sys.exit(f"gds_image: {args.gds_file} must have exactly one top cell")
    top = layout.top_cells()[0]
    box = top.dbbox()
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        sys.exit(f"gds_image: {args.gds_file} has an empty top cell")

    drawn = []
    for name, number, _ in LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None and not top.dbbox_per_layer(index).empty():
            drawn.append(name)
    if not drawn:
        sys.exit(f"gds_image: {args.gds_file} has no shapes on the routing layers")

    view = lay.LayoutView()
    view.load_layout(args.gds_file, False)
    view.clear_layers()
    for name, number, colour in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.transparent = False
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    # Cell outlines and instance names would cover the wires
    view.set_config("cell-box-visible", "false")
    view.set_config("inst-label-font", "-1")
    view.max_hier()
    view.zoom_box(box)

    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image_with_options(args.png_file, args.width, height, 0, 0, 0, box, False)
    print(f"gds_image: {top.name} {box.width():.1f} x {box.height():.1f} um, layers {' '.join(drawn)}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
