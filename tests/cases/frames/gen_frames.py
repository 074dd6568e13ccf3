#!/usr/bin/env python3
import contextlib
import io
import os
import struct
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "tools", "ipfc"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases", "rules"))

from gen_rules import Stream  # noqa: E402
from graph import parse_graph  # noqa: E402
from ruleset import RuleSet, parse_rules  # noqa: E402
from table import crc64, place, prepare, rule_key  # noqa: E402

COMMAND = "python3 tests/cases/frames/gen_frames.py"
NAMES = ["NONE", "TRUNCATED", "MALFORMED", "WINDOW", "LIMIT"]
VXLAN_PORT = 4789
MAC_A = bytes.fromhex("020000000001")
MAC_B = bytes.fromhex("020000000002")


class Layer:
    def __init__(self, nodes, data, fields=None):
        self.nodes = nodes
        self.data = data
        self.fields = fields or {}


class Case:
    """One frame and what the Data formats chapter says must come of it."""

    def __init__(self, port, data, note, exception=None, path=None, fields=None, discard=None):
        self.port = port
        self.data = data
        self.note = note
        self.exception = exception
        self.path = path
        self.fields = fields
        self.discard = discard


class Target:
    """An image: its graph for node numbers and slots, its rules for verdicts."""

    def __init__(self, name, graph, rules=None, flips=None):
        self.name = name
        # the cyclic graph warns, which is expected here
        with contextlib.redirect_stderr(io.StringIO()):
            self.graph = parse_graph(os.path.join(ROOT, "tests", "cases", "graph", graph + ".graph"))
        self.nodes = {node.name: node.index for node in self.graph.nodes}
        self.rules = parse_rules(os.path.join(ROOT, "tests", "cases", "rules", rules + ".rules"),
                                 self.graph.slots) if rules else RuleSet()
        self.by_key = {rule_key(rule): rule for rule in self.rules.rules}
        self.flips = flips or {}
        self.entry_of = {}
        if self.flips:
            prepare(self.rules)
            placement = place(self.rules)
            self.entry_of = {rule.number: entry for entry, rule in enumerate(placement.entries) if rule}
            self.rule_at = placement.entries

    def slot(self, name):
        return self.graph.slots[name]

    def verdict(self, port, exception, fields):
        """Kind, action, rule, and the entries corrected and with a double
        error among those read."""
        corrected = double = 0
        if exception:
            return 2, self.rules.exception_actions[exception - 1], 0, 0, 0
        for number in range(4):
            profile = self.rules.profiles.get(number)
            if profile is None:
                continue
            key = bytearray(17)
            key[0] = (port if profile.port else 0) << 2 | number
            for k, (slot, mask, _) in enumerate(profile.keys):
                key[1 + 4 * k:5 + 4 * k] = (fields[slot] & mask).to_bytes(4, "big")
            rule = self.by_key.get(bytes(key))
            crc = crc64(bytes(key))
            h1, h2 = crc & 0x1FF, crc >> 9 & 0x1FF
            for entry in (2 * h1, 2 * h1 + 1, 1024 + 2 * h2, 1025 + 2 * h2):
                errors = len(self.flips.get(entry, ()))
                corrected += errors == 1
                double += errors == 2
            if rule is not None and len(self.flips.get(self.entry_of.get(rule.number), ())) < 2:
                return 0, rule.action, rule.number, corrected, double
        return 1, self.rules.port_actions[port], 0, corrected, double


def with_fcs(data):
    return data + struct.pack("<I", zlib.crc32(data))


def pad(data, length):
    """Pad to `length` bytes before the FCS, at least the 60 of a minimum frame."""
    size = max(length, 60)
    filler = bytes((0x5A + i) & 0xFF for i in range(size - len(data)))
    return data + filler if size > len(data) else data


def checksum(data):
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ip4_bytes(value):
    return value.to_bytes(4, "big")


def ip6_words(value):
    return [value >> (96 - 32 * k) & 0xFFFFFFFF for k in range(4)]


