#!/usr/bin/env python3
"""Draw a static IR drop map from the grid solver's voltage files."""

import argparse

import numpy
import klayout.db as kdb
import klayout.lay as klay

LEVELS = 32
EMPTY_LAYER = LEVELS
TEXT_LAYER = LEVELS + 1


def colour(level):
    """Blue through cyan, green and yellow to red."""
    stops = [(0.0, (40, 60, 150)), (0.25, (40, 160, 220)), (0.5, (60, 190, 90)),
             (0.75, (240, 210, 40)), (1.0, (200, 30, 30))]
    position = level / (LEVELS - 1)
    for (start, low), (end, high) in zip(stops, stops[1:]):
        if position <= end:
            share = (position - start) / (end - start)
            red, green, blue = (round(a + (b - a) * share) for a, b in zip(low, high))
            return (red << 16) | (green << 8) | blue
    return 0


def read_drops(path, ground, supply):
    """Instance name, x and y in um, and drop in percent of the supply, for each supply pin."""
    pins = []
    with open(path) as voltages:
        next(voltages)
        for line in voltages:
            name, *_, x, y, volts = line.rstrip().split(",")
            drop = float(volts) if ground else supply - float(volts)
            pins.append((name, float(x), float(y), 100.0 * drop / supply))
    if not pins:
        raise SystemExit(f"{path} holds no voltages")
    return pins


def read_macros(path):
    macros = {}
    with open(path) as boxes:
        for line in boxes:
            name, *corners = line.split()
            macros[name] = tuple(float(value) for value in corners)
    return macros


def bin_map(pins, macros, width, height, columns, rows, reach):
    """Worst drop in each bin. A macro's one supply node stands for its whole box."""
    grid = numpy.full((rows, columns), numpy.nan)
    cells = [(x, y, drop) for name, x, y, drop in pins if name not in macros]
    points = numpy.array(cells) if cells else numpy.zeros((0, 3))
    column = numpy.clip((points[:, 0] / width * columns).astype(int), 0, columns - 1)
    row = numpy.clip((points[:, 1] / height * rows).astype(int), 0, rows - 1)
    numpy.fmax.at(grid, (row, column), points[:, 2])
    for name, x, y, drop in pins:
        if name in macros:
            x0, y0, x1, y1 = macros[name]
            rows_in = slice(int(y0 / height * rows), max(int(y0 / height * rows) + 1, int(y1 / height * rows)))
            columns_in = slice(int(x0 / width * columns), max(int(x0 / width * columns) + 1, int(x1 / width * columns)))
            grid[rows_in, columns_in] = numpy.fmax(grid[rows_in, columns_in], drop)

    # Gaps between cells are filled from their neighbours, and wider empty
    # areas stay grey.
    for _ in range(reach):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
        count = (~numpy.isnan(neighbours)).sum(axis=0)
        fill = numpy.isnan(grid) & (count > 0)
        if not fill.any():
            break
        grid[fill] = numpy.nansum(neighbours, axis=0)[fill] / count[fill]
    return grid


def add_text(cell, layer, text, x, y, size):
    region = kdb.TextGenerator.default_generator().text(text, 0.001, size)
    cell.shapes(layer).insert(region.moved(round(x * 1000), round(y * 1000)))


def add_box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(kdb.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))


def add_layer(view, number, rgb):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = rgb
    properties.frame_color = rgb
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vdd")
    parser.add_argument("vss")
    parser.add_argument("image")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--macros", required=True, help="lines of instance x0 y0 x1 y1 in um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--reach", type=int, default=3, help="bins that a gap is filled across")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    width, height = args.die
    columns = max(1, round(width / args.bin))
    rows = max(1, round(height / args.bin))
    macros = read_macros(args.macros)
    maps = {}
    for net, path in (("VDD", args.vdd), ("VSS", args.vss)):
        maps[net] = bin_map(read_drops(path, net == "VSS", args.supply), macros, width, height, columns, rows, args.reach)
    top_drop = max(numpy.nanmax(grid) for grid in maps.values())
    scale = top_drop if top_drop > 0 else 1.0

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    layers = [layout.layer(level, 0) for level in range(LEVELS + 2)]

    # Panels, VDD above VSS, one box for each run of equal colour in a row
    text_size = max(0.015 * width, 0.05 * height)
    gap = text_size * 2.0
    bin_width = width / columns
    bin_height = height / rows
    panel_y = {"VSS": 0.0, "VDD": height + gap}
    for net, grid in maps.items():
        levels = numpy.where(numpy.isnan(grid), EMPTY_LAYER,
                             numpy.clip(numpy.nan_to_num(grid / scale * (LEVELS - 1)).round(), 0, LEVELS - 1)).astype(int)
        base = panel_y[net]
        for row in range(rows):
            start = 0
            for column in range(1, columns + 1):
                if column == columns or levels[row, column] != levels[row, start]:
                    add_box(cell, layers[levels[row, start]], start * bin_width, base + row * bin_height,
                            column * bin_width, base + (row + 1) * bin_height)
                    start = column
        add_text(cell, layers[TEXT_LAYER], f"{net}  WORST {numpy.nanmax(grid):.3f}%", 0.0, base + height + text_size * 0.4, text_size)
    add_text(cell, layers[TEXT_LAYER], args.title, 0.0, 2 * height + gap + text_size * 1.9, text_size)

    # Colour bar
    bar_y = -gap - text_size
    bar_width = width / 2.0
    for level in range(LEVELS):
        add_box(cell, layers[level], level * bar_width / LEVELS, bar_y, (level + 1) * bar_width / LEVELS, bar_y + text_size)
    for share in (0.0, 0.5, 1.0):
        add_text(cell, layers[TEXT_LAYER], f"{share * scale:.3f}%", share * bar_width * 0.9, bar_y - text_size * 1.6, text_size)
    add_text(cell, layers[TEXT_LAYER], f"OF {args.supply:g} V, GREY NO CELLS", bar_width + text_size, bar_y, text_size)

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for level in range(LEVELS):
        add_layer(view, level, colour(level))
    add_layer(view, EMPTY_LAYER, 0xd8d8d8)
    add_layer(view, TEXT_LAYER, 0x000000)
    view.max_hier()
    view.zoom_fit()

    box = cell.bbox()
    view.save_image(args.image, args.width, max(1, round(args.width * box.height() / max(1, box.width()))))


if __name__ == "__main__":
    main()
