import json
import sys

# Router2's alternative weights keep the present congestion cost at 5 in every iteration. The
# flow lets it grow by 0.5 per iteration, which nextpnr takes only from the netlist's settings.
SETTINGS = {"router2/currCongWeightMult": "0.500000"}

netlist = json.load(open(sys.argv[1]))
tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
if len(tops) != 1:
    raise SystemExit("router_settings: %d top modules in %s" % (len(tops), sys.argv[1]))
tops[0].setdefault("settings", {}).update(SETTINGS)
json.dump(netlist, open(sys.argv[2], "w"))
