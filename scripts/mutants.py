#!/usr/bin/env python3
"""Planted-fault check: draws faults into a table and runs each against the check that must catch it."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TABLE = "tests/mutants.tsv"
# A row whose fault was shown to be equivalent keeps its place and gives the reason in the last
# column. It is still planted and checked, and it counts as neither caught nor missed.
COLUMNS = ["id", "file", "occurrence", "operator", "check", "anchor", "equivalent"]

# checks by path, first match wins
CHECKS = [
    ("rtl/lane/parser", "unit-parser"),
    ("rtl/classify/", "unit-classify"),
    ("rtl/mac/", "unit-mac"),
    ("rtl/host/mdio", "unit-mdio"),
    ("rtl/host/", "unit-host"),
    ("rtl/stats/", "unit-stats"),
    ("rtl/sdram/", "unit-sdram"),
    ("rtl/capture/", "unit-capture"),
    ("rtl/lane/", "unit-lane"),
    ("constraints/pins.lpf", "pincheck"),
    ("constraints/timing.lpf", "flowcheck"),
    ("mk/flow.mk", "flowcheck"),
]


# fault operators, each returns the faulty line or None where it does not apply
def flip_compare(line):
    for old, new in (("==", "!="), ("!=", "==")):
        if old in line:
            return line.replace(old, new, 1)
    if "<=" not in line and ">=" not in line:
        for old, new in ((" < ", " >= "), (" > ", " <= ")):
            if old in line:
                return line.replace(old, new, 1)
    return None


def swap_add_sub(line):
    match = re.search(r"(?<=[\w\)\]] )([+-])(?= [\w\(])", line)
    if not match:
        return None
    swapped = "-" if match.group(1) == "+" else "+"
    return line[:match.start()] + swapped + line[match.end():]


def invert_condition(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match:
        return None
    return line[:match.start()] + "if (!(" + match.group(1) + "))" + line[match.end():]


def constant_plus_one(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line.split("//")[0])
    if not match or "[" in line[:match.start()] and "]" in line[match.end():]:
        return None
    return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]


def swap_and_or(line):
    for old, new in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def halve_frequency(line):
    match = re.search(r"FREQUENCY (PORT|NET) \"[^\"]+\" ([\d.]+) MHz", line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + "%.6f" % value + line[match.end(2):]


def move_site(line):
    match = re.search(r"SITE \"([A-Z]+)(\d+)\"", line)
    if not match:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]


def change_io_type(line):
    for old, new in (("LVCMOS25", "LVCMOS33"), ("LVCMOS33", "LVCMOS25")):
        if "IO_TYPE=" + old in line:
            return line.replace("IO_TYPE=" + old, "IO_TYPE=" + new, 1)
    return None


def delete_line(line):
    return ""


# Never drawn. It removes a guard written as a conditional expression, for a fault that a
# review finding names in the table.
def false_select(line):
    match = re.search(r"\(([^()]*)\) \?", line)
    if not match:
        return None
    return line[:match.start()] + "1'b0 ?" + line[match.end():]


# Never drawn. These two write by hand the faults of the table's equivalent rows: an if statement
# that never takes its branch, and a test for a window that is not idle narrowed to open windows.
def false_condition(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match:
        return None
    return line[:match.start()] + "if (1'b0)" + line[match.end():]


def open_only(line):
    if "!= IDLE" not in line:
        return None
    return line.replace("!= IDLE", "== OPEN", 1)


OPERATORS = {
    "flip_compare": flip_compare,
    "swap_add_sub": swap_add_sub,
    "invert_condition": invert_condition,
    "constant_plus_one": constant_plus_one,
    "swap_and_or": swap_and_or,
    "halve_frequency": halve_frequency,
    "move_site": move_site,
    "change_io_type": change_io_type,
    "delete_line": delete_line,
    "false_select": false_select,
    "false_condition": false_condition,
    "open_only": open_only,
}

VERILOG_OPERATORS = ["flip_compare", "swap_add_sub", "invert_condition", "constant_plus_one", "swap_and_or"]
CONSTRAINT_OPERATORS = ["halve_frequency", "move_site", "change_io_type"]


def check_for(path):
    for prefix, check in CHECKS:
        if path.startswith(prefix):
            return check
    return None


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for number, text in enumerate(handle, 1):
            if text.startswith("#") or not text.strip():
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) not in (len(COLUMNS) - 1, len(COLUMNS)):
                sys.exit("%s:%d: expected %d or %d columns" % (TABLE, number, len(COLUMNS) - 1, len(COLUMNS)))
            row = dict(zip(COLUMNS, fields + [""]))
            if len(fields) == len(COLUMNS) and not row["equivalent"].strip():
                sys.exit("%s:%d: an equivalent row needs its reason" % (TABLE, number))
            rows.append(row)
    return rows


def locate(lines, anchor, occurrence):
    seen = 0
    for index, line in enumerate(lines):
        if line.strip() == anchor:
            seen += 1
            if seen == occurrence:
                return index
    return None


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["anchor"], row["occurrence"]) for row in rows}
    generator = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    added = []
    for path in args.files:
        check = check_for(path)
        if check is None:
            sys.exit("no check is known for %s" % path)
        operators = VERILOG_OPERATORS if path.endswith(".v") else CONSTRAINT_OPERATORS
        if path.endswith(".mk"):
            operators = ["delete_line"]
        lines = open(path).read().split("\n")
        candidates = []
        for index, line in enumerate(lines):
            stripped = line.strip()
            if not stripped or stripped.startswith(("//", "#", "`")):
                continue
            if path.endswith(".mk") and "nextpnr-ecp5" not in stripped and "--" not in stripped:
                continue
            occurrence = sum(1 for other in lines[:index + 1] if other.strip() == stripped)
            for name in generator.sample(operators, len(operators)):
                if OPERATORS[name](line) not in (None, line):
                    candidates.append((stripped, occurrence, name))
                    break
        generator.shuffle(candidates)
        for stripped, occurrence, name in candidates:
            key = (path, stripped, str(occurrence))
            if key in taken:
                continue
            taken.add(key)
            added.append({"id": str(next_id), "file": path, "occurrence": str(occurrence),
                          "operator": name, "check": check, "anchor": stripped})
            next_id += 1
            break
    new_file = not os.path.exists(TABLE)
    with open(TABLE, "a") as handle:
        if new_file:
            handle.write("# planted faults, drawn by scripts/mutants.py draw; rows are only added\n")
            handle.write("#" + "\t".join(COLUMNS) + "\n")
        for row in added:
            handle.write("\t".join(row[column] for column in COLUMNS[:-1]) + "\n")
    for row in added:
        print("drew %s: %s:%s %s" % (row["id"], row["file"], row["anchor"], row["operator"]))


def tracked_files():
    output = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    return [name for name in output.decode().split("\0") if name]


def run_one(row, build_root):
    copy = os.path.join(build_root, "m" + row["id"])
    shutil.rmtree(copy, ignore_errors=True)
    for name in tracked_files():
        if not os.path.isfile(name):
            continue
        target = os.path.join(copy, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)
    path = os.path.join(copy, row["file"])
    lines = open(path).read().split("\n")
    index = locate(lines, row["anchor"], int(row["occurrence"]))
    if index is None:
        return row, "error", "anchor not found in %s" % row["file"]
    faulty = OPERATORS[row["operator"]](lines[index])
    if faulty is None or faulty == lines[index]:
        return row, "error", "operator %s does not apply to its line" % row["operator"]
    lines[index] = faulty
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    if row["file"].endswith(".v"):
        sources = sorted(os.path.relpath(os.path.join(folder, name), copy)
                         for top in ("rtl", "sim/prims")
                         for folder, _, names in os.walk(os.path.join(copy, top))
                         for name in names if name.endswith(".v"))
        lint = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", "--timing", "--timescale", "1ps/1ps",
                               "-Irtl/lib", "--top-module", "ipf_top"] + sources,
                              cwd=copy, capture_output=True, text=True)
        if "%Error" in lint.stdout + lint.stderr:
            return row, "error", "faulty copy does not build"
    log_path = os.path.join(build_root, "m%s.log" % row["id"])
    with open(log_path, "w") as log:
        result = subprocess.run(["timeout", "900", "make", "-C", copy, row["check"], "BUILD=build"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode == 124:
        return row, "error", "check timed out"
    if row["equivalent"]:
        if result.returncode != 0:
            return row, "error", "shown equivalent, but %s fails on it, see %s" % (row["check"], log_path)
        return row, "equivalent", "equivalent: " + row["equivalent"]
    return row, ("caught" if result.returncode != 0 else "missed"), log_path


def run(args):
    rows = read_table()
    drawn = [row for row in rows if not row["equivalent"]]
    if len(drawn) < 3:
        sys.exit("fewer than three planted faults that are not equivalent in %s" % TABLE)
    if not any(row["file"].startswith(("constraints/", "mk/")) for row in drawn):
        sys.exit("no planted fault in constraints or flow settings")
    build_root = os.path.abspath(args.build)
    os.makedirs(build_root, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_one(row, build_root), rows))
    bad = 0
    for row, outcome, detail in results:
        print("%-3s %-10s %-16s %s:%s %s" % (row["id"], outcome, row["check"], row["file"],
                                             row["anchor"][:60], row["operator"]))
        if outcome != "caught":
            bad += outcome != "equivalent"
            print("    " + detail)
    equivalent = sum(1 for _, outcome, _ in results if outcome == "equivalent")
    print("%d caught, %d equivalent, %d failed" % (len(results) - equivalent - bad, equivalent, bad))
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--build", default="build/mutants")
    run_parser.add_argument("--jobs", type=int, default=3)
    run_parser.add_argument("--table", default=TABLE)
    args = parser.parse_args()
    if args.command == "run":
        globals()["TABLE"] = args.table
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
