#!/usr/bin/env python3
"""Checks the routed QSPI pad paths, written by flow/qspi_io_delays.py, against the QSPI budget."""

import argparse
import json
import re
import sys

# QSPI budget of the specification, ns
HALF_PERIOD = 10.0
HOST_CLOCK_TO_OUT_MIN = 1.0
HOST_CLOCK_TO_OUT_MAX = 6.0
HOST_SETUP = 2.0
BOARD_SKEW = 0.3
SCK_TO_IO_MIN = 3.0
SCK_TO_IO_MAX = 7.0
SELECT_SETUP = 10.0
SELECT_HOLD = 10.0
# LVCMOS33 pad buffers by speed grade: input, output data and output enable, minimum and maximum
PAD_BUFFERS = {
    7: {"input": (0.956, 1.055), "data": (1.903, 2.433), "enable": (2.158, 2.783)},
    8: {"input": (0.921, 0.970), "data": (1.819, 2.193), "enable": (2.113, 2.542)},
}
IO_PADS = ["qspi_io[%d]" % line for line in range(4)]
SELECT_PAD = "qspi_cs_n"
REGISTER_TYPES = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC")
# the setup and hold at the pins that the host's data window leaves
INPUT_SETUP = HALF_PERIOD - HOST_CLOCK_TO_OUT_MAX - BOARD_SKEW
INPUT_HOLD = HALF_PERIOD + HOST_CLOCK_TO_OUT_MIN - BOARD_SKEW

parser = argparse.ArgumentParser()
parser.add_argument("delays")
parser.add_argument("--timer-log", help="nextpnr log of a design whose only unclocked qspi_sck paths are the qspi pads")
arguments = parser.parse_args()

errors = []
worst = {}


def keep(name, value, where):
    if name not in worst or value > worst[name][0]:
        worst[name] = (value, where)


def field(entry, name):
    value = entry.get(name)
    if not isinstance(value, (int, float)):
        raise ValueError("no %s in %s" % (name, entry.get("cell", entry)))
    return float(value)


try:
    delays = json.load(open(arguments.delays))
    inputs, outputs = dict(delays["inputs"]), dict(delays["outputs"])
    errors += ["hook: %s" % error for error in delays["errors"]]
    buffers = PAD_BUFFERS[delays["speed"]]
except (OSError, ValueError, KeyError, TypeError) as error:
    errors.append("unreadable delay file %s: %s %s" % (arguments.delays, type(error).__name__, error))
    for error in errors:
        print("qspi io: " + error)
    print("qspi io routes: FAIL, %d errors" % len(errors))
    sys.exit(1)
input_low, input_high = buffers["input"]

# host to filter, each input against the rising edge of sck at the pins. The latest arrivals are
# kept by the edge that the timer gives each register, which is the rising edge for the i/o logic.
latest_data = {"posedge": None, "negedge": None}
for pad in IO_PADS + [SELECT_PAD]:
    endpoints = inputs.get(pad)
    if not endpoints:
        errors.append("%s: no register reached" % pad)
        continue
    for entry in endpoints:
        try:
            where = "%s to %s %s" % (pad, entry["cell"], entry["pin"])
            if entry.get("type") not in REGISTER_TYPES:
                raise ValueError("%s is a %s" % (entry["cell"], entry.get("type")))
            data_min, data_max = field(entry, "data_min_ns"), field(entry, "data_max_ns")
            clock_min, clock_max = field(entry, "clock_min_ns"), field(entry, "clock_max_ns")
            setup = input_high + data_max + field(entry, "setup_ns") - (input_low + clock_min)
            hold = input_high + clock_max + field(entry, "hold_ns") - (input_low + data_min)
        except (KeyError, ValueError) as error:
            errors.append("%s: %s" % (pad, error))
            continue
        if entry.get("edge") not in latest_data:
            errors.append("%s: unknown edge %s" % (where, entry.get("edge")))
            continue
        timer_edge = entry["edge"] if entry["type"] == "TRELLIS_FF" else "posedge"
        latest_data[timer_edge] = max(latest_data[timer_edge] or 0.0, data_max + field(entry, "setup_ns"))
        if pad != SELECT_PAD:
            if entry["edge"] != "posedge":
                errors.append("%s: taken on the falling edge" % where)
            keep("input setup", setup, where)
            keep("input hold", hold, where)
            if setup > INPUT_SETUP:
                errors.append("%s: setup %.3f ns at the pins, above %.1f ns" % (where, setup, INPUT_SETUP))
            if hold > INPUT_HOLD:
                errors.append("%s: hold %.3f ns at the pins, above %.1f ns" % (where, hold, INPUT_HOLD))
            continue
        # A falling-edge register sees chip select rise with or after its last edge, and is cleared
        # either way, so only its recovery counts.
        keep("select recovery", setup, where)
        if setup > SELECT_SETUP - BOARD_SKEW:
            errors.append("%s: recovery %.3f ns at the pins, above %.1f ns" % (where, setup, SELECT_SETUP - BOARD_SKEW))
        if entry["edge"] == "posedge":
            keep("select removal", hold, where)
            if hold > SELECT_HOLD - BOARD_SKEW:
                errors.append("%s: removal %.3f ns at the pins, above %.1f ns" % (where, hold, SELECT_HOLD - BOARD_SKEW))

