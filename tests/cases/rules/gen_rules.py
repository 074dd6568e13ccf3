#!/usr/bin/env python3
import hashlib
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "tools", "ipfc"))

from table import crc64  # noqa: E402

COMMAND = "python3 tests/cases/rules/gen_rules.py"

PROFILES = """\
profile 0 ip4_flow
    key ip4_src
    key ip4_dst
    key l4_ports
    key ip_proto mask 0xff

profile 1 ip4_pair
    port
    key ip4_src
    key ip4_dst
    key l4_ports mask 0x0000ffff

profile 2 ip6_prefix
    key ip6_dst_0
    key ip6_dst_1 mask 0xffffff00

profile 3 l2
    port
    key eth_type
    key vlan_outer mask 0x0fff
"""

ACTIONS = """\
exception truncated drop
exception malformed drop capture
exception window drop capture
exception limit drop
default 0-3 drop
default 4-7 forward
"""

# substation ethertypes: goose, sampled values, ptp, plus the common ones
ETHERTYPES = [0x88B8, 0x88BA, 0x88F7, 0x0800, 0x86DD, 0x0806]
SERVICE_PORTS = [102, 502, 20000, 2404, 4840, 161, 123, 22, 443, 80]


class Stream:
    """Counter-mode SHA-256, so the output never depends on the Python version."""

    def __init__(self, seed):
        self.seed = seed.encode()
        self.counter = 0
        self.pool = b""

    def bits(self, count):
        while len(self.pool) * 8 < count:
            self.pool += hashlib.sha256(self.seed + self.counter.to_bytes(8, "big")).digest()
            self.counter += 1
        size = (count + 7) // 8
        value = int.from_bytes(self.pool[:size], "big") >> (size * 8 - count)
        self.pool = self.pool[size:]
        return value

    def below(self, limit):
        while True:
            value = self.bits(limit.bit_length())
            if value < limit:
                return value

    def pick(self, items):
        return items[self.below(len(items))]


def dotted(value):
    return ".".join(str(value >> shift & 0xFF) for shift in (24, 16, 8, 0))


def action(stream):
    roll = stream.below(16)
    if roll < 11:
        return "forward"
    if roll < 13:
        return "forward capture"
    if roll < 15:
        return "drop"
    return "drop capture"


def flow_rule(stream):
    proto = stream.pick([6, 17])
    source = 0x0A000000 | stream.bits(16)
    destination = 0xC0A80000 | stream.bits(16)
    ports = (1024 + stream.below(64512)) << 16 | stream.pick(SERVICE_PORTS)
    return ("ip4_flow", "ip4_src=%s ip4_dst=%s l4_ports=0x%08x ip_proto=%d"
            % (dotted(source), dotted(destination), ports, proto))


def pair_rule(stream):
    port = stream.below(8)
    source = 0xAC100000 | stream.bits(12)
    destination = 0xAC100000 | stream.bits(12)
    return ("ip4_pair", "port=%d ip4_src=%s ip4_dst=%s l4_ports=%d"
            % (port, dotted(source), dotted(destination), stream.pick(SERVICE_PORTS)))


def prefix_rule(stream):
    high = stream.pick([0x20010DB8, 0xFD00A5A5, 0xFD000102])
    low = stream.bits(24) << 8
    return ("ip6_prefix", "ip6_dst_0=0x%08x ip6_dst_1=0x%08x" % (high, low))


def l2_rule(stream):
    return ("l2", "port=%d eth_type=0x%04x vlan_outer=%d"
            % (stream.below(8), stream.pick(ETHERTYPES), stream.below(4095) + 1))


MAKERS = [flow_rule, pair_rule, prefix_rule, l2_rule]


def rule_set(seed, counts):
    stream = Stream(seed)
    seen = set()
    lines = []
    number = 0
    # deal the profiles out in turn until each has its count
    remaining = list(counts)
    while any(remaining):
        for index, maker in enumerate(MAKERS):
            if not remaining[index]:
                continue
            while True:
                profile, fields = maker(stream)
                if (profile, fields) not in seen:
                    break
            seen.add((profile, fields))
            lines.append("rule %d %s %s %s\n" % (number, profile, fields, action(stream)))
            number += 1
            remaining[index] -= 1
    return lines


def solve_crc(target, free_bits):
    """Find a 17-byte difference, nonzero only in free_bits, whose CRC-64 is
    target. CRC without init or final XOR is linear, so this is elimination
    over GF(2)."""
    rows = []
    for bit in free_bits:
        data = bytearray(17)
        data[bit // 8] |= 0x80 >> (bit % 8)
        rows.append((crc64(bytes(data)), 1 << bit))
    basis = {}
    for value, combination in rows:
        for pivot in sorted(basis, reverse=True):
            if value >> pivot & 1:
                value ^= basis[pivot][0]
                combination ^= basis[pivot][1]
        if value:
            basis[value.bit_length() - 1] = (value, combination)
    combination = 0
    for pivot in sorted(basis, reverse=True):
        if target >> pivot & 1:
            target ^= basis[pivot][0]
            combination ^= basis[pivot][1]
    if target:
        raise SystemExit("no solution")
    return combination.to_bytes(17, "little")


def clash_lines():
    # same profile, tag and h1, different h2
    free = [bit for bit in range(8, 8 * 17) if not 104 <= bit < 128]
    bits = solve_crc(1 << 9, free)
    difference = bytearray(17)
    for bit in range(8 * 17):
        if bits[bit // 8] >> (bit % 8) & 1:
            difference[bit // 8] |= 0x80 >> (bit % 8)
    first = bytes.fromhex("00" "0a000001" "c0a80001" "04000066" "00000006")
    second = bytes(a ^ b for a, b in zip(first, difference))
    assert crc64(first) ^ crc64(second) == 1 << 9
    lines = []
    for number, key in enumerate((first, second)):
        values = [int.from_bytes(key[1 + 4 * k:5 + 4 * k], "big") for k in range(4)]
        lines.append("rule %d ip4_flow ip4_src=0x%08x ip4_dst=0x%08x l4_ports=0x%08x ip_proto=%d forward\n"
                     % (number, values[0], values[1], values[2], values[3]))
    return lines


def write(name, body, note):
    text = ["# generated by %s, do not edit\n" % COMMAND, "# %s\n" % note, "\n",
            PROFILES, "\n", ACTIONS, "\n"] + body
    with open(os.path.join(OUTPUT, name), "w") as handle:
        handle.write("".join(text))


def main():
    write("reference.rules", rule_set("reference", [720, 480, 360, 240]),
          "1800 rules over the four profiles, to place in 2048 entries")
    write("overfull.rules", rule_set("overfull", [820, 546, 410, 272]),
          "2048 rules, more than two hash choices with buckets of two can place")
    write("small.rules", rule_set("small", [12, 8, 8, 8]),
          "36 rules for short simulations")
    write("tagclash.rules", clash_lines(),
          "two keys with the same profile, tag and first bucket, which must be refused")


if __name__ == "__main__":
    OUTPUT = sys.argv[1] if len(sys.argv) > 1 else HERE
    main()
