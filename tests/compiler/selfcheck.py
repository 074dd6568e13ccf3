import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
COMPILER_SUITE = os.path.join(ROOT, "tests", "compiler", "test_compiler.py")
MODEL_SUITE = os.path.join(ROOT, "tests", "model", "test_model.py")
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"))

# (name, file, original text, broken text); each original must occur exactly once
MODEL_FAULTS = [
    ("presence_at_frame_end", "src/evaluate.cc",
     "if (offset + span > frame_end) return TRUNCATED;",
     "if (offset + span >= frame_end) return TRUNCATED;"),
    ("extent_at_window_end", "src/evaluate.cc",
     "if (offset + length > kWindow) return WINDOW;",
     "if (offset + length >= kWindow) return WINDOW;"),
    ("limit_one_late", "src/evaluate.cc",
     "transitions == kMaxTransitions)",
     "transitions == kMaxTransitions + 1)"),
    ("limit_before_terminal", "src/evaluate.cc",
     "if (!terminal && transitions == kMaxTransitions)",
     "if (transitions == kMaxTransitions)"),
    ("minimum_length_inclusive", "src/evaluate.cc",
     "length < min_len ||",
     "length <= min_len ||"),
    ("last_transition_wins", "src/evaluate.cc",
     "next = static_cast<int>(transition >> 16 & 0x3F);\n                break;",
     "next = static_cast<int>(transition >> 16 & 0x3F);"),
    ("descriptors_reversed", "src/evaluate.cc",
     "for (int j = 0; j < 4; j++) {",
     "for (int j = 3; j >= 0; j--) {"),
    ("disabled_profile_used", "src/evaluate.cc",
     "if (!(word[0] >> 31 & 1)) continue;",
     "if (!(word[0] >> 31 & 1) && false) continue;"),
    ("key_slot_enable_ignored", "src/evaluate.cc",
     "if ((select & 0x20) && (select & 0x1F) < kSlots)",
     "if ((select & 0x1F) < kSlots)"),
    ("key_slot_enable_in_bit_7", "src/evaluate.cc",
     "if ((select & 0x20) && (select & 0x1F) < kSlots)",
     "if ((select & 0x80) && (select & 0x1F) < kSlots)"),
    ("port_field_shifted", "src/evaluate.cc",
     "(port & 7) << 2",
     "(port & 7) << 3"),
    ("high_syndrome_corrected", "src/classify.cc",
     "if (syndrome > 71) return ECC_DOUBLE;",
     "if (syndrome > 72) return ECC_DOUBLE;"),
    ("second_bucket_order", "src/classify.cc",
     "1024 + 2 * h2, 1024 + 2 * h2 + 1}",
     "1024 + 2 * h2 + 1, 1024 + 2 * h2}"),
]

COMPILER_FAULTS = [
    ("len_scale_position", "table.py", "node.len_scale << 20", "node.len_scale << 19"),
    ("profile_enable_bit", "table.py", "(slot | 0x20) << (8 * k)", "(slot | 0x40) << (8 * k)"),
    ("key_slot_enable_in_bit_7", "table.py", "(slot | 0x20) << (8 * k)", "(slot | 0x80) << (8 * k)"),
    ("tag_split", "table.py", "crc & 0x1FF, (crc >> 9) & 0x1FF, crc >> 18",
     "crc & 0x1FF, (crc >> 9) & 0x1FF, crc >> 17"),
    ("check_bit_skips_d0", "table.py", "if position >> i & 1:", "if position >> i & 1 and j:"),
    ("inject_one_bit_up", "table.py", "stored ^= 1 << bit", "stored ^= 1 << (bit + 1)"),
    ("span_short_by_one", "graph.py", "span = max(span, offset + width)",
     "span = max(span, offset + width - 1)"),
    ("span_limit_256", "graph.py", "if span > 255:", "if span > 256:"),
    ("odd_length_accepted", "graph.py", "                if length % 2:\n",
     "                if length % 2 and length > 16:\n"),
    ("tag_clash_needs_both", "table.py", "if first.h1 == second.h1 or first.h2 == second.h2:",
     "if first.h1 == second.h1 and first.h2 == second.h2:"),
]

