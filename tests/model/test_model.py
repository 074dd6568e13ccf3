import os
import random
import re
import subprocess
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "compiler"))
import formats  # noqa: E402
from formats import (Node, Profile, Tables, NONE, TRUNCATED, MALFORMED, WINDOW, LIMIT,  # noqa: E402
                     HIT, MISS, EXCEPTION)

ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
# make passes its BUILD folder down, relative to the checkout unless absolute
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"))
SCRATCH = os.path.join(BUILD, "unittests", "model")

# the selfcheck points these at a broken copy
MODEL = os.environ.get("IPF_MODEL", os.path.join(BUILD, "refmodel", "ipf_model"))
LIBRARY = os.environ.get("IPF_MODEL_LIB", os.path.join(BUILD, "refmodel", "libipfmodel.a"))

LINE = re.compile(r"frame (\d+) port (\d) length (\d+) path (\S+) exc (\d) kind (\d) action (\d+) "
                  r"rule (\d+) ecc (\d+) (\d+) fields((?: [0-9a-f]{8}){24})$")


def frame(length, contents=None, fill=None):
    body = bytearray(fill * (length - 4) if fill else length - 4)
    for offset, data in (contents or {}).items():
        body[offset:offset + len(data)] = data
    return formats.with_fcs(body[:length - 4])


def run_model(test, tables, frames):
    directory = os.path.join(SCRATCH, test.id().split(".")[-1])
    os.makedirs(directory, exist_ok=True)
    image = os.path.join(directory, "tables.img")
    frame_file = os.path.join(directory, "frames.txt")
    tables.write(image)
    with open(frame_file, "w") as out:
        for port, data in frames:
            out.write(f"{port} {data.hex()}\n")
    done = subprocess.run([MODEL, image, frame_file], capture_output=True, text=True, timeout=60)
    test.assertEqual(done.returncode, 0, done.stderr)
    results = []
    for text in done.stdout.splitlines():
        match = LINE.match(text)
        test.assertIsNotNone(match, f"unparsed model line: {text!r}")
        path = [] if match.group(4) == "-" else [
            tuple(int(part) for part in entry.split("@")) for entry in match.group(4).split(",")]
        results.append(dict(
            path=path, exc=int(match.group(5)), kind=int(match.group(6)),
            action=int(match.group(7)), rule=int(match.group(8)),
            corrected=int(match.group(9)), double=int(match.group(10)),
            fields=[int(word, 16) for word in match.group(11).split()]))
    test.assertEqual(len(results), len(frames), "one result line per frame")
    return results


class ModelCase(unittest.TestCase):
    def evaluate(self, tables, frames, expectations):
        # each expectation holds for the reference too, and the model matches it in full
        self.assertEqual(len(expectations), len(frames))
        results = run_model(self, tables, frames)
        for index, ((port, data), expected, got) in enumerate(zip(frames, expectations, results)):
            reference = formats.evaluate(tables, port, data)
            for key, value in expected.items():
                self.assertEqual(reference[key], value, f"frame {index}: reference {key}")
                self.assertEqual(got[key], value, f"frame {index}: model {key}")
            for key in ("path", "exc", "kind", "action", "rule", "corrected", "double", "fields"):
                self.assertEqual(got[key], reference[key], f"frame {index}: model {key}")
        return results


def chain(count, last_terminal=True, length=2):
    nodes = [Node(len_base=length, default_next=n + 1) for n in range(count)]
    nodes.append(Node(terminal=True) if last_terminal
                 else Node(len_base=length, default_next=count + 1))
    if not last_terminal:
        nodes.append(Node(terminal=True))
    return nodes


