import argparse
import colorsys
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

OUTLINE, MACRO, PIN, TEXT = 1, 2, 3, 4
WIRE, CELL = 100, 200


def level_colour(level, deepest):
    hue = 0.67 * (1.0 - level / max(deepest, 1))
    red, green, blue = colorsys.hsv_to_rgb(hue, 0.9, 0.85)
    return (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)


def read_geometry(path):
    shapes = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            kind, *values = line.split()
            shapes[kind].append(values)
    return shapes


def add_layer(view, layer, fill, frame=None, dither=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description="picture of the core clock tree over the floorplan")
    parser.add_argument("geometry")
    parser.add_argument("out")
    parser.add_argument("--title", default="core clock tree")
    parser.add_argument("--width", type=int, default=1800)
    arguments = parser.parse_args()

    shapes = read_geometry(arguments.geometry)
    if not shapes["die"] or not shapes["cell"]:
        sys.exit(f"clock_tree_picture: no die or no tree cell in {arguments.geometry}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_tree")

    def insert(layer, shape):
        top.shapes(layout.layer(layer, 0)).insert(shape)

    def box(values):
        return db.DBox(*map(float, values))

    die = box(shapes["die"][0])
    insert(OUTLINE, die)
    for values in shapes["macro"]:
        insert(MACRO, box(values))

    # wires and cells by level, cells drawn at least 8 um across to stay visible at this scale
    deepest = max(int(values[0]) for values in shapes["cell"])
    line_width = die.width() / arguments.width * 1.5
    for kind in ("wire", "flight"):
        for values in shapes[kind]:
            x0, y0, x1, y1 = map(float, values[1:5])
            path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], line_width)
            insert(WIRE + int(values[0]), path)
    for values in shapes["cell"]:
        cell = box(values[1:5])
        grow = max(0.0, (8.0 - min(cell.width(), cell.height())) / 2)
        insert(CELL + int(values[0]), cell.enlarged(grow, grow))

    pin = box(shapes["pin"][0])
    marker = max(die.width(), die.height()) / 120
    insert(PIN, pin.enlarged(marker, marker))

    # legend to the right of the die, one swatch and label a level
    text = db.TextGenerator.default_generator()
    height = die.height() / 40
    left = die.right + die.width() * 0.03
    top_y = die.top
    basis = "routed wires" if shapes["wire"] else "lines from driver to loads"
    title = text.text(f"{arguments.title}, {basis}", layout.dbu, height / 1.2)
    insert(TEXT, title.moved(db.Point(int(die.left / layout.dbu), int((die.top + height * 0.6) / layout.dbu))))
    entries = [("clk pin", PIN), ("macro", MACRO), ("pin net", CELL)]
    entries += [(f"level {level}", CELL + level) for level in range(1, deepest + 1)]
    for index, (label, layer) in enumerate(entries):
        y = top_y - (index + 1) * height * 1.4
        insert(layer, db.DBox(left, y, left + height, y + height))
        glyphs = text.text(label, layout.dbu, height * 0.8)
        insert(TEXT, glyphs.moved(db.Point(int((left + height * 1.5) / layout.dbu), int(y / layout.dbu))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().cell("clock_tree")
    add_layer(view, OUTLINE, 0x000000, dither=1, width=2)
    add_layer(view, MACRO, 0xc8c8c8, frame=0x808080)
    for level in range(0, deepest + 1):
        add_layer(view, WIRE + level, level_colour(level, deepest))
    for level in range(0, deepest + 1):
        add_layer(view, CELL + level, level_colour(level, deepest), frame=0x000000)
    add_layer(view, PIN, 0x000000)
    add_layer(view, TEXT, 0x000000)
    view.max_hier()
    view.zoom_fit()
    extent = die + db.DBox(left, die.bottom, left + die.width() * 0.15, die.top + height * 2)
    view.zoom_box(extent.enlarged(die.width() * 0.01, die.height() * 0.02))
    height_pixels = int(arguments.width * extent.height() / extent.width())
    view.save_image(arguments.out, arguments.width, height_pixels)
    print(f"clock_tree_picture: {len(shapes['cell'])} cells, levels 1 to {deepest}, "
          f"{len(shapes['wire'])} routed segments and {len(shapes['flight'])} lines, in {arguments.out}")


if __name__ == "__main__":
    main()
