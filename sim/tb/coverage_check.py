#!/usr/bin/env python3
"""Line coverage of the RTL from a merged lcov file, failing below the limit."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--under", default="rtl/")
    parser.add_argument("--limit", type=float, default=90.0)
    args = parser.parse_args()

    files = {}
    current = None
    try:
        with open(args.info) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("SF:"):
                    path = line[3:]
                    inside = path.startswith(args.under) or "/" + args.under in path
                    current = files.setdefault(path, {}) if inside else None
                elif line.startswith("DA:") and current is not None:
                    number, hits = line[3:].split(",")[:2]
                    current[int(number)] = max(current.get(int(number), 0), int(hits))
    except OSError as error:
        print("FAIL %s" % error)
        return 1

    if not files:
        print("FAIL no line of %s in %s" % (args.under, args.info))
        return 1
    total = covered = 0
    for path in sorted(files):
        lines = files[path]
        hit = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        covered += hit
        print("%6.1f%%  %5d/%-5d  %s" % (100.0 * hit / len(lines), hit, len(lines), path))
    percent = 100.0 * covered / total
    print("total %.1f%% of %d lines, limit %.1f%%" % (percent, total, args.limit))
    if percent < args.limit:
        print("FAIL line coverage below the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
