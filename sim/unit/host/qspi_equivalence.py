#!/usr/bin/env python3
"""Proves a qspi_slave equal to a reference at its ports, cycle by cycle, with SymbiYosys and abc pdr."""

import argparse
import os
import re
import subprocess
import sys

# Both copies start from all flip-flops at zero, which is their state after a power-on reset
# and chip select, and every input is free at every step. clk2fflogic keeps both clock edges
# and the asynchronous resets of chip select, power-on reset and core_running.
JOB = """[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog sync_bit.v reference.v
hierarchy -top qspi_slave
proc
flatten
rename qspi_slave gold
design -stash gold
read_verilog sync_bit.v candidate.v
hierarchy -top qspi_slave
proc
flatten
rename qspi_slave gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
zinit -all

[files]
sync_bit.v {sync_bit}
reference.v {reference}
candidate.v {candidate}
"""

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--sync-bit", default="rtl/lib/sync_bit.v")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)
job = os.path.join(arguments.work, "equivalence.sby")
with open(job, "w") as handle:
    handle.write(JOB.format(sync_bit=os.path.abspath(arguments.sync_bit),
                            reference=os.path.abspath(arguments.reference),
                            candidate=os.path.abspath(arguments.candidate)))
log = os.path.join(arguments.work, "sby.log")
try:
    with open(log, "w") as handle:
        status = subprocess.run(["sby", "-f", "-d", os.path.join(arguments.work, "run"), job],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
except (OSError, subprocess.TimeoutExpired) as error:
    print("qspi_slave equivalence: FAIL, sby did not finish: %s" % error)
    sys.exit(1)

text = open(log, errors="replace").read()
done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
elapsed = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
step = re.search(r"failed assertion .* at\s+step (\d+)", text)
result = done.group(1) if done else "no result"
print("qspi_slave equivalence of %s against %s: %s%s%s" % (
    arguments.candidate, arguments.reference, result,
    ", counterexample at step %s" % step.group(1) if step else "",
    ", %s s" % elapsed.group(1) if elapsed else ""))
sys.exit(0 if status == 0 and result == "PASS" else 1)