# faults in the suites' own reference code and inputs, planted in a shadow tree
REFERENCE_FAULTS = [
    ("crc_polynomial", "tests/compiler/formats.py", "POLY = 0x42F0E1EBA9EA3693",
     "POLY = 0x42F0E1EBA9EA3692"),
    ("secded_position_4", "tests/compiler/formats.py", "        if number & (number - 1):",
     "        if number & (number - 1) or number == 4:"),
    ("secded_high_syndrome", "tests/compiler/formats.py", "    if syndrome > 71:",
     "    if syndrome > 72:"),
    ("stray_case_file", None, "tests/cases/unit/refuse/stray.graph", "node a\n    terminal\n"),
    ("stray_frame_set", None, "tests/cases/frames/stray.frames", "# image: reference\n"),
]

# flip one stored bit of the image that the real tool wrote or read
IMAGE_FAULTS = [
    ("node_word_bit", "0000", 1 << 3),
    ("entry_check_bit", "entry", 1 << 0),
]

CORRUPT_SCRIPT = r'''
import subprocess, sys
target = {target!r}
mask = {mask}
mode = {mode!r}
arguments = sys.argv[1:]


def corrupt(path):
    lines = open(path).read().splitlines(True)
    for index, line in enumerate(lines):
        if line.startswith("#"):
            continue
        address, value = line.split()
        data = int(value, 16)
        if target == "entry":
            # the check word of the first valid entry
            if int(address, 16) >= 0x1000 and (int(address, 16) - 0x1000) % 4 == 1 and data >> 31:
                check = lines[index + 1].split()
                lines[index + 1] = "%s %08x\n" % (check[0], int(check[1], 16) ^ mask)
                break
        elif address == target:
            lines[index] = "%s %08x\n" % (address, data ^ mask)
            break
    open(path, "w").writelines(lines)


if mode == "compiler":
    done = subprocess.run({tool!r} + arguments)
    output = arguments[arguments.index("-o") + 1] if "-o" in arguments else None
    if done.returncode == 0 and output:
        corrupt(output)
    sys.exit(done.returncode)
else:
    image = arguments[0] + ".corrupt"
    with open(arguments[0]) as source, open(image, "w") as out:
        out.write(source.read())
    corrupt(image)
    sys.exit(subprocess.run({tool!r} + [image] + arguments[1:]).returncode)
'''


def apply_fault(directory, relative, original, broken):
    path = os.path.join(directory, relative)
    with open(path) as source:
        text = source.read()
    count = text.count(original)
    if count != 1:
        return f"pattern found {count} times in {relative}"
    with open(path, "w") as out:
        out.write(text.replace(original, broken))
    return None


def run_suite(suite, env, failed_list):
    passed_list = failed_list + ".passed"
    done = subprocess.run([sys.executable, suite, "--failed-list", failed_list,
                           "--passed-list", passed_list],
                          capture_output=True, text=True, timeout=300, env=env)
    if not os.path.exists(failed_list):
        return done.returncode, {"suite.crashed"}, set(), done.stderr.strip().splitlines()[-1:]
    with open(failed_list) as source:
        failed = set(source.read().split())
    with open(passed_list) as source:
        passed = set(source.read().split())
    return done.returncode, failed, passed, done.stdout.strip().splitlines()[-1:]


def shadow_tree(directory):
    # the suites find everything from their own location, so a copy of them in a
    # tree of links runs against the real tools with its own reference code
    os.makedirs(os.path.join(directory, "tests", "cases"))
    os.makedirs(os.path.join(directory, "build"))
    for name in ("compiler", "model"):
        shutil.copytree(os.path.join(ROOT, "tests", name), os.path.join(directory, "tests", name),
                        ignore=shutil.ignore_patterns("__pycache__"))
    for name in ("unit", "frames"):
        shutil.copytree(os.path.join(ROOT, "tests", "cases", name),
                        os.path.join(directory, "tests", "cases", name))
    for name in ("graph", "rules"):
        os.symlink(os.path.join(ROOT, "tests", "cases", name), os.path.join(directory, "tests", "cases", name))
    for name in ("tools", "model"):
        os.symlink(os.path.join(ROOT, name), os.path.join(directory, name))
    for name in ("refmodel", "image"):
        os.symlink(os.path.join(BUILD, name), os.path.join(directory, "build", name))


