#!/usr/bin/env python3
"""Writes faulty variants of the Murphi models, each of which the checker must reject,
and with --parts the runs into which the correct early gather model is split."""

import os
import sys

VARIANTS = {
    "bank_swap_ungathered": ("models/bank_swap.m", [
        ("GATHER_COUNTED: true;", "GATHER_COUNTED: false;")]),
    "bank_swap_unsettled": ("models/bank_swap.m", [
        ("if swap_busy & settle = 0 & !busy_seen", "if swap_busy & !busy_seen")]),
    "host_replay": ("models/host_handshake.m", [
        ("  last_seen := req_synced;\n  ack := req_synced;\n  seen_por := req_synced;\nend;\n\ninvariant",
         "end;\n\ninvariant")]),
    "host_unflagged": ("models/host_handshake.m", [
        ("  if reset_seen then\n    reported[outstanding] := true;\n  else\n    completed[outstanding] := true;\n  endif;",
         "  completed[outstanding] := true;")]),
    "capture_unordered": ("models/capture_ring.m", [
        ("& jobs[l][0].done = WORDS & jobs[l][0].seq = committed_seq", "& jobs[l][0].done = WORDS")]),
    "capture_unmatched": ("models/capture_ring.m", [
        ("published_seen[l] != read_pointer[l]\n  & fifo[l][read_pointer[l] % FIFO].seq = next_seq",
         "published_seen[l] != read_pointer[l]")]),
    "capture_stale_word": ("models/capture_ring.m", [
        ("& core_word.valid & core_word.epoch = restart_epoch", "& core_word.valid"),
        ("!hold & core_word.valid & core_word.epoch != restart_epoch", "false")]),
    "capture_word_published": ("models/capture_ring.m", [
        ("  read_pointer[writer_lane] := (read_pointer[writer_lane] + 1) % (2 * FIFO);\n",
         "  read_pointer[writer_lane] := (read_pointer[writer_lane] + 1) % (2 * FIFO);\n  ring_write := ring_position;\n")]),
    "capture_jobs_one_more": ("models/capture_ring.m", [
        ("JOB_LIMIT: JOBS;", "JOB_LIMIT: JOBS + 1;")]),
    "capture_room_uncompensated": ("models/capture_ring.m", [
        ("(accept ? ring_room >= 2 * WORDS : ring_room >= WORDS)", "ring_room >= WORDS")]),
    "capture_binary_read": ("models/capture_ring.m", [
        ("READ_GRAY: true;", "READ_GRAY: false;")]),
    "capture_unrestored": ("models/capture_ring.m", [
        ("    for l: lane_t do reserved[l] := committed[l]; endfor;\n    reserved_seq := committed_seq;\n"
         "    reserved_ring := committed_ring;\n", "")]),
    "early_gather_stale_beat": ("models/early_gather.m", [
        ("DRAIN_BEFORE_FREE: true;", "DRAIN_BEFORE_FREE: false;")]),
    "early_gather_open_bank": ("models/early_gather.m", [
        ("BANK_AT_START: true;", "BANK_AT_START: false;")]),
    "early_gather_lost_void": ("models/early_gather.m", [
        ("LOST_FILLS_LOST: true;", "LOST_FILLS_LOST: false;")]),
    "early_gather_behind_published": ("models/early_gather.m", [
        ("BEHIND_IS_EMPTY: true;", "BEHIND_IS_EMPTY: false;")]),
    "early_gather_early_handoff": ("models/early_gather.m", [
        ("HANDOFF_ON_WINDOW: true;", "HANDOFF_ON_WINDOW: false;")]),
    "early_gather_free_before_reads": ("models/early_gather.m", [
        ("FREE_AFTER_READS: true;", "FREE_AFTER_READS: false;")]),
    "early_gather_open_meets_beat": ("models/early_gather.m", [
        ("RETURN_AFTER_WRITE: true;", "RETURN_AFTER_WRITE: false;"),
        ("CLEAR_WINS: true;", "CLEAR_WINS: false;")]),
    "early_gather_mark_overwrite": ("models/early_gather.m", [
        ("MARK_WAITS_ALONE: true;", "MARK_WAITS_ALONE: false;")]),
    "early_gather_open_in_drain": ("models/early_gather.m", [
        ("FROZEN_OPENS_DESCRIBED: true;", "FROZEN_OPENS_DESCRIBED: false;")]),
}

# the whole early gather model runs past its limit, so the correct model is checked in three
# parts, while the variants above keep the whole sizes and stop at their first error
PARTS = {
    "early_gather_loss": ("models/early_gather.m", [
        ("OTHER_FRAMES: 2;", "OTHER_FRAMES: 1;")]),
    "early_gather_short": ("models/early_gather.m", [
        ("FRAMES: 3;", "FRAMES: 2;")]),
    "early_gather_steady": ("models/early_gather.m", [
        ("CLOCK_LOSS: true;", "CLOCK_LOSS: false;")]),
}

if sys.argv[1] == "--parts":
    models, output = PARTS, sys.argv[2]
else:
    models, output = VARIANTS, sys.argv[1]
os.makedirs(output, exist_ok=True)
for name, (source, edits) in models.items():
    text = open(source).read()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit("%s: edit for %s does not match exactly once" % (source, name))
        text = text.replace(old, new)
    with open(os.path.join(output, name + ".m"), "w") as handle:
        handle.write(text)
    print(name)
