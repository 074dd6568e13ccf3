import zlib
from dataclasses import dataclass, field

POLY = 0x42F0E1EBA9EA3693
MASK64 = (1 << 64) - 1

NONE, TRUNCATED, MALFORMED, WINDOW, LIMIT = range(5)
HIT, MISS, EXCEPTION = range(3)
WINDOW_BYTES = 256
TRANSITION_LIMIT = 24
ENTRIES = 2048

NODE_BASE = 0x0000
PROFILE_BASE = 0x0400
EXCEPTION_BASE = 0x0420
PORT_BASE = 0x0428
ENTRY_BASE = 0x1000
# 0x0424 to 0x0427 belong to no table
IMAGE_ADDRESSES = ([a for a in range(0x0000, 0x0424)] + [a for a in range(0x0428, 0x0430)]
                   + [a for a in range(0x1000, 0x3000)])


# crc-64, bit by bit, msb first

def crc64(data):
    value = 0
    for byte in data:
        value ^= byte << 56
        for _ in range(8):
            if value >> 63:
                value = ((value << 1) ^ POLY) & MASK64
            else:
                value = (value << 1) & MASK64
    return value


def split_hash(value):
    return value & 0x1FF, (value >> 9) & 0x1FF, value >> 18


# secded (72,64)

def _positions():
    positions = []
    number = 3
    while len(positions) < 64:
        if number & (number - 1):
            positions.append(number)
        number += 1
    return positions


DATA_POSITIONS = _positions()


def secded_check(data):
    check = 0
    for i in range(7):
        bit = 0
        for j, position in enumerate(DATA_POSITIONS):
            if position >> i & 1:
                bit ^= data >> j & 1
        check |= bit << i
    parity = bin(data).count("1") + bin(check).count("1")
    return check | (parity & 1) << 7


def secded_decode(data, check):
    # outcome is clean, corrected or double
    syndrome = (secded_check(data) ^ check) & 0x7F
    parity = (bin(data).count("1") + bin(check).count("1")) & 1
    if parity == 0:
        return ("clean", data) if syndrome == 0 else ("double", data)
    if syndrome == 0 or syndrome & (syndrome - 1) == 0:
        return "corrected", data
    if syndrome > 71:
        return "double", data
    return "corrected", data ^ (1 << DATA_POSITIONS.index(syndrome))


# table words

def node_words(node):
    word0 = node.key_mask | node.key_word << 16 | node.default_next << 24 | int(node.terminal) << 31
    word1 = (node.len_off | node.len_mask << 8 | node.len_shift << 16
             | node.len_scale << 20 | node.len_base << 24)
    word2 = node.min_len | node.span << 8
    words = [word0, word1, word2, 0]
    for j in range(4):
        if j < len(node.desc):
            slot, offset, width = node.desc[j]
            words.append(offset | slot << 16 | (width - 1) << 24 | 1 << 31)
        else:
            words.append(0)
    for i in range(8):
        if i < len(node.trans):
            key, target = node.trans[i][:2]
            valid = node.trans[i][2] if len(node.trans[i]) > 2 else True
            words.append(key | target << 16 | int(valid) << 31)
        else:
            words.append(0)
    return words


def profile_words(profile):
    if profile is None:
        return [0] * 8
    word0 = int(profile.enabled) << 31 | int(profile.port) << 30
    masks = [0, 0, 0, 0]
    for k, key in enumerate(profile.keys):
        if key is None:
            continue
        slot, mask = key[:2]
        enabled = key[2] if len(key) > 2 else True
        word0 |= (slot | int(enabled) << 5) << (8 * k)
        masks[k] = mask
    return [word0] + masks + [0, 0, 0]


def entry_data(profile, tag, rule, action, valid=True):
    return int(valid) << 63 | profile << 61 | tag << 15 | rule << 4 | action


def entry_words(data, check):
    return [data & 0xFFFFFFFF, data >> 32, check, 0]