# layer builders, outer or inner
def eth(ethertype, inner=False):
    prefix = "inner_" if inner else ""
    return Layer([prefix + "eth"], MAC_A + MAC_B + struct.pack("!H", ethertype),
                 {prefix + "eth_type": ethertype})


def vlan(tci, ethertype, second=False, inner=False):
    prefix = "inner_" if inner else ""
    node = prefix + ("vlan2" if second else "vlan1")
    if inner:
        fields = {"inner_vlan": tci, "inner_eth_type": ethertype}
    else:
        fields = {"vlan_inner" if second else "vlan_outer": tci, "eth_type": ethertype}
    return Layer([node], struct.pack("!HH", tci, ethertype), fields)


def ipv4(source, destination, proto, payload_length, options=b"", fragment=0, ihl=None, inner=False):
    prefix = "inner_" if inner else ""
    ihl = ihl if ihl is not None else 5 + len(options) // 4
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, 0, 20 + len(options) + payload_length, 0x1234,
                         fragment, 64, proto, 0, ip4_bytes(source), ip4_bytes(destination)) + options
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    second = prefix + ("ip4_first" if fragment & 0x1FFF == 0 else "ip4_later")
    return Layer([prefix + "ip4", second], header,
                 {prefix + "ip_proto": proto, prefix + "ip4_src": source, prefix + "ip4_dst": destination})


def ipv6(source, destination, next_header, payload_length, inner=False):
    header = struct.pack("!IHBB", 0x60000000, payload_length, next_header, 64)
    header += source.to_bytes(16, "big") + destination.to_bytes(16, "big")
    words = ip6_words(destination)
    if inner:
        return Layer(["inner_ip6"], header, {"inner_ip_proto": next_header,
                                             "inner_ip6_dst_0": words[0], "inner_ip6_dst_1": words[1]})
    fields = {"ip_proto": next_header, "ip6_src_0": ip6_words(source)[0], "ip6_src_1": ip6_words(source)[1]}
    fields.update({"ip6_dst_%d" % k: words[k] for k in range(4)})
    return Layer(["ip6", "ip6_fixed"], header, fields)


def extension(kind, next_header, units=0, inner=False):
    prefix = "inner_" if inner else ""
    body = bytes([next_header, units]) + bytes(6 + 8 * units)
    if kind == "route":
        body = body[:2] + bytes([4, 0]) + body[4:]
    return Layer([prefix + kind], body, {prefix + "ip_proto": next_header})


def fragment6(next_header, offset=0, more=True, inner=False):
    prefix = "inner_" if inner else ""
    body = struct.pack("!BBHI", next_header, 0, offset << 3 | int(more), 0xC0FFEE)
    second = prefix + ("frag_first" if offset == 0 else "frag_later")
    return Layer([prefix + "frag", second], body, {prefix + "ip_proto": next_header})


def tcp(source_port, destination_port, flags=0x18, inner=False):
    header = struct.pack("!HHIIBBHHH", source_port, destination_port, 1, 0, 0x50, flags, 8192, 0, 0)
    if inner:
        return Layer(["inner_tcp"], header, {"inner_l4_ports": source_port << 16 | destination_port})
    return Layer(["tcp"], header, {"l4_ports": source_port << 16 | destination_port, "tcp_flags": flags})


def udp(source_port, destination_port, payload_length, inner=False):
    header = struct.pack("!HHHH", source_port, destination_port, 8 + payload_length, 0)
    if inner:
        return Layer(["inner_udp"], header, {"inner_l4_ports": source_port << 16 | destination_port})
    return Layer(["udp"], header, {"l4_ports": source_port << 16 | destination_port})


def icmp(kind, code, inner=False):
    header = struct.pack("!BBHI", kind, code, 0, 0)
    if inner:
        return Layer(["inner_icmp"], header, {"inner_l4_ports": kind << 8 | code})
    return Layer(["icmp"], header, {"icmp_type": kind << 8 | code})


def vxlan(vni):
    return Layer(["vxlan"], struct.pack("!II", 0x08000000, vni << 8), {"vni": vni})


