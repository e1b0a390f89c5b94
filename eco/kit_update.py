#!/usr/bin/env python3
# ============================================================================
# kit_update.py : ASAP7 views under the kit update
# ============================================================================

import argparse
import gzip
import os
import re
import shutil
import sys

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

# The lists of the specification's kit update section, without the Vt suffix
BANNED_EVERY_VT = [
    "AOI21xp33", "AOI21xp5", "AOI211xp5", "AOI22xp33", "AOI22xp5",
    "AOI221xp5", "AOI222xp33", "AOI31xp33", "AOI31xp67", "AOI311xp33",
    "AOI32xp33", "AOI321xp33", "AOI322xp5", "AOI33xp33", "AOI331xp33",
    "AOI332xp33", "AOI333xp33",
    "OAI21xp33", "OAI21xp5", "OAI211xp5", "OAI22xp33", "OAI22xp5",
    "OAI221xp5", "OAI222xp33", "OAI31xp33", "OAI31xp67", "OAI311xp33",
    "OAI32xp33", "OAI321xp33", "OAI322xp33", "OAI33xp33", "OAI331xp33",
    "OAI332xp33", "OAI333xp33",
    "A2O1A1Ixp33", "A2O1A1O1Ixp25", "O2A1O1Ixp33", "O2A1O1Ixp5",
    "MAJIxp5",
]

BANNED_SLVT = [
    "INVxp33", "INVxp67", "INVx1", "INVx2",
    "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67",
    "BUFx2", "BUFx3",
]

# Cell suffix and Liberty name of each Vt. The SRAM Vt is checked but not
# written, because the flow never reads it.
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FLOW_THRESHOLDS = ["R", "L", "SL"]
CORNERS = ["SS", "TT", "FF"]
LIBERTY_GROUPS = [
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
]
CELL_LEF = "asap7sc7p5t_28_{vt}_1x_220121a.lef"

CAPACITANCE_SCALE = 1.12
SCALED_METALS = range(2, 6)

# Files and folders of the platform that the update leaves as they are
KEPT_LEFS = ["asap7_tech_1x_201209.lef", "fakeram7_128x64.lef", "fakeram7_64x256.lef", "fakeram7_64x28.lef"]
KEPT_LIBERTY = ["fakeram7_128x64.lib", "fakeram7_64x256.lib", "fakeram7_64x28.lib"]
KEPT_FOLDERS = ["KLayout", "gds", "openRoad", "verilog", "drc"]


class UpdateError(Exception):
    pass


def cell_suffix(vt):
    return "_ASAP7_75t_" + vt


def banned_names(vt):
    names = list(BANNED_EVERY_VT)
    if vt == "SL":
        names += BANNED_SLVT
    return [name + cell_suffix(vt) for name in names]


def all_banned_names():
    return {name for vt in THRESHOLDS for name in banned_names(vt)}


def liberty_name(group, vt, corner, release, extension):
    return f"asap7sc7p5t_{group}_{THRESHOLDS[vt]}_{corner}_nldm_{release}{extension}"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def open_text(path, mode="rt"):
    if path.endswith(".gz"):
        return gzip.open(path, mode, compresslevel=3) if "w" in mode else gzip.open(path, mode)
    return open(path, mode)


def liberty_cells(path):
    with open_text(path) as source:
        return [match.group(1) for match in map(CELL_HEADER.match, source) if match]


# A cell group is dropped from its header line to the line that closes its
# last brace. The kit's Liberty has no braces inside strings.
def filter_liberty(source_path, target_path, banned):
    removed = []
    depth = 0
    skipping = False
    with open_text(source_path) as source, open_text(target_path, "wt") as target:
        for line in source:
            if not skipping:
                match = CELL_HEADER.match(line)
                if match and match.group(1) in banned:
                    skipping = True
                    depth = 0
                    removed.append(match.group(1))
            if skipping:
                depth += line.count("{") - line.count("}")
                if depth <= 0:
                    skipping = False
                continue
            target.write(line)
    if skipping:
        raise UpdateError(f"{source_path}: cell group of {removed[-1]} is not closed")
    return removed


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def lef_cells(path):
    with open(path) as source:
        return re.findall(r"^MACRO\s+(\S+)", source.read(), flags=re.M)


def filter_lef(source_path, target_path, banned):
    removed = []
    skipping = None
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            words = line.split()
            if skipping is None and len(words) == 2 and words[0] == "MACRO" and words[1] in banned:
                skipping = words[1]
                removed.append(skipping)
            if skipping is not None:
                if words == ["END", skipping]:
                    skipping = None
                continue
            target.write(line)
    if skipping is not None:
        raise UpdateError(f"{source_path}: MACRO {skipping} has no END")
    return removed


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

# Every DIST table under a section header 'Metal N OVER', 'UNDER', 'OVERUNDER'
# or 'DIAGUNDER' with N from 2 to 5 has rows of spacing, coupling capacitance,
# fringe capacitance and resistance. The second and third numbers of each row
# are raised 12%. Spacing, resistance, the RESOVER tables (resistance only)
# and the tables of M1 and M6 to M10 stay as they are.
SECTION = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")


