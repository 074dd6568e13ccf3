import os
import re
import shlex
import subprocess
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import formats  # noqa: E402
from formats import Node, Profile, Tables  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
UNIT = os.path.join(ROOT, "tests", "cases", "unit")
CASES = os.path.join(ROOT, "tests", "cases")
# make passes its BUILD folder down, relative to the checkout unless absolute
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"))
SCRATCH = os.path.join(BUILD, "unittests", "compiler")

# the selfcheck points this at a broken copy or a wrapper
IPFC = shlex.split(os.environ.get("IPFC", f"{sys.executable} {ROOT}/tools/ipfc/ipfc.py"))

SMALL_GRAPH = os.path.join(UNIT, "small.graph")
SMALL_RULES = os.path.join(UNIT, "small.rules")

FORWARD, CAPTURE = 1, 2


def ipv4(text):
    return int.from_bytes(bytes(int(part) for part in text.split(".")), "big")


# small.graph as the chapter encodes it, written out by hand
ETH, VLAN, IP4, SIX, UDP, SPLIT, TCP, ACCEPT = range(8)
SMALL_NODES = [
    Node(key_word=6, key_mask=0xFFFF, len_base=14, span=14, default_next=ACCEPT,
         trans=[(0x8100, VLAN), (0x0800, IP4), (0x86DD, SIX)], desc=[(0, 12, 2)]),
    Node(key_word=1, key_mask=0xFFFF, len_base=4, span=4, default_next=ACCEPT,
         trans=[(0x0800, IP4)], desc=[(1, 0, 2), (0, 2, 2)]),
    Node(key_word=4, key_mask=0x00FF, len_mask=0x0F, len_scale=2, min_len=20, span=18,
         default_next=ACCEPT, trans=[(6, SPLIT), (17, UDP)],
         desc=[(2, 9, 1), (3, 12, 4), (5, 15, 3)]),
    Node(key_word=3, key_mask=0xFF00, len_off=3, len_mask=0xF0, len_shift=4, len_scale=3,
         len_base=8, min_len=16, span=40, default_next=ACCEPT, trans=[(0x1100, UDP)]),
    Node(len_base=8, span=4, default_next=ACCEPT, desc=[(20, 0, 4)]),
    Node(key_word=6, key_mask=0xF000, span=14, default_next=ACCEPT, trans=[(0x5000, TCP)]),
    Node(terminal=True, span=20, desc=[(20, 0, 4), (23, 13, 1)]),
    Node(terminal=True),
]

SMALL_PROFILES = [
    Profile(keys=[(3, 0xFFFFFFFF), (20, 0xFFFF0000), (2, 0xFF)]),
    Profile(keys=[(3, 0xFFFFFFFF), (0, 0xFFFFFFFF)], port=True),
    None,
    Profile(keys=[(1, 0x0FFF)]),
]
SMALL_EXCEPTIONS = [FORWARD, CAPTURE, FORWARD | CAPTURE, 0]
SMALL_PORTS = [0, 0, 0, 0, FORWARD, 0, FORWARD, FORWARD | CAPTURE]

# (rule, profile, port, {slot: value}, action) in file order
SMALL_RULES_TABLE = [
    (0, 0, 0, {3: ipv4("10.1.2.3"), 20: 0x01BB0000, 2: 6}, FORWARD),
    (7, 0, 0, {3: ipv4("192.168.0.1"), 20: 0x00350000, 2: 17}, CAPTURE),
    (3, 1, 2, {3: ipv4("172.16.0.9"), 0: 0x0800}, FORWARD | CAPTURE),
    (2047, 1, 7, {3: 0, 0: 0x86DD}, 0),
    (12, 3, 0, {1: 100}, FORWARD),
    (5, 3, 0, {1: 0xFFF}, 0),
    (1, 0, 0, {3: 0, 20: 0, 2: 0}, FORWARD),
    (9, 1, 0, {3: 0xFFFFFFFF, 0: 0xFFFF}, FORWARD),
]


def rule_key(profile_number, profiles, port, values):
    fields = [0] * 24
    for slot, value in values.items():
        fields[slot] = value
    return formats.lookup_key(profile_number, profiles[profile_number], port, fields)


def place_in_order(rules, profiles):
    # first free entry of h1, then of h2
    tables = {}
    placed = {}
    for rule, profile, port, values, action in rules:
        key = rule_key(profile, profiles, port, values)
        h1, h2, tag = formats.split_hash(formats.crc64(key))
        for choice, entry in ((1, 2 * h1), (1, 2 * h1 + 1), (2, 1024 + 2 * h2), (2, 1025 + 2 * h2)):
            if entry not in tables:
                tables[entry] = (profile, tag, rule, action)
                placed[rule] = (entry, choice, profile, h1, h2, tag, key)
                break
        else:
            raise AssertionError(f"rule {rule} needs a move, the small set should not")
    return tables, placed


