#!/usr/bin/env python3
# ============================================================================
# four_state.py : four-state runs of the top from an unknown start
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

BENCH = "four_state_tb"
RUNS = ["+seed=1", "+traffic +seed=1", "+traffic +seed=2"]
SIMULATION_TIMEOUT_S = 1800


class CheckError(Exception):
    pass


def read_list(file):
    lines = [re.sub(r"//.*", "", line).strip() for line in open(file)]
    return [line for line in lines if line and not line.startswith("+")]


def defined_modules(file):
    text = re.sub(r"//[^\n]*", "", open(file).read())
    return set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", text, flags=re.M))


def sources(rtl, models, netlists):
    """The RTL with the modules of the netlists taken out, then the netlists."""
    replaced = set()
    for netlist in netlists:
        replaced |= defined_modules(netlist)
    kept = [file for file in rtl if not defined_modules(file) & replaced]
    return models + kept + netlists


def run(simulator, files, cells, bench, top, folder, plusargs):
    os.makedirs(folder, exist_ok=True)
    listing = os.path.join(folder, "sources.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files + bench) + "\n")
    name = "_".join(argument.strip("+").replace("=", "") for argument in plusargs)
    log = os.path.join(folder, name + ".log")
    command = [simulator, top, listing, cells] + plusargs
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SIMULATION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return "broken", "ran past %d s, see %s" % (SIMULATION_TIMEOUT_S, log)
    verdicts = [line for line in open(log).read().splitlines() if line.startswith("FOUR STATE ")]
    if len(verdicts) != 1:
        return "broken", "exit %d without a verdict, see %s" % (result.returncode, log)
    if result.returncode == 0 and verdicts[0].startswith("FOUR STATE PASS"):
        return "pass", verdicts[0]
    if verdicts[0].startswith("FOUR STATE FAIL"):
        return "fail", "%s (exit %d)" % (verdicts[0], result.returncode)
    return "broken", "%s (exit %d)" % (verdicts[0], result.returncode)


def run_all(simulator, files, cells, bench, top, folder, runs):
    """The outcome of each run."""
    outcomes = []
    for entry in runs:
        plusargs = entry.replace(",", " ").split()
        outcome, detail = run(simulator, files, cells, bench, top, folder, plusargs)
        print("  %-22s %s" % (" ".join(plusargs), detail))
        outcomes.append(outcome)
    return outcomes


def patched_copy(rtl, patch, folder):
    """The RTL copied into the build folder with a patch applied."""
    copy = os.path.join(folder, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for file in rtl:
        shutil.copy(file, copy)
    result = subprocess.run(["patch", "-p1", "-s", "-d", copy, "-i", os.path.abspath(patch)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CheckError("%s does not apply: %s" % (patch, result.stdout.strip()))
    return [os.path.join(copy, os.path.basename(file)) for file in rtl]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="file list of the top RTL")
    parser.add_argument("--models", required=True, help="file list of the memory models")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--bench", action="append", required=True, help="bench files, the top one last")
    parser.add_argument("--top", default=BENCH, help="bench module")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run, joined by commas")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--patch", action="append", default=[])
    arguments = parser.parse_args()

    inputs = [arguments.rtl, arguments.models, arguments.cells] + arguments.bench + arguments.netlist + arguments.patch
    runs = arguments.run or RUNS
    missing = [file for file in inputs if not os.path.isfile(file)]
    if not missing:
        rtl = read_list(arguments.rtl)
        models = read_list(arguments.models)
        missing = [file for file in rtl + models if not os.path.isfile(file)]
    if missing:
        print("four state: FAIL, missing %s" % " ".join(missing))
        return 1

    # Runs of the design as built
    print("four state: %s" % (" ".join(arguments.netlist) or "RTL"))
    files = sources(rtl, models, arguments.netlist)
    outcomes = run_all(arguments.simulator, files, arguments.cells, arguments.bench, arguments.top, arguments.folder, runs)
    passed = all(outcome == "pass" for outcome in outcomes)

    # Self-test on patched RTL
    spoiled_passes = 0
    for patch in arguments.patch:
        name = os.path.splitext(os.path.basename(patch))[0]
        folder = os.path.join(arguments.folder, name)
        print("self-test: %s" % patch)
        try:
            copy = patched_copy(rtl, patch, folder)
        except CheckError as error:
            print("  %s" % error)
            spoiled_passes += 1
            continue
        outcomes = run_all(arguments.simulator, models + copy, arguments.cells, arguments.bench, arguments.top, folder, runs)
        caught = "fail" in outcomes and "broken" not in outcomes
        print("  %s" % ("failed as it must" if caught else "not caught"))
        spoiled_passes += not caught

    print("four state: %s" % ("PASS" if passed and not spoiled_passes else "FAIL"))
    return 0 if passed and not spoiled_passes else 1


if __name__ == "__main__":
    sys.exit(main())
