#!/usr/bin/env python3
"""Writes a routed log, report and netlist for check_crossings.py with the names of a full route, and one copy per
fault."""

import copy
import json
import os
import sys

CORE = "posedge $glbnet$core_clk"
RXC = "posedge $glbnet$rgmii_rxc[%d]$TRELLIS_IO_IN"
TX = "posedge $glbnet$tx_clk"
SCK = "posedge $glbnet$qspi_sck$TRELLIS_IO_IN"
SDRAM = "posedge $glbnet$sdram_pll_clk"
CAPTURE = "posedge $glbnet$sdram_capture_clk"

PAIRS = [
    ("<async>", SDRAM, 8.13),
    (CORE, "<async>", 6.35),
    (CORE, SCK, 7.40),
    (CORE, RXC % 0, 1.92),
    (CORE, RXC % 6, 2.86),
    (CORE, SDRAM, 1.87),
    (CORE, TX, 4.93),
    (SCK, CORE, 4.24),
    (RXC % 0, CORE, 1.30),
    (RXC % 6, CORE, 1.15),
    (CAPTURE, "negedge $glbnet$sdram_pll_clk", 1.85),
    (SDRAM, CORE, 1.95),
    (TX, CORE, 4.18),
]


FREQUENCIES = [(CORE, 80.61, 80.0), (RXC % 0, 151.20, 125.0), (RXC % 6, 148.02, 125.0), (TX, 160.33, 125.0)]


def max_delay_line(source, destination, delay):
    return "Info: Max delay %-41s -> %-41s: %.2f ns" % (source, destination, delay)


def net(name, driver, source, endpoints, event=CORE):
    return {"driver": driver, "port": "Q", "event": event, "net": name, "sources": [source],
            "endpoints": [{"cell": cell, "port": port, "event": event, "delay": [delay - 0.066, delay]}
                          for cell, port, delay in endpoints]}


def frequency_line(clock, achieved, target):
    return "Info: Max frequency for clock %40s: %.2f MHz (PASS at %.2f MHz)" % ("'%s'" % clock[len("posedge "):],
                                                                             achieved, target)


SYNC_BIT = "rtl/lib/sync_bit.v:13.47-13.52"
RESET_SYNC = "rtl/lib/reset_sync.v:14.62-14.67"
RESET_SYNC_CLOCKED = "rtl/lib/reset_sync_clocked.v:14.62-14.67"


