import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("shapes")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

# SHAPES
# Coordinates are database units of 1 nm, the same as the OpenROAD database.
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
styles = []
texts = []
die = None
legend_layer = None
with open(arguments.shapes) as file:
    for line in file:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "die":
            die = kdb.Box(*map(int, fields[1:5]))
        elif kind == "layer":
            name, fill, frame = fields[1:4]
            layers[name] = layout.layer(len(layers) + 1, 0)
            styles.append((name, fill, frame, " ".join(fields[4:])))
        elif kind == "legend":
            legend_layer = fields[1]
        elif kind == "box":
            top.shapes(layers[fields[1]]).insert(kdb.Box(*map(int, fields[2:6])))
        elif kind == "text":
            texts.append((fields[1], int(fields[2]), int(fields[3]), float(fields[4]),
                          fields[5], int(fields[6]), " ".join(fields[7:])))
        else:
            sys.exit(f"picture_draw: unknown line in {arguments.shapes}: {line.strip()}")
if die is None or legend_layer not in layers:
    sys.exit(f"picture_draw: {arguments.shapes} lacks the die or the legend's text layer")

# TEXT
# Labels are text objects in KLayout's stroke font, which scales with the
# picture and needs no font on the machine. For placement each character
# is taken as 0.8 of the text size wide.
FONT = 2
ALIGN = {
    "center": (kdb.Text.HAlignCenter, kdb.Text.VAlignCenter),
    "above": (kdb.Text.HAlignCenter, kdb.Text.VAlignBottom),
    "below": (kdb.Text.HAlignCenter, kdb.Text.VAlignTop),
    "right": (kdb.Text.HAlignLeft, kdb.Text.VAlignCenter),
    "left": (kdb.Text.HAlignRight, kdb.Text.VAlignCenter),
}
# Turned a quarter, the text's own top faces west.
TURNED = {"center": "center", "above": "right", "below": "left", "right": "below", "left": "above"}


def extent(string, size, anchor, rotate, x, y):
    width = 0.8 * size * 1000 * len(string)
    height = size * 1000
    if rotate == 90:
        width, height = height, width
    left = {"right": x, "left": x - width}.get(anchor, x - width / 2)
    bottom = {"above": y, "below": y - height}.get(anchor, y - height / 2)
    return kdb.Box(int(left), int(bottom), int(left + width), int(bottom + height))


def insert_text(layer, string, size, anchor, rotate, x, y):
    trans = kdb.Trans(kdb.Trans.R90 if rotate == 90 else kdb.Trans.R0, int(x), int(y))
    text = kdb.Text(string, trans)
    text.size = int(size * 1000)
    text.font = FONT
    text.halign, text.valign = ALIGN[TURNED[anchor] if rotate == 90 else anchor]
    top.shapes(layers[layer]).insert(text)


# A label takes the first of its places that clears the labels already
# drawn, because gates, free buffers and port groups sit in clusters.
taken = []
for layer, x, y, size, anchor, rotate, string in texts:
    step = 1300 * size
    offset = 3200
    if anchor == "mark":
        choices = [("right", x + offset, y), ("left", x - offset, y),
                   ("above", x, y + offset), ("below", x, y - offset),
                   ("right", x + offset, y + step), ("right", x + offset, y - step)]
    else:
        direction = {"above": (0, 1), "below": (0, -1), "right": (1, 0), "left": (-1, 0)}.get(anchor, (0, 0))
        choices = [(anchor, x + k * step * direction[0], y + k * step * direction[1]) for k in range(6)]
    for choice in choices:
        box = extent(string, size, choice[0], rotate, choice[1], choice[2])
        if not any(box.enlarged(500, 500).overlaps(other) for other in taken):
            break
    taken.append(box)
    insert_text(layer, string, size, choice[0], rotate, choice[1], choice[2])

# LEGEND
legend_left = die.right + 16000
row = 6500
y = die.top - 4000
for name, fill, frame, legend in styles:
    if not legend:
        continue
    top.shapes(layers[name]).insert(kdb.Box(legend_left, y - 2000, legend_left + 4000, y + 2000))
    insert_text(legend_layer, legend, 3.6, "right", 0, legend_left + 6000, y)
    taken.append(extent(legend, 3.6, "right", 0, legend_left + 6000, y))
    y -= row

# VIEW
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, fill, frame, legend in styles:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = int(frame[1:] if fill == "none" else fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if fill == "none" else 0
    properties.width = 2 if fill != frame else 0
    view.insert_layer(view.end_layers(), properties)

bounds = top.bbox()
for box in taken:
    bounds += box
target = bounds.enlarged(3000, 3000).to_dtype(layout.dbu)
height = int(arguments.width * target.height() / target.width())
view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, target, False)
if not os.path.getsize(arguments.png):
    sys.exit(f"picture_draw: {arguments.png} is empty")
print(f"picture_draw: {arguments.png} {arguments.width} x {height}")
