#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="check that every bit of an input port feeds one flip-flop and nothing else")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    script = "read_verilog %s; synth_ecp5 -nowidelut -top %s; write_json %s" % (
        " ".join(args.sources), args.top, args.netlist)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FAIL yosys stopped with code %d" % result.returncode)
        return 1

    modules = json.load(open(args.netlist))["modules"]
    if args.top not in modules:
        print("FAIL no module %s in the netlist" % args.top)
        return 1
    module = modules[args.top]
    if args.port not in module["ports"] or module["ports"][args.port]["direction"] != "input":
        print("FAIL %s has no input %s" % (args.top, args.port))
        return 1

    # sinks of every bit, by cell and pin
    sinks = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "input":
                continue
            for bit in bits:
                sinks.setdefault(bit, []).append((name, cell["type"], pin))

    failures = 0
    for index, bit in enumerate(module["ports"][args.port]["bits"]):
        loads = sinks.get(bit, [])
        registered = len(loads) == 1 and loads[0][1] == "TRELLIS_FF" and loads[0][2] == "DI"
        kinds = sorted(set("%s.%s" % (kind, pin) for _, kind, pin in loads))
        print("%s %s[%d]: %d loads (%s)" % ("ok  " if registered else "FAIL", args.port, index, len(loads),
                                            ", ".join(kinds) or "none"))
        failures += not registered
    print("input register check of %s.%s: %s" % (args.top, args.port, "pass" if failures == 0 else "%d bits fail" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
