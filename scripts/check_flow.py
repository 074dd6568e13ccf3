#!/usr/bin/env python3
"""Checks the clock constraints, the pll settings and the place-and-route flags against the specification."""

import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pll_clock import clkop_khz  # noqa: E402
from release_summary import CORE_FLOORS_MHZ, CORE_TARGET_MHZ  # noqa: E402  the bars of the release

REQUIRED_PORT_CLOCKS = {"ref_clk": 25.0, "qspi_sck": 50.0}
REQUIRED_PORT_CLOCKS.update({"rgmii_rxc[%d]" % port: 125.0 for port in range(8)})
PLL_OUTPUTS = {
    "u_io_pll": {"CLKOP": 125.0, "CLKOS": 100.0, "CLKOS2": 100.0},
    "u_core_pll": {},
}
REFERENCE_MHZ = 25.0
# release 2.0 is built for grade 7 unless the flow is told otherwise
DEFAULT_SPEED = 7
FORBIDDEN_FLAGS = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops"]
REQUIRED_FLAGS = ["--85k", "--package CABGA756", "--speed $(SPEED)", "--placer static", "--report",
                  "--pre-route flow/rx_clock_buffers.py"]
# the route that writes the image also holds the synchronizers together
IMAGE_FLAGS = ["--pre-route flow/synchronizers.py"]

errors = []


def check_timing(path):
    found = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHz;', text)
        if match:
            found[match.group(1)] = float(match.group(2))
        else:
            errors.append("%s:%d: line not understood: %s" % (path, number, text))
    for port, frequency in REQUIRED_PORT_CLOCKS.items():
        if port not in found:
            errors.append("%s: no FREQUENCY for %s" % (path, port))
        elif abs(found[port] - frequency) > 1e-6:
            errors.append("%s: %s at %g MHz, the specification's is %g MHz" % (path, port, found[port], frequency))


def check_plls(path):
    text = open(path).read()
    for instance, outputs in PLL_OUTPUTS.items():
        blocks = [block for block in text.split("EHXPLLL")[1:] if re.search(r"\)\s*" + instance + r"\s*\(", block)]
        if len(blocks) != 1:
            errors.append("%s: pll %s not found" % (path, instance))
            continue
        parameters = dict(re.findall(r"\.(\w+)\(\s*\"?([\w.]+)\"?\s*\)", blocks[0].split(instance)[0]))
        try:
            feedback = parameters["FEEDBK_PATH"]
            vco = REFERENCE_MHZ / int(parameters["CLKI_DIV"]) * int(parameters["CLKFB_DIV"]) \
                * int(parameters[feedback + "_DIV"])
        except (KeyError, ValueError) as error:
            errors.append("%s: %s: missing or bad parameter %s" % (path, instance, error))
            continue
        if not 400.0 <= vco <= 800.0:
            errors.append("%s: %s: vco %g MHz outside 400 to 800" % (path, instance, vco))
        for output, frequency in outputs.items():
            divider = parameters.get(output + "_DIV")
            if divider is None:
                errors.append("%s: %s: no %s_DIV" % (path, instance, output))
            elif abs(vco / int(divider) - frequency) > 1e-3:
                errors.append("%s: %s: %s at %g MHz, the specification's is %g MHz"
                              % (path, instance, output, vco / int(divider), frequency))


def check_flags(path):
    text = open(path).read().replace("\\\n", " ")
    commands = [line for line in text.split("\n") if "nextpnr-ecp5" in line]
    # a placement-only run stops before routing, so it has no timing report to keep
    placing = [line for line in commands if "--pack-only" not in line and "PLACEMENT_ONLY=1" not in line]
    if not placing:
        errors.append("%s: no place-and-route command" % path)
    for line in commands:
        for flag in FORBIDDEN_FLAGS:
            if flag in line:
                errors.append("%s: forbidden flag %s" % (path, flag))
        for flag in REQUIRED_FLAGS[:3]:
            if flag not in line and "$(DEVICE_FLAGS)" not in line:
                errors.append("%s: device flag %s missing" % (path, flag))
    device = re.search(r"DEVICE_FLAGS\s*:?=\s*(.*)", text)
    if device:
        for flag in REQUIRED_FLAGS[:3]:
            if flag not in device.group(1):
                errors.append("%s: DEVICE_FLAGS lacks %s" % (path, flag))
    for line in placing:
        for flag in REQUIRED_FLAGS[3:]:
            if flag not in line:
                errors.append("%s: place-and-route flag %s missing" % (path, flag))
        if "--lpf" not in line:
            errors.append("%s: place and route without an LPF" % path)
        if "--textcfg" in line:
            for flag in IMAGE_FLAGS:
                if flag not in line:
                    errors.append("%s: image route flag %s missing" % (path, flag))
    if not any("--textcfg" in line for line in placing):
        errors.append("%s: no route writes the image" % path)