class Walk(ModelCase):
    def test_terminal_first(self):
        tables = Tables(nodes=[Node(terminal=True, span=60)])
        self.evaluate(tables, [(0, frame(64)), (3, frame(64 + 1))], [
            dict(path=[(0, 0)], exc=NONE), dict(path=[(0, 0)], exc=NONE)])
        tables = Tables(nodes=[Node(terminal=True, span=61)])
        self.evaluate(tables, [(0, frame(64)), (0, frame(65))], [
            dict(path=[], exc=TRUNCATED, kind=EXCEPTION), dict(path=[(0, 0)], exc=NONE)])

    def test_limit_after_24_transitions(self):
        # node 24 is reached by the 24th transition, so a terminal there is accepted
        accepted = Tables(nodes=chain(24))
        self.evaluate(accepted, [(0, frame(64))], [
            dict(path=[(n, 2 * n) for n in range(25)], exc=NONE)])
        # a non-terminal node 24 would need a 25th transition
        limited = Tables(nodes=chain(24, last_terminal=False))
        self.evaluate(limited, [(0, frame(64))], [
            dict(path=[(n, 2 * n) for n in range(24)], exc=LIMIT, kind=EXCEPTION)])
        # a terminal after 23 transitions
        short = Tables(nodes=chain(23))
        self.evaluate(short, [(0, frame(64))], [
            dict(path=[(n, 2 * n) for n in range(24)], exc=NONE)])

    def test_terminal_check_before_limit(self):
        # after 24 transitions a terminal still checks presence, a non-terminal stops first
        nodes = chain(24)
        nodes[24].span = 13
        self.evaluate(Tables(nodes=nodes), [(0, frame(64)), (0, frame(65))],
                      [dict(path=[(n, 2 * n) for n in range(24)], exc=TRUNCATED),
                       dict(path=[(n, 2 * n) for n in range(25)], exc=NONE)])
        nodes = chain(24, last_terminal=False)
        nodes[24].span = 100
        self.evaluate(Tables(nodes=nodes), [(0, frame(64))],
                      [dict(path=[(n, 2 * n) for n in range(24)], exc=LIMIT)])

    def test_limit_on_a_loop(self):
        loop = Tables(nodes=[Node(len_base=2, default_next=0)])
        self.evaluate(loop, [(0, frame(64)), (0, frame(1526))], [
            dict(path=[(0, 2 * n) for n in range(24)], exc=LIMIT),
            dict(path=[(0, 2 * n) for n in range(24)], exc=LIMIT)])
        # zero-length nodes count as transitions too
        still = Tables(nodes=[Node(default_next=0)])
        self.evaluate(still, [(0, frame(64))], [dict(path=[(0, 0)] * 24, exc=LIMIT)])

    def test_presence_at_frame_end_and_window(self):
        # node 0 is byte[0] long, node 1 checks 8 bytes at that offset
        tables = Tables(nodes=[Node(len_mask=0xFF, min_len=2, span=1, default_next=1),
                               Node(terminal=True, span=8)])
        cases = [
            (64, 52, dict(path=[(0, 0), (1, 52)], exc=NONE)),
            (64, 54, dict(path=[(0, 0)], exc=TRUNCATED)),
            (258, 246, dict(path=[(0, 0), (1, 246)], exc=NONE)),
            (258, 248, dict(path=[(0, 0)], exc=TRUNCATED)),
            # L - 4 is exactly 256: the end of the frame and of the window coincide
            (260, 248, dict(path=[(0, 0), (1, 248)], exc=NONE)),
            (260, 250, dict(path=[(0, 0)], exc=TRUNCATED)),
            (262, 250, dict(path=[(0, 0)], exc=WINDOW)),
            (300, 248, dict(path=[(0, 0), (1, 248)], exc=NONE)),
            (300, 250, dict(path=[(0, 0)], exc=WINDOW)),
            (1526, 254, dict(path=[(0, 0)], exc=WINDOW)),
        ]
        self.evaluate(tables, [(1, frame(length, {0: bytes([first])})) for length, first, _ in cases],
                      [expected for _, _, expected in cases])

    def test_extent_at_frame_end_and_window(self):
        # node 0 is 2*byte[0] long and node 1 needs nothing
        tables = Tables(nodes=[Node(len_mask=0xFF, len_scale=1, span=1, default_next=1),
                               Node(terminal=True)])
        cases = [
            (64, 30, dict(path=[(0, 0), (1, 60)], exc=NONE)),
            (64, 31, dict(path=[], exc=TRUNCATED)),
            (260, 128, dict(path=[(0, 0), (1, 256)], exc=NONE)),
            (260, 129, dict(path=[], exc=TRUNCATED)),
            (262, 129, dict(path=[], exc=WINDOW)),
            (400, 128, dict(path=[(0, 0), (1, 256)], exc=NONE)),
            (400, 129, dict(path=[], exc=WINDOW)),
            (600, 255, dict(path=[], exc=WINDOW)),
        ]
        self.evaluate(tables, [(2, frame(length, {0: bytes([first])})) for length, first, _ in cases],
                      [expected for _, _, expected in cases])

    def test_malformed_length(self):
        # h = 4 + (((byte[3] & 0xf0) >> 4) << 2), at least 12
        tables = Tables(nodes=[Node(len_off=3, len_mask=0xF0, len_shift=4, len_scale=2, len_base=4,
                                    min_len=12, span=4, default_next=1),
                               Node(terminal=True, span=2)])
        cases = [
            (80, 0x20, dict(path=[(0, 0), (1, 12)], exc=NONE)),
            (80, 0x2F, dict(path=[(0, 0), (1, 12)], exc=NONE)),
            (80, 0x10, dict(path=[], exc=MALFORMED, kind=EXCEPTION)),
            (80, 0x00, dict(path=[], exc=MALFORMED)),
            (80, 0xF0, dict(path=[(0, 0), (1, 64)], exc=NONE)),
            (64, 0xF0, dict(path=[], exc=TRUNCATED)),
        ]
        self.evaluate(tables, [(0, frame(length, {3: bytes([value])})) for length, value, _ in cases],
                      [expected for _, _, expected in cases])
        # odd lengths, and an odd length past the frame end is still malformed
        odd = Tables(nodes=[Node(len_mask=0xFF, span=1, default_next=1), Node(terminal=True)])
        cases = [(3, MALFORMED), (1, MALFORMED), (2, NONE), (0, NONE), (255, MALFORMED), (254, TRUNCATED)]
        self.evaluate(odd, [(0, frame(64, {0: bytes([value])})) for value, _ in cases],
                      [dict(exc=exc) for _, exc in cases])
        # presence comes before the length check
        late = Tables(nodes=[Node(len_mask=0xFF, span=61, default_next=1), Node(terminal=True)])
        self.evaluate(late, [(0, frame(64, {0: b"\x03"}))], [dict(exc=TRUNCATED, path=[])])

    def test_transition_priority_and_default(self):
        tables = Tables(nodes=[
            Node(key_word=6, key_mask=0xFFFF, len_base=14, span=14, default_next=4,
                 trans=[(0x0800, 1, False), (0x0800, 2), (0x0800, 3), (0x86DD, 3)]),
            Node(terminal=True), Node(terminal=True), Node(terminal=True), Node(terminal=True)])
        frames = [(0, frame(64, {12: b"\x08\x00"})), (0, frame(64, {12: b"\x86\xdd"})),
                  (0, frame(64, {12: b"\x08\x01"})), (0, frame(64, {13: b"\x08\x00"}))]
        self.evaluate(tables, frames, [dict(path=[(0, 0), (2, 14)]), dict(path=[(0, 0), (3, 14)]),
                                       dict(path=[(0, 0), (4, 14)]), dict(path=[(0, 0), (4, 14)])])

    def test_key_word_mask_and_offset(self):
        # the second node reads its key at o + 2*key_word with o = 14
        tables = Tables(nodes=[
            Node(len_base=14, default_next=1),
            Node(key_word=3, key_mask=0xFF00, len_base=8, span=8, default_next=3,
                 trans=[(0x1100, 2), (0x0600, 3)]),
            Node(terminal=True), Node(terminal=True)])
        frames = [(0, frame(64, {20: b"\x11\x77"})), (0, frame(64, {20: b"\x06\x11"})),
                  (0, frame(64, {6: b"\x11\x00"}))]
        self.evaluate(tables, frames, [dict(path=[(0, 0), (1, 14), (2, 22)]),
                                       dict(path=[(0, 0), (1, 14), (3, 22)]),
                                       dict(path=[(0, 0), (1, 14), (3, 22)])])

    def test_nodes_62_and_63(self):
        nodes = [Node(terminal=True) for _ in range(64)]
        nodes[0] = Node(key_word=0, key_mask=0xFFFF, len_base=2, span=2, default_next=63,
                        trans=[(0x0101, 62)])
        self.evaluate(Tables(nodes=nodes), [(0, frame(64, {0: b"\x01\x01"})), (0, frame(64))],
                      [dict(path=[(0, 0), (62, 2)]), dict(path=[(0, 0), (63, 2)])])


