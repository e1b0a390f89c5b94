#!/usr/bin/env python3
# ============================================================================
# signoff_power.py : a level's power from its sign-off run against a bound
# ============================================================================

# The sign-off command writes its verdict, figures and checks to report.json
# in the run's folder. The power check gives the figure power_mw, and its
# item "total" names the run, mode and corner ("18.45 mW on the run
# test=workload,seed=1, mode func, corner TT"). The figure is taken as the
# check gives it, at full precision, and only from a run of the configuration
# named, whose power check passed at the corner named.

import argparse
import copy
import json
import re
import sys

CORNER = re.compile(r"\bcorner (\S+?)\s*$")


class CheckError(Exception):
    pass


def power_figure(report, name, corner):
    """The power in mW of a sign-off report, or CheckError with the reason."""
    if report.get("name") != name:
        raise CheckError(f"the run is of {report.get('name')}, not {name}")
    check = report.get("checks", {}).get("power")
    if check is None:
        raise CheckError("the run has no power check (left out by --only or --early?)")
    if check.get("status") != "pass":
        raise CheckError(f"the power check's status is {check.get('status')}, not pass")
    figure = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(figure, (int, float)) or isinstance(figure, bool):
        raise CheckError("the power check gives no figure power_mw")
    totals = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1:
        raise CheckError(f"the power check has {len(totals)} items named total, 1 expected")
    match = CORNER.search(totals[0])
    if not match:
        raise CheckError(f"no corner in the power check's total: {totals[0]}")
    if match.group(1).rstrip(",.") != corner:
        raise CheckError(f"the power is at corner {match.group(1)}, not {corner}")
    return float(figure)


def judge(label, report, name, corner, limit):
    """PASS or FAIL line and whether it passed."""
    try:
        power = power_figure(report, name, corner)
    except CheckError as error:
        return f"FAIL  {label:26s} {error}", False
    passed = power <= limit
    return f"{'PASS' if passed else 'FAIL'}  {label:26s} {power:.3f} mW at {corner}, at most {limit:g} mW", passed


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each spoiled copy of the report must fail: the bound below the figure, no
# power check, a failed power check, the figure at another corner and the run
# of another configuration.
def spoiled_copies(report, name, corner, limit):
    cases = []
    power = power_figure(report, name, corner)
    cases.append(("bound below the figure", report, power * 0.99))

    missing = copy.deepcopy(report)
    del missing["checks"]["power"]
    cases.append(("no power check", missing, limit))

    failed = copy.deepcopy(report)
    failed["checks"]["power"]["status"] = "fail"
    cases.append(("failed power check", failed, limit))

    other = copy.deepcopy(report)
    for item in other["checks"]["power"]["items"]:
        if item.get("name") == "total":
            item["text"] = CORNER.sub("corner SS", item["text"])
    cases.append(("power at another corner", other, limit))

    renamed = copy.deepcopy(report)
    renamed["name"] = name + "_other"
    cases.append(("run of another configuration", renamed, limit))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Judge a level's sign-off power against a bound.")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--name", required=True, help="configuration that the run must be of")
    parser.add_argument("--limit", required=True, type=float, help="bound in mW")
    parser.add_argument("--corner", default="TT", help="corner of the power figure (default TT)")
    arguments = parser.parse_args()

    label = f"{arguments.name} power"
    try:
        with open(arguments.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        print(f"FAIL  {label:26s} no report: {error}")
        return 1
    line, passed = judge(label, report, arguments.name, arguments.corner, arguments.limit)
    print(line)
    if not passed:
        return 1

    spoiled = 0
    for case, copied, limit in spoiled_copies(report, arguments.name, arguments.corner, arguments.limit):
        _, case_passed = judge(label, copied, arguments.name, arguments.corner, limit)
        print(f"      spoiled {case}: {'passed on a bad input' if case_passed else 'failed as it must'}")
        spoiled += case_passed
    if spoiled:
        print(f"self-test: {spoiled} spoiled reports passed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