def routed_nets():
    activity = "ports[7].u_port.u_activity"
    commit = "ports[0].u_port.u_rx_buffer.commit_crossing[2].u_sync"
    return [
        # sync_bit, second flop named by the instance that uses it and by sync_bit itself
        net(activity + ".u_sync.chain[0]", activity + ".u_sync.chain_TRELLIS_FF_Q", SYNC_BIT,
            [(activity + ".synced_TRELLIS_FF_Q", "M", 0.71)]),
        net(commit + ".chain[0]", commit + ".chain_TRELLIS_FF_Q", SYNC_BIT, [(commit + ".chain_TRELLIS_FF_DI", "M", 0.64)]),
        net(commit + ".chain[1]", commit + ".chain_TRELLIS_FF_DI", SYNC_BIT,
            [("ports[0].u_port.u_rx_buffer.commit_seen_LUT4_Z", "A", 2.40)]),
        # reset_sync, three flops
        net("u_core_reset.chain[0]", "u_core_reset.chain_TRELLIS_FF_Q_1", RESET_SYNC,
            [("u_core_reset.chain_TRELLIS_FF_Q", "M", 0.52)]),
        net("u_core_reset.chain[1]", "u_core_reset.chain_TRELLIS_FF_Q", RESET_SYNC, [("core_reset_TRELLIS_FF_Q", "M", 0.86)]),
        net("ports[1].u_port.u_port_reset.chain[0]", "ports[1].u_port.u_port_reset.chain_TRELLIS_FF_Q", RESET_SYNC,
            [("ports[1].u_port.u_port_reset.chain_TRELLIS_FF_Q_1", "M", 0.61)]),
        net("ports[1].u_port.u_port_reset.chain[1]", "ports[1].u_port.u_port_reset.chain_TRELLIS_FF_Q_1", RESET_SYNC,
            [("ports[1].u_port.port_reset_TRELLIS_FF_Q", "M", 0.93)]),
        # reset_sync_clocked, three flops
        net("ports[3].u_port.u_rx_write_reset.chain[0]", "ports[3].u_port.u_rx_write_reset.chain_TRELLIS_FF_Q_1",
            RESET_SYNC_CLOCKED, [("ports[3].u_port.u_rx_write_reset.chain_TRELLIS_FF_Q", "M", 0.58)]),
        net("ports[3].u_port.u_rx_write_reset.chain[1]", "ports[3].u_port.u_rx_write_reset.chain_TRELLIS_FF_Q",
            RESET_SYNC_CLOCKED, [("ports[3].u_port.rx_write_reset_TRELLIS_FF_Q", "M", 0.66)]),
        # capture FIFO pointers and PHY interrupts, inline flop pairs
        net("u_capture.u_core.read_sync_1[0][0]", "u_capture.u_core.read_sync_1[0]_TRELLIS_FF_Q_9",
            "rtl/capture/capture_core.v:352.15-352.26",
            [("u_capture.u_core.gray_decoded[0]_LUT4_Z_3_A_TRELLIS_FF_Q", "M", 0.94)]),
        net("u_capture.u_core.read_sync_1[1][9]", "u_capture.u_core.read_sync_1[1]_TRELLIS_FF_Q",
            "rtl/capture/capture_core.v:352.15-352.26", [("u_capture.u_core.read_sync_2[1]_TRELLIS_FF_DI", "M", 0.81)]),
        net("u_capture.u_sdram.write_sync_1[1][3]", "u_capture.u_sdram.write_sync_1[1]_TRELLIS_FF_Q_5",
            "rtl/capture/capture_sdram.v:40.15-40.27",
            [("u_capture.u_sdram.write_decoded[1]_LUT4_Z_6_C_TRELLIS_FF_Q", "M", 0.92)], SDRAM),
        net("u_core.u_host_core.phy_int_meta[0]", "u_core.u_host_core.phy_int_meta_TRELLIS_FF_Q_1",
            "rtl/host/host_core.v:276.15-276.27", [("u_core.u_host_core.phy_int_meta_TRELLIS_FF_DI", "M", 0.85)]),
        net("u_core.u_host_core.phy_int_meta[1]", "u_core.u_host_core.phy_int_meta_TRELLIS_FF_Q",
            "rtl/host/host_core.v:276.15-276.27", [("u_core.u_host_core.phy_int_meta_TRELLIS_FF_DI_1", "M", 0.91)]),
        # ordinary logic, not a synchronizer
        net("u_core.u_host_core.status[5]", "u_core.u_host_core.status_TRELLIS_FF_Q_5", "rtl/host/host_core.v:201.16-201.22",
            [("host_irq_n_TRELLIS_FF_Q_DI_LUT4_Z", "B", 3.10)]),
    ]


# LUT RAMs with their read paths: the descriptors of port 0 into the gatherer and the commit count,
# a verdict queue entry and a frame start read on their own clocks
DESCRIPTOR = "ports[0].u_port.u_rx_buffer.descriptors.0.0$DPRAM_COMB0"
GATHERER = "u_core.lanes[0].u_lane.u_gatherer.frame_length_TRELLIS_FF_Q"
COMMIT_COUNT = "ports[0].u_port.u_rx_buffer.commit_event_length_TRELLIS_FF_Q"


def flop(clock, data, output, port="DI"):
    return {"type": "TRELLIS_FF", "parameters": {"CLKMUX": "CLK"}, "clock": clock,
            "pins": {port: data, "CLK": clock[len("posedge "):], "Q": output}}