class Extraction(ModelCase):
    def test_widths_and_zero_upper_bytes(self):
        tables = Tables(nodes=[Node(terminal=True, span=16,
                                    desc=[(0, 0, 1), (1, 1, 2), (2, 3, 3), (23, 6, 4)])])
        data = bytes(range(0x11, 0x11 + 16)).replace(b"\x11", b"\xff")
        self.evaluate(tables, [(0, frame(64, {0: data}))], [dict(exc=NONE, fields=[
            0xFF, 0x1213, 0x141516] + [0] * 20 + [0x1718191A])])

    def test_descriptors_relative_to_node_offset(self):
        tables = Tables(nodes=[
            Node(len_base=10, default_next=1, desc=[(4, 2, 2)]),
            Node(terminal=True, span=6, desc=[(5, 2, 4)])])
        data = bytes(range(1, 17))
        expected = [0] * 24
        expected[4] = 0x0304
        expected[5] = 0x0D0E0F10
        self.evaluate(tables, [(0, frame(64, {0: data}))], [dict(fields=expected)])

    def test_later_descriptor_overwrites(self):
        tables = Tables(nodes=[
            Node(len_base=4, default_next=1, desc=[(7, 0, 4), (8, 0, 2), (7, 2, 1), (9, 0, 1)]),
            Node(terminal=True, span=4, desc=[(8, 0, 1), (10, 1, 3)])])
        expected = [0] * 24
        # node 0: slot 7 is replaced by its third descriptor, node 1 replaces slot 8
        expected[7] = 0xC3
        expected[8] = 0xD1
        expected[9] = 0xC1
        expected[10] = 0xD2D3D4
        self.evaluate(tables, [(0, frame(64, {0: b"\xc1\xc2\xc3\xc4\xd1\xd2\xd3\xd4"}))],
                      [dict(fields=expected)])
        # a narrow later write leaves no trace of the wide earlier one
        narrow = Tables(nodes=[Node(len_base=2, default_next=1, desc=[(3, 0, 4)]),
                               Node(terminal=True, span=1, desc=[(3, 0, 1)])])
        expected = [0] * 24
        expected[3] = 0x5A
        self.evaluate(narrow, [(0, frame(64, {0: b"\xa1\xa2\x5a\xa4"}))], [dict(fields=expected)])

    def test_exception_frames_get_no_fields(self):
        tables = Tables(nodes=[
            Node(len_mask=0xFF, span=1, default_next=1, desc=[(0, 0, 4)]),
            Node(terminal=True, span=4, desc=[(1, 0, 4)])])
        frames = [(0, frame(64, {0: b"\x08\x22\x33\x44"})),
                  (0, frame(64, {0: b"\x3a\x22\x33\x44"})),
                  (0, frame(64, {0: b"\x07\x22\x33\x44"})),
                  (0, frame(64, {0: b"\x38\x22\x33\x44"}))]
        good = [0] * 24
        good[0] = 0x08223344
        self.evaluate(tables, frames, [dict(exc=NONE, fields=good),
                                       dict(exc=TRUNCATED, fields=[0] * 24, path=[(0, 0)]),
                                       dict(exc=MALFORMED, fields=[0] * 24),
                                       dict(exc=NONE, path=[(0, 0), (1, 56)])])


FORWARD, CAPTURE = 1, 2


def field_graph():
    # bytes 0 to 15 into slots 0, 1, 2 and 23
    return [Node(terminal=True, span=16, desc=[(0, 0, 4), (1, 4, 4), (2, 8, 4), (23, 12, 4)])]


def field_frame(values, length=64):
    data = b"".join(value.to_bytes(4, "big") for value in values)
    return frame(length, {0: data})


def fields_of(values):
    fields = [0] * 24
    fields[0], fields[1], fields[2], fields[23] = values
    return fields


def key_hash(profile_number, profile, port, values):
    key = formats.lookup_key(profile_number, profile, port, fields_of(values))
    return formats.split_hash(formats.crc64(key))


