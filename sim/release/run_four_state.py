#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = "sim/release/tb_four_state_top.v"

# the control copy: the mdio enable loses its reset value, so the pin is unknown until the
# first mdio frame, and the run must report exactly that group
FAULT_FILE = "host/mdio_master.v"
FAULT_TEXT = "            mdio_oe  <= 1'b0;\n        end else begin"
FAULT_REPLACEMENT = "        end else begin"
FAULT_GROUP = "unknown phy_mdio driven"


def sources(rtl):
    return sorted(str(path) for path in rtl.rglob("*.v"))


def compile_bench(directory, rtl):
    directory.mkdir(parents=True, exist_ok=True)
    output = directory / "tb.vvp"
    prims = sorted(str(path) for path in (ROOT / "sim/prims").glob("*.v"))
    command = (["iverilog", "-g2012", "-Wall", "-I", str(rtl / "lib"), "-o", str(output), str(ROOT / BENCH)]
               + sources(rtl) + prims)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    (directory / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"iverilog failed, see {directory / 'iverilog.log'}")
    return output


def run_bench(directory, limit):
    log = directory / "run.log"
    try:
        result = subprocess.run(["vvp", "-n", str(directory / "tb.vvp")], cwd=directory, capture_output=True,
                                text=True, timeout=limit)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        text = f"time-out after {limit} s\n"
        code = None
    log.write_text(text)
    return code, text, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--limit", type=int, default=600)
    options = parser.parse_args()
    build = pathlib.Path(options.build).resolve()
    if build.exists():
        shutil.rmtree(build)

    clean = build / "clean"
    compile_bench(clean, ROOT / "rtl")

    fault = build / "fault"
    shutil.copytree(ROOT / "rtl", fault / "rtl")
    path = fault / "rtl" / FAULT_FILE
    original = path.read_text()
    if original.count(FAULT_TEXT) != 1:
        print(f"FAIL the control fault could not be planted in {FAULT_FILE}")
        return 1
    path.write_text(original.replace(FAULT_TEXT, FAULT_REPLACEMENT))
    compile_bench(fault, fault / "rtl")

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        clean_job = pool.submit(run_bench, clean, options.limit)
        fault_job = pool.submit(run_bench, fault, options.limit)
        clean_code, clean_text, clean_log = clean_job.result()
        fault_code, fault_text, fault_log = fault_job.result()

    failures = 0
    print(clean_text.rstrip())
    if clean_code != 0 or not re.search(r"^\d+ passed, 0 failed$", clean_text, re.MULTILINE):
        failures += 1
        print(f"FAIL four-state run of ipf_top (exit {clean_code}), see {clean_log}")
    else:
        print("pass  four-state run of ipf_top")

    if fault_code not in (0, None) and FAULT_GROUP in fault_text:
        print(f"pass  control: mdio_oe without reset caught ({FAULT_GROUP})")
    else:
        failures += 1
        print(f"FAIL  control: mdio_oe without reset not caught (exit {fault_code}), see {fault_log}")

    print(f"{2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