def scale_rules(source_path, target_path):
    metal = None
    kind = None
    in_table = False
    scaled_rows = 0
    scaled_tables = 0
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            words = line.split()
            section = SECTION.match(line)
            if section:
                metal = int(section.group(1))
                kind = section.group(2)
                if len(words) > 3 and words[3] == "UNDER":
                    kind = "OVERUNDER"
            elif words[:1] == ["DIST"]:
                in_table = True
                if metal in SCALED_METALS and kind != "RESOVER":
                    scaled_tables += 1
            elif words[:2] == ["END", "DIST"]:
                in_table = False
            elif in_table and metal in SCALED_METALS and kind != "RESOVER" and len(words) == 4:
                spacing, coupling, fringe, resistance = words
                coupling = float(coupling) * CAPACITANCE_SCALE
                fringe = float(fringe) * CAPACITANCE_SCALE
                line = f"{spacing} {coupling:.6g} {fringe:.6g} {resistance}\n"
                scaled_rows += 1
            target.write(line)
    if scaled_tables == 0:
        raise UpdateError(f"{source_path}: no capacitance table of M2 to M5 found")
    return scaled_tables, scaled_rows


# ----------------------------------------------------------------------------
# Placer layer values
# ----------------------------------------------------------------------------

# The capacitance of set_layer_rc on M2 to M5 is raised 12%. The two
# set_wire_rc lines stand for an average wire, which runs on M2 to M5 for
# nearly all of its length in a block routed to M6, so they are raised too.
def scale_layer_rc(source_path, target_path):
    scaled = []
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            layer = re.search(r"set_layer_rc\s+-layer\s+M(\d+)\b", line)
            wire = re.match(r"\s*set_wire_rc\b", line)
            if (layer and int(layer.group(1)) in SCALED_METALS) or wire:
                value = re.search(r"-capacitance\s+(\S+)", line)
                if value:
                    raised = float(value.group(1)) * CAPACITANCE_SCALE
                    line = line[:value.start(1)] + f"{raised:.6g}" + line[value.end(1):]
                    scaled.append(layer.group(0) if layer else wire.group(0).strip())
            target.write(line)
    layers = [entry for entry in scaled if "-layer" in entry]
    if len(layers) != len(SCALED_METALS):
        raise UpdateError(f"{source_path}: {len(layers)} of M2 to M5 found")
    return scaled


# ----------------------------------------------------------------------------
# Update
# ----------------------------------------------------------------------------

def check_kit(kit):
    missing = []
    for vt in THRESHOLDS:
        lef = os.path.join(kit, "lef", CELL_LEF.format(vt=vt))
        if not os.path.exists(lef):
            if vt in FLOW_THRESHOLDS:
                raise UpdateError(f"{lef} is missing")
            continue
        in_lef = set(lef_cells(lef))
        for corner in CORNERS:
            in_liberty = set()
            for group, release, extension in LIBERTY_GROUPS:
                path = os.path.join(kit, "lib", "NLDM", liberty_name(group, vt, corner, release, extension))
                if os.path.exists(path):
                    in_liberty.update(liberty_cells(path))
                elif vt in FLOW_THRESHOLDS:
                    raise UpdateError(f"{path} is missing")
            for name in banned_names(vt):
                if name not in in_liberty:
                    missing.append(f"{name} (Liberty {corner})")
        missing += [f"{name} (LEF)" for name in banned_names(vt) if name not in in_lef]
    if missing:
        raise UpdateError("banned cells missing from the kit: " + ", ".join(missing))


# Files are copied because the equivalence checker refuses paths through
# links. Folders are linked.
def copy(source, target):
    if os.path.lexists(target):
        os.remove(target)
    shutil.copyfile(source, target)


def link(source, target):
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(source), target)


def update(kit, out):
    check_kit(kit)
    for folder in ("lef", os.path.join("lib", "NLDM")):
        os.makedirs(os.path.join(out, folder), exist_ok=True)

    for vt in FLOW_THRESHOLDS:
        banned = set(banned_names(vt))
        name = CELL_LEF.format(vt=vt)
        removed = filter_lef(os.path.join(kit, "lef", name), os.path.join(out, "lef", name), banned)
        print(f"kit_update: {name} without {len(removed)} cells")
        for corner in CORNERS:
            count = 0
            for group, release, extension in LIBERTY_GROUPS:
                name = liberty_name(group, vt, corner, release, extension)
                count += len(filter_liberty(os.path.join(kit, "lib", "NLDM", name),
                                            os.path.join(out, "lib", "NLDM", name), banned))
            if count != len(banned):
                raise UpdateError(f"{THRESHOLDS[vt]} {corner}: {count} of {len(banned)} banned cells removed")
            print(f"kit_update: {THRESHOLDS[vt]} {corner} Liberty without {count} cells")

    tables, rows = scale_rules(os.path.join(kit, "rcx_patterns.rules"), os.path.join(out, "rcx_patterns.rules"))
    print(f"kit_update: rcx_patterns.rules, {tables} tables and {rows} rows of M2 to M5 raised {CAPACITANCE_SCALE}")
    scaled = scale_layer_rc(os.path.join(kit, "setRC.tcl"), os.path.join(out, "setRC.tcl"))
    print(f"kit_update: setRC.tcl, raised {', '.join(scaled)}")

    for name in KEPT_LEFS:
        copy(os.path.join(kit, "lef", name), os.path.join(out, "lef", name))
    for name in KEPT_LIBERTY:
        copy(os.path.join(kit, "lib", "NLDM", name), os.path.join(out, "lib", "NLDM", name))
    for name in KEPT_FOLDERS:
        link(os.path.join(kit, name), os.path.join(out, name))

    with open(os.path.join(out, "banned.txt"), "w") as listing:
        listing.write("\n".join(sorted(all_banned_names())) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 views of the kit update.")
    parser.add_argument("--kit", required=True, help="installed ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="folder of the updated views")
    arguments = parser.parse_args()
    try:
        update(arguments.kit, arguments.out)
    except (UpdateError, OSError) as error:
        print(f"kit_update: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
