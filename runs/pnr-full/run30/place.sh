#!/bin/bash
# placement alone, written out for route.sh; run from the top of a checkout with a synthesized netlist
# usage: place.sh NETLIST SEED OUT
set -e
netlist=$1; seed=$2; out=$3
mkdir -p $out
timeout 3600 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $netlist \
    --lpf constraints/pins.lpf --lpf constraints/timing.lpf \
    --pre-place flow/floorplan.py --placer static --seed $seed --no-route \
    --write $out/placed.json --log $out/place.log
