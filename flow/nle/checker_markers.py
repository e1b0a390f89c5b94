#!/usr/bin/env python3
# ============================================================================
# checker_markers.py : list and class the markers of a DRC report
# ============================================================================

import argparse
import collections
import re
import sys

RECORD = re.compile(
    r"violation type: ([^\n]*)\n"
    r"\s*srcs:([^\n]*)\n"
    r"\s*bbox = \(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\s*\) - \(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\s*\) on Layer (\S+)"
)
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Reach of each place of the die around a marker (um)
EDGE_REACH = 2.0
SUPPLY_REACH = 0.05
PIN_REACH = 1.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Marker:
    def __init__(self, rule, sources, box, layer):
        self.rule = rule.strip()
        self.sources = [source.split(":", 1) for source in sources.split()]
        self.box = box
        self.layer = layer

    def key(self):
        return (self.rule, self.layer, tuple(map(tuple, self.sources)), self.box)

    def source_kind(self):
        kinds = [kind for kind, _ in self.sources]
        nets = {name for kind, name in self.sources if kind == "net"}
        if kinds == ["net"]:
            return "one net"
        if kinds == ["net", "net"]:
            return "two nets" if len(nets) == 2 else "one net"
        if "net" in kinds and "inst" in kinds:
            return "net and cell"
        if "obstruction" in kinds:
            return "net and obstruction"
        return "+".join(sorted(kinds)) or "none"


