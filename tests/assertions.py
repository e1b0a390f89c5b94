#!/usr/bin/env python3
# ============================================================================
# assertions.py : bench runs with the bound checkers
# ============================================================================

import argparse
import json
import os
import subprocess
import sys

from four_state import CheckError, patched_copy, read_list

BENCH = "nle_tb"
SIMULATION_TIMEOUT_S = 600


def run(simulator, files, cells, folder, name, plusargs):
    """The exit code of one bench run and the lines of its log."""
    os.makedirs(folder, exist_ok=True)
    listing = os.path.join(folder, "sources.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log = os.path.join(folder, name + ".log")
    command = [simulator, BENCH, listing, cells] + plusargs
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SIMULATION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return None, [], log
    return result.returncode, open(log).read().splitlines(), log


def run_name(plusargs):
    return "_".join(argument.strip("+").replace("=", "") for argument in plusargs)


def header(patch, key):
    """The value of a '# key:' line above the patch's first file."""
    for line in open(patch):
        if line.startswith("---"):
            break
        if line.startswith("# %s:" % key):
            return line.split(":", 1)[1].strip()
    raise CheckError("%s has no '# %s:' line" % (patch, key))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="file list of the top RTL")
    parser.add_argument("--models", required=True, help="file list of the memory models")
    parser.add_argument("--design", required=True, help="design file with the bench's files and runs")
    parser.add_argument("--checker", action="append", default=[])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--patch", action="append", default=[])
    arguments = parser.parse_args()

    inputs = [arguments.rtl, arguments.models, arguments.design, arguments.cells] + arguments.checker + arguments.patch
    missing = [file for file in inputs if not os.path.isfile(file)]
    if not missing:
        rtl = read_list(arguments.rtl)
        models = read_list(arguments.models)
        bench = json.load(open(arguments.design))["bench"]
        missing = [file for file in rtl + models + bench["files"] if not os.path.isfile(file)]
    if missing or not arguments.checker:
        print("assertions: FAIL, missing %s" % (" ".join(missing) or "checkers"))
        return 1
    tail = arguments.checker + [file for file in bench["files"] if file not in arguments.checker]

    # Every bench run on the design as it is
    failures = 0
    print("assertions: %s" % " ".join(arguments.checker))
    for entry in bench["plusargs"]:
        plusargs = entry.split()
        code, lines, log = run(arguments.simulator, models + rtl + tail, arguments.cells,
                               arguments.folder, run_name(plusargs), plusargs)
        passed = code == 0 and lines and lines[-1] == "BENCH PASS"
        print("  %-28s %s" % (entry, "pass" if passed else "FAIL (exit %s), see %s" % (code, log)))
        failures += not passed

    # Self-test on a patched copy of the RTL and the bench: the run of each
    # patch must fail on its expected assertion.
    for patch in arguments.patch:
        name = os.path.splitext(os.path.basename(patch))[0]
        folder = os.path.join(arguments.folder, name)
        print("self-test: %s" % patch)
        try:
            plusargs = header(patch, "run").split()
            expected = header(patch, "expect") + ":"
            copy = patched_copy(rtl + tail, patch, folder)
        except CheckError as error:
            print("  %s" % error)
            failures += 1
            continue
        code, lines, log = run(arguments.simulator, models + copy, arguments.cells,
                               folder, run_name(plusargs), plusargs)
        fired = [line for line in lines if expected in line]
        if code not in (0, None) and fired:
            print("  failed as it must: %s" % fired[0].strip())
        else:
            print("  not caught by %s (exit %s), see %s" % (expected.rstrip(":"), code, log))
            failures += 1

    print("assertions: %s" % ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
