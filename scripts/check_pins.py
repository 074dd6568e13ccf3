#!/usr/bin/env python3
"""Checks the pin plan against the device database, the top-level ports and the pin table of the documents."""

import argparse
import glob
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
DATABASE_ROOTS = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                  "/usr/share/trellis/database"]
CONFIG_BANK = 8

# top-level ports: name, direction, width, I/O standard
PORTS = [
    ("ref_clk", "in", 1, "LVCMOS33"),
    ("reset_n", "in", 1, "LVCMOS33"),
    ("rgmii_rxc", "in", 8, "LVCMOS25"),
    ("rgmii_rxd", "in", 32, "LVCMOS25"),
    ("rgmii_rx_ctl", "in", 8, "LVCMOS25"),
    ("rgmii_txc", "out", 8, "LVCMOS25"),
    ("rgmii_txd", "out", 32, "LVCMOS25"),
    ("rgmii_tx_ctl", "out", 8, "LVCMOS25"),
    ("phy_mdc", "out", 1, "LVCMOS25"),
    ("phy_mdio", "io", 1, "LVCMOS25"),
    ("phy_reset_n", "out", 2, "LVCMOS25"),
    ("phy_int_n", "in", 2, "LVCMOS25"),
    ("sdram_clk", "out", 1, "LVCMOS33"),
    ("sdram_cke", "out", 1, "LVCMOS33"),
    ("sdram_cs_n", "out", 1, "LVCMOS33"),
    ("sdram_ras_n", "out", 1, "LVCMOS33"),
    ("sdram_cas_n", "out", 1, "LVCMOS33"),
    ("sdram_we_n", "out", 1, "LVCMOS33"),
    ("sdram_ba", "out", 2, "LVCMOS33"),
    ("sdram_a", "out", 13, "LVCMOS33"),
    ("sdram_dqm", "out", 4, "LVCMOS33"),
    ("sdram_dq", "io", 32, "LVCMOS33"),
    ("qspi_sck", "in", 1, "LVCMOS33"),
    ("qspi_cs_n", "in", 1, "LVCMOS33"),
    ("qspi_io", "io", 4, "LVCMOS33"),
    ("host_irq_n", "out", 1, "LVCMOS33"),
]

# clock inputs and the pin functions that can take them; a PCLKC pin reaches
# the clock network only through fabric routing, so it does not count
CLOCK_FUNCTIONS = {
    "rgmii_rxc": ("PCLKT", "GR_PCLK"),
    "qspi_sck": ("PCLKT", "GR_PCLK"),
    "ref_clk": ("PCLKT", "GR_PCLK", "GPLL0T_IN", "GPLL1T_IN"),
}

# outputs whose budgets in the External timing budgets section assume fast slew
FAST_OUTPUTS = {"rgmii_txc", "rgmii_txd", "rgmii_tx_ctl", "sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n",
                "sdram_cas_n", "sdram_we_n", "sdram_ba", "sdram_a", "sdram_dqm", "sdram_dq", "qspi_io"}

VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8", "LVCMOS15": "1.5", "LVCMOS12": "1.2"}
ATTRIBUTES = {
    "IO_TYPE": set(VCCIO),
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
}


def port_bits():
    bits = {}
    for name, direction, width, standard in PORTS:
        for index in range(width):
            bits[name if width == 1 else "%s[%d]" % (name, index)] = (name, index, standard)
    return bits


def rgmii_port(name, index):
    return index // 4 if name in ("rgmii_rxd", "rgmii_txd") else index


def find_database(explicit):
    candidates = [explicit] if explicit else \
        [os.path.join(root, "ECP5", DEVICE, "iodb.json") for root in DATABASE_ROOTS if root]
    for path in candidates:
        if os.path.isfile(path):
            return path
    return None


def load_device(path):
    database = json.load(open(path))
    metadata = {(pio["row"], pio["col"], pio["pio"]): pio for pio in database["pio_metadata"]}
    last_row = max(pio["row"] for pio in database["pio_metadata"])
    last_col = max(pio["col"] for pio in database["pio_metadata"])
    balls = {}
    for ball, site in database["packages"][PACKAGE].items():
        pio = metadata[(site["row"], site["col"], site["pio"])]
        if site["row"] == 0:
            side = "top"
        elif site["row"] == last_row:
            side = "bottom"
        elif site["col"] == 0:
            side = "left"
        elif site["col"] == last_col:
            side = "right"
        else:
            side = "inner"
        balls[ball] = {"bank": pio["bank"], "side": side, "function": pio.get("function", "")}
    return balls


