#!/usr/bin/env python3
"""Builds the MDIO unit test on copies of the RTL with one fault each and fails unless every fault is caught."""

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# (name, original text, faulty text, scenario that must fail), all in rtl/host/mdio_master.v
FAULTS = [
    ("divider_too_small", "2 * ((CORE_CLK_KHZ + 4499) / 4500)", "2 * ((CORE_CLK_KHZ + 4999) / 5000)", "write_read"),
    ("change_at_mdc_fall", "PHASE_CHANGE = 1;", "PHASE_CHANGE = 0;", "write_read"),
    ("sample_after_rise", "PHASE_TAKE   = HALF + 1;", "PHASE_TAKE   = HALF + 3;", "write_read"),
    ("turnaround_driven", "SLOT_TURNAROUND = 7'd79;", "SLOT_TURNAROUND = 7'd80;", "absent"),
    ("no_flush_after_reset", "flush_pending <= 1'b1;", "flush_pending <= 1'b0;", "core_reset"),
    ("no_quiet_period", "slot          <= flush_pending ? 7'd0 : SLOT_PREAMBLE;",
     "slot          <= flush_pending ? SLOT_FLUSH : SLOT_PREAMBLE;", "core_reset"),
    ("start_taken_while_busy", "end else if (!busy) begin", "end else if (!busy || start) begin", "busy"),
    ("read_data_kept_in_reset", "            read_data <= 16'd0;\n", "", "core_reset"),
    ("mdio_kept_in_reset", "            mdio_oe  <= 1'b0;\n        end else begin", "        end else begin",
     "core_reset"),
]

SOURCES = ["rtl/lib/sync_bit.v", "rtl/host/mdio_master.v", "sim/unit/mdio/mdio_tb.cpp"]
FAULTY = "rtl/host/mdio_master.v"


def run_fault(build, core_khz, fault):
    name, original, faulty, scenario = fault
    root = os.path.join(build, name)
    shutil.rmtree(root, ignore_errors=True)
    for source in SOURCES:
        os.makedirs(os.path.join(root, os.path.dirname(source)), exist_ok=True)
        shutil.copy(source, os.path.join(root, source))
    target = os.path.join(root, FAULTY)
    text = open(target).read()
    if text.count(original) != 1:
        return name, False, "original text not found exactly once"
    open(target, "w").write(text.replace(original, faulty))

    command = ["timeout", "600", "verilator", "--cc", "--exe", "--build", "-j", "1", "-Wno-fatal",
               "--top-module", "mdio_master", "-GCORE_CLK_KHZ=%d" % core_khz, "-Mdir", os.path.join(root, "obj"),
               "-o", "Vmdio_master", "-CFLAGS", "-O1 -DCORE_CLK_KHZ=%d" % core_khz]
    command += [os.path.join(root, source) for source in SOURCES]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        return name, False, "does not build: " + built.stderr.strip().splitlines()[-1]
    ran = subprocess.run(["timeout", "60", os.path.join(root, "obj", "Vmdio_master"), scenario],
                         capture_output=True, text=True)
    if ran.returncode == 1 and "FAILED" in ran.stdout:
        first = next((line for line in ran.stderr.splitlines() if line.startswith("FAIL")), "")
        return name, True, "caught by %s: %s" % (scenario, first)
    return name, False, "not caught by %s (exit %d)" % (scenario, ran.returncode)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core-khz", type=int, required=True, help="core clock of the image")
    parser.add_argument("build", nargs="?", default="build/mdio/planted")
    arguments = parser.parse_args()
    build = arguments.build
    os.makedirs(build, exist_ok=True)
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda fault: run_fault(build, arguments.core_khz, fault), FAULTS))
    missed = 0
    for name, caught, detail in results:
        print("%-24s %s" % (name, detail))
        missed += not caught
    if missed:
        print("%d of %d planted faults were not caught" % (missed, len(FAULTS)))
        return 1
    print("all %d planted faults caught" % len(FAULTS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