@dataclass
class Node:
    terminal: bool = False
    key_word: int = 0
    key_mask: int = 0
    len_off: int = 0
    len_mask: int = 0
    len_shift: int = 0
    len_scale: int = 0
    len_base: int = 0
    min_len: int = 0
    span: int = 0
    default_next: int = 0
    trans: list = field(default_factory=list)   # (key, next[, valid])
    desc: list = field(default_factory=list)    # (slot, offset, width)


@dataclass
class Profile:
    keys: list = field(default_factory=list)    # (slot, mask[, enabled]) or None
    port: bool = False
    enabled: bool = True


def lookup_key(profile_number, profile, port, fields):
    port_field = port if profile.port else 0
    key = bytes([port_field << 2 | profile_number])
    for k in range(4):
        value = 0
        if k < len(profile.keys) and profile.keys[k] is not None:
            slot, mask = profile.keys[k][:2]
            enabled = profile.keys[k][2] if len(profile.keys[k]) > 2 else True
            if enabled:
                value = fields[slot] & mask
        key += value.to_bytes(4, "big")
    return key


@dataclass
class Tables:
    # entries are kept as stored (data, check), so that errors can be planted
    nodes: list = field(default_factory=list)
    profiles: list = field(default_factory=lambda: [None] * 4)
    exception_actions: list = field(default_factory=lambda: [0] * 4)
    port_actions: list = field(default_factory=lambda: [0] * 8)
    entries: dict = field(default_factory=dict)

    def place(self, entry, profile, tag, rule, action, valid=True, flips=()):
        data = entry_data(profile, tag, rule, action, valid)
        check = secded_check(data)
        for bit in flips:
            if bit < 64:
                data ^= 1 << bit
            else:
                check ^= 1 << (bit - 64)
        self.entries[entry] = (data, check)

    def words(self):
        image = {}
        for n in range(64):
            words = node_words(self.nodes[n]) if n < len(self.nodes) else [0] * 16
            for w, value in enumerate(words):
                image[NODE_BASE + 16 * n + w] = value
        for p in range(4):
            for w, value in enumerate(profile_words(self.profiles[p])):
                image[PROFILE_BASE + 8 * p + w] = value
        for e in range(4):
            image[EXCEPTION_BASE + e] = self.exception_actions[e]
        for q in range(8):
            image[PORT_BASE + q] = self.port_actions[q]
        for e in range(ENTRIES):
            data, check = self.entries.get(e, (0, 0))
            for w, value in enumerate(entry_words(data, check)):
                image[ENTRY_BASE + 4 * e + w] = value
        return image

    def write(self, path):
        with open(path, "w") as out:
            for address, value in sorted(self.words().items()):
                out.write(f"{address:04x} {value:08x}\n")


def decode_tables(words):
    def word(address):
        return words.get(address, 0)

    tables = Tables()
    for n in range(64):
        base = NODE_BASE + 16 * n
        word0, word1, word2 = word(base), word(base + 1), word(base + 2)
        node = Node(terminal=bool(word0 >> 31), key_word=word0 >> 16 & 0x7F, key_mask=word0 & 0xFFFF,
                    default_next=word0 >> 24 & 0x3F, len_off=word1 & 0xFF, len_mask=word1 >> 8 & 0xFF,
                    len_shift=word1 >> 16 & 7, len_scale=word1 >> 20 & 3, len_base=word1 >> 24,
                    min_len=word2 & 0xFF, span=word2 >> 8 & 0xFF)
        for j in range(4):
            value = word(base + 4 + j)
            if value >> 31:
                node.desc.append((value >> 16 & 0x1F, value & 0xFF, (value >> 24 & 3) + 1))
        for i in range(8):
            value = word(base + 8 + i)
            node.trans.append((value & 0xFFFF, value >> 16 & 0x3F, bool(value >> 31)))
        tables.nodes.append(node)
    for p in range(4):
        base = PROFILE_BASE + 8 * p
        word0 = word(base)
        keys = [(word0 >> (8 * k) & 0x1F, word(base + 1 + k), bool(word0 >> (8 * k + 5) & 1))
                for k in range(4)]
        tables.profiles[p] = Profile(keys=keys, port=bool(word0 >> 30 & 1), enabled=bool(word0 >> 31))
    tables.exception_actions = [word(EXCEPTION_BASE + e) & 0xF for e in range(4)]
    tables.port_actions = [word(PORT_BASE + q) & 0xF for q in range(8)]
    for e in range(ENTRIES):
        base = ENTRY_BASE + 4 * e
        data = word(base + 1) << 32 | word(base)
        check = word(base + 2) & 0xFF
        if data or check:
            tables.entries[e] = (data, check)
    return tables