def read_report(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    markers = []
    for match in RECORD.finditer(text):
        rule, sources, x0, y0, x1, y1, layer = match.groups()
        markers.append(Marker(rule, sources, tuple(float(value) for value in (x0, y0, x1, y1)), layer))
    headers = text.count("violation type:")
    if headers != len(markers):
        raise CheckError(f"{path}: {headers - len(markers)} of {headers} markers cannot be read")
    if text.strip() and not markers:
        raise CheckError(f"{path}: no marker record in a report that is not empty")
    return markers


# ----------------------------------------------------------------------------
# Floorplan from the DEF and the block abstracts
# ----------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_floorplan(path, sizes):
    plan = {"blocks": [], "supply": collections.defaultdict(list), "pins": []}
    section = None
    unit = None
    pin = None
    try:
        file = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                plan["die"] = [(int(x), int(y)) for x, y in POINT.findall(line)]
            elif re.match(r"(COMPONENTS|SPECIALNETS|PINS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = (value * unit for value in sizes[master])
                    plan["blocks"].append((name, master, placed_box(int(x), int(y), orient, width, height)))
            elif section == "SPECIALNETS":
                match = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and int(match.group(2)) > 0:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    half = int(width) / 2
                    plan["supply"][layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            elif section == "PINS":
                if re.match(r"\s*- ", line):
                    pin = {"name": line.split()[1], "shapes": []}
                    plan["pins"].append(pin)
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and pin is not None:
                    pin["shapes"].append((match.group(1), *map(int, match.groups()[1:])))
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and pin is not None:
                    pin["at"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if unit is None or "die" not in plan:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    unplaced = sorted(set(sizes) - {master for _, master, _ in plan["blocks"]})
    if unplaced:
        raise CheckError(f"{path}: no placed instance of {', '.join(unplaced)}")
    scale = 1 / unit
    plan["die"] = [(x * scale, y * scale) for x, y in plan["die"]]
    plan["blocks"] = [(name, master, tuple(value * scale for value in box)) for name, master, box in plan["blocks"]]
    plan["supply"] = {layer: [tuple(value * scale for value in box) for box in boxes] for layer, boxes in plan["supply"].items()}
    pins = []
    for pin in plan["pins"]:
        if "at" not in pin:
            continue
        x, y, orient = pin["at"]
        for layer, a, b, c, d in pin["shapes"]:
            if orient == "S":
                a, b, c, d = -c, -d, -a, -b
            elif orient == "E":
                a, b, c, d = b, -c, d, -a
            elif orient == "W":
                a, b, c, d = -d, a, -b, c
            pins.append((pin["name"], layer, ((x + a) * scale, (y + b) * scale, (x + c) * scale, (y + d) * scale)))
    plan["pins"] = pins
    return plan


# ----------------------------------------------------------------------------
# Place of a marker
# ----------------------------------------------------------------------------

def gap(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0)
    dy = max(other[1] - box[3], box[1] - other[3], 0)
    return max(dx, dy)


def inner_corner(die):
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    inside = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    return (width, height, inside[0] if inside else None)


def place(marker, plan):
    box = marker.box
    width, height, corner = inner_corner(plan["die"])
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    if corner is not None:
        corner_x, corner_y = corner
        if (abs(x - corner_x) <= EDGE_REACH and y <= corner_y + EDGE_REACH) or \
                (abs(y - corner_y) <= EDGE_REACH and x >= corner_x - EDGE_REACH):
            return "notch edge"
    if min(x, y, width - x, height - y) <= EDGE_REACH:
        return "die edge"
    for name, master, block in plan["blocks"]:
        if gap(box, block) == 0:
            return f"over {master}"
    for name, master, block in plan["blocks"]:
        if gap(box, block) <= EDGE_REACH:
            return f"{master} edge"
    row = [block for _, master, block in plan["blocks"] if corner is not None and block[1] >= corner[1]]
    if row:
        row_bottom = min(block[1] for block in row)
        if y >= row_bottom and any(a[2] <= x <= b[0] for a in row for b in row):
            return "channel"
        if corner is not None and corner[1] <= y < row_bottom:
            return "spine"
    if corner is not None and y < corner[1]:
        return "short arm"
    return "core"


def nearby(marker, plan):
    notes = []
    if any(gap(marker.box, box) <= SUPPLY_REACH for box in plan["supply"].get(marker.layer, [])):
        notes.append("supply shape")
    pins = sorted({name for name, layer, box in plan["pins"]
                   if layer == marker.layer and gap(marker.box, box) <= PIN_REACH})
    if pins:
        notes.append("pin " + ",".join(pins[:3]))
    return ", ".join(notes) or "-"


# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List and class the markers of a DRC report by rule, layer, sources and place.")
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="abstract of a block placed in the DEF, once a file")
    parser.add_argument("--against", action="append", default=[],
                        help="report of the same layout checked another way; markers found in every one are kept")
    parser.add_argument("--list", action="store_true", help="print every marker, not only the classes")
    arguments = parser.parse_args()

    try:
        markers = read_report(arguments.report)
        others = [set(marker.key() for marker in read_report(path)) for path in arguments.against]
        plan = read_floorplan(arguments.def_file, read_sizes(arguments.lef))
    except CheckError as error:
        sys.stderr.write(f"checker_markers: {error}\n")
        return 1

    tables = {"rule and layer": collections.Counter(), "sources": collections.Counter(),
              "place": collections.Counter(), "nearby": collections.Counter()}
    kept = 0
    for number, marker in enumerate(markers):
        where = place(marker, plan)
        close = nearby(marker, plan)
        stays = all(marker.key() in other for other in others) if others else None
        kept += bool(stays)
        tables["rule and layer"][f"{marker.rule}, {marker.layer}"] += 1
        tables["sources"][marker.source_kind()] += 1
        tables["place"][where] += 1
        tables["nearby"][close.split(" ")[0] if close.startswith("pin") else close] += 1
        if arguments.list:
            x0, y0, x1, y1 = marker.box
            names = " ".join(f"{kind}:{name}" for kind, name in marker.sources)
            state = "" if stays is None else ("  kept" if stays else "  moved")
            print(f"{number:4d}  {marker.rule:22s} {marker.layer:3s} ({x0:.3f},{y0:.3f})-({x1:.3f},{y1:.3f})"
                  f"  {where:18s} {close:20s} {names}{state}")

    for title, counts in tables.items():
        print(f"{title}:")
        for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:5d}  {name}")
    print(f"{len(markers)} markers in {arguments.report}")
    if others:
        print(f"{kept} of them in every other report, {len(markers) - kept} moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