# A register in the i/o logic takes its data on the falling edge from rising-edge registers, half a
# period after their launch. Hold is met by the other half period.
def check_feeds(source, where):
    for feed in source.get("feeds") or []:
        try:
            path = "%s from %s" % (where, feed["cell"])
            arrival = (field(feed, "clock_max_ns") + field(feed, "launch_max_ns") + field(feed, "data_max_ns")
                       + field(source, "setup_ns") - field(source, "clock_min_ns"))
        except (KeyError, ValueError) as error:
            errors.append("%s: %s" % (where, error))
            continue
        keep("output register feed", arrival, path)
        if feed.get("type") != "TRELLIS_FF" or feed.get("edge") != "posedge":
            errors.append("%s: fed from a %s %s, not a rising-edge flip-flop" % (path, feed.get("edge"), feed.get("type")))
        elif arrival > HALF_PERIOD:
            errors.append("%s: %.3f ns, above the half period of %.1f ns" % (path, arrival, HALF_PERIOD))
    if not source.get("feeds"):
        errors.append("%s: no register feeds it" % where)


# filter to host, from the sck pin through the launching register to each qspi_io pin
latest_launch = None
earliest, latest = {}, {}
for pad in IO_PADS:
    entry = outputs.get(pad, {})
    for role in ("data", "enable"):
        sources = entry.get(role)
        if not sources:
            errors.append("%s: no register launches the %s" % (pad, role))
            continue
        output_low, output_high = buffers[role]
        for source in sources:
            try:
                where = "%s %s from %s" % (pad, role, source["cell"])
                if source.get("type") not in REGISTER_TYPES:
                    raise ValueError("%s is a %s" % (source["cell"], source.get("type")))
                low = (input_low + field(source, "clock_min_ns") + field(source, "launch_min_ns")
                       + field(source, "data_min_ns") + output_low)
                high = (input_high + field(source, "clock_max_ns") + field(source, "launch_max_ns")
                        + field(source, "data_max_ns") + output_high)
            except (KeyError, ValueError) as error:
                errors.append("%s %s: %s" % (pad, role, error))
                continue
            if source["type"] == "TRELLIS_FF":
                latest_launch = max(latest_launch or 0.0, field(source, "launch_max_ns") + field(source, "data_max_ns"))
            else:
                check_feeds(source, where)
            if source.get("edge") != "negedge":
                errors.append("%s: launched on the %s, not the falling edge" % (where, source.get("edge")))
            if role not in earliest or low < earliest[role][0]:
                earliest[role] = (low, where)
            if role not in latest or high > latest[role][0]:
                latest[role] = (high, where)
            if low < SCK_TO_IO_MIN or high > SCK_TO_IO_MAX:
                errors.append("%s: %.3f to %.3f ns from the sck pin, outside %.1f to %.1f ns"
                              % (where, low, high, SCK_TO_IO_MIN, SCK_TO_IO_MAX))
unexpected = sorted(set(outputs) - set(IO_PADS)) + sorted(set(inputs) - set(IO_PADS + [SELECT_PAD]))
errors += ["unexpected pad %s" % pad for pad in unexpected]

# the hook's own figures against the timer's worst unclocked paths of the same design
if arguments.timer_log:
    text = open(arguments.timer_log, errors="replace").read()
    routed = text.split("Info: Routing complete.")[-1] if "Info: Routing complete." in text else ""
    pairs = [("<async> -> posedge", r"<async>\s+-> posedge \S*qspi_sck\S*\s*: ([\d.]+) ns", latest_data["posedge"]),
             ("<async> -> negedge", r"<async>\s+-> negedge \S*qspi_sck\S*\s*: ([\d.]+) ns", latest_data["negedge"]),
             ("negedge -> <async>", r"negedge \S*qspi_sck\S*\s+-> <async>\s*: ([\d.]+) ns", latest_launch)]
    for label, pattern, own in pairs:
        match = re.search(r"Max delay " + pattern, routed)
        if match is None and own is None:
            print("qspi timer %s: no figure, and no such path in the hook's" % label)
        elif match is None or own is None:
            errors.append("timer: %s %s, the hook's paths give %s" % (
                label, "%s ns" % match.group(1) if match else "no figure", "%.3f ns" % own if own is not None else "none"))
        elif abs(float(match.group(1)) - own) > 0.006:
            errors.append("timer: %s %s ns, the hook's paths give %.3f ns" % (label, match.group(1), own))
        else:
            print("qspi timer %s: %s ns, the hook's paths give %.3f ns" % (label, match.group(1), own))

if "input setup" in worst:
    value, where = worst["input setup"]
    print("qspi input setup: worst %.3f ns (%s), bound %.1f ns" % (value, where, INPUT_SETUP))
if "input hold" in worst:
    value, where = worst["input hold"]
    print("qspi input hold: worst %.3f ns (%s), bound %.1f ns" % (value, where, INPUT_HOLD))
for name in ("select recovery", "select removal"):
    if name in worst:
        value, where = worst[name]
        print("qspi %s: worst %.3f ns (%s), bound %.1f ns" % (name, value, where, SELECT_SETUP - BOARD_SKEW))
if "output register feed" in worst:
    value, where = worst["output register feed"]
    print("qspi output register feed: worst %.3f ns (%s), bound %.1f ns" % (value, where, HALF_PERIOD))
for role in ("data", "enable"):
    if role in earliest:
        print("qspi output %s: %.3f to %.3f ns from the sck pin (%s), window %.1f to %.1f ns, host margin %.2f ns"
              % (role, earliest[role][0], latest[role][0], latest[role][1], SCK_TO_IO_MIN, SCK_TO_IO_MAX,
                 HALF_PERIOD - 2 * BOARD_SKEW - latest[role][0] - HOST_SETUP))
for error in errors:
    print("qspi io: " + error)
print("qspi io routes: %s" % ("FAIL, %d errors" % len(errors) if errors else "pass"))
sys.exit(1 if errors else 0)
