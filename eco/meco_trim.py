# ============================================================================
# meco_trim.py : old wires of changed nets cut back to kept pins
# ============================================================================

import re
import sys

from meco_def import fail, layer_widths, shapes, statement_layers, touch, touches

raw_path, changed_path, lef_path, layers, patched_path, route_path = sys.argv[1:7]
bottom_level, top_level = (int(layer[1:]) for layer in layers.split("-"))
top_layer = layers.split("-")[1]


widths = layer_widths(lef_path)

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

changed = {}
for line in open(changed_path):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "net":
        net = {"name": words[1], "routed": words[2] == "routed", "pins": int(words[3]),
               "lost": [], "kept": [], "kept_names": [], "new": []}
        changed[words[1]] = net
    elif words[0] == "lost":
        net["lost"].append([(words[index], *map(int, words[index + 1:index + 5]))
                            for index in range(1, len(words), 5)])
    elif words[0] == "kept":
        net["kept"].append([(words[index], *map(int, words[index + 1:index + 5]))
                            for index in range(3, len(words), 5)])
        net["kept_names"].append(tuple(words[1:3]))
    elif words[0] == "new":
        net["new"].append(tuple(words[1:3]))
        net["near"] = (int(words[3]), int(words[4]))
    else:
        fail(f"line not understood: {line.strip()}")

# A net that lost pins is routed again whole, unless it has wires above the
# patch's layers. Then statements that serve only the lost pins go: from
# each lost pin outward,
# a statement is taken off while the kept pins stay joined without it, and
# then every piece that no kept pin reaches. Junctions of several
# statements stop the flood where the kept pins need them.
def trim(name, statements, net):
    boxes = [shapes(statement, widths) for statement in statements]
    count = len(statements)
    neighbours = [{other for other in range(count) if other != index
                   and any(touch(a, b) for a in boxes[index] for b in boxes[other])}
                  for index in range(count)]
    pins = [{index for index in range(count) if touches(boxes[index], [pin])} for pin in net["kept"]]

    # Wires above the patch's layers stay as they are, so each counts as a
    # kept pin. The cut may then leave a stub that ends in no pin.
    high = [index for index in range(count)
            if any(layer.startswith("M") and int(layer[1:]) > top_level for layer in statement_layers(statements[index]))]
    if high and not pins:
        fail(f"net {name}: wires above {top_layer} would be left without a pin")
    pins += [{index} for index in high]
    kept = set().union(*pins) if pins else set()
    lost = {index for index in range(count) if touches(boxes[index], net["lost"])}
    if kept & lost:
        fail(f"net {name}: a wire touches a lost and a kept pin")

    def groups(alive):
        return components(alive, neighbours, pins)

    alive = set(range(count)) - lost
    frontier = sorted({other for index in lost for other in neighbours[index]} & alive)
    while frontier:
        index = frontier.pop()
        if index not in alive or index in kept:
            continue
        if len(pins) > 1 and len(groups(alive - {index})) > len(groups(alive)):
            continue
        alive.discard(index)
        frontier.extend(sorted(neighbours[index] & alive))
    if pins:
        alive &= set().union(*groups(alive))

    # A patch that pads a via stack which stays is never redundant, because
    # it keeps the stack's metal to the minimum area.
    for index in set(range(count)) - alive - lost:
        if re.search(r"\bRECT\b", statements[index]) and neighbours[index] & alive:
            alive.add(index)
    gone = set(range(count)) - alive
    return [statements[index] for index in sorted(alive)], sorted({layer for index in gone
                                                                   for layer in statement_layers(statements[index])})


# Pieces of wire that hold a kept pin or a high wire, as sets of statements
def components(alive, neighbours, pins):
    result = []
    seen = set()
    for start in sorted(alive):
        if start in seen:
            continue
        group = {start}
        frontier = [start]
        while frontier:
            index = frontier.pop()
            for other in neighbours[index] & alive - group:
                group.add(other)
                frontier.append(other)
        seen |= group
        if any(pin & group for pin in pins):
            result.append(group)
    return result