def expected_small_tables():
    tables = Tables(nodes=SMALL_NODES, profiles=SMALL_PROFILES,
                    exception_actions=SMALL_EXCEPTIONS, port_actions=SMALL_PORTS)
    entries, placed = place_in_order(SMALL_RULES_TABLE, SMALL_PROFILES)
    for entry, (profile, tag, rule, action) in entries.items():
        tables.place(entry, profile, tag, rule, action)
    return tables, placed


def run_ipfc(arguments, env=None):
    return subprocess.run(IPFC + arguments, capture_output=True, text=True, timeout=60,
                          env=env)


def fresh_dir(name):
    path = os.path.join(SCRATCH, name)
    os.makedirs(path, exist_ok=True)
    for entry in os.listdir(path):
        os.remove(os.path.join(path, entry))
    return path


def describe_word(address):
    if address < 0x0400:
        return f"node {address // 16} word {address % 16}"
    if address < 0x0420:
        return f"profile {(address - 0x400) // 8} word {(address - 0x400) % 8}"
    if address < 0x0428:
        return f"exception action {address - 0x420 + 1}"
    if address < 0x0430:
        return f"port {address - 0x428} default action"
    return f"entry {(address - 0x1000) // 4} word {(address - 0x1000) % 4}"


class ImageCase(unittest.TestCase):
    def compile_small(self, directory, extra=()):
        image = os.path.join(directory, "small.img")
        mapping = os.path.join(directory, "small.map")
        done = run_ipfc(["--graph", SMALL_GRAPH, "--rules", SMALL_RULES, "-o", image,
                         "--map", mapping, *extra])
        self.assertEqual(done.returncode, 0, done.stderr)
        return image, mapping

    def assertWordsEqual(self, words, expected, addresses):
        differences = []
        for address in addresses:
            if words.get(address) != expected[address]:
                got = words.get(address)
                got = "absent" if got is None else f"{got:08x}"
                differences.append(f"{address:04x} ({describe_word(address)}): "
                                   f"image {got}, chapter {expected[address]:08x}")
        if differences:
            self.fail(f"{len(differences)} words differ:\n" + "\n".join(differences[:40]))


class Checks(unittest.TestCase):
    def test_crc64_known_values(self):
        self.assertEqual(formats.crc64(b""), 0)
        self.assertEqual(formats.crc64(bytes(17)), 0)
        # a lone 1 bit in the last byte leaves x^64 mod P, the polynomial itself
        self.assertEqual(formats.crc64(b"\x01"), 0x42F0E1EBA9EA3693)
        self.assertEqual(formats.crc64(b"\x00\x01"), 0x42F0E1EBA9EA3693)
        self.assertEqual(formats.crc64(b"\x02"), 0x85E1C3D753D46D26)
        # x^71 mod P: the top bit of P is clear, so the first six doublings only shift
        value = 0x42F0E1EBA9EA3693
        for _ in range(7):
            value = ((value << 1) ^ (0x42F0E1EBA9EA3693 if value >> 63 else 0)) & formats.MASK64
        self.assertEqual(formats.crc64(b"\x80"), value)
        # the published check value of this CRC (ECMA-182 parameters)
        self.assertEqual(formats.crc64(b"123456789"), 0x6C40DF5F0B497347)
        left, right = bytes(range(17)), bytes(range(100, 117))
        self.assertEqual(formats.crc64(bytes(a ^ b for a, b in zip(left, right))),
                         formats.crc64(left) ^ formats.crc64(right))

    def test_secded_known_values(self):
        self.assertEqual(formats.DATA_POSITIONS[:6], [3, 5, 6, 7, 9, 10])
        self.assertEqual(formats.DATA_POSITIONS[-1], 71)
        self.assertEqual(len(formats.DATA_POSITIONS), 64)
        self.assertEqual(formats.secded_check(0), 0)
        # d[0] at position 3 sets c[0] and c[1], and c[7] makes the parity even
        self.assertEqual(formats.secded_check(1), 0x83)
        # d[1] at position 5: c[0], c[2], c[7]
        self.assertEqual(formats.secded_check(2), 0x85)
        # d[63] at position 71 = 0b1000111: c[0], c[1], c[2], c[6], even count so c[7] = 1
        self.assertEqual(formats.secded_check(1 << 63), 0xC7)
        # d[0] ^ d[1]: positions 3 ^ 5 = 6, two data bits so c[7] = 0
        self.assertEqual(formats.secded_check(3), 0x06)

    def test_secded_decode_outcomes(self):
        data = 0x8123456789ABCDEF
        check = formats.secded_check(data)
        self.assertEqual(formats.secded_decode(data, check), ("clean", data))
        for bit in range(64):
            self.assertEqual(formats.secded_decode(data ^ 1 << bit, check), ("corrected", data))
        for bit in range(8):
            self.assertEqual(formats.secded_decode(data, check ^ 1 << bit), ("corrected", data))
        self.assertEqual(formats.secded_decode(data ^ 0b11, check)[0], "double")
        self.assertEqual(formats.secded_decode(data ^ 1, check ^ 0x80)[0], "double")
        # positions 71 ^ 6 ^ 9 = 72, an odd count of flips with no position to blame
        bits = [63, 2, 4]
        syndrome = 0
        for bit in bits:
            syndrome ^= formats.DATA_POSITIONS[bit]
        self.assertGreater(syndrome, 71)
        flipped = data
        for bit in bits:
            flipped ^= 1 << bit
        self.assertEqual(formats.secded_decode(flipped, check)[0], "double")