def separate_keys(profile, count, first):
    # keys whose buckets no other key of the batch shares
    used, keys = set(), []
    value = first
    while len(keys) < count:
        h1, h2, tag = key_hash(0, profile, 0, (value, 0, 0, 0))
        if h1 not in used and 512 + h2 not in used:
            used.update((h1, 512 + h2))
            keys.append(((value, 0, 0, 0), h1, tag))
        value += 1
    return keys


class Classification(ModelCase):
    def test_key_layout_and_hit(self):
        profile = Profile(keys=[(0, 0xFFFFFFFF), (2, 0x00FFFF00), None, (23, 0xF0F0F0F0)])
        tables = Tables(nodes=field_graph(), profiles=[None, None, profile, None],
                        port_actions=[FORWARD] * 8)
        values = (0x0A000001, 0xDEADBEEF, 0x12345678, 0xABCDEF01)
        key = formats.lookup_key(2, profile, 6, fields_of(values))
        self.assertEqual(key.hex(), "02" "0a000001" "00345600" "00000000" "a0c0e000")
        h1, _, tag = formats.split_hash(formats.crc64(key))
        tables.place(2 * h1, 2, tag, 777, CAPTURE)
        self.evaluate(tables, [(6, field_frame(values)), (6, field_frame((0x0A000001, 0, 0x12345600, 0xA5C9E00F))),
                               (6, field_frame((0x0A000002, 0, 0x12345600, 0xA5C9E00F)))],
                      [dict(kind=HIT, rule=777, action=CAPTURE),
                       dict(kind=HIT, rule=777, action=CAPTURE),
                       dict(kind=MISS, rule=0, action=FORWARD)])

    def test_disabled_key_slot_reads_as_zero(self):
        # key slot 1 names slot 1 and has a mask, but its enable bit is clear
        profile = Profile(keys=[(0, 0xFFFFFFFF), (1, 0xFFFFFFFF, False)])
        tables = Tables(nodes=field_graph(), profiles=[profile, None, None, None])
        h1, _, tag = key_hash(0, profile, 0, (5, 0x99, 0, 0))
        tables.place(2 * h1 + 1, 0, tag, 42, FORWARD)
        self.evaluate(tables, [(0, field_frame((5, 0x99, 0, 0))), (0, field_frame((5, 0x1234, 0, 0)))],
                      [dict(kind=HIT, rule=42), dict(kind=HIT, rule=42)])

    def test_fewer_than_four_key_slots(self):
        # the unused slots name filled field slots with full masks, and only their enable bits keep them out
        everything = 0xFFFFFFFF
        one = Profile(keys=[(23, everything), (0, everything, False), (1, everything, False), (2, everything, False)])
        two = Profile(keys=[(0, everything), (1, 0xFFFF0000), (2, everything, False), (23, everything, False)],
                      port=True)
        three = Profile(keys=[(0, everything), (1, everything), (2, 0x00FF00FF), (23, everything, False)])
        tables = Tables(nodes=field_graph(), profiles=[one, two, three, None], port_actions=[0] * 8)
        self.assertEqual([formats.profile_words(p)[0] for p in (one, two, three)],
                         [0x82010037, 0xD7022120, 0x97222120])
        values = (0x0A000001, 0xDEADBEEF, 0x12345678, 0xABCDEF01)

        # keys written out from the chapter's layout
        keys = {0: "00" "abcdef01" "00000000" "00000000" "00000000",
                1: "05" "0a000001" "dead0000" "00000000" "00000000",
                2: "02" "0a000001" "deadbeef" "00340078" "00000000"}
        buckets = set()
        for number, rule in ((0, 10), (1, 11), (2, 12)):
            profile = tables.profiles[number]
            self.assertEqual(formats.lookup_key(number, profile, 1, fields_of(values)).hex(), keys[number])
            h1, _, tag = formats.split_hash(formats.crc64(bytes.fromhex(keys[number])))
            buckets.add(h1)
            tables.place(2 * h1, number, tag, rule, FORWARD)
        self.assertEqual(len(buckets), 3)
        self.evaluate(tables,
                      [(1, field_frame(values)),
                       (1, field_frame((0, 0, 0, 0xABCDEF01))),
                       (1, field_frame((0x0A000001, 0xDEAD1234, 0, 0))),
                       (2, field_frame((0x0A000001, 0xDEADBEEF, 0xFF34FF78, 0))),
                       (2, field_frame((0x0A000001, 0xDEADBEEF, 0x12355678, 0)))],
                      [dict(kind=HIT, rule=10), dict(kind=HIT, rule=10), dict(kind=HIT, rule=11),
                       dict(kind=HIT, rule=12), dict(kind=MISS, rule=0, action=0)])

    def test_profile_order_and_disabled_profiles(self):
        values = (1, 2, 3, 4)
        first = Profile(keys=[(0, 0xFFFFFFFF)])
        second = Profile(keys=[(1, 0xFFFFFFFF)])
        third = Profile(keys=[(2, 0xFFFFFFFF)])
        idle = Profile(keys=[(23, 0xFFFFFFFF)], enabled=False)
        tables = Tables(nodes=field_graph(), profiles=[idle, first, second, third],
                        port_actions=[0] * 8)
        for number, profile, rule in ((1, first, 11), (2, second, 22), (3, third, 33)):
            h1, h2, tag = key_hash(number, profile, 0, values)
            tables.place(1024 + 2 * h2, number, tag, rule, FORWARD)
        # an entry that a disabled profile 0 would hit, with its words or with a zero key
        h1, _, tag = key_hash(0, Profile(keys=[(23, 0xFFFFFFFF)]), 0, values)
        tables.place(2 * h1, 0, tag, 99, FORWARD | CAPTURE)
        tables.place(1, 0, 0, 98, FORWARD | CAPTURE)
        tables.place(0, 0, 0, 97, FORWARD | CAPTURE)
        self.evaluate(tables, [(0, field_frame(values)), (0, field_frame((9, 2, 3, 4))),
                               (0, field_frame((9, 9, 3, 4))), (0, field_frame((9, 9, 9, 4)))],
                      [dict(kind=HIT, rule=11), dict(kind=HIT, rule=22), dict(kind=HIT, rule=33),
                       dict(kind=MISS, rule=0, action=0)])

    def test_port_field(self):
        with_port = Profile(keys=[(0, 0xFFFFFFFF)], port=True)
        without = Profile(keys=[(1, 0xFFFFFFFF)])
        defaults = [0, FORWARD, CAPTURE, FORWARD | CAPTURE, 0, FORWARD, CAPTURE, FORWARD | CAPTURE]
        tables = Tables(nodes=field_graph(), profiles=[with_port, without, None, None],
                        port_actions=defaults)
        values = (0x11, 0x22, 0, 0)
        h1, _, tag = key_hash(0, with_port, 5, values)
        tables.place(2 * h1, 0, tag, 500, FORWARD)
        key = formats.lookup_key(0, with_port, 5, fields_of(values))
        self.assertEqual(key[0], 5 << 2)
        h1, _, tag = key_hash(1, without, 3, (0, 0x77, 0, 0))
        tables.place(2 * h1, 1, tag, 600, CAPTURE)
        frames = [(port, field_frame(values)) for port in range(8)]
        frames += [(port, field_frame((0, 0x77, 0, 0))) for port in range(8)]
        expected = [dict(kind=HIT, rule=500, action=FORWARD) if port == 5
                    else dict(kind=MISS, rule=0, action=defaults[port]) for port in range(8)]
        expected += [dict(kind=HIT, rule=600, action=CAPTURE)] * 8
        self.evaluate(tables, frames, expected)

    def test_exception_actions_and_kinds(self):
        # byte 0 = 1 loops, byte 1 is the length
        nodes = [Node(key_word=0, key_mask=0xFF00, len_off=1, len_mask=0xFF, min_len=2, span=2,
                      default_next=1, trans=[(0x0100, 0)]),
                 Node(terminal=True, span=2)]
        exception_actions = [FORWARD, CAPTURE, FORWARD | CAPTURE, 0]
        port_actions = [FORWARD | CAPTURE] * 8
        tables = Tables(nodes=nodes, profiles=[Profile(keys=[(0, 0)]), None, None, None],
                        exception_actions=exception_actions, port_actions=port_actions)
        frames = [
            (0, frame(64, fill=b"\x01\x02")),
            (0, frame(64, {0: b"\x00\x04"})),
            (0, frame(64, {0: b"\x00\x03"})),
            (0, frame(64, {0: b"\x00\x40"})),
            (0, frame(400, {0: b"\x01\xfe", 254: b"\x00\x04"})),
        ]
        self.evaluate(tables, frames, [
            dict(exc=LIMIT, kind=EXCEPTION, action=0, rule=0),
            dict(exc=NONE, kind=MISS, action=FORWARD | CAPTURE, rule=0),
            dict(exc=MALFORMED, kind=EXCEPTION, action=CAPTURE, rule=0),
            dict(exc=TRUNCATED, kind=EXCEPTION, action=FORWARD, rule=0),
            dict(exc=WINDOW, kind=EXCEPTION, action=FORWARD | CAPTURE, rule=0),
        ])
        # an exception frame makes no lookup, so an entry for its key is never read
        h1, _, tag = formats.split_hash(formats.crc64(bytes(17)))
        tables.place(2 * h1, 0, tag, 7, FORWARD, flips=(3, 9))
        self.evaluate(tables, frames[:3], [dict(exc=LIMIT, double=0), dict(kind=MISS, double=1),
                                           dict(exc=MALFORMED, double=0, corrected=0)])

    def preference_tables(self, variants):
        profile = Profile(keys=[(0, 0xFFFFFFFF), (1, 0xFFFFFFFF)])
        values = (0xC0A80001, 0x0050, 0, 0)
        h1, h2, tag = key_hash(1, profile, 0, values)
        tables = Tables(nodes=field_graph(), profiles=[None, profile, None, None],
                        port_actions=[CAPTURE] * 8)
        entries = [2 * h1, 2 * h1 + 1, 1024 + 2 * h2, 1025 + 2 * h2]
        for position, entry in enumerate(entries):
            change = variants.get(position, {})
            tables.place(entry, change.get("profile", 1), change.get("tag", tag), 100 + position,
                         position, valid=change.get("valid", True), flips=change.get("flips", ()))
        return tables, field_frame(values)

    def test_preference_order(self):
        cases = [
            ({}, dict(rule=100, action=0, corrected=0, double=0)),
            ({0: dict(valid=False)}, dict(rule=101, action=1)),
            ({0: dict(profile=2), 1: dict(tag=1)}, dict(rule=102, action=2)),
            ({0: dict(flips=(4, 5)), 1: dict(valid=False), 2: dict(flips=(63, 64))},
             dict(rule=103, action=3, double=2)),
            ({0: dict(flips=(70,)), 1: dict(flips=(62,))}, dict(rule=100, corrected=2)),
        ]
        for variants, expected in cases:
            with self.subTest(variants=variants):
                tables, data = self.preference_tables(variants)
                self.evaluate(tables, [(4, data)], [dict(kind=HIT, **expected)])
        tables, data = self.preference_tables({n: dict(valid=False) for n in range(4)})
        self.evaluate(tables, [(4, data)], [dict(kind=MISS, rule=0, action=CAPTURE)])

    def test_single_errors_corrected_and_used(self):
        profile = Profile(keys=[(0, 0xFFFFFFFF)])
        tables = Tables(nodes=field_graph(), profiles=[profile, None, None, None],
                        port_actions=[0] * 8)
        # data bits in the action, rule, tag, profile and valid fields, then check bits
        flips = [0, 1, 4, 14, 15, 40, 60, 61, 62, 63, 64, 67, 70, 71]
        frames, expected = [], []
        for index, (values, h1, tag) in enumerate(separate_keys(profile, len(flips), 0x1000)):
            tables.place(2 * h1, 0, tag, 200 + index, FORWARD | CAPTURE, flips=(flips[index],))
            frames.append((0, field_frame(values)))
            expected.append(dict(kind=HIT, rule=200 + index, action=FORWARD | CAPTURE,
                                 corrected=1, double=0))
        self.evaluate(tables, frames, expected)

    def test_double_errors_miss(self):
        profile = Profile(keys=[(0, 0xFFFFFFFF)])
        tables = Tables(nodes=field_graph(), profiles=[profile, None, None, None],
                        port_actions=[CAPTURE] * 8)
        # two data bits, data and check bit, two check bits, and three data bits at
        # positions 71, 6 and 9, whose syndrome 72 lies past the last position
        flip_sets = [(0, 1), (20, 66), (64, 65), (63, 2, 4), (71, 0)]
        frames, expected = [], []
        for index, (values, h1, tag) in enumerate(separate_keys(profile, len(flip_sets), 0x2000)):
            tables.place(2 * h1, 0, tag, 300 + index, FORWARD, flips=flip_sets[index])
            frames.append((0, field_frame(values)))
            expected.append(dict(kind=MISS, rule=0, action=CAPTURE, double=1, corrected=0))
        self.evaluate(tables, frames, expected)

    def test_ecc_counted_over_every_enabled_profile(self):
        # profile 1 misses with one corrected entry, profile 2 hits, profile 3 is still read
        values = (0x33, 0x44, 0, 0)
        profiles = [None, Profile(keys=[(0, 0xFFFFFFFF)]), Profile(keys=[(1, 0xFFFFFFFF)]),
                    Profile(keys=[(0, 0xFFFFFFFF), (1, 0xFFFFFFFF)])]
        tables = Tables(nodes=field_graph(), profiles=profiles)
        h1, h2, tag = key_hash(1, profiles[1], 0, values)
        tables.place(1024 + 2 * h2 + 1, 1, tag ^ 1, 1, FORWARD, flips=(10,))
        h1, h2, tag = key_hash(2, profiles[2], 0, values)
        tables.place(2 * h1 + 1, 2, tag, 2, FORWARD, flips=(11, 12))
        tables.place(1024 + 2 * h2, 2, tag, 3, FORWARD | CAPTURE, flips=(68,))
        h1, h2, tag = key_hash(3, profiles[3], 0, values)
        tables.place(2 * h1, 3, tag ^ 2, 4, FORWARD, flips=(13,))
        self.evaluate(tables, [(0, field_frame(values))],
                      [dict(kind=HIT, rule=3, action=FORWARD | CAPTURE, corrected=3, double=1)])


