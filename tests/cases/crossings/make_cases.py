#!/usr/bin/env python3
"""Writes a routed log and report for check_crossings.py with the names of a full route, and one copy per fault."""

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


def max_delay_line(source, destination, delay):
    return "Info: Max delay %-41s -> %-41s: %.2f ns" % (source, destination, delay)


def net(name, driver, source, endpoints, event=CORE):
    return {"driver": driver, "port": "Q", "event": event, "net": name, "sources": [source],
            "endpoints": [{"cell": cell, "port": port, "event": event, "delay": [delay - 0.066, delay]}
                          for cell, port, delay in endpoints]}


SYNC_BIT = "rtl/lib/sync_bit.v:13.47-13.52"
RESET_SYNC = "rtl/lib/reset_sync.v:14.62-14.67"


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


def set_delay(nets, name, delay):
    for entry in nets:
        if entry["net"] == name:
            entry["endpoints"][0]["delay"] = [delay - 0.066, delay]
            return
    raise KeyError(name)


def without(nets, name):
    return [entry for entry in nets if entry["net"] != name]


def write_case(root, name, lines, nets):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "nextpnr.log"), "w") as log:
        log.write("Info: Routing..\nInfo: Routing complete.\n")
        log.write("".join(line + "\n" for line in lines))
        log.write("\nInfo: Program finished normally.\n")
    with open(os.path.join(folder, "report.json"), "w") as report:
        json.dump({"detailed_net_timings": nets, "fmax": {}}, report, indent=1)


def main():
    root = sys.argv[1]
    lines = [max_delay_line(*pair) for pair in PAIRS]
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
    logic[7]["endpoints"][0].update(cell="u_capture.u_core.gray_decoded[0]_LUT4_Z_3", port="C")
    cases.append(("stage_into_logic", lines, logic, "read_sync_1[0][0] reaches u_capture.u_core.gray_decoded[0]_LUT4_Z_3.C"))

    slow = [max_delay_line(RXC % 6, CORE, 9.00) if RXC % 6 in line.split("->")[0] else line for line in lines]
    cases.append(("slow_rx_crossing", slow, nets, "TRELLIS_IO_IN -> $glbnet$core_clk: 9.00 ns over its bound of 8.0 ns"))
    cut = lines[:-1] + [lines[-1][:lines[-1].rindex(":")]]
    cases.append(("unparsed_line", cut, nets, "line not understood"))
    cases.append(("missing_pair", [line for line in lines if "sdram_pll_clk" not in line.split("->")[0]], nets,
                  "no routed path found for the crossing sdram -> core"))

    with open(os.path.join(root, "cases.tsv"), "w") as table:
        for name, case_lines, case_nets, expected in cases:
            write_case(root, name, case_lines, case_nets)
            table.write("%s\t%s\n" % (name, expected))


if __name__ == "__main__":
    main()
