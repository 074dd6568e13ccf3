#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict

# asynchronous control pins of the coarse flip-flop and latch cells
FLOPS = {
    "$dff": [], "$dffe": [], "$sdff": [], "$sdffe": [], "$sdffce": [], "$ff": [], "$dlatch": [],
    "$adff": ["ARST"], "$adffe": ["ARST"], "$adlatch": ["ARST"],
    "$aldff": ["ALOAD", "AD"], "$aldffe": ["ALOAD", "AD"],
    "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"], "$dlatchsr": ["SET", "CLR"], "$sr": ["SET", "CLR"],
}

# outputs that follow each input bit for bit, and those whose bit i follows input bits 0 to i
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bweqx"}
CARRY = {"$add", "$sub", "$neg", "$mul"}

# device cells without port directions in the black box library
OUTPUTS = {
    "LUT4": re.compile(r"^Z$"),
    "PFUMX": re.compile(r"^Z$"),
    "L6MUX21": re.compile(r"^Z$"),
    "DP16KD": re.compile(r"^DO[AB]\d+$"),
    "BB": re.compile(r"^[OB]$"),
}
COMBINATIONAL_CELLS = {"LUT4", "PFUMX", "L6MUX21", "DELAYG"}
UNSUPPORTED_MEMORIES = re.compile(r"^(PDPW16KD|TRELLIS_DPR16X4|DPR16X4C|SPR16X4C)$")