def arp(sender, target):
    body = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, MAC_B, ip4_bytes(sender), bytes(6), ip4_bytes(target))
    return Layer(["arp"], body, {"ip4_src": sender, "ip4_dst": target})


def accept():
    return Layer(["accept"], b"")


class Builder:
    def __init__(self, target):
        self.target = target
        self.cases = []

    def stack(self, layers, length, port=0, note=""):
        """A frame whose walk ends at its last layer, padded to `length`
        bytes before the FCS."""
        data = b"".join(layer.data for layer in layers)
        path = []
        offset = 0
        fields = [0] * 24
        for layer in layers:
            for node in layer.nodes:
                path.append((self.target.nodes[node], offset))
            for name, value in layer.fields.items():
                fields[self.target.slot(name)] = value
            offset += len(layer.data)
        frame = pad(data, length)
        self.cases.append(Case(port, with_fcs(frame), note or " ".join(l.nodes[-1] for l in layers),
                               exception=0, path=path, fields=fields))
        return len(data)

    def raw(self, port, data, note, exception=None, fcs=True, discard=None, path=None):
        frame = with_fcs(data) if fcs else data
        self.cases.append(Case(port, frame, note, exception=exception, discard=discard, path=path))

    def recorded(self, layers, end):
        """Nodes of a stack that pass their presence and extent checks when
        the frame ends after `end` bytes. Within a layer every node but the
        last has length zero."""
        path = []
        offset = 0
        for layer in layers:
            for position, name in enumerate(layer.nodes):
                node = self.target.graph.nodes[self.target.nodes[name]]
                length = len(layer.data) if position == len(layer.nodes) - 1 and not node.terminal else 0
                if offset + node.span > end or offset + length > end:
                    return path
                path.append((node.index, offset))
            offset += len(layer.data)
        return path


# stacks of the reference graph
def deep_ip6(inner_upper="tcp", payload=0, vni=0x123456, flow=None):
    """Two tags, IPv6 with five extension headers of minimum size, UDP and
    VXLAN, then the same inside the tunnel."""
    flow = flow or {}
    inner_source = flow.get("inner_src", 0x20010DB8000000010000000000000001)
    inner_destination = flow.get("inner_dst", 0x20010DB8000000020000000000000002)
    upper_code = {"tcp": 6, "udp": 17, "icmp": 58}[inner_upper]
    if inner_upper == "tcp":
        upper = tcp(40000, 502, 0x12, inner=True)
    elif inner_upper == "udp":
        upper = udp(40001, 20000, payload, inner=True)
    else:
        upper = icmp(128, 0, inner=True)
    inner = [eth(0x88A8, inner=True), vlan(0x2064, 0x8100, inner=True), vlan(0x00C8, 0x86DD, second=True, inner=True),
             ipv6(inner_source, inner_destination, 0, 40 + len(upper.data), inner=True),
             extension("hop", 60, inner=True), extension("dest", 43, inner=True),
             extension("route", 44, inner=True), fragment6(60, inner=True),
             extension("dest_last", upper_code, inner=True), upper]
    inner_length = sum(len(layer.data) for layer in inner)
    outer_payload = 8 + 8 + inner_length + payload
    outer = [eth(0x88A8), vlan(0xA00A, 0x8100), vlan(0x0014, 0x86DD, second=True),
             ipv6(0xFD00A5A5000000000000000000000010, 0xFD000102000000000000000000000020, 0, 40 + outer_payload),
             extension("hop", 60), extension("dest", 43), extension("route", 44), fragment6(60),
             extension("dest_last", 17), udp(49152, VXLAN_PORT, 8 + inner_length + payload), vxlan(vni)]
    return outer + inner