class SmallImage(ImageCase):
    @classmethod
    def setUpClass(cls):
        cls.directory = fresh_dir("small")
        done = run_ipfc(["--graph", SMALL_GRAPH, "--rules", SMALL_RULES,
                         "-o", os.path.join(cls.directory, "small.img"),
                         "--map", os.path.join(cls.directory, "small.map")])
        cls.compiled = done
        cls.expected, cls.placed = expected_small_tables()

    def setUp(self):
        self.assertEqual(self.compiled.returncode, 0, self.compiled.stderr)
        self.comments, self.words, self.order = formats.read_image(
            os.path.join(self.directory, "small.img"))
        self.expected_words = self.expected.words()

    def test_address_ranges_and_order(self):
        self.assertEqual(self.order, formats.IMAGE_ADDRESSES)
        self.assertTrue(self.comments and self.comments[0].startswith("#"))
        with open(os.path.join(self.directory, "small.img")) as image:
            self.assertTrue(image.readline().startswith("#"), "first line is not a comment")

    def test_node_words(self):
        self.assertWordsEqual(self.words, self.expected_words, range(0x0000, 0x0400))

    def test_profile_words(self):
        self.assertWordsEqual(self.words, self.expected_words, range(0x0400, 0x0420))

    def test_action_words(self):
        self.assertWordsEqual(self.words, self.expected_words,
                              [a for a in formats.IMAGE_ADDRESSES if 0x0420 <= a < 0x0430])

    def test_classifier_entries(self):
        self.assertWordsEqual(self.words, self.expected_words, range(0x1000, 0x3000))

    def test_entries_decode_to_their_rules(self):
        for rule, (entry, _, profile, h1, h2, tag, key) in self.placed.items():
            base = 0x1000 + 4 * entry
            data = self.words[base + 1] << 32 | self.words[base]
            check = self.words[base + 2]
            with self.subTest(rule=rule, entry=entry):
                self.assertIn(entry, (2 * h1, 2 * h1 + 1, 1024 + 2 * h2, 1025 + 2 * h2))
                self.assertEqual(formats.secded_decode(data, check), ("clean", data))
                self.assertEqual(check, formats.secded_check(data))
                self.assertEqual(self.words[base + 3], 0)
                self.assertEqual(data >> 63, 1)
                self.assertEqual(data >> 61 & 3, profile)
                self.assertEqual(data >> 15 & (1 << 46) - 1, tag)
                self.assertEqual(data >> 4 & 0x7FF, rule)

    def test_map_columns(self):
        with open(os.path.join(self.directory, "small.map")) as source:
            lines = source.read().splitlines()
        self.assertTrue(lines[0].startswith("#") and lines[1].startswith("#"))
        rows = [line.split() for line in lines[2:]]
        self.assertEqual([int(row[0]) for row in rows], sorted(self.placed))
        for row in rows:
            entry, choice, profile, h1, h2, tag, key = self.placed[int(row[0])]
            self.assertEqual(row[1:], [str(entry), str(choice), str(profile), str(h1), str(h2),
                                       f"{tag:012x}", key.hex()], f"map line of rule {row[0]}")


    def test_profile_word0_by_hand(self):
        # enabled in bit 31, port in bit 30, key slot k enabled in bit 8k + 5 and sel in 8k + 4 to 8k
        self.assertEqual(f"{self.words[0x0400]:08x}", "80223423")
        self.assertEqual(f"{self.words[0x0408]:08x}", "c0002023")
        self.assertEqual(f"{self.words[0x0410]:08x}", "00000000")
        self.assertEqual(f"{self.words[0x0418]:08x}", "80000021")
        self.assertEqual([self.words[0x0418 + 1 + k] for k in range(4)], [0x0FFF, 0, 0, 0])


