#!/usr/bin/env python3
"""Builds the host unit test on copies of the RTL with one fault each and fails unless every fault is caught
by a scenario that passes without it."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# (name, file, original text, faulty text, scenario that must fail), or a list of (original, faulty) pairs
FAULTS = [
    ("cs_reset_synchronous", "rtl/host/qspi_slave.v",
     "always @(posedge sck or posedge cs_n)\n        if (cs_n) begin\n            phase",
     "always @(posedge sck)\n        if (cs_n) begin\n            phase", "qspi_abort"),
    ("write_a_clock_early", "rtl/host/qspi_slave.v",
     "write_end   <= phase == PHASE_WRITE && count == 4'd6;",
     "write_end   <= phase == PHASE_WRITE && count == 4'd5;", "qspi_abort"),
    ("command_decoded_late", "rtl/host/qspi_slave.v",
     "if (count == 4'd0)\n                    case (command_byte)",
     "if (count == 4'd1)\n                    case (command_byte)", "registers"),
    ("read_address_over_held_clear", "rtl/host/qspi_slave.v",
     "wire address_from_pins = address_end && is_read && !clear_pending;",
     "wire address_from_pins = address_end && is_read;", "statistics"),
    ("write_data_over_held_clear", "rtl/host/qspi_slave.v",
     "wire data_from_pins    = write_end && !clear_pending;",
     "wire data_from_pins    = write_end;", "statistics"),
    ("clear_a_clock_early", "rtl/host/qspi_slave.v",
     "wire word_done      = word_decision && word_valid;",
     "wire word_done      = phase == PHASE_READ && count == 4'd8 && word_valid;", "read_clear_abort"),
    ("in_reset_as_not_ready", "rtl/host/qspi_slave.v",
     "(answered ? 8'h08 : 8'h04)", "(answered ? 8'h08 : 8'h02)", "core_reset"),
    ("reset_flag_never_set", "rtl/host/qspi_slave.v",
     "reset_flag <= 1'b1;", "reset_flag <= 1'b0;", "core_reset"),
    ("last_seen_cleared", "rtl/host/host_core.v",
     "if (released)\n                request_seen <= request_synced;",
     "if (released)\n                request_seen <= 1'b0;", "core_reset"),
    ("clear_wrong_counter", "rtl/host/host_core.v",
     "command_address - 24'd8", "command_address - 24'd4", "read_clear_abort"),
    ("port_status_cleared", "rtl/host/host_core.v",
     "clear_address[5:2] <= 4'd11", "clear_address[5:2] <= 4'd12", "registers"),
    ("irq_ignores_enable", "rtl/host/host_core.v",
     "host_irq_n <= ~|(status & irq_enable);", "host_irq_n <= ~|status;", "irq"),
    ("bank_under_core_reset", "rtl/host/table_loader.v",
     "always @(posedge clk or posedge power_on_reset)\n        if (power_on_reset) begin\n            active_bank",
     "always @(posedge clk or posedge reset)\n        if (reset) begin\n            active_bank", "core_reset"),
    ("write_during_swap", "rtl/host/table_loader.v",
     "wire word_accept   = word_write && !swap_busy;", "wire word_accept   = word_write;", "swap_refuse"),
    ("swap_ignores_busy", "rtl/host/table_loader.v",
     "else if (swap_busy && !bank_busy_seen[settled_bank])", "else if (swap_busy)", "commit"),
    ("swap_kept_in_reset", "rtl/host/table_loader.v",
     "end else if (swap_busy && !core_running) begin", "end else if (1'b0) begin", "core_reset"),
    ("ring_read_not_flushed", "rtl/host/host_core.v",
     "if (ring_flushed)\n                ring_read <= 32'd0;", "if (1'b0)\n                ring_read <= 32'd0;",
     "registers"),
    ("terminal_bit", "rtl/host/table_loader.v",
     "node_record[23]    <= word_data[31];", "node_record[23]    <= word_data[30];", "table"),
    ("clear_not_held", "rtl/host/qspi_slave.v",
     "always @(posedge sck)\n        if (word_done && !ready) begin", "always @(posedge sck)\n        if (1'b0) begin",
     "read_clear_abort"),
    ("held_clear_never_sent", "rtl/host/qspi_slave.v",
     "wire issue_clear    = clear_pending && channel_idle && !clear_lost && core_up;", "wire issue_clear    = 1'b0;",
     "read_clear_abort"),
    ("clear_after_counter_reset", "rtl/host/host_core.v",
     "clear_address[5:2] <= 4'd11 && !reset_since_read[1];", "clear_address[5:2] <= 4'd11;", "read_clear_abort"),
    ("reset_flag_a_cycle_late", "rtl/host/host_core.v",
     "assign core_running = ~reset;", "assign core_running = ~reset && wake;", "core_reset"),
    ("failed_as_in_reset", "rtl/host/qspi_slave.v",
     "(answered ? 8'h08 : 8'h04)", "(answered ? 8'h04 : 8'h04)", "core_reset"),
    ("not_ready_as_ready", "rtl/host/qspi_slave.v",
     "!answered                        ? 8'h02 :", "!answered                        ? 8'h01 :", "read_clear_abort"),
    ("late_word_unflagged", "rtl/host/qspi_slave.v",
     "first_decision || word_valid ? decided_status : last_status;",
     "first_decision ? decided_status : 8'h01;", "read_clear_abort"),
    ("first_request_not_retried", "rtl/host/qspi_slave.v",
     "(phase == PHASE_DUMMY && !issued && !first_decision);", "1'b0;", "statistics"),
    ("capture_not_replayed", "rtl/host/host_core.v",
     "wire replay = sent_kept < count_kept;", "wire replay = 1'b0;", "capture"),
    ("capture_confirm_lost", "rtl/host/host_core.v",
     "wire capture_confirm = capture_request && command_clear && held_count != 2'd0;",
     "wire capture_confirm = 1'b0;", "capture"),
    ("capture_empty_as_ready", "rtl/host/host_core.v",
     "response_empty     <= read_capture && capture_empty;", "response_empty     <= 1'b0;", "capture"),
    ("rule_clear_dropped_by_reset", "rtl/host/host_core.v",
     "clear_address[1:0] == 2'b00;\n", "clear_address[1:0] == 2'b00 && !reset_since_read[1];\n", "statistics"),
    ("rule_clear_wrong_rule", "rtl/host/host_core.v",
     "statistics_subtract_rule   <= clear_word[11:1];", "statistics_subtract_rule   <= command_word[11:1];",
     "statistics"),
    ("rule_above_2047_aliased", "rtl/host/host_core.v",
     "request_address[19:14] == 6'd0 && request_address[1:0]", "request_address[1:0]", "statistics"),
    ("statistics_not_awaited", "rtl/host/host_core.v",
     "respond                 <= execute && !command_statistics;", "respond                 <= execute;",
     "statistics"),
    ("mdio_read_bit", "rtl/host/host_core.v",
     "mdio_read             <= command_data[26];", "mdio_read             <= command_data[25];", "mdio"),
    ("ring_read_written_on_change", "rtl/host/host_core.v",
     "ring_read_written <= write_ring;", "ring_read_written <= write_ring && command_data != ring_read;",
     "registers"),
    ("missing_words_zero", "rtl/host/table_loader.v",
     "            entry_write   <= 1'b0;\n",
     "            entry_write   <= 1'b0;\n            if (entry_write)\n                entry_record <= 72'd0;\n", "table"),
    ("lost_clear_forgotten", "rtl/host/qspi_slave.v",
     "clear_in_flight <= carries_clear;", "clear_in_flight <= 1'b0;", "statistics_clear_reset"),
    ("rule_clear_answered_early", "rtl/host/host_core.v",
     "command_statistics <= statistics_read;", "command_statistics <= statistics_requested;",
     "statistics_clear_reset"),
    ("capture_take_under_core_reset", "rtl/host/host_core.v",
     "always @(posedge clk or posedge power_on_reset)\n        if (power_on_reset)\n            capture_take <= 1'b0;",
     "always @(posedge clk or posedge reset)\n        if (reset)\n            capture_take <= 1'b0;",
     "capture_take_reset"),
    ("request_in_power_on_reset", "rtl/host/qspi_slave.v",
     "sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_power_on_sync",
     "sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_power_on_sync", "power_on_reset"),
    ("resent_clear_subtracted_again", "rtl/stats/rule_stats.v",
     "wire repeated = queue_subtract_tag[read_slot] == written_tag;", "wire repeated = 1'b0;",
     "statistics_clear_reset_hit"),
    ("power_on_reset_not_flagged", "rtl/host/qspi_slave.v",
     "sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_reset_flag_sync",
     "sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_reset_flag_sync", "power_on_reset"),
    ("line_left_driven", "rtl/host/qspi_slave.v",
     "release_out <= 1'b1;", "release_out <= line != 0;", "registers"),
    ("line_never_driven", "rtl/host/qspi_slave.v",
     "release_out <= !drive;", "release_out <= line == 3 || !drive;", "registers"),
    ("subtraction_after_hits", "rtl/stats/rule_stats.v", [
        ("{queue_read[read_slot], queue_update_valid[read_slot], queue_subtract[read_slot]}",
         "{queue_read[read_slot], queue_subtract[read_slot], queue_update_valid[read_slot]}"),
        ("4'b0001: begin\n            issue_rule     = queue_subtract_rule",
         "4'b0100: begin\n            issue_rule     = queue_subtract_rule"),
        ("4'b0010: begin\n            issue_rule         = queue_update_rule[read_slot][10:0]",
         "4'b0001: begin\n            issue_rule         = queue_update_rule[read_slot][10:0]"),
        ("4'b0100: begin\n            issue_rule         = queue_update_rule[read_slot][21:11]",
         "4'b0010: begin\n            issue_rule         = queue_update_rule[read_slot][21:11]"),
     ], None, "statistics_clear_reset_hit"),
]

SOURCES = ["rtl/lib/sync_bit.v", "rtl/host/qspi_slave.v", "rtl/host/table_loader.v", "rtl/host/host_core.v",
           "rtl/lib/reset_sync_clocked.v", "rtl/lib/ram_sdp.v", "rtl/stats/rule_stats.v", "sim/unit/host/host_unit.v", "sim/unit/host/host_tb.cpp"]


def build_copy(build, core_khz, name, path, edits):
    root = os.path.join(build, name)
    shutil.rmtree(root, ignore_errors=True)
    for source in SOURCES:
        os.makedirs(os.path.join(root, os.path.dirname(source)), exist_ok=True)
        shutil.copy(source, os.path.join(root, source))
    if path:
        target = os.path.join(root, path)
        text = open(target).read()
        for original, faulty in edits:
            if text.count(original) != 1:
                return None, "original text not found exactly once in " + path
            text = text.replace(original, faulty)
        open(target, "w").write(text)

    command = ["timeout", "600", "verilator", "--cc", "--exe", "--build", "-j", "1", "-Wno-fatal",
               "--top-module", "host_unit", "-Mdir", os.path.join(root, "obj"), "-o", "Vhost_unit",
               "-CFLAGS", "-O1 -DCORE_CLK_KHZ=%d" % core_khz] + [os.path.join(root, source) for source in SOURCES]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        return None, "does not build: " + built.stderr.strip().splitlines()[-1]
    return os.path.join(root, "obj", "Vhost_unit"), ""


def run_scenario(binary, scenario):
    return subprocess.run(["timeout", "120", binary, "--scenario", scenario], capture_output=True, text=True)


# a scenario that fails without a fault would count every fault as caught
def check_baseline(build, core_khz, name="no_fault", path=None, edits=()):
    binary, error = build_copy(build, core_khz, name, path, edits)
    if not binary:
        return [name + " " + error]
    failing = []
    for scenario in sorted(set(fault[-1] for fault in FAULTS)):
        ran = run_scenario(binary, scenario)
        if ran.returncode != 0:
            first = next((line for line in ran.stderr.splitlines() if line.startswith("FAIL")), "")
            failing.append("%s fails without a fault (exit %d): %s" % (scenario, ran.returncode, first))
    return failing


def run_fault(build, core_khz, fault):
    name, path, original, faulty, scenario = fault
    edits = original if isinstance(original, list) else [(original, faulty)]
    binary, error = build_copy(build, core_khz, name, path, edits)
    if not binary:
        return name, False, error
    ran = run_scenario(binary, scenario)
    if ran.returncode == 1 and "FAILED" in ran.stdout:
        first = next((line for line in ran.stderr.splitlines() if line.startswith("FAIL")), "")
        return name, True, "caught by %s: %s" % (scenario, first)
    return name, False, "not caught by %s (exit %d)" % (scenario, ran.returncode)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core-khz", type=int, required=True, help="core clock of the image")
    parser.add_argument("--bench-edit", help="json file with an edit of one source, whose scenarios are run alone")
    parser.add_argument("build", nargs="?", default="build/host/planted")
    arguments = parser.parse_args()
    build = arguments.build
    os.makedirs(build, exist_ok=True)
    if arguments.bench_edit:
        edit = json.load(open(arguments.bench_edit))
        failing = check_baseline(build, arguments.core_khz, "bench_edit", edit["path"],
                                 [(edit["original"], edit["faulty"])])
        for line in failing:
            print(line)
        return 1 if failing else 0
    failing = check_baseline(build, arguments.core_khz)
    for line in failing:
        print(line)
    if failing:
        print("%d scenarios fail without a planted fault" % len(failing))
        return 1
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
