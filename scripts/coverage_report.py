#!/usr/bin/env python3
"""Line coverage of the RTL by file, from a merged lcov file of verilator_coverage."""

import argparse
import os
import sys


def read_info(path):
    counts = {}
    current = None
    with open(path) as info:
        for number, line in enumerate(info, 1):
            line = line.strip()
            if line.startswith("SF:"):
                current = os.path.normpath(line[3:])
                counts.setdefault(current, {})
            elif line.startswith("DA:"):
                if current is None:
                    sys.exit(f"coverage_report: {path}:{number}: DA line outside a file")
                fields = line[3:].split(",")
                if len(fields) < 2:
                    sys.exit(f"coverage_report: {path}:{number}: unparsed line {line}")
                position, count = int(fields[0]), int(fields[1])
                lines = counts[current]
                lines[position] = max(lines.get(position, 0), count)
            elif line == "end_of_record":
                current = None
            elif line.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN", "FNDA:")) or not line:
                continue
            else:
                sys.exit(f"coverage_report: {path}:{number}: unparsed line {line}")
    return counts


def uncovered_spans(lines):
    spans = []
    start = None
    last = None
    for position in sorted(lines):
        if lines[position] == 0:
            if start is None:
                start = position
            last = position
        elif start is not None:
            spans.append((start, last))
            start = None
    if start is not None:
        spans.append((start, last))
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--files", required=True, help="file list of the image, as rtl/files.f")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--generated", nargs="*", default=[], help="generated files, reported apart")
    parser.add_argument("--spans", type=int, default=20)
    args = parser.parse_args()

    if not os.path.isfile(args.info):
        sys.exit(f"coverage_report: {args.info} is missing")
    counts = read_info(args.info)
    with open(args.files) as listing:
        sources = [os.path.normpath(line.strip()) for line in listing if line.strip() and not line.startswith("#")]
    for source in sources:
        if not os.path.isfile(source):
            sys.exit(f"coverage_report: {source} of {args.files} does not exist")

    # Count points and hits per file of the image
    rows = []
    for source in sources:
        lines = counts.get(source, {})
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((source, len(lines), hit))

    print(f"{'file':40s} {'lines':>6s} {'hit':>6s} {'coverage':>9s}")
    for source, found, hit in rows:
        if found == 0:
            print(f"{source:40s} {0:6d} {0:6d} {'no lines':>9s}")
        else:
            print(f"{source:40s} {found:6d} {hit:6d} {100.0 * hit / found:8.1f}%")

    found_all = sum(row[1] for row in rows)
    hit_all = sum(row[2] for row in rows)
    if found_all == 0:
        sys.exit("coverage_report: no coverage point in any file of the image")
    total = 100.0 * hit_all / found_all
    print(f"{'total':40s} {found_all:6d} {hit_all:6d} {total:8.1f}%")

    generated = [os.path.normpath(name) for name in args.generated]
    found_own = sum(row[1] for row in rows if row[0] not in generated)
    hit_own = sum(row[2] for row in rows if row[0] not in generated)
    if generated and found_own:
        print(f"{'total without generated tables':40s} {found_own:6d} {hit_own:6d} {100.0 * hit_own / found_own:8.1f}%")

    outside = sorted(name for name in counts if name not in sources)
    if outside:
        print("not counted (testbench and models): " + " ".join(outside))
    empty = [row[0] for row in rows if row[1] == 0]
    if empty:
        print("files with no line point (packages, wiring only): " + " ".join(empty))

    # List the longest runs of uncovered lines
    spans = []
    for source in sources:
        for start, end in uncovered_spans(counts.get(source, {})):
            points = sum(1 for position in counts[source] if start <= position <= end)
            spans.append((points, source, start, end))
    spans.sort(key=lambda span: (-span[0], span[1], span[2]))
    print(f"largest uncovered areas ({min(args.spans, len(spans))} of {len(spans)}):")
    for points, source, start, end in spans[:args.spans]:
        with open(source) as text:
            first = text.read().splitlines()[start - 1].strip()
        print(f"  {points:4d} lines  {source}:{start}-{end}  {first[:70]}")

    passed = total >= args.target
    print(f"coverage_report: total {total:.1f}% against {args.target:.0f}%: {'met' if passed else 'NOT MET'}")
    print(f"{1 if passed else 0} passed, {0 if passed else 1} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