class KeySlots(ImageCase):
    # profiles of one to four key slots, read back from the image through the chapter's layout
    @classmethod
    def setUpClass(cls):
        cls.directory = fresh_dir("key_slots")
        cls.image = os.path.join(cls.directory, "key_slots.img")
        cls.mapping = os.path.join(cls.directory, "key_slots.map")
        cls.compiled = run_ipfc(["--graph", SMALL_GRAPH, "--rules", os.path.join(UNIT, "key_slots.rules"),
                                 "-o", cls.image, "--map", cls.mapping])

    def setUp(self):
        self.assertEqual(self.compiled.returncode, 0, self.compiled.stderr)
        _, self.words, _ = formats.read_image(self.image)
        self.tables = formats.decode_tables(self.words)

    def test_unused_slots_are_off_and_zero(self):
        slots = {0: [1], 1: [3, 2], 2: [23, 3, 0], 3: [0, 20, 2, 3]}
        for number, used in slots.items():
            word0 = self.words[0x0400 + 8 * number]
            with self.subTest(profile=number):
                self.assertEqual(word0 >> 31, 1)
                self.assertEqual(word0 >> 30 & 1, int(number in (1, 3)))
                self.assertEqual([word0 >> (8 * k + 5) & 1 for k in range(4)],
                                 [int(k < len(used)) for k in range(4)])
                self.assertEqual([word0 >> (8 * k) & 0x1F for k in range(4)], used + [0] * (4 - len(used)))
                self.assertEqual([word0 >> (8 * k + 6) & 3 for k in range(3)], [0, 0, 0])
                for k in range(len(used), 4):
                    self.assertEqual(self.words[0x0400 + 8 * number + 1 + k], 0)

    def test_rule_keys_from_the_decoded_profiles(self):
        values = {0: {1: 0x123}, 1: {3: 0x0A000001, 2: 17},
                  2: {23: 0x40, 3: 0xC0A80700, 0: 0x0800},
                  3: {0: 0x0800, 20: 0x01BB0000, 2: 6, 3: 0xAC100002}}
        ports = {0: 0, 1: 5, 2: 0, 3: 6}
        with open(self.mapping) as source:
            rows = [line.split() for line in source if not line.startswith("#")]
        self.assertEqual([int(row[0]) for row in rows], [0, 1, 2, 3])
        for row in rows:
            rule = int(row[0])
            fields = [0xA5A5A5A5] * 24
            for slot, value in values[rule].items():
                fields[slot] = value
            key = formats.lookup_key(rule, self.tables.profiles[rule], ports[rule], fields)
            self.assertEqual(row[7], key.hex(), f"rule {rule}")
            entry = int(row[1])
            data = self.words[0x1000 + 4 * entry + 1] << 32 | self.words[0x1000 + 4 * entry]
            self.assertEqual(data >> 15 & (1 << 46) - 1, formats.split_hash(formats.crc64(key))[2])


class Span(ImageCase):
    def test_span_derivation(self):
        directory = fresh_dir("span")
        image = os.path.join(directory, "spans.img")
        done = run_ipfc(["--graph", os.path.join(UNIT, "spans.graph"), "-o", image])
        self.assertEqual(done.returncode, 0, done.stderr)
        _, words, _ = formats.read_image(image)
        spans = [words[16 * n + 2] >> 8 & 0xFF for n in range(7)]
        # key end, length byte end, field end, span line, then two terminals
        self.assertEqual(spans[:4], [42, 51, 63, 70])
        self.assertEqual(spans[5:], [30, 12])

    def test_span_of_keyless_node(self):
        # 2*key_word + 2 with key_word 0 is 2, so a bare zero-length node still checks a word
        directory = fresh_dir("span_keyless")
        image = os.path.join(directory, "spans.img")
        done = run_ipfc(["--graph", os.path.join(UNIT, "spans.graph"), "-o", image])
        self.assertEqual(done.returncode, 0, done.stderr)
        _, words, _ = formats.read_image(image)
        self.assertEqual(words[16 * 4 + 2] >> 8 & 0xFF, 2)


def parse_expectation(path):
    with open(path, "rb") as source:
        first = source.readline().decode("ascii", "replace")
    match = re.match(r"# expect ([\d|]+|-): (.*)$", first.strip())
    if not match:
        raise AssertionError(f"{path}: first line has no '# expect LINE: MESSAGE'")
    line = None if match.group(1) == "-" else "(" + match.group(1) + ")"
    pattern = ".*".join(re.escape(part) for part in match.group(2).split("..."))
    return line, pattern


