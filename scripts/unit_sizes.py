#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

COUNTED = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD")
# the slice multiplexers PFUMX and L6MUX21 take no LUT of their own
UNCOUNTED = ("TRELLIS_IO", "IDDRX1F", "ODDRX1F", "DELAYG", "EHXPLLL", "PFUMX", "L6MUX21")
LANE = r"u_core\.lanes\[\d+\]\.u_lane"

# units: key, name, count, LUT and EBR estimate, instance paths
ROWS = [
    ("mac", "RGMII MAC, verdict queue, forwarder", 8, 16000, 32,
     [r"ports\[\d+\]\.u_port", r"u_core\.ports\[\d+\]\.u_(forwarder|verdict_queue)"]),
    ("host", "Host QSPI and loader", 1, 1500, 0,
     [r"u_qspi", r"u_core\.u_host_core"]),
    ("gatherer", "Header window gatherer", 2, 3000, 4,
     [LANE + r"\.u_(gatherer|ring)"]),
    ("parser", "Parser lane and extractor", 2, 18000, 78,
     [LANE + r"\.u_(parser|extractor)"]),
    ("classifier", "Hash classifier", 2, 7000, 32,
     [LANE + r"\.u_classifier"]),
    ("stats", "Per-rule statistics", 1, 1500, 8,
     [r"u_core\.u_rule_stats"]),
    ("sdram", "SDRAM controller and capture writer", 1, 2700, 4,
     [r"u_sdram", r"u_sdram_io", r"u_capture"]),
    ("mdio", "MDIO master", 1, None, None,
     [r"u_core\.u_mdio"]),
]

# logic of ipf_top, ipf_core and lane outside their instances, with the clock and reset instances they hold
GLUE = ("glue", "Top level, core and lane logic", 1, None, None,
        [r"", r"u_clocks(\..+)?", r"u_core_power_on", r"u_core_reset", r"u_tx_reset", r"u_sdram_reset", r"u_sdram_pins_reset",
         r"u_core", r"u_core\.u_host_reset", r"u_core\.u_host_write_reset", r"u_core\.lanes\[\d+\]\.u_reset", LANE])
UNATTRIBUTED = ("none", "Unattributed", None, None, None, [])


class NetlistError(Exception):
    pass


def row_of_scope(path):
    for key, _, _, _, _, patterns in ROWS:
        for pattern in patterns:
            if re.fullmatch(pattern + r"(\..+)?", path):
                return key
    for pattern in GLUE[5]:
        if re.fullmatch(pattern, path):
            return "glue"
    raise NetlistError("instance %s belongs to no row of the table" % path)


def rtl_files(cell):
    src = cell.get("attributes", {}).get("src", "")
    return sorted({part.split(":")[0] for part in src.split("|") if part.startswith("rtl/")})


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except FileNotFoundError:
        raise NetlistError("%s is missing, run make synth first" % path)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise NetlistError("%s is not a yosys JSON netlist: %s" % (path, error))


def top_module(netlist):
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not isinstance(modules, dict):
        raise NetlistError("the netlist has no modules")
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).lstrip("0") == "1"]
    if len(tops) != 1:
        raise NetlistError("the netlist names %d top modules, expected one" % len(tops))
    return tops[0], modules[tops[0]]