# The core PLL may lie below the grade's target when no route meets it, never below the floors.
# The clock monitors and the MDIO divider are sized for its output.
def check_core_clock(clocks_path, top_path):
    try:
        khz = clkop_khz(clocks_path, "u_core_pll")
    except ValueError as error:
        errors.append(str(error))
        return
    target = CORE_TARGET_MHZ[DEFAULT_SPEED]
    for name, floor in CORE_FLOORS_MHZ:
        if khz < floor * 1000:
            errors.append("%s: core PLL at %g MHz, below the %g MHz floor of the %s"
                          % (clocks_path, khz / 1000, floor, name))
    if khz > target * 1000:
        errors.append("%s: core PLL at %g MHz, above the %g MHz target of grade %d"
                      % (clocks_path, khz / 1000, target, DEFAULT_SPEED))

    # the attributes of an instance stand between the end of the one before and its EHXPLLL
    parts = open(clocks_path).read().split("EHXPLLL")
    heads = [parts[index - 1].split(");")[-1] for index in range(1, len(parts))
             if re.search(r"\)\s*u_core_pll\s*\(", parts[index])]
    attribute = re.findall(r'FREQUENCY_PIN_CLKOP\s*=\s*"([\d.]+)"', heads[0]) if len(heads) == 1 else []
    if len(attribute) != 1 or abs(float(attribute[0]) * 1000 - khz) > 1e-3:
        errors.append("%s: FREQUENCY_PIN_CLKOP of u_core_pll is %s, the PLL gives %g MHz"
                      % (clocks_path, " and ".join(attribute) or "missing", khz / 1000))
    match = re.search(r"parameter CORE_CLK_KHZ = (\d+)", open(top_path).read())
    if not match:
        errors.append("%s: no CORE_CLK_KHZ" % top_path)
    elif int(match.group(1)) != khz:
        errors.append("%s: CORE_CLK_KHZ %s, the core PLL gives %g MHz" % (top_path, match.group(1), khz / 1000))


# the speed grade is one setting of flow.mk, which every nextpnr-ecp5 command of the flow takes
def check_grade(flow_path, folder):
    text = open(flow_path).read()
    default = re.search(r"^SPEED \?= (\S+)$", text, re.M)
    if not default or default.group(1) != str(DEFAULT_SPEED):
        errors.append("%s: SPEED must default to %d" % (flow_path, DEFAULT_SPEED))
    for speed, mhz in sorted(CORE_TARGET_MHZ.items()):
        found = re.search(r"^CORE_MHZ_%d := (\S+)$" % speed, text, re.M)
        if not found or abs(float(found.group(1)) - mhz) > 1e-6:
            errors.append("%s: CORE_MHZ_%d must be %g, the core_clk target of grade %d"
                          % (flow_path, speed, mhz, speed))
    for path in sorted(glob.glob(os.path.join(folder, "*.mk"))):
        lines = open(path).read().replace("\\\n", " ").split("\n")
        for line in lines:
            for value in re.findall(r"--speed(?:\s+|=)(\S*)", line):
                if value != "$(SPEED)":
                    errors.append("%s: --speed %s, the grade must come from SPEED" % (path, value))
            if re.search(r"\bnextpnr-ecp5\s+(\$\(|-)", line) and "$(DEVICE_FLAGS)" not in line:
                for flag in REQUIRED_FLAGS[:3]:
                    if flag not in line:
                        errors.append("%s: nextpnr-ecp5 without DEVICE_FLAGS lacks %s" % (path, flag))


timing = sys.argv[sys.argv.index("--timing") + 1] if "--timing" in sys.argv else "constraints/timing.lpf"
check_timing(timing)
check_core_clock("rtl/ipf_clocks.v", "rtl/ipf_top.v")
check_plls("rtl/ipf_clocks.v")
check_flags("mk/flow.mk")
check_grade("mk/flow.mk", "mk")
for error in errors:
    print(error)
print("flow check: %d errors" % len(errors))
sys.exit(1 if errors else 0)