# every refusal named in the compiler's error table that a test input reaches
GRAPH_REFUSALS = [
    "key_window", "key_span", "length_window", "length_span", "field_window", "field_span",
    "span_line", "slot_extract_24", "slot_declared_24", "slot_twice", "slot_twice_number",
    "transitions_9", "fields_5", "transition_twice", "transition_twice_value", "odd_length",
    "odd_key", "transition_mask", "unknown_keyword", "not_number", "undefined_node",
    "node_twice", "no_default", "no_length", "terminal_key", "terminal_default",
    "not_ascii", "extra_word", "width_zero", "width_5", "no_nodes", "length_256",
    "slot_name_twice", "length_mask_zero", "trans_no_key", "outside_node", "missing_offset",
    "bad_node_name", "bad_slot_name", "given_twice", "length_no_mask", "length_option",
    "slot_undeclared", "terminal_min", "terminal_length",
]
RULE_REFUSALS = [
    "rule_twice", "same_key", "rule_2048", "value_mask", "missing_field", "field_twice",
    "undefined_profile", "not_key", "keys_5", "bad_port_list", "unknown_exception",
    "unknown_action", "slot_not_in_graph", "no_drop_forward", "profile_4", "slot_twice",
    "value_wide", "profile_no_keys", "outside_profile", "profile_twice_number",
    "profile_twice_name", "bad_profile_name", "action_twice", "capture_twice", "value_not_number",
]


class Refusals(unittest.TestCase):
    def refuse(self, arguments, directory, where, line, pattern):
        image = os.path.join(directory, "out.img")
        mapping = os.path.join(directory, "out.map")
        done = run_ipfc(arguments + ["-o", image, "--map", mapping])
        self.assertEqual(done.returncode, 1, f"exit status, stderr: {done.stderr!r}")
        errors = done.stderr.splitlines()
        self.assertEqual(len(errors), 1, f"expected one line, got {done.stderr!r}")
        # a whole-file error may go without a line
        prefix = re.escape(f"ipfc: {where}") + (":" + line if line is not None else r"(:\d+)?")
        self.assertRegex(errors[0], "^" + prefix + ": error: " + pattern + "$")
        self.assertEqual(os.listdir(directory), [], "a refused input left files behind")

    def test_every_case_file_is_listed(self):
        present = sorted(os.listdir(os.path.join(UNIT, "refuse")))
        listed = sorted([n + ".graph" for n in GRAPH_REFUSALS] + [n + ".rules" for n in RULE_REFUSALS])
        self.assertEqual(present, listed)

    def test_graph_of_65_nodes(self):
        directory = fresh_dir("nodes")
        for count in (64, 65):
            path = os.path.join(SCRATCH, f"chain{count}.graph")
            with open(path, "w") as out:
                for n in range(count - 1):
                    out.write(f"node n{n}\n    length 2\n    default n{n + 1}\n")
                out.write(f"node n{count - 1}\n    terminal\n")
            image = os.path.join(directory, f"chain{count}.img")
            done = run_ipfc(["--graph", path, "-o", image])
            if count == 64:
                self.assertEqual(done.returncode, 0, done.stderr)
                _, words, _ = formats.read_image(image)
                self.assertEqual(words[16 * 63] >> 31, 1)
                self.assertEqual(words[16 * 62] >> 24 & 0x3F, 63)
            else:
                self.assertEqual(done.returncode, 1)
                self.assertRegex(done.stderr.strip(),
                                 "^" + re.escape(f"ipfc: {path}:") + f"{3 * 64 + 1}"
                                 + ": error: more than 64 nodes$")
                self.assertFalse(os.path.exists(image))

    def test_missing_input(self):
        directory = fresh_dir("missing")
        path = os.path.join(UNIT, "no_such.graph")
        done = run_ipfc(["--graph", path, "-o", os.path.join(directory, "out.img")])
        self.assertEqual(done.returncode, 1)
        self.assertRegex(done.stderr.strip(), "^ipfc: " + re.escape(path) + r".*error: cannot read: ")
        self.assertEqual(os.listdir(directory), [])

    def test_cannot_write(self):
        directory = fresh_dir("unwritable")
        image = os.path.join(directory, "missing_folder", "out.img")
        done = run_ipfc(["--graph", SMALL_GRAPH, "--rules", SMALL_RULES, "-o", image])
        self.assertEqual(done.returncode, 1)
        self.assertRegex(done.stderr.strip(), "^ipfc: .*error: cannot write " + re.escape(image) + ": ")
        self.assertEqual(os.listdir(directory), [])

    def test_bad_command_line(self):
        directory = fresh_dir("usage")
        for arguments in (["-o", os.path.join(directory, "out.img")],
                          ["--graph", SMALL_GRAPH],
                          ["--graph", SMALL_GRAPH, "-o", os.path.join(directory, "out.img"),
                           "--bogus"]):
            with self.subTest(arguments=arguments):
                done = run_ipfc(arguments)
                self.assertEqual(done.returncode, 2, done.stderr)
                self.assertEqual(os.listdir(directory), [])

    def test_bad_ecc_injection(self):
        directory = fresh_dir("inject_bad")
        for spec in ("2048:0", "0:72", "5", "x:1", "-1:3"):
            with self.subTest(spec=spec):
                done = run_ipfc(["--graph", SMALL_GRAPH, "--rules", SMALL_RULES,
                                 "-o", os.path.join(directory, "out.img"), "--inject-ecc", spec])
                self.assertNotEqual(done.returncode, 0)
                self.assertTrue(done.stderr.strip())
                self.assertEqual(os.listdir(directory), [])


