#!/bin/bash
# placement of one seed, then a route with router2's heatmaps written each iteration
# usage: heatmap_route.sh NETLIST SEED OUT, from the top of a checkout
set -e
netlist=$1; seed=$2; out=$3
bash runs/pnr-full/run30/place.sh $netlist $seed $out

# nextpnr reads the router back from the placed netlist's settings
python3 - $out/placed.json $out/input.json <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
top = [module for module in netlist["modules"].values() if "settings" in module][0]
top["settings"]["router"] = "router2"
top["settings"]["router2/alt-weights"] = "1"
json.dump(netlist, open(sys.argv[2], "w"))
PY

RX_CLOCK_DELAYS=$out/rx_clock_delays.json SDRAM_IO_DELAYS=$out/sdram_io_delays.json PLACEMENT_REPORT=$out/ \
timeout 9000 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $out/input.json \
    --lpf constraints/pins.lpf --lpf constraints/timing.lpf --no-pack --no-place \
    --pre-route runs/pnr-full/run30/clocks.py --pre-route flow/rx_clock_buffers.py \
    --pre-route flow/synchronizers.py --pre-route flow/placement_report.py \
    --router router2 --router2-alt-weights --router2-heatmap $out/heat --log $out/route.log
