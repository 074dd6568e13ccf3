from collections import deque

from source import InputError

POLY = 0x42F0E1EBA9EA3693
ENTRIES = 2048
HALF = 1024
BUCKETS = 512
NODE_BASE = 0x0000
PROFILE_BASE = 0x0400
EXCEPTION_BASE = 0x0420
PORT_BASE = 0x0428
ENTRY_BASE = 0x1000

# data bit j sits at the (j+1)-th integer from 3 up that is not a power of two
POSITIONS = [p for p in range(3, 72) if p & (p - 1)]


def crc64(data):
    crc = 0
    for byte in data:
        crc ^= byte << 56
        for _ in range(8):
            if crc >> 63:
                crc = ((crc << 1) ^ POLY) & 0xFFFFFFFFFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFFFFFFFFFF
    return crc


def check_bits(data):
    check = 0
    for i in range(7):
        parity = 0
        for j, position in enumerate(POSITIONS):
            if position >> i & 1:
                parity ^= data >> j & 1
        check |= parity << i
    overall = bin(data).count("1") + bin(check).count("1")
    return check | (overall & 1) << 7


def rule_key(rule):
    profile = rule.profile
    key = bytearray(17)
    key[0] = (rule.port if profile.port else 0) << 2 | profile.number
    for k, (slot, mask, _) in enumerate(profile.keys):
        key[1 + 4 * k:5 + 4 * k] = (rule.values[k] & mask).to_bytes(4, "big")
    return bytes(key)


class Placement:
    def __init__(self):
        self.entries = [None] * ENTRIES
        self.choice = {}


def hashes(rule):
    crc = crc64(rule.key)
    return crc & 0x1FF, (crc >> 9) & 0x1FF, crc >> 18


def bucket_entries(bucket):
    return (bucket, bucket + 1)


def prepare(rules):
    seen_keys = {}
    for rule in rules.rules:
        rule.key = rule_key(rule)
        rule.h1, rule.h2, rule.tag = hashes(rule)
        if rule.key in seen_keys:
            other = seen_keys[rule.key]
            raise InputError("rules %d and %d have the same key" % (other.number, rule.number),
                             rule.path, rule.line)
        seen_keys[rule.key] = rule

    # a lookup of one rule's key would stop at the other rule
    by_tag = {}
    for rule in rules.rules:
        by_tag.setdefault((rule.profile.number, rule.tag), []).append(rule)
    for group in by_tag.values():
        for a in range(len(group)):
            for b in range(a + 1, len(group)):
                first, second = group[a], group[b]
                if first.h1 == second.h1 or first.h2 == second.h2:
                    raise InputError("rules %d and %d share a bucket with the same profile and tag"
                                     % (first.number, second.number), first.path, second.line)


def place(rules, max_visits=BUCKETS * 2):
    """Two-choice placement, buckets of two, breadth-first cuckoo moves.
    Rules are taken in file order and moves are searched in a fixed order,
    so the same input always gives the same table."""
    table = Placement()

    def bucket_of(rule, choice):
        return 2 * rule.h1 if choice == 1 else HALF + 2 * rule.h2

    def free_entry(bucket):
        for entry in bucket_entries(bucket):
            if table.entries[entry] is None:
                return entry
        return None

    for count, rule in enumerate(rules.rules):
        starts = [bucket_of(rule, 1), bucket_of(rule, 2)]
        placed = False
        for choice, bucket in zip((1, 2), starts):
            entry = free_entry(bucket)
            if entry is not None:
                table.entries[entry] = rule
                table.choice[rule.number] = choice
                placed = True
                break
        if placed:
            continue

        parent = {starts[0]: None, starts[1]: None}
        queue = deque(starts)
        found = None
        while queue and found is None and len(parent) < max_visits:
            bucket = queue.popleft()
            for entry in bucket_entries(bucket):
                occupant = table.entries[entry]
                other_choice = 2 if table.choice[occupant.number] == 1 else 1
                other = bucket_of(occupant, other_choice)
                if other in parent:
                    continue
                parent[other] = entry
                if free_entry(other) is not None:
                    found = other
                    break
                queue.append(other)
        if found is None:
            raise InputError("cannot place rule %d: %d of %d rules placed, no free entry within "
                             "reach of its two buckets" % (rule.number, count, len(rules.rules)),
                             rule.path, rule.line)

        # walk back from the free entry, moving each occupant to its other bucket
        target = free_entry(found)
        bucket = found
        while parent[bucket] is not None:
            source = parent[bucket]
            mover = table.entries[source]
            table.entries[target] = mover
            table.choice[mover.number] = 2 if table.choice[mover.number] == 1 else 1
            table.entries[source] = None
            target = source
            bucket = source - source % 2
        table.entries[target] = rule
        table.choice[rule.number] = 1 if bucket == starts[0] else 2
    return table


def entry_data(rule):
    return (1 << 63 | rule.profile.number << 61 | rule.tag << 15
            | rule.number << 4 | rule.action)


def node_words(node):
    words = [0] * 16
    words[0] = node.key_mask | node.key_word << 16 | node.default_next << 24 | int(node.terminal) << 31
    words[1] = (node.len_off | node.len_mask << 8 | node.len_shift << 16
                | node.len_scale << 20 | node.len_base << 24)
    words[2] = node.min_len | node.span << 8
    for j, (slot, offset, width, _) in enumerate(node.descriptors):
        words[4 + j] = offset | slot << 16 | (width - 1) << 24 | 1 << 31
    for i, (key, target, _) in enumerate(node.transitions):
        words[8 + i] = key | target << 16 | 1 << 31
    return words


def profile_words(profile):
    words = [0] * 8
    if profile is None:
        return words
    words[0] = 1 << 31 | int(profile.port) << 30
    for k, (slot, mask, _) in enumerate(profile.keys):
        words[0] |= (slot | 0x20) << (8 * k)
        words[1 + k] = mask
    return words


def build_image(graph, rules, placement, flips):
    image = {}
    for n in range(64):
        words = node_words(graph.nodes[n]) if n < len(graph.nodes) else [0] * 16
        for w, value in enumerate(words):
            image[NODE_BASE + 16 * n + w] = value
    for p in range(4):
        for w, value in enumerate(profile_words(rules.profiles.get(p))):
            image[PROFILE_BASE + 8 * p + w] = value
    for e in range(4):
        image[EXCEPTION_BASE + e] = rules.exception_actions[e]
    for q in range(8):
        image[PORT_BASE + q] = rules.port_actions[q]
    for entry in range(ENTRIES):
        rule = placement.entries[entry]
        data = entry_data(rule) if rule is not None else 0
        stored = data | check_bits(data) << 64
        for bit in flips.get(entry, ()):
            stored ^= 1 << bit
        base = ENTRY_BASE + 4 * entry
        image[base] = stored & 0xFFFFFFFF
        image[base + 1] = (stored >> 32) & 0xFFFFFFFF
        image[base + 2] = stored >> 64
        image[base + 3] = 0
    return image