def attribute(top_name, top):
    cells = top.get("cells", {})

    # instance tree
    scopes = {"": top.get("attributes", {}).get("src", "").split(":")[0]}
    for name, cell in cells.items():
        if cell.get("type") == "$scopeinfo":
            if cell.get("parameters", {}).get("TYPE") != "module":
                continue
            source = cell.get("attributes", {}).get("module_src", "")
            if not source:
                raise NetlistError("scope %s has no module_src" % name)
            scopes[name] = source.split(":")[0]
    if len(scopes) == 1:
        raise NetlistError("%s holds no $scopeinfo cells, so it was not flattened by synth_ecp5" % top_name)
    scope_row = {path: row_of_scope(path) for path in scopes}
    file_scopes = defaultdict(list)
    for path, source in scopes.items():
        file_scopes[source].append(path)

    def name_scope(name):
        parts = name.split(".")
        for end in range(len(parts) - 1, 0, -1):
            path = ".".join(parts[:end])
            if path in scopes:
                return path
        return ""

    def shared_depth(first, second):
        depth = 0
        for left, right in zip(first.split("."), second.split(".")):
            if left != right:
                break
            depth += 1
        return depth

    # cell types
    kinds = Counter(cell.get("type") for cell in cells.values())
    unknown = sorted(kind for kind in kinds if kind not in COUNTED + UNCOUNTED + ("$scopeinfo",))
    if unknown:
        raise NetlistError("cell types not counted by this script: %s" % ", ".join(map(str, unknown)))

    # connectivity
    driver = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] == "$scopeinfo":
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            direction = directions.get(port)
            if direction not in ("input", "output", "inout"):
                raise NetlistError("cell %s port %s has no direction" % (name, port))
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = name
                else:
                    loads[bit].append(name)

    row = {}
    method = {}
    source = {}

    # registers, carry chains and RAMs by source file, then by name
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        files = rtl_files(cell)
        scope = name_scope(name)
        if files:
            candidates = [path for file in files for path in file_scopes.get(file, [])]
            rows = {scope_row[path] for path in candidates}
            if len(rows) == 1:
                row[name], method[name], source[name] = rows.pop(), "source", files[0]
                continue
            if candidates:
                best = max(shared_depth(path, scope) for path in candidates)
                closest = [path for path in candidates if shared_depth(path, scope) == best]
                rows = {scope_row[path] for path in closest}
                if len(rows) == 1:
                    row[name], method[name], source[name] = rows.pop(), "source and name", scopes[closest[0]]
                    continue
        if kind in ("TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD") + UNCOUNTED and scope:
            row[name], method[name], source[name] = scope_row[scope], "name", scopes[scope]

    def register_of(name):
        base = re.sub(r"_(TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4|LUT4)_.*$", "", name)
        return re.sub(r"\[\d+\]", "[i]", re.sub(r"(\.\d+)+$", "", base))

    # LUTs go with the registers, carry chains and RAMs they drive, through other LUTs
    def outputs(name):
        cell = cells[name]
        directions = cell["port_directions"]
        return [bit for port, bits in cell["connections"].items() if directions[port] == "output"
                for bit in bits if isinstance(bit, int)]

    def inputs(name):
        cell = cells[name]
        directions = cell["port_directions"]
        return [bit for port, bits in cell["connections"].items() if directions[port] != "output"
                for bit in bits if isinstance(bit, int)]

    def cone(start, neighbours, memo):
        visiting = set()
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if not expanded:
                if name in memo or name in visiting:
                    continue
                visiting.add(name)
                stack.append((name, True))
                stack.extend((other, False) for other in neighbours(name)
                             if other not in row and other not in memo and other not in visiting)
                continue
            found = set()
            for other in neighbours(name):
                if other in row:
                    found.add((row[other], source[other], register_of(other)))
                elif other in memo:
                    found |= memo[other]
            memo[name] = frozenset(found)
            visiting.discard(name)
        return memo[start]

    def load_cells(name):
        return [other for bit in outputs(name) for other in loads[bit]]

    def driver_cells(name):
        return [driver[bit] for bit in inputs(name) if bit in driver]

    fanout_memo = {}
    fanin_memo = {}
    pending = [name for name, cell in cells.items() if cell["type"] != "$scopeinfo" and name not in row]
    for name in pending:
        cone(name, load_cells, fanout_memo)
        cone(name, driver_cells, fanin_memo)

    def single(labels, key):
        files = {file for other, file, _ in labels if other == key}
        return files.pop() if len(files) == 1 else "several files"

    registers = {}

    for name in pending:
        ahead = {key for key, _, _ in fanout_memo[name]}
        behind = {key for key, _, _ in fanin_memo[name]}
        scope = name_scope(name)
        named = scope_row[scope] if scope else None
        if len(ahead) == 1:
            key, how, labels = next(iter(ahead)), "fanout", fanout_memo[name]
        elif len(ahead & behind) == 1:
            key, how, labels = next(iter(ahead & behind)), "fanout and fanin", fanout_memo[name]
        elif named and named in ahead:
            key, how, labels = named, "fanout and name", fanout_memo[name]
        elif not ahead and len(behind) == 1:
            key, how, labels = next(iter(behind)), "fanin", fanin_memo[name]
        else:
            key, how, labels = "none", "none", ()
        row[name], method[name] = key, how
        source[name] = single(labels, key) if labels else "none"
        registers[name] = sorted({register for other, _, register in labels if other == key})
    for name in row:
        if name not in registers:
            registers[name] = [register_of(name)]

    # the fanout rule tried on the LUT and carry cells whose source already gives their row
    agreement = Counter()
    for name, cell in cells.items():
        if cell["type"] in ("LUT4", "CCU2C") and method[name] == "source":
            ahead = {key for key, _, _ in cone(name, load_cells, {})}
            outcome = "several" if len(ahead) > 1 else "same" if ahead == {row[name]} else "other"
            agreement[("fanout", outcome)] += 1

    # agreement of the plain name prefix with the attribution above
    for name, cell in cells.items():
        if cell["type"] not in COUNTED:
            continue
        scope = name_scope(name)
        if not scope:
            agreement[(cell["type"], "none")] += 1
        else:
            agreement[(cell["type"], scope_row[scope] == row[name])] += 1

    return cells, row, method, source, registers, agreement


