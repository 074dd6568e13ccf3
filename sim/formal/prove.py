#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def run_sby(name, work, sources, top, mode, depth):
    os.makedirs(work, exist_ok=True)
    files = "\n".join(os.path.abspath(source) for source in sources)
    names = " ".join(os.path.basename(source) for source in sources)
    path = os.path.join(work, name + ".sby")
    with open(path, "w") as handle:
        handle.write("[options]\nmode %s\ndepth %d\n\n[engines]\nsmtbmc yices\n\n[script]\n"
                     "read_slang --top %s %s\nprep -top %s\nasync2sync\n\n[files]\n%s\n"
                     % (mode, depth, top, names, top, files))
    shutil.rmtree(os.path.join(work, name), ignore_errors=True)
    result = subprocess.run(["sby", "-f", name + ".sby"], cwd=work, capture_output=True, text=True, timeout=600)
    status = re.search(r"DONE \((\w+), rc=", result.stdout)
    return status.group(1) if status else "ERROR"


def main():
    parser = argparse.ArgumentParser(description="prove a bound property and see it fail on a planted copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--properties", required=True)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--plant", nargs=2, metavar=("PATTERN", "REPLACEMENT"), required=True)
    parser.add_argument("--plant-depth", type=int, default=24)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    proof = run_sby("proof", args.work, [args.rtl, args.properties], args.top, "prove", args.depth)
    print("%s proof on %s: %s" % ("ok  " if proof == "PASS" else "FAIL", args.rtl, proof))

    # the planted copy keeps the file name, so that the bind finds the same module
    text = open(args.rtl).read()
    planted_text, count = re.subn(args.plant[0], args.plant[1], text)
    planted_dir = os.path.join(args.work, "planted_rtl")
    os.makedirs(planted_dir, exist_ok=True)
    planted_rtl = os.path.join(planted_dir, os.path.basename(args.rtl))
    open(planted_rtl, "w").write(planted_text)
    if count != 1:
        print("FAIL the planted fault matched %d places, expected one" % count)
        return 1
    planted = run_sby("planted", args.work, [planted_rtl, args.properties], args.top, "bmc", args.plant_depth)
    print("%s planted copy: %s" % ("ok  " if planted == "FAIL" else "FAIL", planted))

    return 0 if proof == "PASS" and planted == "FAIL" else 1


if __name__ == "__main__":
    sys.exit(main())