def sweep_case():
    generator = random.Random(20261221)
    nodes = []
    for number in range(40):
        if number >= 34:
            nodes.append(Node(terminal=True, span=generator.choice([0, 2, 8, 20]),
                              desc=[(slot, generator.randrange(16), generator.randint(1, 4))
                                    for slot in generator.sample(range(6), 4)]))
            continue
        key_word = generator.randrange(8)
        len_off = generator.randrange(16)
        node = Node(key_word=key_word, key_mask=generator.choice([0xFFFF, 0xFF00, 0x00FF, 0x000F]),
                    len_off=len_off, len_mask=generator.choice([0, 0x0F, 0xF0, 0xFF, 0x3C]),
                    len_shift=generator.randrange(8), len_scale=generator.randrange(4),
                    len_base=generator.choice([0, 2, 4, 8, 14, 20, 40, 1]),
                    min_len=generator.choice([0, 0, 8, 20]),
                    default_next=generator.randrange(40))
        node.trans = [(generator.randrange(16) * generator.choice([1, 0x100, 0x1111]) & node.key_mask,
                       generator.randrange(40), generator.random() > 0.1)
                      for _ in range(generator.randrange(9))]
        node.desc = [(generator.randrange(24), generator.randrange(24), generator.randint(1, 4))
                     for _ in range(generator.randrange(5))]
        ends = [2 * key_word + 2, len_off + 1] + [offset + width for _, offset, width in node.desc]
        node.span = max(ends + [generator.choice([0, 20, 40])])
        nodes.append(node)
    nodes[0].trans = [(value, target) for value, target in ((0, 1), (1, 2), (2, 3), (3, 4))]
    nodes[0].key_mask = 0x0003
    nodes[4] = Node(len_base=2, span=2, default_next=4)
    profiles = [Profile(keys=[(s, generator.getrandbits(32)) for s in generator.sample(range(6), 3)],
                        port=bool(generator.getrandbits(1))) for _ in range(3)] + [None]
    tables = Tables(nodes=nodes, profiles=profiles,
                    exception_actions=[1, 2, 3, 0], port_actions=[generator.randrange(4) for _ in range(8)])
    frames = []
    for _ in range(600):
        length = generator.choice([64, 65, 100, 128, 255, 256, 259, 260, 261, 300, 600, 1526])
        body = bytes(generator.choice([0, 1, 2, 4, 0x20, 0x45, generator.randrange(256), generator.randrange(256)])
                     for _ in range(length - 4))
        frames.append((generator.randrange(8), formats.with_fcs(body)))
    # give some of the accepted frames a rule, a fifth of them with a bit error
    rule = 0
    for port, data in frames[::3]:
        reference = formats.evaluate(tables, port, data)
        if reference["exc"] != NONE or generator.random() < 0.5:
            continue
        number = generator.randrange(3)
        h1, h2, tag = formats.split_hash(formats.crc64(
            formats.lookup_key(number, profiles[number], port, reference["fields"])))
        entry = generator.choice([2 * h1, 2 * h1 + 1, 1024 + 2 * h2, 1025 + 2 * h2])
        flips = (generator.randrange(72),) if generator.random() < 0.2 else ()
        tables.place(entry, number, tag, rule, generator.randrange(4), flips=flips)
        rule += 1
    return tables, frames


