# ============================================================================
# notch_pin.py : close view of a routed pin on the notch
# ============================================================================

# Run by KLayout on the route stage. The view is centred on the end of the
# lowest soft-symbol pin of the notch's west edge, with the router's markers
# of that place drawn over the wires.

import os
import re
import sys

import pya


# KLayout ends with status 0 on SystemExit with a message, so a failure
# is written out and ends with status 1.
def fail(message):
    sys.stderr.write(f"notch_pin: {message}\n")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

kit = os.environ["PLATFORM_DIR"]
level = os.environ["FLOW_LEVEL"]
stage = f"{os.environ['FLOW_RESULTS']}/route"
def_file = f"{stage}/{level}.def"
report_file = f"{stage}/drc.rpt"
image_file = f"{stage}/{level}.notch_pin.png"
pin_name = "sym_in_data[0]"

# View around the pin end (um), and pixels across
reach_x = 0.55
reach_y = 0.30
width_px = 900

technology = pya.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{kit}/lef/asap7_tech_1x_201209.lef"] + [
    f"{kit}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")
] + [f"{kit}/lef/{macro}.lef" for macro in ("fakeram7_64x256", "fakeram7_64x28")] + [
    os.path.abspath(os.environ["FLOW_SLICE_LEF"])
]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Pin end, die outline and notch
# ----------------------------------------------------------------------------

with open(def_file) as file:
    text = file.read()

die = [(int(x) / 1000, int(y) / 1000) for x, y in
       re.findall(r"\(\s*(\d+)\s+(\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
box_width = max(x for x, y in die)
box_height = max(y for x, y in die)
corner_x, corner_y = next((x, y) for x, y in die if 0 < x < box_width and 0 < y < box_height)

pin = re.search(r"- " + re.escape(pin_name) + r" \+ NET .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                r"\s+\+ FIXED \( (\d+) (\d+) \)", text, re.S)
if not pin:
    fail(f"no pin {pin_name} in {def_file}")
pin_y = int(pin.group(6)) / 1000
view = pya.DBox(corner_x - reach_x, pin_y - reach_y, corner_x + reach_x, pin_y + reach_y)


def shape_layer(number, name):
    return layout.layer(pya.LayerInfo(number, 0, name))


notch_layer = shape_layer(1000, "notch")
marker_layer = shape_layer(1001, "markers")
note_layer = shape_layer(1002, "notes")

notch = pya.DBox(corner_x, 0, box_width, corner_y) & view
top.shapes(notch_layer).insert(notch)

# ----------------------------------------------------------------------------
# Router markers in the view
# ----------------------------------------------------------------------------

# A marker on the edge has no width, so it is drawn 4 nm wide.
with open(report_file) as file:
    report = file.read()
pattern = r"bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)"
shown = 0
for x0, y0, x1, y1 in re.findall(pattern, report):
    marker = pya.DBox(float(x0), float(y0), float(x1), float(y1))
    if not marker.touches(view):
        continue
    top.shapes(marker_layer).insert(marker.enlarged(0.002, 0.002))
    shown += 1
if not shown:
    fail(f"no router marker near {pin_name} in {report_file}")

labels = [
    ("notch, outside the die", corner_x + 0.06, pin_y + reach_y - 0.08),
    ("router markers on the edge", corner_x + 0.06, pin_y - 0.06),
    (f"{pin_name}, M4 pin", corner_x - 0.40, pin_y - 0.06),
]
for label, x, y in labels:
    top.shapes(note_layer).insert(pya.DText(label, x, y))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view_window = pya.LayoutView()
view_window.set_config("background-color", "#ffffff")
view_window.set_config("grid-visible", "false")
view_window.set_config("text-font", "0")
view_window.set_config("default-text-size", "0.025")
view_window.set_config("ghost-cells-visible", "false")
view_window.set_config("cell-box-visible", "false")
index = view_window.show_layout(layout, False)
view_window.max_hier()
view_window.clear_layers()

styles = {
    (20, 0):     ("#9aa7d6", 5, "M2"),
    (30, 0):     ("#8cc48c", 5, "M3"),
    (35, 0):     ("#202020", 1, "V3"),
    (40, 0):     ("#e09a2a", 9, "M4"),
    (40, 251):   ("#c0392b", 1, "M4 pin"),
    (45, 0):     ("#202020", 1, "V4"),
    (50, 0):     ("#b06ad0", 10, "M5"),
    (235, 0):    ("#000000", 1, "die"),
    (1000, 0):   ("#bbbbbb", 2, "notch"),
    (1001, 0):   ("#e00000", 0, "markers"),
    (1002, 0):   ("#000000", 0, "notes"),
}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    style = styles.get((info.layer, info.datatype))
    if not style:
        continue
    colour, pattern_index, name = style
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern_index
    properties.width = 3 if (info.layer, info.datatype) in ((1001, 0), (40, 251)) else 1
    view_window.insert_layer(view_window.end_layers(), properties)

view_window.zoom_box(view)
height_px = round(width_px * view.height() / view.width())
view_window.save_image(image_file, width_px, height_px)
print(f"notch_pin: {image_file}, {shown} markers in view")
