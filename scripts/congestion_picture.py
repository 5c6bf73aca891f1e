import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

folder, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
adjustment = 0.25

# GCELL GRID
grid = {}
pitches = {}
directions = {}
for line in open(f"{folder}/grid.txt"):
    fields = line.split()
    if fields[0] == "die":
        die = [int(value) for value in fields[1:5]]
    elif fields[0] in ("x", "y"):
        grid[fields[0]] = [int(value) for value in fields[1:]]
    elif fields[0] == "layer":
        directions[fields[1]] = fields[2]
        pitches[fields[1]] = int(fields[3])
xs = grid["x"] + [die[2]]
ys = grid["y"] + [die[3]]


def cells_between(edges, low, high):
    return [index for index in range(len(edges) - 1) if edges[index] < high and edges[index + 1] > low]


# DEMAND
# Each guide box on a routing layer counts once in every gcell that it covers. Guides also hold the gcells of
# pin access, so the map reads higher than the router's own usage.
used_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
demand = defaultdict(int)
for line in open(f"{folder}/route.guide"):
    fields = line.split()
    if len(fields) != 5 or fields[4] not in used_layers:
        continue
    x0, y0, x1, y1 = (int(value) for value in fields[:4])
    for column in cells_between(xs, x0, x1):
        for row in cells_between(ys, y0, y1):
            demand[(column, row)] += 1

# CAPACITY
# Tracks across each gcell on every routing layer that the flow uses, less the flow's layer adjustment.


def capacity(column, row):
    tracks = 0.0
    for layer in used_layers:
        span = ys[row + 1] - ys[row] if directions[layer] == "HORIZONTAL" else xs[column + 1] - xs[column]
        tracks += span / pitches[layer]
    return tracks * (1.0 - adjustment)


# PICTURE
bins = [(0.5, 0xd0e8d0), (0.7, 0x80c080), (0.85, 0xf0d040), (1.0, 0xf08020), (1e9, 0xd02020)]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = [layout.layer(number, 0) for number in range(1, len(bins) + 1)]
outline = layout.layer(len(bins) + 1, 0)
counts = [0] * len(bins)
worst = 0.0
for column in range(len(xs) - 1):
    for row in range(len(ys) - 1):
        ratio = demand[(column, row)] / capacity(column, row)
        worst = max(worst, ratio)
        level = next(index for index, (limit, _) in enumerate(bins) if ratio < limit)
        counts[level] += 1
        top.shapes(layers[level]).insert(db.Box(xs[column], ys[row], xs[column + 1], ys[row + 1]))
top.shapes(outline).insert(db.Path([db.Point(die[0], die[1]), db.Point(die[2], die[1]), db.Point(die[2], die[3]),
                                    db.Point(die[0], die[3]), db.Point(die[0], die[1])], 400))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for number, (_, colour) in enumerate(bins + [(0, 0x000000)], 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)

total = sum(counts)
labels = ["under 50%", "50 to 70%", "70 to 85%", "85 to 100%", "over 100%"]
for label, count in zip(labels, counts):
    print(f"gcells {label}: {count} ({100.0 * count / total:.1f}%)")
print(f"worst gcell demand over capacity: {100.0 * worst:.0f}%")