def read_lpf(path, errors):
    sites, buffers = {}, {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        where = "%s:%d" % (path, number)
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z0-9]+)";', text)
        if match:
            if match.group(1) in sites:
                errors.append("%s: second LOCATE for %s" % (where, match.group(1)))
            sites[match.group(1)] = (match.group(2), where)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+);', text)
        if match:
            attributes = dict(pair.split("=") for pair in match.group(2).split())
            for key, value in attributes.items():
                if key not in ATTRIBUTES:
                    errors.append("%s: unknown IOBUF attribute %s" % (where, key))
                elif value not in ATTRIBUTES[key]:
                    errors.append("%s: %s=%s is not allowed" % (where, key, value))
            if match.group(1) in buffers:
                errors.append("%s: second IOBUF for %s" % (where, match.group(1)))
            buffers[match.group(1)] = (attributes, where)
            continue
        errors.append("%s: line not understood: %s" % (where, text))
    return sites, buffers


def check_port_table(path, errors):
    if not os.path.isfile(path):
        errors.append("%s: missing, the port list cannot be compared" % path)
        return
    text = open(path).read()
    section = re.search(r"\nTop level\n-+\n(.*?)(\n\S[^\n]*\n[-=~]+\n|\Z)", text, re.S)
    rows = re.findall(r"^``(\w+)``\s+(in|out|io)\s+(\d+)\s", section.group(1), re.M) if section else []
    if not rows:
        errors.append("%s: no port table found in the Top level section" % path)
        return
    documented = {(name, direction, int(width)) for name, direction, width in rows}
    listed = {(name, direction, width) for name, direction, width, standard in PORTS}
    for port in sorted(documented - listed):
        errors.append("%s: port %s %s %d is not in the pin check's list" % ((path,) + port))
    for port in sorted(listed - documented):
        errors.append("%s: port %s %s %d of the pin check's list is not documented" % ((path,) + port))


def check_plan(sites, buffers, balls, errors):
    bits = port_bits()
    used = {}
    bank_vccio = {}
    sides = {}
    for bit, (name, index, standard) in bits.items():
        if bit not in sites:
            errors.append("%s has no pin" % bit)
            continue
        ball, where = sites[bit]
        if ball not in balls:
            errors.append("%s: %s is not a ball of %s" % (where, ball, PACKAGE))
            continue
        if ball in used:
            errors.append("%s: ball %s is already taken by %s" % (where, ball, used[ball]))
        used[ball] = bit
        device = balls[ball]
        if device["bank"] == CONFIG_BANK:
            errors.append("%s: %s on %s is in bank %d, left to configuration" % (where, bit, ball, CONFIG_BANK))
        attributes, buffer_where = buffers.get(bit, ({}, where))
        io_type = attributes.get("IO_TYPE")
        if io_type is None:
            errors.append("%s has no IO_TYPE" % bit)
        elif io_type in VCCIO:
            if io_type != standard:
                errors.append("%s: %s is %s, the plan has %s" % (where, bit, io_type, standard))
            bank_vccio.setdefault(device["bank"], {}).setdefault(VCCIO[io_type], []).append(bit)
        # nextpnr applies DRIVE only on 3.3 V pins and ignores it elsewhere with a warning
        if "DRIVE" in attributes and io_type != "LVCMOS33":
            errors.append("%s: %s asks for DRIVE=%s on %s, which nextpnr ignores below 3.3 V"
                          % (buffer_where, bit, attributes["DRIVE"], io_type))
        if name in FAST_OUTPUTS and attributes.get("SLEWRATE") != "FAST":
            errors.append("%s: %s has %s slew, its timing budget assumes fast"
                          % (buffer_where, bit, attributes.get("SLEWRATE", "the default slow").lower()))
        if name in CLOCK_FUNCTIONS:
            function = device["function"]
            if not any(kind in function for kind in CLOCK_FUNCTIONS[name]):
                errors.append("%s: clock %s on %s (%s), which is not a clock input pin"
                              % (where, bit, ball, function or "general I/O"))
        if name.startswith("rgmii_"):
            sides.setdefault(rgmii_port(name, index), set()).add(device["side"])
    for bit in sorted(set(sites) - set(bits)):
        errors.append("%s: %s is not a top-level port bit" % (sites[bit][1], bit))
    for bit in sorted(set(buffers) - set(bits)):
        errors.append("%s: IOBUF for %s, which is not a top-level port bit" % (buffers[bit][1], bit))
    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            summary = ", ".join("%s V (%s)" % (level, ", ".join(sorted(names)[:3])) for level, names in sorted(levels.items()))
            errors.append("bank %d has mixed VCCIO: %s" % (bank, summary))
    for port, found in sorted(sides.items()):
        if len(found) > 1:
            errors.append("port %d has pins on more than one side: %s" % (port, ", ".join(sorted(found))))
    for segment in range(4):
        first, second = sides.get(segment, set()), sides.get(segment + 4, set())
        if len(first) == 1 and first == second:
            errors.append("segment %d: ports %d and %d are both on the %s side"
                          % (segment, segment, segment + 4, next(iter(first))))
        for port, wanted in ((segment, "left"), (segment + 4, "right")):
            found = sides.get(port, set())
            if len(found) == 1 and found != {wanted}:
                errors.append("port %d is on the %s side, the plan puts it on the %s"
                              % (port, next(iter(found)), wanted))
    return bank_vccio