def lut(inputs, output, mode=None):
    cell = {"type": "TRELLIS_COMB", "parameters": {"MODE": mode} if mode else {}, "pins": dict(inputs)}
    cell["pins"]["F"] = output
    return cell


def lutram(write_clock, address, output):
    cell = lut({"A": address, "WCK": write_clock[len("posedge "):]}, output, "DPRAM")
    cell["parameters"]["WCKMUX"] = "WCK"
    return cell


def routed_cells():
    buffer = "ports[0].u_port.u_rx_buffer."
    queue = "u_core.ports[0].u_verdict_queue."
    return {
        buffer + "gather_pointer_TRELLIS_FF_Q": flop(CORE, buffer + "gather_pointer_next[0]", buffer + "gather_pointer[0]"),
        DESCRIPTOR: lutram(RXC % 0, buffer + "gather_pointer[0]", buffer + "descriptors.0.0_DO"),
        buffer + "gather_length_LUT4_Z": lut({"A": buffer + "descriptors.0.0_DO"}, "ports[0].u_port.gather_length[0]"),
        GATHERER: flop(CORE, "ports[0].u_port.gather_length[0]", "u_core.lanes[0].u_lane.u_gatherer.frame_length[0]"),
        COMMIT_COUNT: flop(CORE, buffer + "descriptors.0.0_DO", buffer + "commit_event_length[0]"),
        buffer + "release_index_TRELLIS_FF_Q": flop(RXC % 0, buffer + "release_index_next[0]", buffer + "release_index[0]"),
        buffer + "frame_starts.0.0$DPRAM_COMB0": lutram(RXC % 0, buffer + "release_index[0]", buffer + "frame_starts.0.0_DO"),
        buffer + "held_from_TRELLIS_FF_Q": flop(RXC % 0, buffer + "frame_starts.0.0_DO", buffer + "held_from[0]"),
        queue + "head_TRELLIS_FF_Q": flop(CORE, queue + "head_next[0]", queue + "head[0]"),
        queue + "entries.0.0$DPRAM_COMB0": lutram(CORE, queue + "head[0]", queue + "entries.0.0_DO"),
        queue + "verdict_TRELLIS_FF_Q": flop(CORE, queue + "entries.0.0_DO", queue + "verdict[0]"),
    }


# arrival at every register input of the LUT RAM reads, from the clock of the register
ARRIVALS = {GATHERER: 6.12, COMMIT_COUNT: 2.05, "ports[0].u_port.u_rx_buffer.held_from_TRELLIS_FF_Q": 1.83,
            "u_core.ports[0].u_verdict_queue.verdict_TRELLIS_FF_Q": 2.40}


def read_nets(cells, arrivals):
    nets = []
    for name, cell in sorted(cells.items()):
        if name in arrivals:
            data = cell["pins"]["DI"]
            nets.append({"driver": "", "port": "F", "event": cell["clock"], "net": data, "sources": [],
                         "endpoints": [{"cell": name, "port": "DI", "event": cell["clock"],
                                        "delay": [arrivals[name] - 0.52, arrivals[name]]}]})
    return nets


def netlist_json(cells):
    """The cells in the form that nextpnr writes, one bit per net."""
    bits, module = {}, {"attributes": {"top": "00000000000000000000000000000001"}, "cells": {}, "netnames": {}}
    for name, cell in cells.items():
        directions = {pin: "output" if pin in ("F", "Q") else "input" for pin in cell["pins"]}
        connections = {pin: [bits.setdefault(net, len(bits) + 2)] for pin, net in cell["pins"].items()}
        module["cells"][name] = {"type": cell["type"], "parameters": cell["parameters"], "attributes": {},
                                 "port_directions": directions, "connections": connections}
    module["netnames"] = {net: {"hide_name": 0, "bits": [bit], "attributes": {}} for net, bit in bits.items()}
    return {"creator": "make_cases.py", "modules": {"top": module}}