def deep_ip4(inner_upper="tcp", vni=0x00BEEF):
    options = bytes([0x94, 0x04, 0, 0]) + bytes([1] * 36)
    if inner_upper == "tcp":
        upper = tcp(1025, 102, 0x02, inner=True)
    elif inner_upper == "udp":
        upper = udp(1026, 2404, 0, inner=True)
    else:
        upper = icmp(8, 0, inner=True)
    proto = {"tcp": 6, "udp": 17, "icmp": 1}[inner_upper]
    inner = [eth(0x8100, inner=True), vlan(0x6005, 0x8100, inner=True), vlan(0x0006, 0x0800, second=True, inner=True),
             ipv4(0x0A0A0001, 0x0A0A0002, proto, len(upper.data), options, inner=True), upper]
    inner_length = sum(len(layer.data) for layer in inner)
    outer = [eth(0x8100), vlan(0x0007, 0x8100), vlan(0x0008, 0x0800, second=True),
             ipv4(0xC0000201, 0xC0000202, 17, 16 + inner_length, options),
             udp(50000, VXLAN_PORT, 8 + inner_length), vxlan(vni)]
    return outer + inner


def deep_frames(builder):
    for upper in ("tcp", "udp", "icmp"):
        for length in (0, 300, 1522):
            builder.stack(deep_ip6(upper), length, port=length % 8, note="deepest ipv6 stack, inner %s" % upper)
            builder.stack(deep_ip4(upper), length, port=(length + 3) % 8, note="deepest ipv4 stack, inner %s" % upper)
    builder.stack([eth(0x88A8), vlan(0x0FFF, 0x8100), vlan(0xE001, 0x0806, second=True),
                   arp(0xC0A80001, 0xC0A80002)], 0, port=1, note="arp behind two tags")
    builder.stack([eth(0x0800), ipv4(0x0A000001, 0x0A000002, 6, 100, fragment=0x00B9), accept()], 160,
                  port=2, note="ipv4 later fragment, no transport")
    builder.stack([eth(0x86DD), ipv6(1, 2, 44, 108), fragment6(6, offset=185), accept()], 180,
                  port=3, note="ipv6 later fragment, no transport")
    builder.stack([eth(0x0800), ipv4(0x0A000001, 0x0A000002, 6, 20, options=bytes(40)), tcp(1, 2)], 0,
                  port=4, note="ipv4 with 40 bytes of options")
    builder.stack([eth(0x86DD), ipv6(1, 2, 0, 48), extension("hop", 58), icmp(135, 0)], 0,
                  port=5, note="icmpv6 behind hop-by-hop")


def truncation_frames(builder):
    for name, layers in (("ipv6", deep_ip6("tcp")), ("ipv4", deep_ip4("tcp"))):
        full = b"".join(layer.data for layer in layers)
        for cut in range(60, len(full)):
            builder.raw(cut % 8, full[:cut], "deepest %s stack cut at %d bytes" % (name, cut),
                        exception=1, path=builder.recorded(layers, cut))
        # shorter cuts are padded with zeros to a legal frame, so they parse the zeros
        boundaries = []
        offset = 0
        for layer in layers:
            offset += len(layer.data)
            if offset < 60:
                boundaries.append(offset)
        for cut in boundaries:
            builder.raw(0, full[:cut] + bytes(60 - cut), "deepest %s stack cut at %d bytes, zero padded"
                        % (name, cut))


