#!/usr/bin/env python3
import argparse
import json
import sys

OUTPUT_PINS = (["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
               + [f"sdram_ba[{i}]" for i in range(2)] + [f"sdram_a[{i}]" for i in range(13)]
               + [f"sdram_dqm[{i}]" for i in range(4)])
DATA_PINS = [f"sdram_dq[{i}]" for i in range(32)]


def main():
    parser = argparse.ArgumentParser(description="check the SDRAM pin stage registers of a routed netlist")
    parser.add_argument("netlist")
    args = parser.parse_args()

    modules = json.load(open(args.netlist))["modules"]
    if len(modules) != 1:
        print(f"FAIL {len(modules)} modules in the routed netlist, expected one")
        return 1
    cells = next(iter(modules.values()))["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)

    # I/O logic by the bel next to its pad
    logic = {}
    for name, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            x, y, bel = cell["attributes"]["NEXTPNR_BEL"].split("/")
            logic[(x, y, bel[-1])] = cell

    def pad_of(pin):
        if pin.startswith("sdram_dq["):
            return cells.get(f"u_io.dq[{pin[9:-1]}].u_pad")
        return cells.get(pin + "$tr_io")

    def logic_of(pad):
        x, y, bel = pad["attributes"]["NEXTPNR_BEL"].split("/")
        return logic.get((x, y, bel[-1]))

    failures = []
    output_clocks = set()
    for pin in OUTPUT_PINS:
        pad = pad_of(pin)
        if pad is None:
            failures.append(f"{pin}: no pad")
            continue
        io_logic = logic_of(pad)
        if io_logic is None or io_logic["parameters"].get("OUTREG.OUTREGMODE") != "FF":
            failures.append(f"{pin}: output register not in I/O logic")
            continue
        output_clocks.update(io_logic["connections"].get("CLK", []))

    pad = pad_of("sdram_clk")
    io_logic = logic_of(pad) if pad else None
    if io_logic is None or io_logic["parameters"].get("MODE") != "IDDRX1_ODDRX1":
        failures.append("sdram_clk: not driven by an ODDRX1F")

    capture_clocks = set()
    enables = set()
    for pin in DATA_PINS:
        pad = pad_of(pin)
        if pad is None:
            failures.append(f"{pin}: no pad")
            continue
        io_logic = logic_of(pad)
        if io_logic is None or io_logic["parameters"].get("FF.INREGMODE") != "FF":
            failures.append(f"{pin}: capture register not in I/O logic")
        else:
            capture_clocks.update(io_logic["connections"].get("CLK", []))
        for port in ("I", "T"):
            bits = pad["connections"].get(port, [])
            source = driver.get(bits[0]) if bits else None
            if source is None or cells[source[0]]["type"] != "TRELLIS_FF" or source[1] != "Q":
                failures.append(f"{pin}: {port} not driven straight from a flip-flop")
            elif port == "T":
                enables.add(source[0])
    if len(enables) != len(DATA_PINS):
        failures.append(f"{len(enables)} output enable flip-flops for {len(DATA_PINS)} DQ pins")
    if len(output_clocks) != 1 or len(capture_clocks) != 1 or output_clocks == capture_clocks:
        failures.append("output registers and capture registers are not on two clocks, one each")

    for line in failures:
        print("FAIL", line)
    print(f"sdram pin stage: {len(OUTPUT_PINS)} output registers, {len(DATA_PINS)} DQ pins, "
          f"{len(enables)} enables, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
