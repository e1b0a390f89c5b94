#!/usr/bin/env python3
# ============================================================================
# eco_banned.py : count instances of cells the kit update bans
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import kit_update  # noqa: E402

CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


class CheckError(Exception):
    pass


def verilog_cells(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [cell for cell in VERILOG_INSTANCE.findall(text) if CELL_NAME.search(cell)]


def def_cells(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise CheckError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{len(components)} components read of {section.group(1)}")
    return [cell for cell in components if CELL_NAME.search(cell)]


def listed_names(path):
    """Cell names of a banned list, one a line, such as the kit update's banned.txt."""
    with open(path) as source:
        names = {line.strip() for line in source if line.strip() and not line.lstrip().startswith("#")}
    if not names:
        raise CheckError("no cell names in the list")
    return names


def count_file(path, banned):
    with open(path) as source:
        text = source.read()
    cells = def_cells(text) if path.endswith(".def") else verilog_cells(text)
    if not cells:
        raise CheckError("no standard cell instances found")
    return len(cells), collections.Counter(cell for cell in cells if cell in banned)


def main():
    parser = argparse.ArgumentParser(description="Count banned cell instances in netlists and DEF files.")
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF files")
    parser.add_argument("--expect", type=int, default=0,
                        help="banned instances that each file must hold (0 for a design after the ECO)")
    parser.add_argument("--banned", metavar="LIST",
                        help="banned cells, one a line, such as the kit update's banned.txt "
                             "(default: the names that eco/kit_update.py bans)")
    arguments = parser.parse_args()

    banned = kit_update.all_banned_names()
    if arguments.banned:
        try:
            banned = listed_names(arguments.banned)
        except (CheckError, OSError) as error:
            print(f"eco_banned: {arguments.banned}: {error}")
            return 1
        print(f"eco_banned: {len(banned)} banned cells listed in {arguments.banned}")
    failed = False
    for path in arguments.files:
        try:
            total, counts = count_file(path, banned)
        except (CheckError, OSError) as error:
            print(f"eco_banned: {path}: {error}")
            failed = True
            continue
        found = sum(counts.values())
        print(f"eco_banned: {path}: {found} banned of {total} cell instances")
        for cell, count in sorted(counts.items()):
            print(f"    {cell:28s} {count:6d}")
        if found != arguments.expect:
            print(f"eco_banned: {path}: FAIL, {arguments.expect} expected")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