def read_image(path):
    comments, words, order = [], {}, []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                comments.append(line)
                continue
            parts = line.split(" ")
            if (len(parts) != 2 or len(parts[0]) != 4 or len(parts[1]) != 8):
                raise ValueError(f"{path}:{number}: not 'AAAA DDDDDDDD': {line!r}")
            address, value = int(parts[0], 16), int(parts[1], 16)
            if address in words:
                raise ValueError(f"{path}:{number}: address {address:04x} written twice")
            words[address] = value
            order.append(address)
    return comments, words, order


# walk, extraction and classification

def evaluate(tables, port, frame):
    length = len(frame)
    limit = length - 4
    window = frame[:min(limit, WINDOW_BYTES)]

    def byte(index):
        return window[index] if index < len(window) else 0

    path, exception = [], None
    offset, count, current = 0, 0, 0
    while exception is None:
        node = tables.nodes[current]

        def presence(end):
            if end > limit:
                return TRUNCATED
            if end > WINDOW_BYTES:
                return WINDOW
            return None

        if node.terminal:
            exception = presence(offset + node.span)
            if exception is None:
                path.append((current, offset))
                exception = NONE
            break
        if count == TRANSITION_LIMIT:
            exception = LIMIT
            break
        exception = presence(offset + node.span)
        if exception is not None:
            break
        header = node.len_base + (((byte(offset + node.len_off) & node.len_mask)
                                   >> node.len_shift) << node.len_scale)
        if header < node.min_len or header % 2:
            exception = MALFORMED
            break
        exception = presence(offset + header)
        if exception is not None:
            break
        path.append((current, offset))
        at = offset + 2 * node.key_word
        key = (byte(at) << 8 | byte(at + 1)) & node.key_mask
        target = node.default_next
        for transition in node.trans:
            valid = transition[2] if len(transition) > 2 else True
            if valid and transition[0] == key:
                target = transition[1]
                break
        offset += header
        count += 1
        current = target

    fields = [0] * 24
    if exception == NONE:
        for number, at in path:
            for slot, start, width in tables.nodes[number].desc:
                value = 0
                for i in range(width):
                    value = value << 8 | byte(at + start + i)
                fields[slot] = value

    result = dict(path=path, exc=exception, fields=fields, rule=0, corrected=0, double=0)
    if exception != NONE:
        result.update(kind=EXCEPTION, action=tables.exception_actions[exception - 1])
        return result
    # every enabled profile is read, so errors are counted after the first hit as well
    first_hit = None
    for number in range(4):
        profile = tables.profiles[number]
        if profile is None or not profile.enabled:
            continue
        h1, h2, tag = split_hash(crc64(lookup_key(number, profile, port, fields)))
        hit = None
        for entry in (2 * h1, 2 * h1 + 1, 1024 + 2 * h2, 1025 + 2 * h2):
            data, check = tables.entries.get(entry, (0, 0))
            outcome, data = secded_decode(data, check)
            if outcome == "corrected":
                result["corrected"] += 1
            if outcome == "double":
                result["double"] += 1
                continue
            if (hit is None and data >> 63 and (data >> 61) & 3 == number
                    and (data >> 15) & ((1 << 46) - 1) == tag):
                hit = data
        if hit is not None and first_hit is None:
            first_hit = hit
    if first_hit is not None:
        result.update(kind=HIT, action=first_hit & 0xF, rule=(first_hit >> 4) & 0x7FF)
        return result
    result.update(kind=MISS, action=tables.port_actions[port])
    return result


def with_fcs(body):
    return bytes(body) + (zlib.crc32(bytes(body)) & 0xFFFFFFFF).to_bytes(4, "little")
