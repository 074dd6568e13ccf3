#!/bin/bash
# route of a placement written by place.sh, with router2 settings of its own
# usage: route.sh PLACED_DIR OUT GROWTH MARGIN TIMING (TIMING 1 routes with timing, 0 without)
set -e
placed=$1; out=$2; growth=$3; margin=$4; timing=$5
mkdir -p $out

# nextpnr reads its settings back from the netlist, and they override the command line
python3 - $placed/placed.json $out/input.json $growth $margin $timing <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
top = [module for module in netlist["modules"].values() if "settings" in module][0]
settings = top["settings"]
settings["router"] = "router2"
settings["router2/alt-weights"] = "1"
settings["router2/currCongWeightMult"] = "%f" % float(sys.argv[3])
settings["router2/bbMargin/x"] = sys.argv[4]
settings["router2/bbMargin/y"] = sys.argv[4]
settings["timing_driven"] = sys.argv[5]
json.dump(netlist, open(sys.argv[2], "w"))
PY

timing_flag=""
[ "$timing" = 0 ] && timing_flag=--no-tmdriv
RX_CLOCK_DELAYS=$out/rx_clock_delays.json SDRAM_IO_DELAYS=$out/sdram_io_delays.json PLACEMENT_REPORT=$out/ \
timeout 10800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $out/input.json \
    --lpf constraints/pins.lpf --lpf constraints/timing.lpf --no-pack --no-place \
    --pre-route runs/pnr-full/run30/clocks.py --pre-route flow/rx_clock_buffers.py \
    --pre-route flow/synchronizers.py --pre-route flow/placement_report.py \
    --post-route flow/rx_clock_delays.py --post-route flow/sdram_io_delays.py \
    --router router2 --router2-alt-weights $timing_flag --textcfg $out/ipf_top.config.tmp \
    --report $out/report.json --detailed-timing-report --write $out/routed.json --log $out/nextpnr.log
