#!/usr/bin/env python3
import ast
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from region_rules import ram_region_problems  # noqa: E402

SIDES = ("left", "right", "top", "bottom")


def device_sites(device):
    columns = [start + device["column_pitch"] * index
               for start in device["column_group_starts"]
               for index in range(device["columns_per_group"])]
    return columns, list(device["rows"])


def floorplan_regions():
    text = open(os.path.join(ROOT, "flow", "floorplan.py")).read()
    match = re.search(r"^regions = (\{.*?^\})", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError("no regions dict literal in flow/floorplan.py")
    return ast.literal_eval(match.group(1))


def names_region(problem, name):
    return re.search(r"(?<![\w])%s(?![\w])" % re.escape(name), problem) is not None


# a problem may name its side by word or by the edge's coordinate (row 0 is the top of the die)
def sides_named(problem, bounds):
    x0, y0, x1, y1 = bounds
    edges = {"left": ("column|x", x0), "right": ("column|x", x1), "top": ("row|y", y0),
             "bottom": ("row|y", y1)}
    named = set()
    for side, (axis, edge) in edges.items():
        if re.search(r"\b%s\b" % side, problem, re.IGNORECASE) or \
                re.search(r"\b(?:%s)\s*=?\s*%d\b" % (axis, edge), problem):
            named.add(side)
    return named


def judge(problems, expect, regions):
    if expect == "pass":
        return ["unexpected problem: %s" % problem for problem in problems]

    faults = []
    for problem in problems:
        owners = [name for name in regions if names_region(problem, name)]
        if not owners:
            faults.append("problem names no expected region: %s" % problem)
            continue
        allowed = set()
        for entry in expect:
            if entry["region"] in owners:
                allowed |= set(SIDES) if entry["side"] == "any" else {entry["side"]}
        if any(sides_named(problem, regions[name]) - allowed for name in owners):
            faults.append("problem on an unexpected side: %s" % problem)

    for entry in expect:
        region = entry["region"]
        found = [problem for problem in problems if names_region(problem, region)
                 and (entry["side"] == "any" or entry["side"] in sides_named(problem, regions[region]))]
        if not found:
            faults.append("no problem on %s side %s" % (region, entry["side"]))
    return faults


def run_case(case, columns, rows, die):
    if "floorplan_regions" in case:
        committed = floorplan_regions()
        regions = {name: tuple(committed[name]) for name in case["floorplan_regions"]}
    else:
        regions = {name: tuple(bounds) for name, bounds in case["regions"].items()}

    for name, (x0, y0, x1, y1) in regions.items():
        if not (die[0] <= x0 <= x1 <= die[2] and die[1] <= y0 <= y1 <= die[3]):
            return ["region %s %s is not on the die" % (name, (x0, y0, x1, y1))]

    expect = case["expect"]
    if expect != "pass":
        for entry in expect:
            if entry["side"] not in SIDES + ("any",) or entry["region"] not in regions:
                return ["bad expectation %s" % entry]

    problems = ram_region_problems(regions, set(case["ram_regions"]), columns, rows)
    checked = {name: bounds for name, bounds in regions.items() if name in case["ram_regions"]}
    return judge(list(problems), expect, checked)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases", "flow",
                                                              "region_rule_cases.json")
    table = json.load(open(path))
    columns, rows = device_sites(table["device"])
    die = table["device"]["die"]
    cases = table["cases"]
    if not cases:
        print("FAIL no cases in %s" % path)
        return 1

    failed = 0
    for case in cases:
        try:
            faults = run_case(case, columns, rows, die)
        except Exception as error:
            faults = ["%s: %s" % (type(error).__name__, error)]
        if faults:
            failed += 1
            print("FAIL %s: %s" % (case["name"], "; ".join(faults)))
        else:
            print("PASS %s" % case["name"])

    print("region rule cases: %d of %d pass" % (len(cases) - failed, len(cases)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
