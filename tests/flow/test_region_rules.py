"""The block RAM region rule of flow/region_rules.py on the lane regions of the floorplan and
on the right lane region from column 56, which it must reject."""
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from region_rules import ram_region_problems  # noqa: E402

case = json.load(open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "flow",
                                   "ram_regions.json")))
failures = 0
good = ram_region_problems(case["good"], set(case["good"]), case["columns"], case["rows"])
if good:
    print("FAIL: the floorplan's lane regions break the rule: %s" % good)
    failures += 1
else:
    print("pass: the floorplan's lane regions keep the rule")
bad = ram_region_problems(case["bad"], set(case["bad"]), case["columns"], case["rows"])
if bad != [case["bad_problem"]]:
    print("FAIL: the right lane region from column 56 gave %s" % bad)
    failures += 1
else:
    print("pass: rejected: %s" % bad[0])
sys.exit(1 if failures else 0)
