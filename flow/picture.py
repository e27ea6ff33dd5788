import sys

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
top_boxes, chain_boxes, png_file, top_map_file, chain_map_file = sys.argv[1:6]


def read_boxes(path):
    items = {"die": [], "row": [], "block": [], "cell": [], "spare": []}
    dbu = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "dbu":
                    dbu = int(fields[1])
                elif kind == "block":
                    master, orient = fields[1:3]
                    values = [int(value) for value in fields[3:]]
                    if len(values) != 6:
                        raise ValueError
                    items["block"].append((master, orient, values[:2], db.Box(*values[2:])))
                elif kind in items:
                    values = [int(value) for value in fields[1:]]
                    if len(values) != 4:
                        raise ValueError
                    items[kind].append(db.Box(*values))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"picture: {path}:{number}: cannot read '{line.strip()}'")
    if dbu is None or len(items["die"]) != 1 or not items["cell"] or not items["row"]:
        sys.exit(f"picture: {path} lacks its units, die, rows or cells")
    return dbu, items


top_dbu, top = read_boxes(top_boxes)
chain_dbu, chain = read_boxes(chain_boxes)
if top_dbu != chain_dbu:
    sys.exit(f"picture: the top has {top_dbu} and the chain {chain_dbu} units per micron")
chains = [block for block in top["block"] if block[0] == "afton_chain"]
tables = [block for block in top["block"] if block[0] != "afton_chain"]
if len(chains) != 4 or not tables or not chain["block"]:
    sys.exit(f"picture: expected four chains and the SRAMs, found {len(chains)} chains, {len(tables)} tables "
             f"and {len(chain['block'])} histogram SRAMs")

# LAYERS
layout = db.Layout()
layout.dbu = 1.0 / top_dbu
styles = [
    ("die", 0x000000, 0xffffff, 1),
    ("chain", 0x4f6fa8, 0xd3def2, 1),
    ("chain_cells", 0x4f6fa8, 0x4f6fa8, 0),
    ("histogram", 0x9fb4d8, 0x1f3f78, 1),
    ("band", 0x4f8a4f, 0xd7ecd2, 1),
    ("band_cells", 0x3f7a3f, 0x3f7a3f, 0),
    ("center", 0xb0742a, 0xf7e2c6, 1),
    ("center_cells", 0xb0742a, 0xb0742a, 0),
    ("strip", 0x8a4f9e, 0xdcbde8, 1),
    ("strip_cells", 0x7a3f8e, 0x7a3f8e, 0),
    ("table", 0xe0b090, 0x8a3a10, 1),
    ("spare", 0xe0201c, 0xe0201c, 1),
    ("text", 0x000000, 0x000000, 0),
]
layers = {name: layout.layer(number + 1, 0) for number, (name, *_) in enumerate(styles)}

# CHAIN PARTITION
chain_cell = layout.create_cell("afton_chain")
chain_cell.shapes(layers["chain"]).insert(chain["die"][0])
for box in chain["cell"]:
    chain_cell.shapes(layers["chain_cells"]).insert(box)
for master, orient, origin, box in chain["block"]:
    chain_cell.shapes(layers["histogram"]).insert(box)
# A spare is drawn 2 um larger all round, so that a cluster shows at the picture's scale.
spare_margin = 2 * top_dbu
for box in chain["spare"]:
    chain_cell.shapes(layers["spare"]).insert(box.enlarged(spare_margin, spare_margin))

# TOP
top_cell = layout.create_cell("afton_agc")
die = top["die"][0]
top_cell.shapes(layers["die"]).insert(die)
orientations = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
                "MX": (0, True), "MY": (2, True), "MXR90": (1, True), "MYR90": (3, True)}
for master, orient, origin, box in chains:
    rotation, mirror = orientations[orient]
    placement = db.Trans(rotation, mirror, origin[0], origin[1])
    top_cell.insert(db.CellInstArray(chain_cell.cell_index(), placement))
    if placement * chain["die"][0] != box:
        sys.exit(f"picture: the chain database is {chain['die'][0]}, the top places a chain at {box}")
for master, orient, origin, box in tables:
    top_cell.shapes(layers["table"]).insert(box)

# TOP AREAS
# The widest gap between neighbouring chains is the center. Rows below the chains form the band, and rows over them
# outside the center form the north strip.
chain_bottom = min(box.bottom for *_, box in chains)
chain_top = max(box.top for *_, box in chains)
edges = sorted((box.left, box.right) for *_, box in chains)
center_left, center_right = max(((west[1], east[0]) for west, east in zip(edges, edges[1:])),
                                key=lambda gap: gap[1] - gap[0])


def area_of(box):
    if box.top <= chain_bottom:
        return "band"
    if box.left >= center_left and box.right <= center_right:
        return "center"
    if box.bottom >= chain_top:
        return "strip"
    sys.exit(f"picture: {box} lies in no area of the top")


areas = {"band": db.Region(), "center": db.Region(), "strip": db.Region()}
for row in top["row"]:
    areas[area_of(row)].insert(row)
for name, region in areas.items():
    top_cell.shapes(layers[name]).insert(region.merged())
for box in top["cell"]:
    top_cell.shapes(layers[area_of(box) + "_cells"]).insert(box)
for box in top["spare"]:
    top_cell.shapes(layers["spare"]).insert(box.enlarged(spare_margin, spare_margin))

# LEGEND
width = 1600
scale = die.width() / (width - 20)
text_height = int(14 * scale)
generator = db.TextGenerator.default_generator()
legend = [("chain", "afton_chain partition"), ("histogram", "histogram SRAM"), ("table", "reference table SRAM"),
          ("band", "south band"), ("center", "center"), ("strip", "north strip"), ("spare", "spare cells")]
x = die.left
y = die.bottom - 3 * text_height
for name, label in legend:
    swatch = db.Box(x, y, x + text_height, y + text_height)
    top_cell.shapes(layers[name]).insert(swatch)
    text = generator.text(label, layout.dbu, text_height * layout.dbu / generator.dheight())
    text.move(x + int(1.6 * text_height), y)
    top_cell.shapes(layers["text"]).insert(text)
    x = text.bbox().right + int(2.5 * text_height)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.active_cellview().cell = top_cell
for name, frame, fill, frame_width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0
    node.width = frame_width
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# The image is rendered three times oversampled, so that cells narrower than a pixel average out into a shade that
# follows the placement density.
def save(cell, file_name, width, levels):
    view.active_cellview().cell = cell
    view.max_hier_levels = levels
    frame = cell.bbox().enlarged(int(10 * scale), int(10 * scale))
    height = int(round(width * frame.height() / frame.width()))
    view.save_image_with_options(file_name, width, height, 0, 3, 0, frame.to_dtype(layout.dbu), False)
    return height


height = save(top_cell, png_file, width, 10)
print(f"picture: {png_file}, {width} x {height} px, {len(top['cell'])} top and 4 x {len(chain['cell'])} chain cells")

# SPARE MAPS
# The top's map shows the chains as outlines, and the chain's map shows one chain alone.
height = save(top_cell, top_map_file, width, 1)
print(f"picture: {top_map_file}, {width} x {height} px, {len(top['spare'])} top spares")
height = save(chain_cell, chain_map_file, 800, 10)
print(f"picture: {chain_map_file}, 800 x {height} px, {len(chain['spare'])} chain spares")