def print_table(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    for line in lines:
        print("  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(line, widths))))


def print_files(cells, row, source):
    counts = defaultdict(Counter)
    for name, cell in cells.items():
        if cell["type"] in COUNTED:
            counts[(row[name], source[name])][cell["type"]] += 1
    lines = [("Unit", "Source", "LUT4", "CCU2C", "LUTs", "FF", "LUT RAM", "EBR")]
    for key, title, _, _, _, _ in ROWS + [GLUE, UNATTRIBUTED]:
        for (other, file), per_file in sorted(counts.items()):
            if other == key:
                lines.append((title, file, "%d" % per_file["LUT4"], "%d" % per_file["CCU2C"],
                              "%d" % (per_file["LUT4"] + 2 * per_file["CCU2C"]), "%d" % per_file["TRELLIS_FF"],
                              "%d" % per_file["TRELLIS_DPR16X4"], "%d" % per_file["DP16KD"]))
    print_table(lines)


def print_registers(cells, row, registers, key, limit=40):
    luts = Counter()
    flops = Counter()
    for name, cell in cells.items():
        if row.get(name) != key or cell["type"] not in ("LUT4", "CCU2C", "TRELLIS_FF"):
            continue
        if cell["type"] == "TRELLIS_FF":
            flops[registers[name][0]] += 1
            continue
        weight = 2.0 if cell["type"] == "CCU2C" else 1.0
        for register in registers[name]:
            luts[register] += weight / len(registers[name])
    lines = [("Register, RAM or carry chain driven", "LUTs", "FF")]
    for register, number in luts.most_common(limit):
        lines.append((register, "%.0f" % number, "%d" % flops[register]))
    lines.append(("rest", "%.0f" % (sum(luts.values()) - sum(number for _, number in luts.most_common(limit))), ""))
    print_table(lines)


def count_rows(cells, row, limit):
    counts = defaultdict(Counter)
    for name, cell in cells.items():
        if cell["type"] in COUNTED:
            counts[row[name]][cell["type"]] += 1
    totals = Counter()
    for per_row in counts.values():
        totals.update(per_row)
    expected = Counter(cell["type"] for cell in cells.values() if cell["type"] in COUNTED)
    if totals != expected:
        raise NetlistError("rows add up to %s, netlist holds %s" % (dict(totals), dict(expected)))

    failures = []
    for kind in COUNTED:
        share = 100.0 * counts["none"][kind] / expected[kind] if expected[kind] else 0.0
        if share > limit:
            failures.append("%d of %d %s cells (%.2f%%) are unattributed, limit %.2f%%"
                            % (counts["none"][kind], expected[kind], kind, share, limit))
    return counts, totals, failures


def print_rows(counts, totals):
    lines = [("Unit", "Count", "LUT4", "CCU2C", "LUTs", "Estimate", "Ratio", "FF", "LUT RAM", "EBR", "Estimate")]
    for key, title, count, luts, ebrs, _ in ROWS + [GLUE, UNATTRIBUTED]:
        per_row = counts[key]
        measured = per_row["LUT4"] + 2 * per_row["CCU2C"]
        ratio = "%.2f" % (measured / luts) if luts else "-"
        lines.append((title, str(count or "-"), "%d" % per_row["LUT4"], "%d" % per_row["CCU2C"], "%d" % measured,
                      "%d" % luts if luts is not None else "-", ratio, "%d" % per_row["TRELLIS_FF"],
                      "%d" % per_row["TRELLIS_DPR16X4"], "%d" % per_row["DP16KD"],
                      "%d" % ebrs if ebrs is not None else "-"))
    measured = totals["LUT4"] + 2 * totals["CCU2C"]
    estimate = sum(entry[3] for entry in ROWS if entry[3] is not None)
    lines.append(("Total", "", "%d" % totals["LUT4"], "%d" % totals["CCU2C"], "%d" % measured, "%d" % estimate,
                  "%.2f" % (measured / estimate), "%d" % totals["TRELLIS_FF"], "%d" % totals["TRELLIS_DPR16X4"],
                  "%d" % totals["DP16KD"], "%d" % sum(entry[4] for entry in ROWS if entry[4] is not None)))
    print_table(lines)


def measure(netlist, limit):
    top_name, top = top_module(netlist)
    cells, row, method, source, registers, agreement = attribute(top_name, top)
    counts, totals, failures = count_rows(cells, row, limit)
    return cells, row, method, source, registers, agreement, counts, totals, failures


# limits of the second release: each row's LUTs, flip-flops, LUT RAM and block RAM may grow by at
# most a tenth over the counts of the baseline netlist
LIMITED = (("LUTs", None), ("FF", "TRELLIS_FF"), ("LUT RAM", "TRELLIS_DPR16X4"), ("EBR", "DP16KD"))


def row_figures(per_row):
    return {"LUT4": per_row["LUT4"], "CCU2C": per_row["CCU2C"], "LUTs": per_row["LUT4"] + 2 * per_row["CCU2C"],
            "FF": per_row["TRELLIS_FF"], "LUT RAM": per_row["TRELLIS_DPR16X4"], "EBR": per_row["DP16KD"]}


def make_limits(counts, baseline):
    rows = {}
    for key, _, _, _, _, _ in ROWS + [GLUE]:
        measured = row_figures(counts[key])
        rows[key] = {"measured": measured,
                     "limit": {name: measured[name] * 11 // 10 for name, _ in LIMITED}}
    return {"generator": "scripts/unit_sizes.py --write-limits, on the netlist of make synth at %s" % baseline,
            "baseline": baseline, "rows": rows, "unattributed": row_figures(counts["none"])}


def load_limits(path):
    try:
        with open(path) as handle:
            limits = json.load(handle)
    except FileNotFoundError:
        raise NetlistError("limit file %s is missing" % path)
    except json.JSONDecodeError as error:
        raise NetlistError("limit file %s is not JSON: %s" % (path, error))
    rows = limits.get("rows") if isinstance(limits, dict) else None
    expected = [entry[0] for entry in ROWS + [GLUE]]
    if not isinstance(rows, dict) or sorted(rows) != sorted(expected):
        raise NetlistError("limit file %s does not give the rows %s" % (path, ", ".join(expected)))
    for key in expected:
        limit = rows[key].get("limit", {}) if isinstance(rows[key], dict) else {}
        if sorted(limit) != sorted(name for name, _ in LIMITED) or \
                not all(isinstance(value, int) and value >= 0 for value in limit.values()):
            raise NetlistError("limit file %s: row %s has no limit for each of %s"
                               % (path, key, ", ".join(name for name, _ in LIMITED)))
    return limits


def compare_limits(counts, limits):
    lines = [("Unit", "LUTs", "Limit", "FF", "Limit", "LUT RAM", "Limit", "EBR", "Limit", "")]
    over = []
    for key, title, _, _, _, _ in ROWS + [GLUE]:
        measured = row_figures(counts[key])
        limit = limits["rows"][key]["limit"]
        names = [name for name, _ in LIMITED if measured[name] > limit[name]]
        if names:
            over.append("%s over its limit in %s" % (title, ", ".join(
                "%s (%d against %d)" % (name, measured[name], limit[name]) for name in names)))
        line = [title]
        for name, _ in LIMITED:
            line += ["%d" % measured[name], "%d" % limit[name]]
        lines.append(tuple(line + ["OVER" if names else "ok"]))
    return lines, over


def rst_table(limits):
    columns = ("Unit", "Count", "LUT4", "CCU2C", "LUTs", "LUTs estimate", "LUTs limit", "FF", "FF limit",
               "LUT RAM", "LUT RAM limit", "EBR", "EBR estimate", "EBR limit")

    def figure(value):
        return "" if value is None else format(value, ",")
    lines = []
    total = Counter()
    for key, title, count, luts, ebrs, _ in ROWS + [GLUE]:
        measured = limits["rows"][key]["measured"]
        limit = limits["rows"][key]["limit"]
        total.update(measured)
        lines.append((title, figure(count), figure(measured["LUT4"]), figure(measured["CCU2C"]),
                      figure(measured["LUTs"]), figure(luts), figure(limit["LUTs"]), figure(measured["FF"]),
                      figure(limit["FF"]), figure(measured["LUT RAM"]), figure(limit["LUT RAM"]),
                      figure(measured["EBR"]), figure(ebrs), figure(limit["EBR"])))
    measured = limits["unattributed"]
    total.update(measured)
    lines.append(("Unattributed", "", figure(measured["LUT4"]), figure(measured["CCU2C"]), figure(measured["LUTs"]),
                  "", "", figure(measured["FF"]), "", figure(measured["LUT RAM"]), "", figure(measured["EBR"]), "", ""))

    def limit_sum(name):
        return figure(sum(row["limit"][name] for row in limits["rows"].values()))
    lines.append(("Total", "", figure(total["LUT4"]), figure(total["CCU2C"]), figure(total["LUTs"]),
                  figure(sum(entry[3] for entry in ROWS if entry[3] is not None)), limit_sum("LUTs"),
                  figure(total["FF"]), limit_sum("FF"), figure(total["LUT RAM"]), limit_sum("LUT RAM"),
                  figure(total["EBR"]), figure(sum(entry[4] for entry in ROWS if entry[4] is not None)),
                  limit_sum("EBR")))
    heads = [column.rsplit(" ", 1) if column.endswith((" limit", " estimate")) else [column, ""]
             for column in columns]
    widths = [max([len(line[column]) for line in lines] + [len(part) for part in heads[column]])
              for column in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule]
    for part in range(2):
        table.append("  ".join(head[part].ljust(width) for head, width in zip(heads, widths)).rstrip())
    table.append(rule)
    for line in lines:
        table.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    table.append(rule)
    return "\n".join(table) + "\n"


# faults planted in copies of a small clean netlist, each of which must stop the count
def plant_faults(netlist):
    def copy():
        return json.loads(json.dumps(netlist))

    def top_cells(planted):
        return top_module(planted)[1]["cells"]

    planted = copy()
    top_cells(planted)["u_core.u_spare"] = {"type": "$scopeinfo", "parameters": {"TYPE": "module"},
                                           "attributes": {"module_src": "rtl/spare.v:1.1-9.10"},
                                           "port_directions": {}, "connections": {}}
    yield "instance outside every row", planted, "belongs to no row"

    planted = copy()
    top_cells(planted)["u_core.u_rule_stats.product"] = {"type": "MULT18X18D", "attributes": {},
                                                        "port_directions": {}, "connections": {}}
    yield "cell type not counted", planted, "not counted"

    planted = copy()
    cells = top_cells(planted)
    for name in [name for name, cell in cells.items() if cell["type"] == "$scopeinfo"]:
        del cells[name]
    yield "netlist not flattened", planted, "not flattened"

    planted = copy()
    cells = top_cells(planted)
    for index in range(4):
        cells["spare_%d_LUT4_Z" % index] = {
            "type": "LUT4", "attributes": {"src": "cells_map_trellis.v:1.1-1.2"},
            "port_directions": {"A": "input", "Z": "output"},
            "connections": {"A": [900 + index], "Z": [950 + index]}}
    yield "LUTs that drive nothing", planted, "are unattributed"

    planted = copy()
    cells = top_cells(planted)
    name = next(name for name, cell in cells.items() if cell["type"] == "LUT4")
    del cells[name]["port_directions"]["Z"]
    yield "port without a direction", planted, "has no direction"

    planted = copy()
    top_module(planted)[1]["attributes"]["top"] = "0"
    yield "no top module", planted, "top modules"


SELFCHECK_ROWS = {
    "stats": {"LUT4": 1, "CCU2C": 1, "TRELLIS_FF": 1, "DP16KD": 1},
    "mdio": {"LUT4": 1, "TRELLIS_FF": 1, "TRELLIS_DPR16X4": 1},
}


def selfcheck(path, limit):
    failures = []
    netlist = load(path)
    counts = measure(netlist, limit)[6]
    for key in set(counts) | set(SELFCHECK_ROWS):
        if {kind: number for kind, number in counts[key].items() if number} != SELFCHECK_ROWS.get(key, {}):
            failures.append("clean netlist: row %s counts %s, expected %s"
                            % (key, dict(counts[key]), SELFCHECK_ROWS.get(key, {})))
    for label, planted, message in plant_faults(netlist):
        try:
            caught = measure(planted, limit)[8]
        except NetlistError as error:
            caught = [str(error)]
        if not any(message in text for text in caught):
            failures.append("%s: not caught, expected '%s'" % (label, message))
        else:
            print("%s: caught (%s)" % (label, caught[0]))

    # limits taken from the clean netlist pass it, and one flip-flop more in one row is over
    limits = make_limits(counts, "selfcheck")
    over = compare_limits(counts, limits)[1]
    if over:
        failures.append("clean netlist: over the limits taken from itself: %s" % "; ".join(over))
    planted = json.loads(json.dumps(netlist))
    top_module(planted)[1]["cells"]["u_core.u_rule_stats.spare_TRELLIS_FF_Q"] = {
        "type": "TRELLIS_FF", "attributes": {"src": "rtl/stats/rule_stats.v:126.5-128.8"},
        "port_directions": {"Q": "output"}, "connections": {"Q": [990]}}
    over = compare_limits(measure(planted, limit)[6], limits)[1]
    if len(over) != 1 or not over[0].startswith("Per-rule statistics over its limit in FF (2 against 1)"):
        failures.append("unit over its limit: not caught, the comparison gave %s" % (over or "no row over"))
    else:
        print("unit over its limit: caught (%s)" % over[0])
    broken = json.loads(json.dumps(limits))
    del broken["rows"]["stats"]
    try:
        compare_limits(counts, broken)
        failures.append("limit file without a row: not caught")
    except (KeyError, NetlistError):
        pass
    return failures


def main():
    parser = argparse.ArgumentParser(description="LUT, flip-flop and RAM counts of each unit of a flattened "
                                                 "synth_ecp5 netlist")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--limit", type=float, default=1.0,
                        help="largest unattributed share of any cell type, in percent")
    parser.add_argument("--files", action="store_true", help="also split each unit by RTL source file")
    parser.add_argument("--registers", action="append", default=[], metavar="ROW",
                        choices=[entry[0] for entry in ROWS + [GLUE]],
                        help="also list the registers of one row with the LUTs that drive them")
    parser.add_argument("--selfcheck", action="store_true",
                        help="check the counts of a small clean netlist and plant faults in copies of it")
    parser.add_argument("--limits", metavar="FILE", help="compare each row with the limits of FILE")
    parser.add_argument("--write-limits", metavar="FILE",
                        help="write the counts and limits of this netlist to FILE, as the baseline")
    parser.add_argument("--baseline", metavar="COMMIT", help="the commit of the netlist, for --write-limits")
    parser.add_argument("--table", metavar="FILE", help="print the RST table of the counts and limits of FILE")
    parser.add_argument("--check-doc", nargs=2, metavar=("DOC", "FILE"),
                        help="require DOC to hold the RST table of the limit file FILE")
    arguments = parser.parse_args()

    try:
        if arguments.table:
            print(rst_table(load_limits(arguments.table)), end="")
            return 0
        if arguments.check_doc:
            document, limit_file = arguments.check_doc
            table = rst_table(load_limits(limit_file))
            if table not in open(document).read():
                print("unit_sizes: %s does not hold the table of %s (scripts/unit_sizes.py --table %s)"
                      % (document, limit_file, limit_file), file=sys.stderr)
                return 1
            print("%s holds the table of %s" % (document, limit_file))
            return 0
    except (NetlistError, OSError, KeyError) as error:
        print("unit_sizes: %s" % error, file=sys.stderr)
        return 1
    if not arguments.netlist:
        parser.error("a netlist is needed")

    try:
        if arguments.selfcheck:
            failures = selfcheck(arguments.netlist, arguments.limit)
            for failure in failures:
                print("unit_sizes: %s" % failure, file=sys.stderr)
            return 1 if failures else 0
        netlist = load(arguments.netlist)
        cells, row, method, source, registers, agreement, counts, totals, failures = measure(netlist, arguments.limit)
    except NetlistError as error:
        print("unit_sizes: %s" % error, file=sys.stderr)
        return 1

    if arguments.write_limits:
        if not arguments.baseline:
            print("unit_sizes: --write-limits needs --baseline", file=sys.stderr)
            return 1
        with open(arguments.write_limits, "w") as handle:
            json.dump(make_limits(counts, arguments.baseline), handle, indent=1, sort_keys=True)
            handle.write("\n")
    limits = None
    try:
        if arguments.limits:
            limits = load_limits(arguments.limits)
    except NetlistError as error:
        print("unit_sizes: %s" % error, file=sys.stderr)
        return 1

    print_rows(counts, totals)
    if arguments.files:
        print()
        print_files(cells, row, source)
    for key in arguments.registers:
        print()
        print_registers(cells, row, registers, key)

    print()
    methods = Counter((cells[name]["type"], how) for name, how in method.items() if cells[name]["type"] in COUNTED)
    for kind in COUNTED:
        parts = ["%s %d" % (how, number) for (other, how), number in sorted(methods.items()) if other == kind]
        print("%s by %s" % (kind, ", ".join(parts)))
    print("LUT4 and CCU2C placed by source, placed by the fanout rule alone: in the same row %d, "
          "in another row %d, in several rows %d"
          % (agreement[("fanout", "same")], agreement[("fanout", "other")], agreement[("fanout", "several")]))
    for kind in COUNTED:
        print("%s named after an instance of the same row %d, of another row %d, of none %d"
              % (kind, agreement[(kind, True)], agreement[(kind, False)], agreement[(kind, "none")]))
    over = []
    if limits:
        print()
        lines, over = compare_limits(counts, limits)
        print("limits: a tenth over the counts of %s" % limits.get("baseline", "an unnamed netlist"))
        print_table(lines)
    for failure in failures:
        print("unit_sizes: %s" % failure, file=sys.stderr)
    for line in over:
        print("unit_sizes: %s" % line, file=sys.stderr)
    if limits:
        units = len(ROWS) + 1
        if over:
            print("unit sizes: %d of %d units over their limits" % (len(over), units))
        else:
            print("unit sizes: %d units within their limits" % units)
    return 1 if failures or over else 0


if __name__ == "__main__":
    sys.exit(main())
