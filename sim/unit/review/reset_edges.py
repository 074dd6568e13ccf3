#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys

# gate-level flip-flops whose R or S pin acts without a clock
ASYNC_FLOP = re.compile(r"^\$_(DFF|DFFE)_[NP][NP][01]([NP])?_$|^\$_DFFSRE?_")
ANY_FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH)")
# reset to one by a high R, so the output asserts a reset as soon as its own reset does
ASSERTS_WITHOUT_CLOCK = re.compile(r"^\$_(DFF|DFFE)_[NP]P1([NP])?_$")


def main():
    parser = argparse.ArgumentParser(
        description="find flip-flops that decide on a reset net asserted without a clock, as data")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", action="store_true", help="read the ECP5 cells as black boxes")
    parser.add_argument("--waive", action="append", default=[],
                        help="flip-flop bits, by regular expression, whose value the net cannot change")
    parser.add_argument("--registers", action="store_true", help="name every register that a net decides")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # gate level after abc, which drops most inputs that a bit does not depend on
    script = (("read_verilog -lib +/ecp5/cells_bb.v; " if args.cells else "")
              + "read_verilog -Irtl/lib %s; hierarchy -top %s; proc; flatten; opt; techmap; opt -fast; "
                "abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX; opt_clean; write_json %s"
              % (" ".join(args.sources), args.top, args.netlist))
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=3000)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("FAIL yosys stopped with code %d" % result.returncode)
        return 1
    module = json.load(open(args.netlist))["modules"].get(args.top)
    if module is None:
        print("FAIL no module %s in the netlist" % args.top)
        return 1
    cells = module["cells"]

    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = "%s[%d]" % (name, index) if len(net["bits"]) > 1 else name
            # the shortest public name of a bit
            if bit not in names or (label[0] != "$", -len(label)) > (names[bit][0] != "$", -len(names[bit])):
                names[bit] = label

    flops = {name: cell for name, cell in cells.items() if ANY_FLOP.match(cell["type"])}
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    driver[bit] = name

    def cone(bits):
        # flip-flop outputs, memory outputs and inputs reached backwards through logic
        seen, sources, stack = set(), set(), [b for b in bits if not isinstance(b, str)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = driver.get(bit)
            if source is None or source in flops or not cells[source]["type"].startswith("$_"):
                sources.add(bit)
                continue
            cell = cells[source]
            for pin, pin_bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "input":
                    stack.extend(b for b in pin_bits if not isinstance(b, str))
        return sources

    def async_pins(cell):
        if not ASYNC_FLOP.match(cell["type"]):
            return []
        return cell["connections"].get("R", []) + cell["connections"].get("S", [])

    def data_pins(cell):
        pins = cell["connections"].get("D", []) + cell["connections"].get("E", [])
        if not ASYNC_FLOP.match(cell["type"]):
            pins = pins + cell["connections"].get("R", []) + cell["connections"].get("S", [])
        return pins

    # nets that assert a reset without a clock
    reset_nets = set()
    for cell in flops.values():
        for bit in cone(async_pins(cell)):
            source = driver.get(bit)
            if source in flops and ASSERTS_WITHOUT_CLOCK.match(flops[source]["type"]):
                reset_nets.add(bit)

    # every output that a reset sets without a clock, whether or not it resets others in turn,
    # with the reset that sets it
    asserted = set(reset_nets)
    setters = {}
    for cell in flops.values():
        if ASSERTS_WITHOUT_CLOCK.match(cell["type"]) and any(not isinstance(b, str) for b in async_pins(cell)):
            asserted.add(cell["connections"]["Q"][0])
        if cell["connections"]["Q"][0] in asserted:
            setters[cell["connections"]["Q"][0]] = cone(async_pins(cell))

    # direct samples of such a net, the first flop of a synchronizer or of an edge detector
    samples = {}
    for name, cell in flops.items():
        d = cell["connections"].get("D", [])
        if len(d) == 1 and d[0] in asserted and not cell["connections"].get("E"):
            samples.setdefault(d[0], set()).add(cell["connections"]["Q"][0])

    edges = []
    users = {}
    for name, cell in flops.items():
        q = cell["connections"]["Q"][0]
        decided = cone(data_pins(cell))
        held = cone(async_pins(cell))
        for net in decided & asserted:
            if q in samples.get(net, ()) or q == net:
                continue
            # a flip-flop cleared by the same reset starts again with the net, whatever it took
            same_reset = bool(setters.get(net)) and setters[net] <= held
            if decided & samples.get(net, set()) and not same_reset:
                edges.append((names.get(net, str(net)), names.get(q, str(q)),
                              ", ".join(sorted(names.get(s, str(s)) for s in decided & samples[net]))))
            if net not in reset_nets:
                continue
            # a bit under a reset of its own that the net does not reach keeps its state through it
            waived = any(re.search(pattern, names.get(q, "")) for pattern in args.waive)
            if held and net not in held and not waived:
                users.setdefault(net, set()).add(q)

    for net, decider, sample in sorted(edges):
        print("FAIL %s is asserted without a clock, and %s decides on it together with its sample %s"
              % (net, decider, sample))
    split = 0
    for net, decided in sorted(users.items(), key=lambda item: names.get(item[0], "")):
        bits = sorted(names.get(q, str(q)) for q in decided)
        verdict = "FAIL" if len(bits) > 1 else "note"
        split += len(bits) > 1
        print("%s %s is asserted without a clock and is data for %d flip-flop bits held by another reset: %s"
              % (verdict, names.get(net, str(net)), len(bits), ", ".join(bits[:8]) + (" ..." if len(bits) > 8 else "")))
        if args.registers:
            registers = sorted(set(re.sub(r"\[\d+\]$", "", bit) for bit in bits))
            print("     registers: " + ", ".join(registers))

    failures = len(edges) + split
    print("reset data check of %s: %d nets set by a reset, %d of them resets, %d edge detectors, %d nets split over bits, %s"
          % (args.top, len(asserted), len(reset_nets), len(edges), split, "pass" if not failures else "fail"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