def malformed_frames(builder):
    for ihl in range(5):
        data = pad(b"".join(l.data for l in [eth(0x0800), ipv4(0x0A000001, 0x0A000002, 6, 20, ihl=ihl),
                                            tcp(1, 2)]), 60)
        builder.raw(ihl, data, "outer ipv4 ihl %d" % ihl, exception=2)
        inner = deep_ip4("tcp")
        ip = inner[-2]
        ip.data = bytes([0x40 | ihl]) + ip.data[1:]
        builder.raw(ihl + 1, b"".join(l.data for l in inner), "inner ipv4 ihl %d" % ihl, exception=2)

    # ihl 15 with 40 bytes of options runs past a short frame
    short = b"".join(l.data for l in [eth(0x0800), ipv4(1, 2, 6, 0, options=bytes(40))])[:60]
    builder.raw(0, short, "ipv4 ihl 15 in a 64-byte frame", exception=1)

    # hop-by-hop of 31 units ends at byte 310 of the frame
    header = [eth(0x86DD), ipv6(1, 2, 0, 400), extension("hop", 6, units=30)]
    data = b"".join(l.data for l in header)
    builder.raw(1, pad(data, 400), "ipv6 hop-by-hop past the window", exception=3)
    builder.raw(2, data[:300], "ipv6 hop-by-hop past the end of the frame", exception=1)
    header = [eth(0x86DD), ipv6(1, 2, 60, 2100), extension("dest", 6, units=255)]
    data = b"".join(l.data for l in header)
    builder.raw(3, data[:1522], "ipv6 destination options of 2048 bytes", exception=1)

    # window edge: a longer hop-by-hop header moves the inner tcp header to end
    # exactly at byte 256, or eight bytes past it
    for units, exception in ((2, 0), (3, 3)):
        layers = [extension("hop", 60, units=units) if layer.nodes == ["hop"] else layer
                  for layer in deep_ip6("tcp")]
        size = sum(len(layer.data) for layer in layers)
        if exception == 0:
            builder.stack(layers, 400, port=4, note="deep stack ending at byte %d" % size)
        else:
            builder.raw(5, pad(b"".join(layer.data for layer in layers), 400),
                        "deep stack ending at byte %d" % size, exception=exception)


def unknown_frames(builder):
    for ethertype in (0x88B8, 0x88BA, 0x88F7, 0x9000, 0x0000):
        builder.stack([eth(ethertype), accept()], 0, port=ethertype % 8, note="ethertype 0x%04x" % ethertype)
    builder.stack([eth(0x8100), vlan(0x0064, 0x88B8), accept()], 0, port=1, note="goose behind a tag")
    builder.stack([eth(0x88A8), vlan(0x0064, 0x8100), vlan(0x0065, 0x8100, second=True), accept()], 0,
                  port=2, note="third tag")
    for proto in (47, 50, 132):
        builder.stack([eth(0x0800), ipv4(0x0A000001, 0x0A000002, proto, 20), accept()], 0,
                      port=3, note="ip protocol %d" % proto)
    builder.stack([eth(0x86DD), ipv6(1, 2, 59, 0), accept()], 0, port=4, note="ipv6 no next header")
    builder.stack([eth(0x86DD), ipv6(1, 2, 0, 8), extension("hop", 135), accept()], 0,
                  port=5, note="mobility header after hop-by-hop")
    builder.stack([eth(0x0800), ipv4(0x0A000001, 0x0A000002, 17, 8), udp(4789, 53, 0), accept()], 0,
                  port=6, note="udp to port 53")
    layer = vxlan(77)
    layer.data = bytes(4) + layer.data[4:]
    layer.nodes = ["vxlan"]
    builder.stack([eth(0x0800), ipv4(0x0A000001, 0x0A000002, 17, 16), udp(1, VXLAN_PORT, 8), layer, accept()],
                  0, port=7, note="vxlan without the I flag")
    builder.stack([eth(0x0800), ipv4(0x0A000001, 0x0A000002, 17, 30), udp(1, VXLAN_PORT, 22), vxlan(5),
                   eth(0x0806, inner=True), accept()], 0, port=0, note="inner arp")


def illegal_frames(builder):
    base = b"".join(l.data for l in [eth(0x0800), ipv4(0x0A000001, 0x0A000002, 6, 20), tcp(1, 2)])
    for length in (60, 63, 64, 1526, 1527, 1528, 1600, 2000):
        data = pad(base, length - 4)[:length - 4]
        if 64 <= length <= 1526:
            builder.raw(length % 8, data, "%d-byte frame" % length, exception=0)
        else:
            builder.raw(length % 8, data, "%d-byte frame, discarded by the MAC" % length, discard="length")
    for length in (64, 1000):
        data = with_fcs(pad(base, length - 4))
        data = data[:-1] + bytes([data[-1] ^ 0x01])
        builder.raw(1, data, "%d-byte frame with a bad FCS" % length, fcs=False, discard="fcs")


