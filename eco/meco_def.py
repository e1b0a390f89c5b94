# ============================================================================
# meco_def.py : shapes of DEF regular wiring
# ============================================================================

import re
import sys


def fail(message):
    sys.stderr.write(f"meco: {message}\n")
    sys.exit(1)


# Default wire width of each metal layer (database units), from the
# technology LEF
def layer_widths(lef_path):
    widths = {}
    layer = None
    for line in open(lef_path):
        match = re.match(r"^LAYER\s+(M\d+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^\s*WIDTH\s+([\d.]+)\s*;", line)
        if layer and match and layer not in widths:
            widths[layer] = round(float(match.group(1)) * 1000)
        if line.startswith("END"):
            layer = None
    return widths


def via_layers(name):
    match = re.match(r"^(?:VIA|via)(\d)_?(\d)", name)
    if not match:
        fail(f"via {name} not understood")
    return f"M{match.group(1)}", f"M{match.group(2)}"


# One statement of regular wiring (after ROUTED or NEW) as boxes by layer
def shapes(statement, widths):
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    layer = tokens[0]
    width = widths.get(layer)
    if width is None:
        fail(f"layer {layer} without width")
    index = 1
    if index < len(tokens) and re.match(r"^\d+$", tokens[index]):
        width = int(tokens[index])
        index += 1
    boxes = []
    points = []
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points.append((x, y))
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            boxes.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
            index += 6
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif token in ("TAPER", "VIRTUAL"):
            pass
        else:
            # The via's enclosures are taken as two wire widths each way,
            # which covers the patches that pad them.
            for via_layer in via_layers(token):
                reach = 2 * widths[via_layer]
                boxes.append((via_layer, x - reach, y - reach, x + reach, y + reach))
        index += 1
    half = width // 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        boxes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    if len(points) == 1 and not boxes:
        boxes.append((layer, x - half, y - half, x + half, y + half))
    return boxes


# Shapes join only where they overlap, because metal that merely abuts
# reads as an open in the wiring check.
def touch(first, second):
    return (first[0] == second[0] and first[1] < second[3] and second[1] < first[3]
            and first[2] < second[4] and second[2] < first[4])


def touches(boxes, pins):
    return any(touch(box, pin_box) for box in boxes for pin in pins for pin_box in pin)




# Metal and cut layers that one statement draws on
def statement_layers(statement):
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    layers = {tokens[0]}
    for token in tokens[1:]:
        if re.match(r"^(?:VIA|via)\d", token):
            bottom, top = via_layers(token)
            layers.update({bottom, top, f"V{bottom[1:]}"})
    return layers