def run_yosys(args):
    expose = "".join("expose -input %s/w:%s; " % (args.top, pattern) for pattern in args.free)
    script = ("read_verilog -lib +/ecp5/cells_bb.v; read_verilog -Irtl/lib %s; hierarchy -top %s; %s"
              "proc; flatten; opt -fast; memory -nomap; opt_clean; write_json %s"
              % (" ".join(args.sources), args.top, expose, args.netlist))
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("FAIL yosys did not run: %s" % error)
        return False
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("FAIL yosys stopped with code %d" % result.returncode)
        return False
    return True


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)

        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = "%s[%d]" % (name, index) if len(net["bits"]) > 1 else name
                if bit not in self.names or (label[0] != "$", -len(label)) > (self.names[bit][0] != "$",
                                                                               -len(self.names[bit])):
                    self.names[bit] = label

        self.driver = {}
        for name, cell in self.cells.items():
            for pin in self.output_pins(cell):
                for index, bit in enumerate(cell["connections"][pin]):
                    if not isinstance(bit, str):
                        self.driver[bit] = (name, pin, index)
        self.passed = {}

    def output_pins(self, cell):
        if cell["type"] == "$scopeinfo":
            return []
        directions = cell.get("port_directions")
        if directions:
            return [pin for pin, direction in directions.items() if direction in ("output", "inout")]
        pattern = OUTPUTS.get(cell["type"])
        if pattern is None:
            raise ValueError("the pins of a %s cell are not known" % cell["type"])
        return [pin for pin in cell["connections"] if pattern.match(pin)]

    def input_bits(self, cell):
        outputs = set(self.output_pins(cell))
        return [bit for pin, bits in cell["connections"].items() if pin not in outputs for bit in bits]

    def name(self, bit):
        return self.names.get(bit, str(bit))

    def is_flop(self, cell):
        return cell["type"] in FLOPS

    def async_bits(self, cell):
        return [bit for pin in FLOPS.get(cell["type"], []) for bit in cell["connections"].get(pin, [])
                if not isinstance(bit, str)]

    def fanin(self, cell, pin, index):
        # the input bits that one output bit of a combinational cell follows
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        if kind in BITWISE:
            bits = []
            for operand in ("A", "B"):
                if operand in connections:
                    operand_bits = connections[operand]
                    if index < len(operand_bits):
                        bits.append(operand_bits[index])
                    elif int(parameters.get(operand + "_SIGNED", "0"), 2):
                        bits.append(operand_bits[-1])
            return bits
        if kind in CARRY:
            return [bit for operand in ("A", "B") if operand in connections for bit in connections[operand][:index + 1]]
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            width = len(connections["A"])
            return ([connections["A"][index]] + connections["S"]
                    + connections["B"][index::width])
        if kind == "$mem_v2":
            # an asynchronous read port follows its address
            width = int(parameters["WIDTH"], 2)
            abits = int(parameters["ABITS"], 2)
            port = index // width
            return connections["RD_ADDR"][port * abits:(port + 1) * abits]
        return self.input_bits(cell)

    def is_source(self, bit):
        located = self.driver.get(bit)
        if located is None:
            return True
        cell = self.cells[located[0]]
        kind = cell["type"]
        if kind in FLOPS:
            return True
        if kind == "$mem_v2":
            clocked = cell["parameters"]["RD_CLK_ENABLE"]
            width = int(cell["parameters"]["WIDTH"], 2)
            port = located[2] // width
            return clocked[len(clocked) - 1 - port] == "1"
        if kind.startswith("$") or kind in COMBINATIONAL_CELLS:
            return False
        return True

    def sources(self, bits):
        # flip-flops, clocked memory outputs, inputs and device outputs reached backwards through logic
        found, seen = set(), set()
        stack = [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if self.is_source(bit):
                found.add(bit)
                continue
            name, pin, index = self.driver[bit]
            stack.extend(b for b in self.fanin(self.cells[name], pin, index) if not isinstance(b, str))
        return found

    def readers(self, bits):
        # Flip-flops with an asynchronous reset, inputs and device outputs that decide a read.
        # A flip-flop without one only passes on, a cycle later, what the state before it
        # decides, so the trace goes on through its data, enable and synchronous reset.
        found, seen = set(), set()
        stack = list(self.sources(bits))
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            cell = self.source_cell(bit)
            if cell is None or self.source_async_bits(bit) or not (self.is_flop(cell) or cell["type"] == "$mem_v2"):
                found.add(bit)
                continue
            if bit not in self.passed:
                index = self.driver[bit][2]
                connections = cell["connections"]
                if cell["type"] == "$mem_v2":
                    parameters = cell["parameters"]
                    port = index // int(parameters["WIDTH"], 2)
                    abits = int(parameters["ABITS"], 2)
                    inputs = (connections["RD_ADDR"][port * abits:(port + 1) * abits]
                              + connections["RD_EN"][port:port + 1] + connections["RD_SRST"][port:port + 1])
                else:
                    inputs = ([connections["D"][index]]
                              + [b for pin in ("EN", "SRST", "CE") for b in connections.get(pin, [])])
                self.passed[bit] = self.sources(inputs)
            stack.extend(self.passed[bit])
        return found

    def source_cell(self, bit):
        located = self.driver.get(bit)
        return None if located is None else self.cells[located[0]]

    def source_async_bits(self, bit):
        # asynchronous controls of a flip-flop bit or of a clocked memory output
        cell = self.source_cell(bit)
        if cell is None:
            return []
        if cell["type"] == "$mem_v2":
            width = int(cell["parameters"]["WIDTH"], 2)
            port = self.driver[bit][2] // width
            arst = cell["connections"]["RD_ARST"][port]
            return [] if isinstance(arst, str) else [arst]
        return self.async_bits(cell)


class Resets:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}

    def is_stage(self, cell):
        # a reset synchronizer stage: set or cleared without a clock, and clocked in only from
        # constants and from stages on the same control
        control = self.netlist.async_bits(cell)
        if not control or "D" not in cell["connections"] or "EN" in cell["connections"]:
            return False
        for bit in self.netlist.sources(cell["connections"]["D"]):
            source = self.netlist.source_cell(bit)
            if source is None or self.netlist.async_bits(source) != control:
                return False
        return True

    def roots(self, bits):
        # the sources that assert a reset net, traced through reset synchronizers and the logic before them
        key = tuple(sorted(bits))
        if key in self.cache:
            return self.cache[key]
        self.cache[key] = frozenset()
        found = set()
        for bit in self.netlist.sources(bits):
            cell = self.netlist.source_cell(bit)
            if cell is None or not self.netlist.is_flop(cell):
                found.add(self.netlist.inputs.get(bit, self.netlist.name(bit)))
                continue
            if not self.is_stage(cell):
                found.add(self.netlist.name(bit))
            control = self.netlist.async_bits(cell)
            if control:
                found |= self.roots(control)
        self.cache[key] = frozenset(found)
        return self.cache[key]