def refusal_test(name, suffix):
    def test(self):
        path = os.path.join(UNIT, "refuse", name + suffix)
        line, pattern = parse_expectation(path)
        if suffix == ".graph":
            arguments = ["--graph", path, "--rules", SMALL_RULES]
        else:
            arguments = ["--graph", SMALL_GRAPH, "--rules", path]
        self.refuse(arguments, fresh_dir("refuse"), path, line, pattern)
    return test


for _name in GRAPH_REFUSALS:
    setattr(Refusals, f"test_graph_{_name}", refusal_test(_name, ".graph"))
for _name in RULE_REFUSALS:
    setattr(Refusals, f"test_rules_{_name}", refusal_test(_name, ".rules"))


def solve_gf2(rows, target):
    # x with row . x = bit for every row over GF(2), free variables zero
    pivots = []
    for row, bit in zip(rows, target):
        for pivot, (pivot_row, pivot_bit) in pivots:
            if row >> pivot & 1:
                row ^= pivot_row
                bit ^= pivot_bit
        if row == 0:
            if bit:
                return None
            continue
        pivot = row.bit_length() - 1
        for index, (other, (other_row, other_bit)) in enumerate(pivots):
            if other_row >> pivot & 1:
                pivots[index] = (other, (other_row ^ row, other_bit ^ bit))
        pivots.append((pivot, (row, bit)))
    solution = 0
    for pivot, (row, bit) in pivots:
        if bit:
            solution |= 1 << pivot
    return solution