def check_document(path, sites, buffers, balls, errors):
    if not os.path.isfile(path):
        errors.append("%s: missing, the pin table cannot be compared" % path)
        return
    rows = re.findall(r"^``([\w\[\]]+)``\s+([A-Z]+\d+)\s+(\d)\s+([\d.]+) V\s+(\w+)(?:[ \t]+(\S+))?[ \t]*$",
                      open(path).read(), re.M)
    if not rows:
        errors.append("%s: no pin table found" % path)
        return
    seen = set()
    for bit, ball, bank, vccio, standard, function in rows:
        if bit in seen:
            errors.append("%s: %s is listed twice" % (path, bit))
        seen.add(bit)
        if bit not in sites:
            errors.append("%s: %s is listed but has no LOCATE" % (path, bit))
            continue
        if sites[bit][0] != ball:
            errors.append("%s: %s is on %s in the document and on %s in the LPF" % (path, bit, ball, sites[bit][0]))
        io_type = buffers.get(bit, ({}, ""))[0].get("IO_TYPE")
        if io_type != standard:
            errors.append("%s: %s is %s in the document and %s in the LPF" % (path, bit, standard, io_type))
        if io_type in VCCIO and VCCIO[io_type] != vccio:
            errors.append("%s: %s has VCCIO %s V in the document, %s needs %s V" % (path, bit, vccio, io_type, VCCIO[io_type]))
        device = balls.get(sites[bit][0])
        if device:
            if str(device["bank"]) != bank:
                errors.append("%s: %s is in bank %s in the document, %s is in bank %d"
                              % (path, bit, bank, sites[bit][0], device["bank"]))
            if (function or "") != ("" if bit.split("[")[0] not in CLOCK_FUNCTIONS else device["function"]):
                errors.append("%s: %s has pin function %s in the document, the database has %s"
                              % (path, bit, function or "none", device["function"] or "none"))
    for bit in sorted(set(sites) - seen):
        errors.append("%s: %s is not in the pin table" % (path, bit))


def run(lpf, balls, document, ports_document):
    errors = []
    if not os.path.isfile(lpf):
        return ["%s: missing" % lpf], {}
    sites, buffers = read_lpf(lpf, errors)
    bank_vccio = check_plan(sites, buffers, balls, errors)
    if ports_document:
        check_port_table(ports_document, errors)
    if document:
        check_document(document, sites, buffers, balls, errors)
    return errors, bank_vccio


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/pins.lpf")
    parser.add_argument("--iodb", help="iodb.json of the %s, found in the Trellis database if not given" % DEVICE)
    parser.add_argument("--document", default="doc/pins.rst")
    parser.add_argument("--ports", default="doc/microarchitecture.rst")
    parser.add_argument("--bad", metavar="DIR", help="run every LPF in DIR and fail unless each one fails as expected")
    args = parser.parse_args()

    database = find_database(args.iodb)
    if database is None:
        print("error: no iodb.json for %s found, the pin check cannot run" % DEVICE)
        return 1
    balls = load_device(database)

    if args.bad:
        cases = sorted(glob.glob(os.path.join(args.bad, "*.lpf")))
        if not cases:
            print("error: no bad pin plans in %s" % args.bad)
            return 1
        failures = 0
        for case in cases:
            first = open(case).readline()
            expected = re.match(r"#\s*expect:\s*(.+)", first)
            if not expected:
                print("%s: no '# expect:' line at the top" % case)
                failures += 1
                continue
            errors, _ = run(case, balls, None, None)
            hits = [error for error in errors if expected.group(1).strip() in error]
            if hits:
                print("%s: rejected as expected: %s" % (case, hits[0]))
            else:
                print("%s: NOT rejected for '%s'%s" % (case, expected.group(1).strip(),
                                                      ", errors: " + "; ".join(errors) if errors else ""))
                failures += 1
        print("bad pin plans: %d of %d rejected as expected" % (len(cases) - failures, len(cases)))
        return 1 if failures else 0

    errors, bank_vccio = run(args.lpf, balls, args.document, args.ports)
    for bank, levels in sorted(bank_vccio.items()):
        for level, names in sorted(levels.items()):
            print("bank %d  %s V  %3d pins" % (bank, level, len(names)))
    for error in errors:
        print("error: " + error)
    placed = sum(len(names) for levels in bank_vccio.values() for names in levels.values())
    print("pin check: %d pins, %d errors" % (placed, len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
