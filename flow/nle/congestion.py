# ============================================================================
# congestion.py : horizontal track use of the top's global route
# ============================================================================

# Run by KLayout on the global route of a stage folder. The spine's buses
# use M4 and M6 alone, so only those layers count.

import collections
import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

kit = os.environ["PLATFORM_DIR"]
level = os.environ["FLOW_LEVEL"]
stage = f"{os.environ['FLOW_RESULTS']}/global_route"
segments_file = f"{stage}/{level}.segments"
def_file = f"{stage}/{level}.def"
image_file = f"{stage}/{level}.congestion.png"
lef_files = [os.environ["FLOW_SLICE_LEF"]] + [
    f"{kit}/lef/{macro}.lef" for macro in ("fakeram7_64x256", "fakeram7_64x28")
]

# Track pitch of each layer (nm), and the colour of each share of the tracks
# used, up to and above 100%
layers = {"M4": 48, "M6": 64}
shades = [
    (0.25, 0x203080),
    (0.50, 0x2070c0),
    (0.75, 0x30a060),
    (0.90, 0xd0c020),
    (1.00, 0xe07010),
    (9.99, 0xe01010),
]

# ----------------------------------------------------------------------------
# Die, macros and supply straps from the DEF
# ----------------------------------------------------------------------------

with open(def_file) as file:
    text = file.read()

die = [tuple(map(int, point)) for point in
       re.findall(r"\(\s*(\d+)\s+(\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
die_width = max(x for x, y in die)
die_height = max(y for x, y in die)

# Macro sizes from the LEF files, in DEF units
sizes = {}
for lef_file in lef_files:
    with open(lef_file) as file:
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", file.read(), re.M | re.S):
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))

macros = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) \+ FIXED \( (\d+) (\d+) \) (\w+)", text, re.M):
    if master in sizes:
        macros.append((master, int(x), int(y)))

straps = re.findall(r"M6 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) \* \)", text)

# ----------------------------------------------------------------------------
# Wires of the global route crossing each gcell edge
# ----------------------------------------------------------------------------

# Segments run between gcell centres, one gcell apart or more.
spans = {layer: [] for layer in layers}
with open(segments_file) as file:
    for line in file:
        fields = line.split()
        if len(fields) != 6 or fields[2] != fields[5] or fields[2] not in layers:
            continue
        x1, y1, x2, y2 = int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])
        if y1 == y2 and x1 != x2:
            spans[fields[2]].append((min(x1, x2), max(x1, x2), y1))

lengths = [end - start for layer in layers for start, end, y in spans[layer]]
if not lengths:
    # KLayout ends with status 0 on SystemExit with a message.
    sys.stderr.write("congestion: no horizontal M4 or M6 wire in %s\n" % segments_file)
    sys.exit(1)
# Gcells at the die's edge are cut short, so their centres are off the grid
# and the usual length is taken as the gcell.
gcell = collections.Counter(lengths).most_common(1)[0][0]
centre = collections.Counter(start % gcell for layer in layers for start, end, y in spans[layer]).most_common(1)[0][0]

columns = die_width // gcell + 1
rows = die_height // gcell + 1
count = {layer: [[0] * columns for row in range(rows)] for layer in layers}
for layer in layers:
    for start, end, y in spans[layer]:
        row = round((y - centre) / gcell)
        for column in range(round((start - centre) / gcell), round((end - centre) / gcell)):
            count[layer][row][column] += 1

# Tracks that cross a gcell edge, less those under the M6 straps
capacity = {layer: [gcell / pitch] * rows for layer, pitch in layers.items()}
blocked = [0.0] * rows
for width, x1, y, x2 in straps:
    row = (int(y) - centre + gcell // 2) // gcell
    if 0 <= row < rows:
        blocked[row] = max(blocked[row], (int(width) + layers["M6"]) / layers["M6"])
capacity["M6"] = [tracks - cut for tracks, cut in zip(capacity["M6"], blocked)]

def share(row, column):
    used = sum(count[layer][row][column] for layer in layers)
    return used / sum(capacity[layer][row] for layer in layers)

# ----------------------------------------------------------------------------
# Spine profile
# ----------------------------------------------------------------------------

# The spine runs from the notch's north edge to the south edge of the slice
# row. Its busiest cut is where the most wires cross it.
notch_top = sorted(set(y for x, y in die))[1]
slice_rows = [y for master, x, y in macros if master == "nle_slice" and y > notch_top]
spine = [row for row in range(rows)
         if notch_top <= centre + row * gcell < min(slice_rows)]
busiest = (0, 0, 0.0)
for column in range(columns - 1):
    wires = sum(count[layer][row][column] for layer in layers for row in spine)
    tracks = sum(capacity[layer][row] for layer in layers for row in spine)
    if wires > busiest[0]:
        busiest = (wires, column, wires / tracks)
worst = max(share(row, column) for row in spine for column in range(columns))
wires, column, fraction = busiest
print("congestion: busiest spine cut at x = %.1f um, %d wires on M4 and M6, %.0f%% of their tracks"
      % ((centre + column * gcell + gcell // 2) / 1000.0, wires, 100 * fraction))
print("congestion: fullest spine gcell edge at %.0f%% of its M4 and M6 tracks" % (100 * worst))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
shade_layers = [layout.layer(index + 1, 0) for index in range(len(shades))]
outline_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)

regions = [pya.Region() for shade in shades]
for row in range(rows):
    for column in range(columns):
        value = share(row, column)
        if value <= 0:
            continue
        index = next(index for index, (limit, color) in enumerate(shades) if value <= limit)
        x = centre + column * gcell - gcell // 2
        y = centre + row * gcell - gcell // 2
        regions[index].insert(pya.Box(x, y, x + gcell, y + gcell))
for region, layer in zip(regions, shade_layers):
    top.shapes(layer).insert(region.merged())

edges = die + die[:1]
for (x1, y1), (x2, y2) in zip(edges, edges[1:]):
    top.shapes(outline_layer).insert(pya.Path([pya.Point(x1, y1), pya.Point(x2, y2)], 600))
for master, x, y in macros:
    width, height = sizes[master]
    top.shapes(macro_layer).insert(pya.Box(x, y, x + width, y + height))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
for index, (limit, color) in enumerate(shades):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (index + 1)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for source, fill in (("100/0", 0xffffff), ("101/0", 0x303030)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = 0xffffff
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 2400, int(2400 * die_height / die_width) + 40)
print("congestion: picture in %s" % image_file)