class Placement(unittest.TestCase):
    def test_tag_clash_refused(self):
        # crc is linear, so a key difference whose crc touches only h2 gives two keys
        # with the same tag and the same h1 bucket
        profile = SMALL_PROFILES[0]
        base = {3: ipv4("10.9.8.7"), 20: 0x12340000, 2: 6}
        base_key = rule_key(0, SMALL_PROFILES, 0, base)
        free_bits = []
        for byte in range(1, 13):
            for bit in range(8):
                mask = profile.keys[(byte - 1) // 4][1]
                if mask >> ((3 - (byte - 1) % 4) * 8 + bit) & 1:
                    free_bits.append((byte, bit))
        columns = []
        for byte, bit in free_bits:
            delta = bytearray(17)
            delta[byte] = 1 << bit
            columns.append(formats.crc64(bytes(delta)))
        wanted = [b for b in range(64) if not 9 <= b <= 17]
        rows = []
        for b in wanted:
            row = 0
            for index, column in enumerate(columns):
                row |= (column >> b & 1) << index
            rows.append(row)
        nonzero = None
        for forced in range(len(free_bits)):
            extra_row = 1 << forced
            solution = solve_gf2(rows + [extra_row], [0] * len(wanted) + [1])
            if solution:
                nonzero = solution
                break
        self.assertIsNotNone(nonzero, "no key difference found")
        delta = bytearray(17)
        for index, (byte, bit) in enumerate(free_bits):
            if nonzero >> index & 1:
                delta[byte] |= 1 << bit
        other_key = bytes(a ^ b for a, b in zip(base_key, delta))
        first, second = formats.crc64(base_key), formats.crc64(other_key)
        self.assertEqual(first >> 18, second >> 18)
        self.assertEqual(first & 0x1FF, second & 0x1FF)
        self.assertNotEqual(first, second)

        def values(key):
            return (int.from_bytes(key[1:5], "big"), int.from_bytes(key[5:9], "big"), key[12])

        directory = fresh_dir("tagclash")
        path = os.path.join(SCRATCH, "tagclash.rules")
        with open(SMALL_RULES) as source:
            header = [line for line in source if not line.startswith("rule ")]
        with open(path, "w") as out:
            out.writelines(header)
            for rule, key in ((40, base_key), (41, other_key)):
                address, ports, proto = values(key)
                out.write(f"rule {rule} flow source={address:#x} ports={ports:#x} proto={proto} forward\n")
        line = len(header) + 2
        done = run_ipfc(["--graph", SMALL_GRAPH, "--rules", path,
                         "-o", os.path.join(directory, "out.img")])
        self.assertEqual(done.returncode, 1, done.stderr)
        self.assertRegex(done.stderr.strip(), "^" + re.escape(f"ipfc: {path}:")
                         + rf"({line - 1}|{line})" + ": error: rules 40 and 41 share a bucket "
                         "with the same profile and tag$")
        self.assertEqual(os.listdir(directory), [])

    def test_reference_tagclash_refused(self):
        directory = fresh_dir("tagclash_reference")
        done = run_ipfc(["--graph", os.path.join(CASES, "graph", "reference.graph"),
                         "--rules", os.path.join(CASES, "rules", "tagclash.rules"),
                         "-o", os.path.join(directory, "out.img")])
        self.assertEqual(done.returncode, 1, done.stderr)
        self.assertIn("error: rules 0 and 1 share a bucket with the same profile and tag",
                      done.stderr)
        self.assertEqual(os.listdir(directory), [])

    def test_capacity_2048(self):
        graph = os.path.join(CASES, "graph", "reference.graph")
        directory = fresh_dir("capacity")
        image = os.path.join(directory, "overfull.img")
        mapping = os.path.join(directory, "overfull.map")
        done = run_ipfc(["--graph", graph, "--rules", os.path.join(CASES, "rules", "overfull.rules"),
                         "-o", image, "--map", mapping])
        self.assertEqual(done.returncode, 1, done.stderr)
        self.assertRegex(done.stderr.strip(), r"^ipfc: .*overfull\.rules:\d+: error: cannot place rule \d+: ")
        self.assertEqual(os.listdir(directory), [])

        rules_path = os.path.join(CASES, "rules", "reference.rules")
        image = os.path.join(directory, "reference.img")
        done = run_ipfc(["--graph", graph, "--rules", rules_path, "-o", image])
        self.assertEqual(done.returncode, 0, done.stderr)
        _, words, _ = formats.read_image(image)
        rules = read_rule_set(graph, rules_path)
        self.assertGreaterEqual(len(rules), 1800)
        stored = {}
        for entry in range(2048):
            base = 0x1000 + 4 * entry
            data = words[base + 1] << 32 | words[base]
            self.assertEqual(words[base + 2], formats.secded_check(data), f"check bits of entry {entry}")
            if data >> 63:
                stored[data >> 4 & 0x7FF] = (entry, data)
        self.assertEqual(sorted(stored), sorted(rules))
        for rule, (profile, key, action) in rules.items():
            entry, data = stored[rule]
            h1, h2, tag = formats.split_hash(formats.crc64(key))
            self.assertIn(entry, (2 * h1, 2 * h1 + 1, 1024 + 2 * h2, 1025 + 2 * h2), f"rule {rule}")
            self.assertEqual(data, formats.entry_data(profile, tag, rule, action), f"rule {rule}")


def read_rule_set(graph_path, rules_path):
    # only the lines that the reference set uses
    slots = {}
    with open(graph_path) as source:
        for line in source:
            words = line.split("#")[0].split()
            if words[:1] == ["slot"]:
                slots[words[1]] = int(words[2], 0)
    profiles, names, rules = [None] * 4, {}, {}

    def number(text):
        if text.count(".") == 3:
            return ipv4(text)
        return int(text, 0)

    current = None
    with open(rules_path) as source:
        for line in source:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "profile":
                current = Profile()
                profiles[int(words[1])] = current
                names[words[2]] = (int(words[1]), [])
                current_names = names[words[2]][1]
            elif words[0] == "key":
                mask = int(words[3], 0) if len(words) > 2 else 0xFFFFFFFF
                current.keys.append((slots[words[1]], mask))
                current_names.append(words[1])
            elif words[0] == "port":
                current.port = True
            elif words[0] == "rule":
                profile_number, key_names = names[words[2]]
                assignments = dict(word.split("=") for word in words[3:] if "=" in word)
                actions = [word for word in words[3:] if "=" not in word]
                action = (FORWARD if actions[0] == "forward" else 0) | (CAPTURE if "capture" in actions else 0)
                fields = [0] * 24
                for name in key_names:
                    fields[slots[name]] = number(assignments[name])
                port = int(assignments.get("port", "0"))
                key = formats.lookup_key(profile_number, profiles[profile_number], port, fields)
                rules[int(words[1])] = (profile_number, key, action)
    return rules


class Behaviour(ImageCase):
    def test_cyclic_graph_warns(self):
        directory = fresh_dir("cycle")
        path = os.path.join(UNIT, "cycle.graph")
        image = os.path.join(directory, "cycle.img")
        done = run_ipfc(["--graph", path, "-o", image])
        self.assertEqual(done.returncode, 0, done.stderr)
        lines = done.stderr.splitlines()
        self.assertEqual(len(lines), 1, done.stderr)
        self.assertRegex(lines[0], "^" + re.escape(f"ipfc: {path}:") + r"\d+: warning: graph has a cycle: "
                         r"(\w+) -> (\w+ -> )*\1$")
        for name in ("first", "second", "third"):
            self.assertIn(name, lines[0])
        self.assertNotIn("start", lines[0])
        _, words, _ = formats.read_image(image)
        self.assertEqual(words[16 * 3 + 8], 1 << 31 | 1 << 16 | 0xAAAA)

    def test_acyclic_graph_is_quiet(self):
        directory = fresh_dir("quiet")
        done = run_ipfc(["--graph", SMALL_GRAPH, "--rules", SMALL_RULES,
                         "-o", os.path.join(directory, "small.img")])
        self.assertEqual(done.returncode, 0)
        self.assertEqual(done.stderr, "")

    def test_determinism(self):
        outputs = []
        for seed in ("1", "2", "3"):
            directory = fresh_dir("determinism" + seed)
            env = dict(os.environ, PYTHONHASHSEED=seed)
            image, mapping = (os.path.join(directory, "small.img"), os.path.join(directory, "small.map"))
            done = run_ipfc(["--graph", SMALL_GRAPH, "--rules", SMALL_RULES, "-o", image,
                             "--map", mapping], env=env)
            self.assertEqual(done.returncode, 0, done.stderr)
            with open(image, "rb") as one, open(mapping, "rb") as two:
                outputs.append((one.read(), two.read()))
        self.assertEqual(outputs[0], outputs[1])
        self.assertEqual(outputs[0], outputs[2])

    def test_without_rules_everything_drops(self):
        directory = fresh_dir("norules")
        image = os.path.join(directory, "graph.img")
        done = run_ipfc(["--graph", SMALL_GRAPH, "-o", image])
        self.assertEqual(done.returncode, 0, done.stderr)
        _, words, _ = formats.read_image(image)
        expected = Tables(nodes=SMALL_NODES).words()
        self.assertWordsEqual(words, expected, formats.IMAGE_ADDRESSES)

    def test_inject_ecc(self):
        clean_dir, dirty_dir = fresh_dir("inject_clean"), fresh_dir("inject_dirty")
        clean, _ = self.compile_small(clean_dir)
        used = sorted(entry for entry, *_ in self.placed_entries())
        flips = [(used[0], 5), (used[0], 40), (used[1], 64), (used[2], 71), (used[3], 63),
                 (used[3], 70), (7, 0)]
        spec = ",".join(f"{entry}:{bit}" for entry, bit in flips)
        dirty, _ = self.compile_small(dirty_dir, ["--inject-ecc", spec])
        _, clean_words, _ = formats.read_image(clean)
        _, dirty_words, _ = formats.read_image(dirty)
        expected = dict(clean_words)
        for entry, bit in flips:
            word = 0x1000 + 4 * entry + (0 if bit < 32 else 1 if bit < 64 else 2)
            expected[word] ^= 1 << (bit % 32 if bit < 64 else bit - 64)
        self.assertEqual(sorted(dirty_words), sorted(expected))
        self.assertWordsEqual(dirty_words, expected, sorted(expected))
        outcomes = {}
        for entry in set(e for e, _ in flips):
            base = 0x1000 + 4 * entry
            data = dirty_words[base + 1] << 32 | dirty_words[base]
            outcomes[entry] = formats.secded_decode(data, dirty_words[base + 2])[0]
        self.assertEqual(outcomes, {used[0]: "double", used[1]: "corrected", used[2]: "corrected",
                                    used[3]: "double", 7: "corrected"})

    def placed_entries(self):
        _, placed = expected_small_tables()
        return [value for value in placed.values()]


if __name__ == "__main__":
    import harness
    harness.main(sys.modules[__name__])
