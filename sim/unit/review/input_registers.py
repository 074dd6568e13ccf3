#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="check that every bit of an input port reaches flip-flop data pins "
                                                 "and nothing else, through at most a given number of LUTs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--luts", type=int, default=0)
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

    # forward from each bit through the LUTs, to flip-flop data pins only
    failures = 0
    for index, bit in enumerate(module["ports"][args.port]["bits"]):
        flops, deepest, problems = 0, 0, set()
        pending = [(bit, 0)]
        while pending:
            net, depth = pending.pop()
            for name, kind, pin in sinks.get(net, []):
                if kind == "TRELLIS_FF" and pin == "DI":
                    flops += 1
                    deepest = max(deepest, depth)
                elif kind == "LUT4" and depth < args.luts:
                    pending.append((module["cells"][name]["connections"]["Z"][0], depth + 1))
                elif kind == "LUT4":
                    problems.add("%s, more than %d LUTs" % (name, args.luts))
                else:
                    problems.add("%s pin %s (%s) after %d LUTs" % (name, pin, kind, depth))
        if flops == 0:
            problems.add("no flip-flop")
        print("%s %s[%d]: %d flip-flop data pins, at most %d LUTs%s" % (
            "FAIL" if problems else "ok  ", args.port, index, flops, deepest,
            "".join("\n     reaches %s" % problem for problem in sorted(problems))))
        failures += bool(problems)
    print("input register check of %s.%s, at most %d LUTs: %s" % (
        args.top, args.port, args.luts, "pass" if failures == 0 else "%d bits fail" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