class Sweep(unittest.TestCase):
    def compare(self, keys):
        tables, frames = sweep_case()
        results = run_model(self, tables, frames)
        seen, differences = set(), []
        for index, ((port, data), got) in enumerate(zip(frames, results)):
            reference = formats.evaluate(tables, port, data)
            seen.add((reference["exc"], reference["kind"]))
            for key in keys:
                if got[key] != reference[key]:
                    differences.append(f"frame {index} {key}: model {got[key]}, reference {reference[key]}")
        if differences:
            self.fail(f"{len(differences)} differences:\n" + "\n".join(differences[:20]))
        for wanted in ((NONE, HIT), (NONE, MISS), (TRUNCATED, EXCEPTION), (MALFORMED, EXCEPTION),
                       (LIMIT, EXCEPTION), (WINDOW, EXCEPTION)):
            self.assertIn(wanted, seen, "the sweep should reach every outcome")

    def test_random_walk_fields_and_verdict(self):
        self.compare(("path", "exc", "fields", "kind", "action", "rule"))

    def test_random_ecc_counts(self):
        self.compare(("corrected", "double"))


class CommandLine(unittest.TestCase):
    def run_raw(self, name, image_text, frame_text):
        directory = os.path.join(SCRATCH, "cli_" + name)
        os.makedirs(directory, exist_ok=True)
        image, frames = os.path.join(directory, "tables.img"), os.path.join(directory, "frames.txt")
        with open(image, "w") as out:
            out.write(image_text)
        with open(frames, "w") as out:
            out.write(frame_text)
        done = subprocess.run([MODEL, image, frames], capture_output=True, text=True, timeout=60)
        return image, done

    def test_discarded_frames(self):
        lines = []
        for port, length in ((0, 63), (1, 64), (2, 1526), (3, 1527), (7, 60)):
            lines.append(f"{port} {frame(length).hex()}")
        bad = bytearray(frame(100))
        bad[-1] ^= 0x01
        lines.append(f"5 {bytes(bad).hex()}")
        _, done = self.run_raw("discard", "0000 80000000\n", "# comment\n" + "\n".join(lines) + "\n")
        self.assertEqual(done.returncode, 0, done.stderr)
        output = done.stdout.splitlines()
        self.assertEqual(output[0], "frame 0 port 0 length 63 discard length")
        self.assertTrue(LINE.match(output[1]) and output[1].startswith("frame 1 port 1 length 64 path 0@0 "))
        self.assertTrue(LINE.match(output[2]) and output[2].startswith("frame 2 port 2 length 1526 path 0@0 "))
        self.assertEqual(output[3], "frame 3 port 3 length 1527 discard length")
        self.assertEqual(output[4], "frame 4 port 7 length 60 discard length")
        self.assertEqual(output[5], "frame 5 port 5 length 100 discard fcs")
        self.assertEqual(len(output), 6)

    def test_sparse_image_reads_zero(self):
        # only node 0 is written; it is terminal and extracts two bytes
        image_text = "# sparse\n0000 80000000\n0004 81050002\n"
        data = frame(64, {2: b"\xbe\xef"})
        _, done = self.run_raw("sparse", image_text, f"4 {data.hex()}\n")
        self.assertEqual(done.returncode, 0, done.stderr)
        match = LINE.match(done.stdout.strip())
        self.assertIsNotNone(match, done.stdout)
        fields = match.group(11).split()
        self.assertEqual(fields[5], "0000beef")
        self.assertEqual((match.group(4), match.group(6), match.group(7)), ("0@0", "1", "0"))

    def test_bad_images(self):
        cases = {
            "short_word": ("0000 8000000\n", 1),
            "text": ("0000 80000000\nnode 0 terminal\n", 2),
            "address_3000": ("0000 80000000\n3000 00000000\n", 2),
            "out_of_order": ("0010 00000000\n0000 80000000\n", 2),
            "repeated": ("0000 80000000\n0000 80000000\n", 2),
        }
        for name, (text, line) in cases.items():
            with self.subTest(case=name):
                image, done = self.run_raw("bad_" + name, text, f"0 {frame(64).hex()}\n")
                self.assertEqual(done.returncode, 1, done.stdout)
                self.assertIn(image, done.stderr)
                self.assertRegex(done.stderr, rf"{re.escape(image)}:{line}\b")
                self.assertEqual(done.stdout, "")

    def test_bad_command_line(self):
        done = subprocess.run([MODEL], capture_output=True, text=True, timeout=60)
        self.assertEqual(done.returncode, 2)
        missing = os.path.join(SCRATCH, "no_such_image.img")
        image, _ = self.run_raw("usage", "0000 80000000\n", "")
        done = subprocess.run([MODEL, missing, image], capture_output=True, text=True, timeout=60)
        self.assertEqual(done.returncode, 1)