def rule_frames(builder, per_profile, misses, stream):
    target = builder.target
    counts = {}
    for rule in target.rules.rules:
        number = rule.profile.number
        if counts.get(number, 0) >= per_profile:
            continue
        counts[number] = counts.get(number, 0) + 1
        builder.stack(*frame_for_rule(target, rule, stream))
    for index in range(misses):
        port = index % 8
        source = 0xC6336400 | index
        builder.stack([eth(0x0800), ipv4(source, 0xC6336501, 6, 20), tcp(4000 + index, 80)],
                      stream.below(200), port=port, note="miss on every profile")


def frame_for_rule(target, rule, stream):
    named = {name: value for (slot, mask, name), value in zip(rule.profile.keys, rule.values)}
    port = rule.port if rule.profile.port else stream.below(8)
    length = stream.below(400)
    note = "rule %d, profile %s" % (rule.number, rule.profile.name)
    name = rule.profile.name
    if name == "ip4_flow":
        ports = named["l4_ports"]
        proto = named["ip_proto"]
        upper = tcp(ports >> 16, ports & 0xFFFF) if proto == 6 else udp(ports >> 16, ports & 0xFFFF, 0)
        layers = [eth(0x0800), ipv4(named["ip4_src"], named["ip4_dst"], proto, len(upper.data)), upper]
        if proto == 17:
            layers.append(accept())
        return layers, length, port, note
    if name == "ip4_pair":
        destination_port = named["l4_ports"]
        layers = [eth(0x8100), vlan(0x0003, 0x0800),
                  ipv4(named["ip4_src"], named["ip4_dst"], 6, 20), tcp(30000 + stream.below(1000), destination_port)]
        return layers, length, port, note
    if name == "ip6_prefix":
        destination = named["ip6_dst_0"] << 96 | named["ip6_dst_1"] << 64 | stream.bits(8) << 64 | stream.bits(64)
        layers = [eth(0x86DD), ipv6(0xFE800000000000000000000000000001, destination, 17, 8),
                  udp(546, 547, 0), accept()]
        return layers, length, port, note
    # l2: a tag with priority bits that the profile masks off
    ethertype = named["eth_type"]
    tci = 0xA000 | named["vlan_outer"]
    if ethertype == 0x0800:
        tail = [ipv4(0xC6336401, 0xC6336402, 6, 20), tcp(7, 9)]
    elif ethertype == 0x86DD:
        tail = [ipv6(1, 0x3FFE << 112, 6, 20), tcp(7, 9)]
    elif ethertype == 0x0806:
        tail = [arp(0xC6336401, 0xC6336402)]
    else:
        tail = [accept()]
    return [eth(0x8100), vlan(tci, ethertype)] + tail, length, port, note


def mixed_frames(builder, stream):
    """Traffic for the testbench: every small rule, misses, exceptions and
    deep stacks, in a fixed shuffled order over all eight ports."""
    rule_frames(builder, 1000, 24, stream)
    deep_frames(builder)
    for upper in ("tcp", "udp"):
        builder.stack(deep_ip6(upper), 60 + stream.below(1400), port=stream.below(8), note="deep ipv6")
    full = b"".join(layer.data for layer in deep_ip6("tcp"))
    for _ in range(12):
        cut = 60 + stream.below(len(full) - 60)
        builder.raw(stream.below(8), full[:cut], "deep ipv6 cut at %d bytes" % cut, exception=1)
    for ihl in (0, 3, 4):
        data = pad(b"".join(l.data for l in [eth(0x0800), ipv4(1, 2, 6, 20, ihl=ihl), tcp(1, 2)]), 60)
        builder.raw(stream.below(8), data, "ipv4 ihl %d" % ihl, exception=2)
    illegal_frames(builder)
    order = list(range(len(builder.cases)))
    for index in range(len(order) - 1, 0, -1):
        other = stream.below(index + 1)
        order[index], order[other] = order[other], order[index]
    builder.cases = [builder.cases[index] for index in order]


