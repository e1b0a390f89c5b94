#!/usr/bin/env python3
# ============================================================================
# banned_cells.py : kit update ban list against the installed kit
# ============================================================================

import argparse
import ast
import glob
import gzip
import itertools
import os
import re
import sys

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
LIBERTY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
CORNERS = ["SS", "TT", "FF"]
FUNCTION_CORNER = "SS"
CELL_LEF = "asap7sc7p5t_28_{vt}_1x_220121a.lef"
SUFFIX = "_ASAP7_75t_"

# Drive levels closer than this ratio count as one level. The four hold
# buffers spread by about 6% in every corner, and the next level is more
# than twice as strong.
DRIVE_TIE = 1.10

# Kit family whose buffers are delay cells for hold fixing
HOLD_FAMILY = "HB"

CELL_NAME = re.compile(r"\b([A-Z][A-Z0-9]*x\d*(?:p\d+)?[a-z]?)\b")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)
PIN_HEADER = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
TEMPLATE = re.compile(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}')
TABLE = re.compile(r'\b(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}')
INDEX = re.compile(r'\b(index_1|index_2|variable_1|variable_2)\s*(?:\(\s*"([^"]*)"\s*\)|:\s*(\w+))')


def read_text(path):
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as source:
        return source.read().replace("\\\n", " ")


def numbers(text, path):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",")]
    except ValueError:
        raise CheckError(f"{path}: unreadable numbers '{text[:60]}'")


def table_axes(body):
    """Axis variables and index values of a table or template body."""
    fields = {}
    for match in INDEX.finditer(body):
        fields[match.group(1)] = match.group(2) if match.group(2) is not None else match.group(3)
    return fields


def drive_slope(template, body, templates, path):
    """Mean delay per load (ps/fF) of one delay table, over every input slew."""
    values = re.search(r'values\s*\((.*?)\)\s*;', body, flags=re.S)
    if not values:
        raise CheckError(f"{path}: delay table without values")
    rows = [numbers(row, path) for row in re.findall(r'"([^"]*)"', values.group(1))]
    fields = dict(templates.get(template, {}))
    fields.update(table_axes(body))
    load_axis = [key for key in ("variable_1", "variable_2") if fields.get(key) == "total_output_net_capacitance"]
    if len(load_axis) != 1 or "index_" + load_axis[0][-1] not in fields:
        raise CheckError(f"{path}: delay table without a load axis")
    loads = numbers(fields["index_" + load_axis[0][-1]], path)
    if load_axis[0] == "variable_1":
        rows = [list(column) for column in zip(*rows)]
    if not rows or any(len(row) != len(loads) for row in rows) or loads[-1] <= loads[0]:
        raise CheckError(f"{path}: delay table does not match its load axis")
    return sum((row[-1] - row[0]) / (loads[-1] - loads[0]) for row in rows) / len(rows)


def read_liberty(path):
    """Cells of a Liberty file: area, sequential flag, output functions and
    input pins, and the mean drive slope of the output pins."""
    text = read_text(path)
    templates = {}
    for match in TEMPLATE.finditer(text):
        templates[match.group(1)] = table_axes(match.group(2))
    headers = list(CELL_HEADER.finditer(text))
    if not headers:
        raise CheckError(f"{path}: no cell groups")
    cells = {}
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        body = text[header.end():end]
        area = re.search(r'(?<![\w])area\s*:\s*([0-9.eE+-]+)', body)
        if not area:
            raise CheckError(f"{path}: {header.group(1)} has no area")
        pins = list(PIN_HEADER.finditer(body))
        inputs = []
        functions = {}
        slopes = []
        for position, pin in enumerate(pins):
            pin_end = pins[position + 1].start() if position + 1 < len(pins) else len(body)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r'\bdirection\s*:\s*(\w+)', pin_body)
            if not direction:
                raise CheckError(f"{path}: {header.group(1)} pin {pin.group(1)} has no direction")
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r'(?<![\w])function\s*:\s*"([^"]*)"', pin_body)
                if function:
                    functions[pin.group(1)] = function.group(1)
                for table in TABLE.finditer(pin_body):
                    slopes.append(drive_slope(table.group(2), table.group(3), templates, path))
        cells[header.group(1)] = {
            "area": float(area.group(1)),
            "sequential": bool(re.search(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body, flags=re.M)),
            "inputs": inputs,
            "functions": functions,
            "drive": sum(slopes) / len(slopes) if slopes else None,
        }
    return cells


