#!/usr/bin/env python3
"""Table records, frames and model results of one lane, as $readmemh files."""
import argparse
import subprocess
import sys

NODES = 64
PROFILES = 4
ENTRIES = 2048


def fail(message):
    sys.exit("lane_vectors: " + message)


def read_image(path):
    words = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split()
            if len(parts) != 2:
                fail("%s:%d: expected 'AAAA DDDDDDDD'" % (path, number))
            words[int(parts[0], 16)] = int(parts[1], 16)
    return words


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# records packed as the loader broadcasts them
def node_record(words, node):
    word = [words.get(16 * node + index, 0) for index in range(16)]
    record = bits(word[0], 0, 16) | bits(word[0], 16, 7) << 16 | bits(word[0], 31, 1) << 23
    record |= bits(word[0], 24, 6) << 24
    record |= bits(word[1], 0, 8) << 30 | bits(word[1], 8, 8) << 38 | bits(word[1], 16, 3) << 46
    record |= bits(word[1], 20, 2) << 49 | bits(word[1], 24, 8) << 51
    record |= bits(word[2], 0, 8) << 59 | bits(word[2], 8, 8) << 67
    for index in range(8):
        value = word[8 + index]
        packed = bits(value, 31, 1) << 22 | bits(value, 16, 6) << 16 | bits(value, 0, 16)
        record |= packed << (75 + 23 * index)
    for index in range(4):
        value = word[4 + index]
        packed = bits(value, 31, 1) << 15 | bits(value, 24, 2) << 13 | bits(value, 16, 5) << 8 | bits(value, 0, 8)
        record |= packed << (259 + 16 * index)
    return record


def profile_record(words, profile):
    record = 0
    for index in range(5):
        record |= words.get(0x400 + 8 * profile + index, 0) << (32 * index)
    return record


def action_records(words):
    actions = [0] * 16
    for exception in range(1, 5):
        actions[exception - 1] = words.get(0x420 + exception - 1, 0) & 0xF
    for port in range(8):
        actions[8 + port] = words.get(0x428 + port, 0) & 0xF
    return actions


def entry_record(words, entry):
    base = 0x1000 + 4 * entry
    return words.get(base, 0) | words.get(base + 1, 0) << 32 | (words.get(base + 2, 0) & 0xFF) << 64


def read_frames(path):
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if len(text) != 2 or text[0] not in "01234567" or len(text[1]) % 2:
                fail("%s:%d: expected 'port hexbytes'" % (path, number))
            try:
                frames.append((int(text[0]), bytes.fromhex(text[1])))
            except ValueError:
                fail("%s:%d: bad hex bytes" % (path, number))
    return frames


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="ipf_model binary")
    parser.add_argument("--image", required=True)
    parser.add_argument("--lane", type=int, choices=(0, 1), required=True)
    parser.add_argument("--out", required=True, help="output prefix")
    parser.add_argument("frames", nargs="+")
    arguments = parser.parse_args()

    words = read_image(arguments.image)
    write_lines(arguments.out + "nodes.hex", ["%081x" % node_record(words, n) for n in range(NODES)])
    write_lines(arguments.out + "profiles.hex", ["%040x" % profile_record(words, p) for p in range(PROFILES)])
    write_lines(arguments.out + "actions.hex", ["%x" % action for action in action_records(words)])
    write_lines(arguments.out + "entries.hex", ["%018x" % entry_record(words, e) for e in range(ENTRIES)])

    # frames of the lane's ports that the receive MAC keeps, with the model's results
    data, index, expected = [], [], []
    for path in arguments.frames:
        frames = read_frames(path)
        run = subprocess.run([arguments.model, arguments.image, path], capture_output=True, text=True)
        if run.returncode != 0:
            fail("%s failed on %s: %s" % (arguments.model, path, run.stderr.strip()))
        results = run.stdout.splitlines()
        if len(results) != len(frames):
            fail("%s gave %d results for %d frames" % (path, len(results), len(frames)))
        for (port, frame), result in zip(frames, results):
            words_out = result.split()
            if "discard" in words_out or port // 4 != arguments.lane:
                continue
            value = lambda name: int(words_out[words_out.index(name) + 1])
            fields = words_out[words_out.index("fields") + 1:]
            if len(fields) != 24 or words_out[3] != str(port):
                fail("unparsed model line: " + result)
            packed = 0
            for slot, field in enumerate(fields):
                packed |= int(field, 16) << (32 * slot)
            verdict = value("kind") << 18 | value("action") << 14 | value("rule") << 3 | value("exc")
            expected.append("%05x%0192x" % (verdict, packed))
            index.append("%x%03x%06x" % (port, len(frame), len(data)))
            data.extend(frame)
    if not expected:
        fail("no frames for lane %d" % arguments.lane)
    write_lines(arguments.out + "index.hex", index)
    write_lines(arguments.out + "expected.hex", expected)
    write_lines(arguments.out + "data.hex", ["%02x" % byte for byte in data])
    print("lane %d: %d frames, %d bytes" % (arguments.lane, len(index), len(data)))


if __name__ == "__main__":
    main()
