#!/usr/bin/env python3
# ============================================================================
# bench_cases.py : bench runs that must fail on patched RTL
# ============================================================================

import argparse
import json
import os
import sys

from assertions import header, run, run_name
from four_state import CheckError, patched_copy, read_list


def verdict(code, lines):
    """pass, fail or broken, from the exit code and the log of a bench run."""
    if code is None or not lines:
        return "broken"
    if code == 0 and lines[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in lines):
        return "pass"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "fail"
    return "broken"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="file list of the top RTL")
    parser.add_argument("--models", required=True, help="file list of the memory models")
    parser.add_argument("--design", required=True, help="design file with the bench's files")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--patch", action="append", default=[])
    arguments = parser.parse_args()

    inputs = [arguments.rtl, arguments.models, arguments.design, arguments.cells] + arguments.patch
    missing = [file for file in inputs if not os.path.isfile(file)]
    if not missing:
        rtl = read_list(arguments.rtl)
        models = read_list(arguments.models)
        bench = json.load(open(arguments.design))["bench"]["files"]
        missing = [file for file in rtl + models + bench if not os.path.isfile(file)]
    if missing or not arguments.patch:
        print("bench cases: FAIL, missing %s" % (" ".join(missing) or "cases"))
        return 1

    # The run of each case passes on the design and fails on its patch
    failures = 0
    for patch in arguments.patch:
        name = os.path.splitext(os.path.basename(patch))[0]
        folder = os.path.join(arguments.folder, name)
        print("bench case: %s" % patch)
        try:
            plusargs = header(patch, "run").split()
            copy = patched_copy(rtl, patch, os.path.join(folder, "patched"))
        except CheckError as error:
            print("  %s" % error)
            failures += 1
            continue
        code, lines, log = run(arguments.simulator, models + rtl + bench, arguments.cells,
                               os.path.join(folder, "design"), run_name(plusargs), plusargs)
        outcome = verdict(code, lines)
        print("  %-24s design  %s, see %s" % (" ".join(plusargs), outcome, log))
        failures += outcome != "pass"
        code, lines, log = run(arguments.simulator, models + copy + bench, arguments.cells,
                               os.path.join(folder, "patched"), run_name(plusargs), plusargs)
        outcome = verdict(code, lines)
        fired = [line for line in lines if line.startswith("BENCH FAIL")]
        if outcome == "fail":
            print("  %-24s patched failed as it must: %s" % (" ".join(plusargs), fired[0].strip()))
        else:
            print("  %-24s patched %s, not caught, see %s" % (" ".join(plusargs), outcome, log))
            failures += 1

    print("bench cases: %s" % ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
