#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys


def read_set(path):
    """Frames of one set, each with the expectation written above it."""
    image = None
    frames = []
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("# image:"):
                image = text.split(":", 1)[1].strip()
            elif text.startswith("# expect "):
                pending = dict(item.split("=", 1) for item in text[len("# expect "):].split())
            elif text and not text.startswith("#"):
                frames.append((number, pending))
                pending = None
    if image is None:
        raise SystemExit("%s: no '# image:' line" % path)
    return image, frames


def parse_result(line):
    words = line.split()
    result = {"frame": words[1]}
    if "discard" in words:
        result["discard"] = words[words.index("discard") + 1]
        return result
    for name in ("exc", "kind", "action", "rule", "path"):
        result[name] = words[words.index(name) + 1]
    position = words.index("ecc")
    result["ecc"] = words[position + 1] + "," + words[position + 2]
    fields = words[words.index("fields") + 1:]
    if len(fields) != 24:
        raise ValueError("expected 24 fields")
    result["fields"] = ",".join(fields)
    result["path"] = "" if result["path"] == "-" else result["path"]
    return result


def main():
    parser = argparse.ArgumentParser(description="Run the model on frame sets and compare with their expectations.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--images", required=True, help="folder of NAME.img")
    parser.add_argument("sets", nargs="+")
    args = parser.parse_args()

    failures = 0
    for path in args.sets:
        image, frames = read_set(path)
        image_path = os.path.join(args.images, image + ".img")
        run = subprocess.run([args.model, image_path, path], capture_output=True, text=True, timeout=60)
        if run.returncode != 0:
            print("%s: model failed: %s" % (path, run.stderr.strip()))
            failures += 1
            continue
        lines = run.stdout.splitlines()
        if len(lines) != len(frames):
            print("%s: %d frames but %d results" % (path, len(frames), len(lines)))
            failures += 1
            continue

        checked = 0
        for (number, expect), line in zip(frames, lines):
            try:
                result = parse_result(line)
            except (ValueError, IndexError):
                print("%s:%d: cannot parse result '%s'" % (path, number, line))
                failures += 1
                continue
            if not expect:
                continue
            checked += 1
            for key, value in expect.items():
                if result.get(key) != value:
                    print("%s:%d: %s is %s, expected %s" % (path, number, key, result.get(key), value))
                    failures += 1
                    break
        if checked == 0:
            print("%s: no expectations checked" % path)
            failures += 1
        print("%s: %d frames, %d with expectations" % (os.path.basename(path), len(frames), checked))

    if failures:
        print("%d failures" % failures)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