def build_model(directory):
    objects = []
    for name in sorted(os.listdir(os.path.join(directory, "src"))):
        if name.endswith(".cc"):
            target = os.path.join(directory, name[:-3] + ".o")
            subprocess.run(["g++", "-std=c++17", "-O1", "-I", os.path.join(directory, "include"),
                            "-c", os.path.join(directory, "src", name), "-o", target],
                           check=True, capture_output=True, timeout=300)
            objects.append(target)
    library = os.path.join(directory, "libipfmodel.a")
    subprocess.run(["ar", "rcs", library] + objects, check=True, timeout=60)
    program = os.path.join(directory, "ipf_model")
    subprocess.run(["g++", "-std=c++17", "-O1", "-I", os.path.join(directory, "include"),
                    os.path.join(directory, "tools", "ipf_model.cc"), library, "-o", program],
                   check=True, capture_output=True, timeout=300)
    return program, library


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    escaped = []

    # baselines, so that a fault counts as caught only by tests that pass on the real code
    baseline, everything, seen_failing = {}, set(), set()
    for suite in (COMPILER_SUITE, MODEL_SUITE):
        _, failed, passed, _ = run_suite(suite, dict(os.environ),
                                         os.path.join(build, os.path.basename(suite) + ".txt"))
        baseline[os.path.basename(suite)] = failed
        everything |= {(os.path.basename(suite), test) for test in failed | passed}
        seen_failing |= {(os.path.basename(suite), test) for test in failed}
        print(f"baseline {os.path.basename(suite)}: {len(failed)} of {len(failed | passed)} failing before any fault")

    def report(kind, name, suite, env, failed_list):
        status, failed, _, summary = run_suite(suite, env, failed_list)
        caught = sorted(failed - baseline[os.path.basename(suite)])
        seen_failing.update((os.path.basename(suite), test) for test in failed)
        if status == 0 or not caught:
            escaped.append(f"{kind} {name}")
            print(f"ESCAPED {kind} {name}: {' '.join(summary)}")
        elif len(caught) > 12:
            print(f"caught {kind} {name} by {len(caught)} tests")
        else:
            short = [test.split(".", 1)[1] for test in caught]
            print(f"caught {kind} {name} by {len(caught)}: {', '.join(short)}")

    for name, relative, original, broken in MODEL_FAULTS:
        directory = os.path.join(build, "model-" + name)
        shutil.copytree(os.path.join(ROOT, "model"), directory)
        problem = apply_fault(directory, relative, original, broken)
        if problem:
            escaped.append(f"model {name}")
            print(f"NOT APPLIED model {name}: {problem}")
            continue
        program, library = build_model(directory)
        env = dict(os.environ, IPF_MODEL=program, IPF_MODEL_LIB=library)
        report("model", name, MODEL_SUITE, env, os.path.join(directory, "failed.txt"))

    for name, relative, original, broken in COMPILER_FAULTS:
        directory = os.path.join(build, "ipfc-" + name)
        shutil.copytree(os.path.join(ROOT, "tools", "ipfc"), directory)
        problem = apply_fault(directory, relative, original, broken)
        if problem:
            escaped.append(f"compiler {name}")
            print(f"NOT APPLIED compiler {name}: {problem}")
            continue
        env = dict(os.environ, IPFC=f"{sys.executable} {directory}/ipfc.py")
        report("compiler", name, COMPILER_SUITE, env, os.path.join(directory, "failed.txt"))

    for name, target, mask in IMAGE_FAULTS:
        for mode, suite, tool in (("compiler", COMPILER_SUITE,
                                   [sys.executable, os.path.join(ROOT, "tools", "ipfc", "ipfc.py")]),
                                  ("model", MODEL_SUITE,
                                   [os.path.join(BUILD, "refmodel", "ipf_model")])):
            directory = os.path.join(build, f"image-{mode}-{name}")
            os.makedirs(directory)
            script = os.path.join(directory, "corrupt.py")
            with open(script, "w") as out:
                out.write(CORRUPT_SCRIPT.format(target=target, mask=mask, mode=mode, tool=tool))
            wrapper = os.path.join(directory, "tool")
            with open(wrapper, "w") as out:
                out.write(f"#!/bin/sh\nexec {sys.executable} {script} \"$@\"\n")
            os.chmod(wrapper, 0o755)
            key = "IPFC" if mode == "compiler" else "IPF_MODEL"
            env = dict(os.environ, **{key: wrapper})
            report(f"image/{mode}", name, suite, env, os.path.join(directory, "failed.txt"))

    # tools that do nothing, so that no test can pass without them
    directory = os.path.join(build, "null")
    os.makedirs(directory)
    null_tool = os.path.join(directory, "tool")
    with open(null_tool, "w") as out:
        out.write("#!/bin/sh\nexit 0\n")
    os.chmod(null_tool, 0o755)
    empty_library = os.path.join(directory, "libempty.a")
    subprocess.run(["ar", "rcs", empty_library], check=True, timeout=60)
    report("null", "compiler", COMPILER_SUITE, dict(os.environ, IPFC=null_tool),
           os.path.join(directory, "compiler.txt"))
    noisy_tool = os.path.join(directory, "noisy")
    with open(noisy_tool, "w") as out:
        out.write(f"#!/bin/sh\n{sys.executable} {ROOT}/tools/ipfc/ipfc.py \"$@\"\nstatus=$?\n"
                  "echo 'ipfc: warning: stray' >&2\nexit $status\n")
    os.chmod(noisy_tool, 0o755)
    report("noisy", "compiler", COMPILER_SUITE, dict(os.environ, IPFC=noisy_tool),
           os.path.join(directory, "noisy.txt"))
    report("null", "model", MODEL_SUITE, dict(os.environ, IPF_MODEL=null_tool, IPF_MODEL_LIB=empty_library),
           os.path.join(directory, "model.txt"))

    for name, relative, original, broken in REFERENCE_FAULTS:
        tree = os.path.join(build, "tree-" + name)
        shadow_tree(tree)
        if relative is None:
            with open(os.path.join(tree, original), "w") as out:
                out.write(broken)
        else:
            problem = apply_fault(tree, relative, original, broken)
            if problem:
                escaped.append(f"reference {name}")
                print(f"NOT APPLIED reference {name}: {problem}")
                continue
        fault_caught = False
        for suite in (COMPILER_SUITE, MODEL_SUITE):
            copy = os.path.join(tree, os.path.relpath(suite, ROOT))
            status, failed, _, _ = run_suite(copy, dict(os.environ),
                                             os.path.join(tree, os.path.basename(suite) + ".txt"))
            seen_failing.update((os.path.basename(suite), test) for test in failed)
            caught = sorted(failed - baseline[os.path.basename(suite)])
            if status and caught:
                fault_caught = True
                short = [test.split(".", 1)[1] for test in caught]
                listed = ", ".join(short) if len(short) <= 12 else f"{len(short)} tests"
                print(f"caught reference {name} in {os.path.basename(suite)} by {listed}")
        if not fault_caught:
            escaped.append(f"reference {name}")
            print(f"ESCAPED reference {name}")

    never = sorted(f"{suite}: {test}" for suite, test in everything - seen_failing)
    for test in never:
        print(f"NEVER FAILED {test}")
    total = (len(MODEL_FAULTS) + len(COMPILER_FAULTS) + 2 * len(IMAGE_FAULTS) + 3
             + len(REFERENCE_FAULTS))
    print(f"{len(everything) - len(never)} of {len(everything)} tests seen failing on a fault")
    failures = len(escaped) + (1 if never else 0)
    print(f"{total - len(escaped)} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
