"""Draws the layout around the gain freeze patch: released cells grey, the patch's cells red and the swept cells'
places as blue frames.

    crop.py BOXES PNG
"""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1:3]
items = {"new": [], "released": [], "swept": []}
dbu = None
for number, line in enumerate(open(boxes_file), 1):
    fields = line.split()
    if fields[0] == "dbu":
        dbu = int(fields[1])
    elif fields[0] in items and len(fields) == 5:
        items[fields[0]].append(db.Box(*(int(value) for value in fields[1:])))
    else:
        sys.exit(f"crop: {boxes_file}:{number}: cannot read '{line.strip()}'")
if dbu is None or not items["new"] or not items["swept"]:
    sys.exit(f"crop: {boxes_file} lacks its units, the new cells or the swept cells")

# WINDOW
# The window holds the middle 80% of the new and swept cells in each direction, with a margin of half its size:
# a few isolation buffers and the freeze flop stand far from the rest.
centers = sorted(box.center().x for box in items["new"] + items["swept"]), \
    sorted(box.center().y for box in items["new"] + items["swept"])
low = [values[len(values) // 10] for values in centers]
high = [values[(len(values) * 9) // 10] for values in centers]
window = db.Box(low[0], low[1], high[0], high[1])
window = window.enlarged(window.width() // 2, window.height() // 2)

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("crop")
styles = [("released", 0x909090, 0xd0d0d0, 0), ("swept", 0x1f3f78, 0xffffff, 1), ("new", 0xc02020, 0xc02020, 0)]
for number, (name, *_) in enumerate(styles):
    layer = layout.layer(number + 1, 0)
    for box in items[name]:
        if box.overlaps(window) or box.inside(window):
            top.shapes(layer).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.active_cellview().cell = top
for number, (name, frame, fill, width) in enumerate(styles):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0 if name != "swept" else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
width = 1200
height = max(200, int(round(width * window.height() / window.width())))
view.save_image_with_options(png_file, width, height, 0, 2, 0, window.to_dtype(layout.dbu), False)
print(f"crop: {png_file}, {width} x {height} px, window {window.to_dtype(layout.dbu)} um, "
      f"{len(items['new'])} new and {len(items['swept'])} swept cells")
