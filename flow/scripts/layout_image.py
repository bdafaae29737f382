import sys

import klayout.db as db
import klayout.lay as lay

# Draws the placed cells of a block, coloured by the top-level unit that holds them, from a
# list of "unit x0 y0 x1 y1" lines in microns, after a "die x0 y0 x1 y1" line. Macros come as
# the unit "macro".
boxes_file, image_file, width_px = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Twenty distinct fill colours (the "tab20" palette with its grey swapped for a brown); macros
# are dark grey.
colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22,
           0x17becf, 0x843c39, 0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5, 0xc49c94,
           0xf7b6d2, 0xdbdb8d, 0x9edae5, 0x393b79]

# Legend names: a unit is named by its instance, the rest by what they are.
names = {"macro": "hard macros", "glue": "top-level cells"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
units = {}
with open(boxes_file) as lines:
    die = [float(value) for value in lines.readline().split()[1:]]
    for line in lines:
        unit, x0, y0, x1, y1 = line.split()
        if unit not in units:
            units[unit] = {"layer": layout.layer(len(units) + 1, 0)}
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(units[unit]["layer"]).insert(box)

outline = layout.layer(100, 0)
top.shapes(outline).insert(db.DBox(*die))

# Legend to the right of the block, one swatch and whole name per unit: macros first, then the
# cells outside any unit, then the units in name order. The rows share the die's height (at least
# 16 rows), and the legend is as wide as its longest name in the plain sans-serif face (text
# font 2, whose letters are about 0.9 of the text size wide).
order = sorted(units, key=lambda unit: (unit != "macro", unit != "glue", unit))
labels = layout.layer(101, 0)
row = (die[3] - die[1]) / (1.5 * max(len(order), 16) + 1)
text_size = 0.7 * row
for index, unit in enumerate(order):
    x = die[2] + row
    y = die[3] - (index + 1) * row * 1.5
    top.shapes(units[unit]["layer"]).insert(db.DBox(x, y, x + row, y + row))
    label = db.DText(names.get(unit, unit), db.DTrans(db.DPoint(x + 1.5 * row, y + row / 2)))
    label.valign = db.VAlign.VAlignCenter
    top.shapes(labels).insert(label)
legend_width = 3 * row + 0.9 * text_size * max(len(names.get(unit, unit)) for unit in order)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "%.2f" % text_size)
view.set_config("text-font", "2")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, unit in enumerate(order):
    props = lay.LayerProperties()
    props.source = "%d/0" % (layout.get_info(units[unit]["layer"]).layer)
    colour = 0x404040 if unit == "macro" else colours[(index - ("macro" in units)) % len(colours)]
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for source, colour in (("100/0", 0x000000), ("101/0", 0x000000)):
    props = lay.LayerProperties()
    props.source = source
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
frame = db.DBox(die[0], die[1], die[2] + legend_width, die[3]).enlarged(1.0, 1.0)
view.zoom_box(frame)
height_px = int(width_px * frame.height() / frame.width())
view.save_image(image_file, width_px, height_px)