def memory_ports(name, cell):
    # (write ports, read ports), each a list of (label, {pin kind: bits})
    connections = cell["connections"]
    if cell["type"] == "$mem_v2":
        parameters = cell["parameters"]
        width, abits = int(parameters["WIDTH"], 2), int(parameters["ABITS"], 2)
        writes, reads = [], []
        for port in range(int(parameters["WR_PORTS"], 2)):
            writes.append((str(port), {
                "enable": connections["WR_EN"][port * width:(port + 1) * width],
                "address": connections["WR_ADDR"][port * abits:(port + 1) * abits],
                "data": connections["WR_DATA"][port * width:(port + 1) * width],
            }))
        clocked = parameters["RD_CLK_ENABLE"]
        for port in range(int(parameters["RD_PORTS"], 2)):
            pins = {"address": connections["RD_ADDR"][port * abits:(port + 1) * abits]}
            if clocked[len(clocked) - 1 - port] == "1":
                pins["enable"] = connections["RD_EN"][port:port + 1]
            reads.append((str(port), pins))
        return parameters["MEMID"].lstrip("\\"), writes, reads

    # DP16KD: a port whose write enable is not tied low writes, in 36-bit mode through both data buses
    def pins(pattern):
        return [bit for pin in sorted(connections) if re.match(pattern, pin) for bit in connections[pin]]

    writes, reads = [], []
    for side in "AB":
        enable = pins(r"^(CE|WE|CS)%s\d?$" % side)
        address = pins(r"^AD%s\d+$" % side)
        write_enable = connections.get("WE" + side, ["0"])
        if write_enable == ["0"]:
            reads.append((side, {"enable": pins(r"^(CE|OCE|CS)%s\d?$" % side), "address": address}))
            continue
        wide = int(cell["parameters"].get("DATA_WIDTH_" + side, "0"), 2) == 36
        data = pins(r"^DI[AB]\d+$" if wide else r"^DI%s\d+$" % side)
        writes.append((side, {"enable": enable, "address": address, "data": data}))
    return name, writes, reads


def register(netlist, bits):
    # register names with their bit ranges
    groups = defaultdict(list)
    for bit in bits:
        label = netlist.name(bit)
        match = re.match(r"^(.*)\[(\d+)\]$", label)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[label] = []
    parts = []
    for base, indexes in sorted(groups.items()):
        if not indexes:
            parts.append(base)
            continue
        indexes = sorted(set(indexes))
        ranges, start = [], indexes[0]
        for previous, index in zip(indexes, indexes[1:] + [None]):
            if index != previous + 1:
                ranges.append("%d" % start if start == previous else "%d:%d" % (previous, start))
                start = index
        parts.append("%s[%s]" % (base, ",".join(reversed(ranges))))
    return " ".join(parts)