def liberty_path(kit, group, vt, corner):
    pattern = os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_{group}_{THRESHOLDS[vt]}_{corner}_nldm_*.lib*")
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        raise CheckError(f"{len(found)} Liberty files match {pattern}")
    return found[0]


def read_library(kit, vt, corner, groups):
    cells = {}
    for group in groups:
        cells.update(read_liberty(liberty_path(kit, group, vt, corner)))
    return cells


def lef_areas(kit, vt):
    path = os.path.join(kit, "lef", CELL_LEF.format(vt=vt))
    with open(path) as source:
        text = source.read()
    areas = {}
    for name, width, height in re.findall(r'^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;',
                                          text, flags=re.M | re.S):
        areas[name] = float(width) * float(height)
    if not areas:
        raise CheckError(f"{path}: no MACRO sizes")
    return areas


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

# Liberty operators: ! and ' (not), * & and juxtaposition (and), + | (or), ^ (xor)
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", match.group(2) == "1"))
        elif match.group(3):
            if match.group(3) not in "!'*&+|^()":
                raise CheckError(f"function '{text}': unknown operator '{match.group(3)}'")
            tokens.append(("operator", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in (("operator", "+"), ("operator", "|"), ("operator", "^")):
            operator = take()[1]
            node = ("xor" if operator == "^" else "or", node, term())
        return node

    def term():
        node = factor()
        while peek() in (("operator", "*"), ("operator", "&")) or peek()[0] in ("name", "constant") \
                or peek() in (("operator", "!"), ("operator", "(")):
            if peek() in (("operator", "*"), ("operator", "&")):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        kind, value = take() if position < len(tokens) else ("end", None)
        if (kind, value) == ("operator", "!"):
            node = ("not", factor())
        elif (kind, value) == ("operator", "("):
            node = expression()
            if take() != ("operator", ")"):
                raise CheckError(f"function '{text}': unbalanced parentheses")
        elif kind == "name":
            node = ("name", value)
        elif kind == "constant":
            node = ("constant", value)
        else:
            raise CheckError(f"function '{text}': unexpected {value or 'end'}")
        while peek() == ("operator", "'"):
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise CheckError(f"function '{text}': unread text after position {position}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def names_of(node):
    if node[0] == "name":
        return {node[1]}
    return set().union(*(names_of(child) for child in node[1:] if isinstance(child, tuple)))


def truth_table(text):
    """Inputs that the function depends on, and its table over them."""
    tree = parse_function(text)
    names = sorted(names_of(tree))
    table = {}
    for bits in itertools.product([False, True], repeat=len(names)):
        table[bits] = evaluate(tree, dict(zip(names, bits)))
    support = []
    for index, name in enumerate(names):
        if any(table[bits] != table[bits[:index] + (not bits[index],) + bits[index + 1:]] for bits in table):
            support.append(name)
    keep = [names.index(name) for name in support]
    reduced = {}
    for bits, value in table.items():
        reduced[tuple(bits[index] for index in keep)] = value
    return support, reduced


def compound_inverting(text):
    """An inverted AND-OR of three or more inputs: the complement is positive
    unate in every input and neither the AND nor the OR of them all."""
    support, table = truth_table(text)
    if len(support) < 3:
        return False
    complement = {bits: not value for bits, value in table.items()}
    for index in range(len(support)):
        for bits, value in complement.items():
            if not bits[index] and value and not complement[bits[:index] + (True,) + bits[index + 1:]]:
                return False
    pure_and = all(value == all(bits) for bits, value in complement.items())
    pure_or = all(value == any(bits) for bits, value in complement.items())
    return not pure_and and not pure_or


def single_input(cell, inverting):
    if cell["sequential"] or len(cell["inputs"]) != 1 or len(cell["functions"]) != 1:
        return False
    support, table = truth_table(next(iter(cell["functions"].values())))
    if support != cell["inputs"]:
        return False
    return table[(True,)] != inverting and table[(False,)] == inverting


# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

def base_name(cell, vt):
    suffix = SUFFIX + vt
    if not cell.endswith(suffix):
        raise CheckError(f"{cell} lacks the suffix {suffix}")
    return cell[:-len(suffix)]


def drive_designation(base):
    """The kit's drive strength from the name (x1, xp33 = 0.33, x1p5 = 1.5)."""
    match = re.match(r"^(.*)x(\d*)(?:p(\d+))?f?$", base)
    if not match or not (match.group(2) or match.group(3)):
        raise CheckError(f"{base}: no drive strength in the name")
    return float((match.group(2) or "0") + "." + (match.group(3) or "0"))


def every_vt_rule(kit, vt):
    """Sub-unit-drive cells whose output is an inverted AND-OR of three or
    more inputs, and the unit-drive or stronger ones among them that drive
    more weakly than the unit inverter."""
    cells = read_library(kit, vt, FUNCTION_CORNER, LIBERTY_GROUPS)
    inverter = cells.get(f"INVx1{SUFFIX}{vt}")
    if not inverter or not inverter["drive"]:
        raise CheckError(f"{THRESHOLDS[vt]}: no INVx1 drive")
    banned = set()
    weak_at_unit = []
    for name, cell in cells.items():
        if cell["sequential"]:
            continue
        if not any(compound_inverting(function) for function in cell["functions"].values()):
            continue
        base = base_name(name, vt)
        if drive_designation(base) < 1.0:
            banned.add(base)
        elif cell["drive"] > inverter["drive"]:
            weak_at_unit.append((base, cell["drive"] / inverter["drive"]))
    return banned, sorted(weak_at_unit)


def levels(values, ascending, tie):
    """Cells grouped into levels of equal value, best first."""
    ordered = sorted(values.items(), key=lambda item: item[1], reverse=not ascending)
    grouped = []
    for name, value in ordered:
        if grouped and (abs(value - grouped[-1][0]) < 1e-9 if tie is None
                        else max(value, grouped[-1][0]) <= tie * min(value, grouped[-1][0])):
            grouped[-1][1].append(name)
        else:
            grouped.append((value, [name]))
    return grouped


def smallest_two(kind, members, areas, drives, report):
    """The two smallest area levels and the two weakest drive levels."""
    chosen = set()
    area_levels = levels({name: areas[name] for name in members}, True, None)
    report.append(f"  {kind} by area:")
    for value, names in area_levels[:3]:
        report.append(f"    {value:8.5f} um2  {' '.join(sorted(names))}")
    for value, names in area_levels[:2]:
        chosen.update(names)
    for corner in CORNERS:
        drive_levels = levels({name: drives[corner][name] for name in members}, False, DRIVE_TIE)
        report.append(f"  {kind} by drive at {corner}, weakest first:")
        for value, names in drive_levels[:3]:
            spread = " ".join(f"{name} {drives[corner][name]:.2f}" for name in sorted(names))
            report.append(f"    {spread} ps/fF")
        for value, names in drive_levels[:2]:
            chosen.update(names)
    return chosen


def slvt_rule(kit, report):
    cells = read_library(kit, "SL", FUNCTION_CORNER, ["INVBUF", "SIMPLE", "AO", "OA"])
    lef = lef_areas(kit, "SL")
    drives = {}
    for corner in CORNERS:
        library = read_library(kit, "SL", corner, ["INVBUF"]) if corner != FUNCTION_CORNER else cells
        drives[corner] = {name: cell["drive"] for name, cell in library.items() if cell["drive"]}

    inverters = [name for name, cell in cells.items() if single_input(cell, True)]
    buffers = [name for name, cell in cells.items() if single_input(cell, False)]
    if not inverters or not buffers:
        raise CheckError("SLVT: no inverter or buffer found by function")
    areas = {}
    for name in inverters + buffers:
        if name not in lef:
            raise CheckError(f"{name} is not in the SLVT LEF")
        if abs(lef[name] - cells[name]["area"]) > 1e-5:
            raise CheckError(f"{name}: Liberty area {cells[name]['area']} against LEF {lef[name]:.5f}")
        for corner in CORNERS:
            if name not in drives[corner]:
                raise CheckError(f"{name}: no delay table at {corner}")
        areas[name] = cells[name]["area"]

    # Both readings of buffer are kept, the stricter rule being their union
    chosen = smallest_two("inverters", inverters, areas, drives, report)
    chosen |= smallest_two("buffers", buffers, areas, drives, report)
    plain = [name for name in buffers if not base_name(name, "SL").startswith(HOLD_FAMILY)]
    chosen |= smallest_two(f"buffers without the {HOLD_FAMILY} hold buffers", plain, areas, drives, report)
    return {base_name(name, "SL") for name in chosen}


# ----------------------------------------------------------------------------
# Lists under check
# ----------------------------------------------------------------------------

def spec_lists(path):
    """The two bullet lists of the kit update section of the specification."""
    with open(path) as source:
        text = source.read()
    section = re.search(r"^\d+\s+Kit update\s*\n=+\n(.*?)(?=^\d+\s+\S.*\n=+\n|\Z)", text, flags=re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no kit update section")
    bullets = re.findall(r"^\* (.*?)(?=^\* |^\S|\Z)", section.group(1), flags=re.M | re.S)
    if len(bullets) != 2:
        raise CheckError(f"{path}: {len(bullets)} bullet lists in the kit update section, 2 expected")
    lists = []
    for bullet in bullets:
        head, colon, names = bullet.partition(":")
        if not colon:
            raise CheckError(f"{path}: bullet without a list of cells")
        lists.append(CELL_NAME.findall(names))
    if "SLVT" not in bullets[1].split(":")[0]:
        raise CheckError(f"{path}: the second list is not the SLVT one")
    return lists


def script_lists(path):
    """BANNED_EVERY_VT and BANNED_SLVT as assigned in a Python file."""
    with open(path) as source:
        tree = ast.parse(source.read(), path)
    found = {}
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id in ("BANNED_EVERY_VT", "BANNED_SLVT"):
                found[node.targets[0].id] = ast.literal_eval(node.value)
    if set(found) != {"BANNED_EVERY_VT", "BANNED_SLVT"}:
        raise CheckError(f"{path}: BANNED_EVERY_VT or BANNED_SLVT not assigned")
    return [found["BANNED_EVERY_VT"], found["BANNED_SLVT"]]


def read_lists(path):
    return script_lists(path) if path.endswith(".py") else spec_lists(path)


def compare(path, derived_every_vt, derived_slvt):
    """Differences between a list file and the derived sets."""
    every_vt, slvt = read_lists(path)
    problems = []
    for title, listed, derived in (("every Vt", every_vt, derived_every_vt), ("SLVT", slvt, derived_slvt)):
        duplicates = sorted({name for name in listed if listed.count(name) > 1})
        if duplicates:
            problems.append(f"{title} list repeats {' '.join(duplicates)}")
        missing = sorted(derived - set(listed))
        extra = sorted(set(listed) - derived)
        if missing:
            problems.append(f"{title} list lacks {' '.join(missing)}")
        if extra:
            problems.append(f"{title} list has {' '.join(extra)}, which the rules do not give")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Derive the kit update's banned cells and compare the lists.")
    parser.add_argument("--kit", required=True, help="installed ASAP7 platform folder")
    parser.add_argument("--list", action="append", default=[], help="specification or script holding the lists")
    parser.add_argument("--spoiled", action="append", default=[], help="list file that must be found to differ")
    arguments = parser.parse_args()
    if not arguments.list:
        print("banned cells: FAIL, no list to check")
        return 1

    try:
        # Rule of every Vt, which must give the same cells in each
        derived_every_vt = None
        for vt in THRESHOLDS:
            banned, weak_at_unit = every_vt_rule(arguments.kit, vt)
            print(f"banned cells: {THRESHOLDS[vt]:5s} {len(banned)} sub-unit inverted AND-OR cells of 3 or more inputs")
            if weak_at_unit:
                print("  note: unit drive or above by name, but weaker than INVx1 at %s: %s" % (
                    FUNCTION_CORNER, ", ".join(f"{name} {ratio:.2f}" for name, ratio in weak_at_unit)))
            if derived_every_vt is not None and banned != derived_every_vt:
                raise CheckError(f"{THRESHOLDS[vt]} gives other cells than RVT: "
                                 f"{' '.join(sorted(banned ^ derived_every_vt))}")
            derived_every_vt = banned

        # SLVT inverters and buffers
        report = []
        derived_slvt = slvt_rule(arguments.kit, report) - derived_every_vt
        print("\n".join(report))
        print(f"banned cells: derived every Vt: {' '.join(sorted(derived_every_vt))}")
        print(f"banned cells: derived SLVT only: {' '.join(sorted(derived_slvt))}")

        failed = False
        for path in arguments.list:
            problems = compare(path, derived_every_vt, derived_slvt)
            for problem in problems:
                print(f"  {path}: {problem}")
            print(f"banned cells: {path}: {'FAIL' if problems else 'matches the kit'}")
            failed |= bool(problems)

        # Self-test on spoiled lists
        for path in arguments.spoiled:
            problems = compare(path, derived_every_vt, derived_slvt)
            for problem in problems:
                print(f"  {path}: {problem}")
            print(f"self-test: {path}: {'failed as it must' if problems else 'not caught'}")
            failed |= not problems
    except (CheckError, OSError, SyntaxError, ValueError) as error:
        print(f"banned cells: FAIL, {error}")
        return 1

    print(f"banned cells: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