def set_delay(nets, name, delay):
    for entry in nets:
        if entry["net"] == name:
            entry["endpoints"][0]["delay"] = [delay - 0.066, delay]
            return
    raise KeyError(name)


def without(nets, name):
    return [entry for entry in nets if entry["net"] != name]


def write_case(root, name, lines, nets, cells=None, arrivals=None):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    cells = routed_cells() if cells is None else cells
    with open(os.path.join(folder, "nextpnr.log"), "w") as log:
        log.write("Info: Routing..\nInfo: Routing complete.\n")
        log.write("".join(line + "\n" for line in lines))
        log.write("\nInfo: Program finished normally.\n")
    with open(os.path.join(folder, "report.json"), "w") as report:
        json.dump({"detailed_net_timings": nets + read_nets(cells, ARRIVALS if arrivals is None else arrivals),
                   "fmax": {}}, report, indent=1)
    if cells:
        with open(os.path.join(folder, "routed.json"), "w") as routed:
            json.dump(netlist_json(cells), routed, indent=1)


def main():
    root = sys.argv[1]
    frequencies = [frequency_line(*clock) for clock in FREQUENCIES]
    lines = frequencies + [max_delay_line(*pair) for pair in PAIRS]
    nets = routed_nets()
    cases = [("routed", lines, nets, "")]

    def hop(name, net_name, delay, expected):
        changed = copy.deepcopy(nets)
        set_delay(changed, net_name, delay)
        cases.append((name, lines, changed, expected))

    hop("slow_sync_bit_hop", "ports[7].u_port.u_activity.u_sync.chain[0]", 2.91,
        "hop ports[7].u_port.u_activity.u_sync.chain[0] -> ports[7].u_port.u_activity.synced_TRELLIS_FF_Q: 2.91 ns")
    hop("slow_reset_hop", "u_core_reset.chain[1]", 1.11, "hop u_core_reset.chain[1] -> core_reset_TRELLIS_FF_Q: 1.11 ns")
    hop("slow_capture_read_hop", "u_capture.u_core.read_sync_1[0][0]", 1.34,
        "hop u_capture.u_core.read_sync_1[0][0] -> u_capture.u_core.gray_decoded[0]_LUT4_Z_3_A_TRELLIS_FF_Q: 1.34 ns")
    hop("slow_capture_write_hop", "u_capture.u_sdram.write_sync_1[1][3]", 1.25,
        "hop u_capture.u_sdram.write_sync_1[1][3] -> u_capture.u_sdram.write_decoded[1]_LUT4_Z_6_C_TRELLIS_FF_Q: 1.25 ns")
    hop("slow_phy_interrupt_hop", "u_core.u_host_core.phy_int_meta[0]", 1.63,
        "hop u_core.u_host_core.phy_int_meta[0] -> u_core.u_host_core.phy_int_meta_TRELLIS_FF_DI: 1.63 ns")

    cases.append(("merged_reset_flop", lines, without(nets, "ports[1].u_port.u_port_reset.chain[0]"),
                  "reset_sync ports[1].u_port.u_port_reset: no hop from its flop 0"))
    cases.append(("no_write_pointer", lines, without(nets, "u_capture.u_sdram.write_sync_1[1][3]"),
                  "no capture FIFO write pointer hop found"))
    logic = copy.deepcopy(nets)
    logic[[n["net"] for n in nets].index("u_capture.u_core.read_sync_1[0][0]")]["endpoints"][0].update(
        cell="u_capture.u_core.gray_decoded[0]_LUT4_Z_3", port="C")
    cases.append(("stage_into_logic", lines, logic, "read_sync_1[0][0] reaches u_capture.u_core.gray_decoded[0]_LUT4_Z_3.C"))

    slow = [max_delay_line(RXC % 6, CORE, 9.00) if RXC % 6 in line.split("->")[0] else line for line in lines]
    cases.append(("slow_rx_crossing", slow, nets, "TRELLIS_IO_IN -> $glbnet$core_clk: 9.00 ns over its bound of 8.0 ns"))
    cut = lines[:-1] + [lines[-1][:lines[-1].rindex(":")]]
    cases.append(("unparsed_line", cut, nets, "line not understood"))
    cases.append(("missing_pair", [line for line in lines if "sdram_pll_clk" not in line.split("->")[0]], nets,
                  "no routed path found for the crossing sdram -> core"))

    # LUT RAM reads
    reads = []

    def read_case(name, expected, cells=None, arrivals=None, case_lines=lines):
        reads.append((name, case_lines, cells, arrivals, expected))

    # the write clock to output delay of the grade's timing database comes on top of the arrival
    read_case("slow_descriptor_read", "ns over its bound of 37.5 ns (3 periods of $glbnet$core_clk)",
              arrivals=dict(ARRIVALS, **{GATHERER: 37.00}))
    unlisted = routed_cells()
    unlisted["ports[3].u_port.u_tx_buffer.lengths.0.0$DPRAM_COMB0"] = lutram(TX, "u_core.ports[0].u_verdict_queue.head[0]",
                                                                            "ports[3].u_port.u_tx_buffer.lengths.0.0_DO")
    unlisted["ports[3].u_port.tx_length_TRELLIS_FF_Q"] = flop(CORE, "ports[3].u_port.u_tx_buffer.lengths.0.0_DO",
                                                              "ports[3].u_port.tx_length[0]")
    read_case("unlisted_lutram", "LUT RAM ports[3].u_port.u_tx_buffer.lengths.0.0$DPRAM_COMB0, written on $glbnet$tx_clk, "
              "is read into ports[3].u_port.tx_length_TRELLIS_FF_Q.DI on $glbnet$core_clk and has no bound", unlisted,
              dict(ARRIVALS, **{"ports[3].u_port.tx_length_TRELLIS_FF_Q": 3.10}))
    read_case("untimed_descriptor_read", "%s.DI, which takes the read of LUT RAM %s, has no $glbnet$core_clk arrival"
              % (COMMIT_COUNT, DESCRIPTOR), arrivals={key: value for key, value in ARRIVALS.items() if key != COMMIT_COUNT})
    missing = {name: cell for name, cell in routed_cells().items() if name != DESCRIPTOR}
    read_case("no_descriptor_lutram", "no LUT RAM of the rx_buffer descriptors found", missing)
    read_case("no_routed_netlist", "routed netlist", {})
    rx_address = routed_cells()
    rx_address[DESCRIPTOR]["pins"]["A"] = "ports[0].u_port.u_rx_buffer.release_index[0]"
    read_case("rx_read_address", "LUT RAM %s has no read address from a flip-flop on $glbnet$core_clk" % DESCRIPTOR,
              rx_address)
    read_case("no_core_frequency", "read into %s.DI on the posedge of $glbnet$core_clk, which has no constrained period"
              % GATHERER, case_lines=lines[1:])
    read_case("unparsed_frequency", "line not understood: Info: Max frequency for clock",
              case_lines=[lines[0].replace(" MHz (PASS", " MHz(PASS")] + lines[1:])
    missed = lines[0].replace("Info:", "ERROR:").replace("80.61 MHz (PASS", "78.93 MHz (FAIL")
    read_case("core_clock_missed", "", case_lines=[missed] + lines[1:])

    with open(os.path.join(root, "cases.tsv"), "w") as table:
        for name, case_lines, case_nets, expected in cases:
            write_case(root, name, case_lines, case_nets)
            table.write("%s\t%s\n" % (name, expected))
        for name, case_lines, cells, arrivals, expected in reads:
            write_case(root, name, case_lines, nets, cells, arrivals)
            table.write("%s\t%s\n" % (name, expected))


if __name__ == "__main__":
    main()
