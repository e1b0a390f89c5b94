#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare cells kept alike between stages
# ============================================================================

import argparse
import re
import sys

LINE = re.compile(
    r"^(c\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(spare_\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)\s+(free|-)$")
HEADER = re.compile(r"^# clusters (\d+), spare cells (\d+), worst register distance ([\d.]+) um")


class MapError(Exception):
    pass


def read_map(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MapError("%s: %s" % (path, error.strerror))

    spares = {}
    clusters = set()
    worst = None
    for number, line in enumerate(lines, 1):
        header = HEADER.match(line)
        if header:
            worst = float(header.group(3))
            continue
        if line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise MapError("%s:%d: line not understood: %s" % (path, number, line))
        cluster, _, _, name, master, x, y, orient, _ = match.groups()
        if name in spares:
            raise MapError("%s:%d: %s listed twice" % (path, number, name))
        spares[name] = (master, x, y, orient)
        clusters.add(cluster)
    if not spares:
        raise MapError("%s: no spare cell listed" % path)
    if worst is None:
        raise MapError("%s: no header with the register distance" % path)
    return spares, clusters, worst


def compare(reference_path, reference, other_path, other):
    faults = []
    for name, place in sorted(reference.items()):
        if name not in other:
            faults.append("%s missing from %s" % (name, other_path))
        elif other[name] != place:
            faults.append("%s is %s in %s, was %s in %s" % (
                name, " ".join(other[name]), other_path, " ".join(place), reference_path))
    for name in sorted(set(other) - set(reference)):
        faults.append("%s in %s is not in %s" % (name, other_path, reference_path))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Spare maps of later stages against the first.")
    parser.add_argument("maps", nargs="+", help="the first stage's map, then those to hold to it")
    parser.add_argument("--reach", type=float, help="largest register distance allowed in the first map (um)")
    parser.add_argument("--expect-fault", action="store_true", help="pass only if the maps disagree")
    arguments = parser.parse_args()

    try:
        reference, clusters, worst = read_map(arguments.maps[0])
        faults = []
        if arguments.reach is not None and worst > arguments.reach:
            faults.append("worst register distance %.1f um over %.1f um" % (worst, arguments.reach))
        for path in arguments.maps[1:]:
            other, _, _ = read_map(path)
            faults.extend(compare(arguments.maps[0], reference, path, other))
    except MapError as error:
        print("FAIL  %s" % error)
        return 1

    if arguments.expect_fault:
        if faults:
            print("PASS  bad map caught: %s" % faults[0])
            return 0
        print("FAIL  bad map passed: %s" % " ".join(arguments.maps))
        return 1

    for fault in faults[:20]:
        print("FAIL  %s" % fault)
    if faults:
        print("FAIL  %d faults in %d spare cells" % (len(faults), len(reference)))
        return 1
    print("PASS  %d spare cells in %d clusters, worst register distance %.1f um, alike in %d maps" % (
        len(reference), len(clusters), worst, len(arguments.maps)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