def cyclic_frames(builder):
    loop = builder.target.nodes["loop"]
    step = builder.target.nodes["step"]
    final = builder.target.nodes["accept"]
    for count in (1, 12, 23):
        data = b"\xaa\xaa" * count + b"\x12\x34"
        path = [(loop, 2 * i) for i in range(count + 1)] + [(final, 2 * count + 2)]
        fields = [0] * 24
        fields[0] = 0x1234
        fields[2] = int.from_bytes(pad(data, 60)[2 * count + 2:2 * count + 4], "big")
        builder.cases.append(Case(count % 8, with_fcs(pad(data, 60)), "%d loops, then accept" % count,
                                  exception=0, path=path, fields=fields))
    builder.raw(0, pad(b"\xaa\xaa" * 24, 60), "24 loops, a 25th transition needed", exception=4)
    builder.raw(1, pad(b"\xaa\xaa" * 200, 400), "200 loop words", exception=4)
    builder.raw(2, pad(b"\xaa\xaa\xbb\xbb" * 12, 100), "loop and step alternating", exception=4)
    builder.raw(3, b"\xaa\xaa" * 30, "loop words filling a 64-byte frame", exception=4)
    # 24 transitions, the last into the terminal, is still legal
    data = b"\xaa\xaa" * 22 + b"\xbb\xbb" + b"\x00\x00"
    path = [(loop, 2 * i) for i in range(23)] + [(step, 46), (final, 48)]
    fields = [0] * 24
    fields[0] = 0xBBBB
    fields[1] = 0x0000
    fields[2] = int.from_bytes(pad(data, 60)[48:50], "big")
    builder.cases.append(Case(4, with_fcs(pad(data, 60)), "24 transitions, the last into accept",
                              exception=0, path=path, fields=fields))


def oddlen_frames(builder):
    nodes = builder.target.nodes
    for size in (0, 1, 2, 3, 4, 7, 8, 40, 41, 240, 241, 242, 254, 255):
        data = MAC_A + MAC_B + b"\x88\xb5" + bytes([size]) + bytes(range(1, 200))
        frame_length = 600 if size >= 240 else 100
        data = pad(data, frame_length)
        if size < 2 or size % 2:
            builder.raw(size % 8, data, "length byte %d" % size, exception=2)
        elif 14 + size + 2 > 256:
            builder.raw(size % 8, data, "length byte %d" % size, exception=3)
        else:
            fields = [0] * 24
            fields[0] = 0x88B5
            fields[1] = size
            fields[2] = int.from_bytes(data[14 + size:16 + size], "big")
            path = [(nodes["eth"], 0), (nodes["sized"], 14), (nodes["tail"], 14 + size)]
            builder.cases.append(Case(size % 8, with_fcs(data), "length byte %d" % size,
                                      exception=0, path=path, fields=fields))
    data = MAC_A + MAC_B + b"\x88\xb5" + bytes([100])
    builder.raw(7, pad(data, 100), "length byte 100 past a 104-byte frame", exception=1)


def ladder_frames(builder):
    nodes = builder.target.nodes
    routes = (
        ("six jumps and two steps to the last ladder node", [0x4000] * 6 + [0x8000] * 2),
        ("one step", [0x8000]),
        ("three jumps", [0x4000] * 3),
    )
    for note, words in routes:
        data = b"".join(struct.pack("!H", word) for word in words) + b"\x00\x00"
        position = 0
        path = []
        fields = [0] * 24
        for index, word in enumerate(words + [0]):
            path.append((nodes["s%d" % position], 2 * index))
            fields[position % 24] = word
            if word == 0x8000:
                position += 1
            elif word == 0x4000:
                position = min(position + 10, 62)
        path.append((nodes["accept"], 2 * len(words) + 2))
        builder.cases.append(Case(len(words) % 8, with_fcs(pad(data, 60)), note, exception=0,
                                  path=path, fields=fields))
    builder.raw(5, pad(b"\x80\x00" * 30, 60), "30 steps", exception=4)