def main():
    parser = argparse.ArgumentParser(
        description="find memory writes that an asynchronous reset can cut while the contents are still read")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--free", action="append", default=[],
                        help="wires of the top, by name pattern, taken as inputs rather than their constant drivers")
    parser.add_argument("--keep", action="append", default=[],
                        help="memories, by regular expression, whose contents survive every reset")
    parser.add_argument("--still", action="append", default=[],
                        help="registers, by regular expression, that change only on a host commit, so that "
                             "they read nothing on through a reset")
    parser.add_argument("--dropped", action="append", default=[],
                        help="MEMORY=ROOT, regular expressions: the readers drop every entry while a reset "
                             "from that root is asserted")
    parser.add_argument("--beyond-commit", action="append", default=[],
                        help="memories, by regular expression, written only past the entries that a reader "
                             "still takes, so that a write whose enable alone a reset cuts spoils no kept entry")
    parser.add_argument("--list", action="store_true", help="also give the verdict of every memory that passes")
    parser.add_argument("--readers", action="store_true", help="name every reader that a reset leaves running")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    if not run_yosys(args):
        return 1
    try:
        module = json.load(open(args.netlist))["modules"].get(args.top)
    except (OSError, ValueError) as error:
        print("FAIL netlist not read: %s" % error)
        return 1
    if module is None:
        print("FAIL no module %s in the netlist" % args.top)
        return 1
    for pattern in args.free:
        if not any(re.fullmatch(pattern.replace("*", ".*"), port) for port in module["ports"]):
            print("FAIL no wire %s in %s to take as an input" % (pattern, args.top))
            return 1

    try:
        netlist = Netlist(module)
        resets = Resets(netlist)
        memories = []
        for name, cell in sorted(netlist.cells.items()):
            if UNSUPPORTED_MEMORIES.match(cell["type"]):
                raise ValueError("memory cell %s of type %s is not supported" % (name, cell["type"]))
            if cell["type"] in ("$mem_v2", "DP16KD"):
                memories.append(memory_ports(name, cell))
    except (KeyError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    if not memories:
        print("FAIL no memory found in %s" % args.top)
        return 1
    kept_patterns = [re.compile(pattern) for pattern in args.keep]
    still_patterns = [re.compile(pattern) for pattern in args.still]
    dropped = []
    for item in args.dropped:
        if "=" not in item:
            print("FAIL --dropped %s is not MEMORY=ROOT" % item)
            return 1
        memory_pattern, root_pattern = item.split("=", 1)
        dropped.append((re.compile(memory_pattern), re.compile(root_pattern)))
    beyond_patterns = [re.compile(pattern) for pattern in args.beyond_commit]
    for pattern in kept_patterns + beyond_patterns + [memory_pattern for memory_pattern, _ in dropped]:
        if not any(pattern.search(memory) for memory, _, _ in memories):
            print("FAIL no memory matches %s" % pattern.pattern)
            return 1
    for pattern in still_patterns:
        if not any(pattern.search(name) for name in netlist.names.values()):
            print("FAIL no register matches %s" % pattern.pattern)
            return 1

    faults = 0
    failing = 0
    write_ports = 0
    reset_flops = set()
    for memory, writes, reads in memories:
        kept = any(pattern.search(memory) for pattern in kept_patterns)

        # readers and the resets that hold them
        readers = set()
        for _, pins in reads:
            for bits in pins.values():
                readers |= netlist.readers(bits)
        readers = {bit for bit in readers if not any(pattern.search(netlist.name(bit)) for pattern in still_patterns)}
        held_by = {}
        for bit in readers:
            control = netlist.source_async_bits(bit)
            held_by[bit] = resets.roots(control) if control else frozenset()

        lines = []
        notes = []
        beyond = any(pattern.search(memory) for pattern in beyond_patterns)
        for label, pins in writes:
            write_ports += 1
            # the enable can reach the address and data pins of a memory cell as well
            enabling = set(netlist.sources(pins["enable"]))
            addressed = any(netlist.source_async_bits(bit) for kind in ("address", "data")
                            for bit in netlist.sources(pins[kind]) if bit not in enabling)
            for kind in ("enable", "address", "data"):
                groups = defaultdict(list)
                for bit in netlist.sources(pins[kind]):
                    control = netlist.source_async_bits(bit)
                    if control:
                        groups[tuple(sorted(control))].append(bit)
                for control, bits in sorted(groups.items()):
                    reset_flops.update(bits)
                    roots = resets.roots(list(control))
                    reset_name = register(netlist, control)
                    running = [bit for bit in readers if not roots <= held_by[bit]]
                    free = sorted(netlist.name(bit) for bit in running)
                    uncovered = set().union(*(roots - held_by[bit] for bit in running))
                    excused = [root_pattern.pattern for memory_pattern, root_pattern in dropped
                               if memory_pattern.search(memory) and free
                               and all(root_pattern.search(root) for root in uncovered)]
                    if kept:
                        lines.append("FAIL %s write %s %s from %s, reset %s, contents kept through every reset"
                                     % (memory, label, kind, register(netlist, bits), reset_name))
                    elif free and beyond and not addressed and set(bits) <= enabling:
                        notes.append("%s %s from %s, reset %s, address and data not reset, written past the kept "
                                     "entries" % (label, kind, register(netlist, bits), reset_name))
                    elif free and not excused:
                        lines.append("FAIL %s write %s %s from %s, reset %s, read on through %s%s"
                                     % (memory, label, kind, register(netlist, bits), reset_name, free[0],
                                        " and %d more" % (len(free) - 1) if len(free) > 1 else ""))
                        if args.readers:
                            lines.append("     readers left running: %s, by %s" % (
                                register(netlist, running), ", ".join(sorted(uncovered))))
                    elif excused:
                        notes.append("%s %s from %s, reset %s, entries dropped under %s"
                                     % (label, kind, register(netlist, bits), reset_name, excused[0]))
                    else:
                        notes.append("%s %s from %s, reset %s" % (label, kind, register(netlist, bits), reset_name))
        for line in lines:
            print(line)
        faults += len(lines)
        failing += bool(lines)
        if args.list and not lines:
            if notes:
                print("pass %s: every reader is held by the reset of its writer or drops the entries (%s)"
                      % (memory, "; ".join(notes)))
            else:
                print("pass %s: no flip-flop with an asynchronous reset in its write cone" % memory)

    print("memory write check of %s: %d memories, %d write ports, %d flip-flop bits with an asynchronous reset "
          "in their write cones, %d faults in %d memories, %s"
          % (args.top, len(memories), write_ports, len(reset_flops), faults, failing, "fail" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
