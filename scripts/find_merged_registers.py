#!/usr/bin/env python3
"""Lists the RTL registers that synthesis merged into shared flip-flops and fails when a
register that must stay apart is among them."""

import argparse
import collections
import json
import re
import sys

# flip-flop and registered-output cells of synth_ecp5, with their data outputs
STORAGE_OUTPUTS = {
    "TRELLIS_FF": {"Q"},
    "DP16KD": None,
    "IDDRX1F": {"Q0", "Q1"},
}


def fail(message):
    print("find_merged_registers: %s" % message, file=sys.stderr)
    sys.exit(2)


def read_registers(path):
    # flip-flops of the RTL after proc and flatten, written by `write_json -selected`: each
    # register bit and the process that assigns it
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        fail("%s: expected one flattened module, found %d" % (path, len(modules)))
    process = {}
    for cell in modules[0].get("cells", {}).values():
        for bit in cell["connections"].get("Q", []):
            process[bit] = cell.get("attributes", {}).get("src", "")
    registers = {}
    for name, net in modules[0].get("netnames", {}).items():
        if "$" not in name:
            registers[name] = [process.get(bit) for bit in net["bits"]]
    if not registers:
        fail("%s lists no registers" % path)
    return registers


def rtl_location(source):
    # the first location of a mapped cell is its RTL process, unless only library cells are named
    first = source.split("|")[0]
    return None if not first or "/share/yosys/" in first else first


def read_apart(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
                fail("%s:%d: expected a pattern and a reason separated by a tab" % (path, number))
            pattern = fields[0].strip()
            expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
            entries.append((pattern, expression, fields[1].strip()))
    if not entries:
        fail("%s holds no entries" % path)
    return entries


def top_module(netlist):
    # attributes are written as binary strings
    tops = [name for name, module in netlist["modules"].items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        fail("expected exactly one top module, found %d" % len(tops))
    return netlist["modules"][tops[0]]


def bit_ranges(indices):
    indices = sorted(indices)
    ranges = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        ranges.append("%d" % start if start == previous else "%d:%d" % (previous, start))
        if index is not None:
            start = previous = index
    return ",".join(reversed(ranges))


def common_scope(names):
    parts = [re.split(r"\.(?![^\[]*\])", name)[:-1] for name in names]
    scope = []
    for level in zip(*parts):
        if len(set(level)) != 1:
            break
        scope.append(level[0])
    return ".".join(scope) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist, Yosys JSON")
    parser.add_argument("--registers", required=True,
                        help="register wires of the same design after proc and flatten")
    parser.add_argument("--apart", required=True, help="patterns of registers that must stay apart")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (arguments.netlist, error))
    registers = read_registers(arguments.registers)
    apart = read_apart(arguments.apart)
    module = top_module(netlist)

    # storage outputs and loads of every bit
    driver = {}
    loads = collections.Counter()
    for cell_name, cell in module["cells"].items():
        outputs = STORAGE_OUTPUTS.get(cell["type"], ())
        for port, bits in cell["connections"].items():
            output = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if not output:
                    loads[bit] += 1
                elif outputs is None or port in outputs:
                    driver[bit] = rtl_location(cell.get("attributes", {}).get("src", ""))
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                if not isinstance(bit, str):
                    loads[bit] += 1
    if not driver:
        fail("the netlist holds no flip-flops")

    # Register bits are grouped by the flip-flop that drives them. A bit on a flip-flop of
    # another process was merged too, even when the survivor's own name was dropped.
    holders = collections.defaultdict(list)
    named = 0
    for name, net in module["netnames"].items():
        if name not in registers:
            continue
        named += 1
        for index, bit in enumerate(net["bits"]):
            if bit in driver and index < len(registers[name]) and registers[name][index] is not None:
                holders[bit].append((name, index, registers[name][index]))
    if not named:
        fail("no register of the register list is named in the netlist")

    # stale entries would pass silently
    errors = []
    for pattern, expression, _ in apart:
        if not any(expression.match(name) for name in registers):
            errors.append("entry %s matches no register of the design" % pattern)

    groups = collections.defaultdict(list)
    for bit, members in holders.items():
        foreign = driver[bit] is not None and any(source != driver[bit] for _, _, source in members)
        if len(members) > 1 or foreign:
            key = tuple(sorted(set(name for name, _, _ in members)))
            groups[key, driver[bit] if foreign else None].append((bit, members))

    print("%d register bits on %d flip-flops, %d groups of merged registers"
          % (sum(len(members) for members in holders.values()), len(holders), len(groups)))
    print("%d of %d register names of the RTL are named in the netlist, the others were removed or renamed"
          % (named, len(registers)))
    for (names, process), flops in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1] or "")):
        indices = collections.defaultdict(list)
        for _, members in flops:
            for name, index, _ in members:
                indices[name].append(index)
        fanout = [loads[bit] for bit, _ in flops]
        reasons = sorted(set(reason for name in names for _, expression, reason in apart
                             if expression.match(name)))
        print()
        print("%s: %s, %d flip-flops, fanout %d to %d"
              % ("error" if reasons else "merged", common_scope(names), len(flops), min(fanout), max(fanout)))
        for name in names:
            print("    %s[%s]" % (name, bit_ranges(indices[name])))
        if process:
            print("    on the flip-flop of the process at %s" % process)
        for reason in reasons:
            print("    must stay apart: %s" % reason)
        if reasons:
            errors.append("%s merged" % " and ".join(names))

    if errors:
        print()
        for error in errors:
            print("FAIL: %s" % error)
        return 1
    print()
    print("no register that must stay apart is merged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