def ecc_frames(builder, stream):
    target = builder.target
    for entry in sorted(target.flips):
        rule = target.rule_at[entry]
        if rule is None:
            raise SystemExit("entry %d holds no rule, choose another for the ecc set" % entry)
        layers, length, port, note = frame_for_rule(target, rule, stream)
        bits = ",".join(str(bit) for bit in target.flips[entry])
        builder.stack(layers, length, port, "%s, entry %d with bit %s flipped" % (note, entry, bits))


def render(builder, description):
    target = builder.target
    lines = ["# generated by %s, do not edit\n" % COMMAND,
             "# %s\n" % description,
             "# image: %s\n" % target.name]
    if target.flips:
        lines.append("# inject-ecc: %s\n" % ",".join(
            "%d:%d" % (entry, bit) for entry in sorted(target.flips) for bit in target.flips[entry]))
    for case in builder.cases:
        lines.append("\n# %s\n" % case.note)
        expect = []
        if case.discard:
            expect.append("discard=%s" % case.discard)
        elif case.exception is not None:
            fields = case.fields if case.fields is not None else [0] * 24
            kind, action, rule, corrected, double = target.verdict(case.port, case.exception, fields)
            expect.append("exc=%d" % case.exception)
            if case.exception == 0 and case.fields is None:
                pass
            else:
                expect.append("kind=%d action=%d rule=%d" % (kind, action, rule))
            if case.path is not None:
                expect.append("path=" + ",".join("%d@%d" % step for step in case.path))
            if case.fields is not None or case.exception:
                expect.append("fields=" + ",".join("%08x" % value for value in fields))
            if target.flips and case.fields is not None:
                expect.append("ecc=%d,%d" % (corrected, double))
        if expect:
            lines.append("# expect " + " ".join(expect) + "\n")
        lines.append("%d %s\n" % (case.port, case.data.hex()))
    return "".join(lines)


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else HERE
    reference = Target("reference", "reference", "reference")
    small = Target("small", "reference", "small")
    sets = []

    builder = Builder(reference)
    deep_frames(builder)
    sets.append(("deep", builder, "deepest stacks of the reference graph and other complete walks"))

    builder = Builder(reference)
    truncation_frames(builder)
    sets.append(("truncated", builder, "every truncation point of the two deepest stacks"))

    builder = Builder(reference)
    malformed_frames(builder)
    sets.append(("malformed", builder, "header lengths below their minimum, past the frame and past the window"))

    builder = Builder(reference)
    unknown_frames(builder)
    sets.append(("unknown", builder, "keys that no transition names"))

    builder = Builder(reference)
    illegal_frames(builder)
    sets.append(("illegal", builder, "frame lengths and FCS errors at the MAC's limits"))

    builder = Builder(reference)
    rule_frames(builder, 40, 40, Stream("rules"))
    sets.append(("rules", builder, "hits on every profile of the reference rules, and misses"))

    builder = Builder(small)
    mixed_frames(builder, Stream("mixed"))
    sets.append(("mixed", builder, "mixed traffic for the testbench"))

    # single errors in data bits, c[7] and a check bit, and one double error
    flips = {10: [3], 20: [71], 30: [5, 6], 1034: [40], 1100: [66]}
    builder = Builder(Target("ecc", "reference", "reference", flips))
    ecc_frames(builder, Stream("ecc"))
    sets.append(("ecc", builder, "hits on classifier entries with stored bit errors"))

    builder = Builder(Target("cyclic", "cyclic"))
    cyclic_frames(builder)
    sets.append(("cyclic", builder, "the transition limit on a cyclic graph"))

    builder = Builder(Target("oddlen", "oddlen"))
    oddlen_frames(builder)
    sets.append(("oddlen", builder, "odd and short lengths from a whole length byte"))

    builder = Builder(Target("nodes64", "nodes64"))
    ladder_frames(builder)
    sets.append(("nodes64", builder, "walks that reach the high nodes of a 64-node graph"))

    for name, item, description in sets:
        with open(os.path.join(output, name + ".frames"), "w") as handle:
            handle.write(render(item, description))


if __name__ == "__main__":
    main()
