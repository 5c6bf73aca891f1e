import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
paths_file = sys.argv[5] if len(sys.argv) > 5 else None

colours = {
    "die": 0x000000, "core": 0x909090, "cell": 0x50a050, "flop": 0xe08000, "macro": 0x4050c0,
    "macro_pins": 0xffd000, "blockage": 0xe00000, "pin_west": 0xc00000, "pin_east": 0x0000c0, "pin_north": 0x008000,
    "path_core_clk": 0xd00000, "path_mem_clk": 0x0000e0, "path_cfg_clk": 0x000000,
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("quire_rlm")
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, 1)}

# SHAPES
die = None
for line in open(boxes_file):
    fields = line.split()
    kind = fields[0]
    x0, y0, x1, y1 = (int(value) for value in fields[1:5])
    box = db.Box(x0, y0, x1, y1)
    if kind in ("die", "core"):
        if kind == "die":
            die = box
        outline = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
        top.shapes(layers[kind]).insert(db.Path(outline, 400 if kind == "die" else 200))
    elif kind == "pin":
        reach = 2000
        if x0 <= die.left:
            top.shapes(layers["pin_west"]).insert(db.Box(x0, y0, x0 + reach, y1))
        elif x1 >= die.right:
            top.shapes(layers["pin_east"]).insert(db.Box(x1 - reach, y0, x1, y1))
        else:
            top.shapes(layers["pin_north"]).insert(db.Box(x0, y1 - reach, x1, y1))
    else:
        top.shapes(layers[kind]).insert(box)
        if kind == "macro":
            band = 1500
            if fields[5] == "R0":
                top.shapes(layers["macro_pins"]).insert(db.Box(x0, y0, x0 + band, y1))
            else:
                top.shapes(layers["macro_pins"]).insert(db.Box(x1 - band, y0, x1, y1))

# WORST PATHS
# One line for each clock, through the middle of every cell on its worst setup path.
if paths_file:
    for line in open(paths_file):
        fields = line.split()
        coordinates = [int(value) for value in fields[2:]]
        points = [db.Point(x, y) for x, y in zip(coordinates[0::2], coordinates[1::2])]
        top.shapes(layers["path_" + fields[1]]).insert(db.Path(points, 1200))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for number, name in enumerate(colours, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 5 if name == "blockage" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