# A square of the wire's width in the middle of a plain segment on the
# patch's layers, where the router can join a piece of old wire: the
# segment nearest the new pins, or else the longest
def anchor(statements, near):
    best = None
    for statement in statements:
        if re.search(r"\bRECT\b|\bVIA|\bvia", statement):
            continue
        for box in shapes(statement, widths):
            layer = box[0]
            if not (bottom_level <= int(layer[1:]) <= top_level):
                continue
            width = min(box[3] - box[1], box[4] - box[2])
            length = max(box[3] - box[1], box[4] - box[2])
            x = (box[1] + box[3]) // 2
            y = (box[2] + box[4]) // 2
            rank = abs(x - near[0]) + abs(y - near[1]) if near else -length
            if length < 20 * width or (best and rank >= best[0]):
                continue
            if box[3] - box[1] > box[4] - box[2]:
                square = (layer, x - width // 2, box[2], x - width // 2 + width, box[4])
            else:
                square = (layer, box[1], y - width // 2, box[3], y - width // 2 + width)
            best = (rank, square)
    return best[1] if best else None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

lines = open(raw_path).read().split("\n")
start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))

output = lines[:start + 1]
entry = []
routes = []
trimmed = {}


def flush(entry):
    if not entry:
        return
    name = re.match(r"^\s*- (\S+)", entry[0]).group(1)
    net = changed.get(name)
    if net is None:
        output.extend(entry)
        return
    text = "\n".join(entry)
    head, _, wiring = text.partition("+ ROUTED")
    if not wiring:
        if net["routed"]:
            fail(f"net {name} lost its wires before the trim")
        output.extend(entry)
        if net["pins"] > 1:
            routes.append(f"route {name}")
        return
    wiring = wiring.rstrip()
    if not wiring.endswith(";"):
        fail(f"net {name}: wiring ends in something else than ;")
    statements = [part.strip() for part in re.split(r"\bNEW\b", wiring[:-1])]
    high = any(layer.startswith("M") and int(layer[1:]) > top_level
               for statement in statements for layer in statement_layers(statement))
    if net["lost"] and not high:
        trimmed[name] = sorted({layer for statement in statements for layer in statement_layers(statement)})
        statements = []
    elif net["lost"]:
        statements, removed = trim(name, statements, net)
        trimmed[name] = removed
    elif net["pins"] < 2:
        layers = sorted({layer for statement in statements for layer in statement_layers(statement)})
        if any(layer.startswith("M") and int(layer[1:]) > top_level for layer in layers):
            fail(f"net {name} keeps no pin but has wires above {top_layer}")
        trimmed[name] = layers
        statements = []
    if net["pins"] < 2 or not statements:
        output.append(head.rstrip() + " ;")
    else:
        output.append(head.rstrip())
        output.append("      + ROUTED " + statements[0])
        output.extend("      NEW " + statement for statement in statements[1:])
        output[-1] += " ;"
    if net["pins"] < 2:
        return

    # The router joins the new pins, the kept pins that lost their wires
    # and every piece of old wire that holds a kept pin.
    boxes = [shapes(statement, widths) for statement in statements]
    neighbours = [{other for other in range(len(boxes)) if other != index
                   and any(touch(a, b) for a in boxes[index] for b in boxes[other])}
                  for index in range(len(boxes))]
    pins = [{index for index in range(len(boxes)) if touches(boxes[index], [pin])} for pin in net["kept"]]
    pieces = components(set(range(len(boxes))), neighbours, pins)
    loose = [pin_name for pin_name, pin in zip(net["kept_names"], pins) if not pin]
    anchors = []
    for piece in pieces:
        square = anchor([statements[index] for index in sorted(piece)], net.get("near"))
        if square is None:
            fail(f"net {name}: a piece of old wire has no segment on {layers} to join")
        anchors.append(square)
    if len(anchors) + len(loose) + len(net["new"]) > 1:
        routes.append(" ".join([f"branch {name}"]
                               + [f"anchor {' '.join(map(str, square))}" for square in anchors]
                               + [f"pin {inst} {pin}" for inst, pin in net["new"] + loose]))


for index in range(start + 1, end):
    if re.match(r"^\s*- ", lines[index]):
        flush(entry)
        entry = []
    entry.append(lines[index])
flush(entry)
output.extend(lines[end:])

missing = set(changed) - {line.split()[1] for line in routes} - set(trimmed)
for name in missing:
    if changed[name]["pins"] > 1 and changed[name]["new"]:
        fail(f"net {name} gains pins but is not routed")

open(patched_path, "w").write("\n".join(output))
open(route_path, "w").write("\n".join(routes) + "\n")
with open(route_path.rsplit("/", 1)[0] + "/trimmed.txt", "w") as listing:
    listing.write("# generated by eco/meco_trim.py\n")
    for name, layers in sorted(trimmed.items()):
        listing.write(f"removed {name} {' '.join(layers)}\n")
print(f"meco trim: {len(trimmed)} nets trimmed, {len(routes)} to route")