class Window(ModelCase):
    def test_bytes_past_the_window_read_as_zero(self):
        # spans of zero let a hand-built node read past wlen, which a compiled one never does
        tables = Tables(nodes=[
            Node(key_word=30, key_mask=0xFFFF, len_base=2, default_next=3, trans=[(0x0000, 1)]),
            Node(key_word=127, key_mask=0xFFFF, len_base=2, default_next=3, trans=[(0x0000, 2)]),
            Node(terminal=True), Node(terminal=True)])
        long_frame = frame(300, {256: b"\xff\xff"})
        self.evaluate(tables, [(0, frame(64)), (0, long_frame)],
                      [dict(path=[(0, 0), (1, 2), (2, 4)]), dict(path=[(0, 0), (1, 2), (2, 4)])])


FRAME_SETS = os.path.join(ROOT, "tests", "cases", "frames")
IMAGES = os.path.join(BUILD, "image")


def frame_set_test(name):
    def test(self):
        path = os.path.join(FRAME_SETS, name + ".frames")
        frames, image_name = [], None
        with open(path) as source:
            for line in source:
                if line.startswith("# image: "):
                    image_name = line.split()[2]
                if line.startswith("#") or not line.strip():
                    continue
                port, data = line.split()
                frames.append((int(port), bytes.fromhex(data)))
        self.assertIsNotNone(image_name, "frame set names no image")
        image = os.path.join(IMAGES, image_name + ".img")
        self.assertTrue(os.path.exists(image), f"{image} is missing, run make image")
        _, words, _ = formats.read_image(image)
        tables = formats.decode_tables(words)
        done = subprocess.run([MODEL, image, path], capture_output=True, text=True, timeout=60)
        self.assertEqual(done.returncode, 0, done.stderr)
        output = done.stdout.splitlines()
        self.assertEqual(len(output), len(frames))
        differences = []
        for index, ((port, data), text) in enumerate(zip(frames, output)):
            reasons = set()
            if not 64 <= len(data) <= 1526:
                reasons.add("length")
            if formats.with_fcs(data[:-4]) != data:
                reasons.add("fcs")
            prefix = f"frame {index} port {port} length {len(data)} "
            if reasons:
                if not any(text == prefix + "discard " + reason for reason in reasons):
                    differences.append(f"{text!r}, expected a discard for {sorted(reasons)}")
                continue
            match = LINE.match(text)
            if not match or not text.startswith(prefix):
                differences.append(f"unparsed {text!r}")
                continue
            reference = formats.evaluate(tables, port, data)
            path_text = ",".join(f"{node}@{offset}" for node, offset in reference["path"]) or "-"
            expected = (prefix + f"path {path_text} exc {reference['exc']} kind {reference['kind']} "
                        f"action {reference['action']} rule {reference['rule']} "
                        f"ecc {reference['corrected']} {reference['double']} fields "
                        + " ".join(f"{value:08x}" for value in reference["fields"]))
            if text != expected:
                differences.append(f"frame {index}:\n  model     {text}\n  reference {expected}")
        if differences:
            self.fail(f"{len(differences)} of {len(frames)} frames differ:\n" + "\n".join(differences[:5]))
    return test


class FrameSets(unittest.TestCase):
    def test_every_set_is_checked(self):
        present = sorted(name[:-7] for name in os.listdir(FRAME_SETS) if name.endswith(".frames"))
        self.assertEqual(present, sorted(FRAME_SET_NAMES))


FRAME_SET_NAMES = ["deep", "truncated", "malformed", "unknown", "illegal", "rules", "ecc", "mixed",
                   "cyclic", "oddlen", "nodes64"]
for _name in FRAME_SET_NAMES:
    setattr(FrameSets, f"test_set_{_name}", frame_set_test(_name))


class Library(unittest.TestCase):
    def test_exported_pieces_and_unloaded_image(self):
        directory = os.path.join(SCRATCH, "probe")
        os.makedirs(directory, exist_ok=True)
        program = os.path.join(directory, "probe")
        built = subprocess.run(["g++", "-std=c++17", "-O1", "-I", os.path.join(ROOT, "model", "include"),
                                os.path.join(HERE, "probe.cc"), LIBRARY, "-o", program],
                               capture_output=True, text=True, timeout=110)
        self.assertEqual(built.returncode, 0, built.stderr)
        done = subprocess.run([program], capture_output=True, text=True, timeout=30)
        self.assertEqual(done.returncode, 0, done.stderr)
        lines = done.stdout.splitlines()
        self.assertEqual(lines[0], "unloaded 3 0 0")
        data = bytes((i * 37 + 1) & 0xFF for i in range(17))
        for length in range(18):
            self.assertEqual(lines[1 + length], f"crc {length} {formats.crc64(data[:length]):016x}")
        for bit in range(64):
            self.assertEqual(lines[19 + bit], f"check {bit} {formats.secded_check(1 << bit):02x}")
        self.assertEqual(lines[83], f"dense {formats.secded_check(0x8123456789ABCDEF):02x}")
        self.assertEqual(len(lines), 84)


if __name__ == "__main__":
    sys.path.insert(0, os.path.join(HERE, "..", "compiler"))
    import harness
    harness.main(sys.modules[__name__])
