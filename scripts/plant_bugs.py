#!/usr/bin/env python3
"""Planted-bug check"""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/planted/table.csv"
FIELDS = ["id", "file", "anchor", "operator", "check", "status", "occurrence", "note"]

# Each operator rewrites one line. It applies when its pattern occurs in the line.
OPERATORS = {
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "lt_to_le": (r"(?<![<=!])<(?![<=])", "<="),
    "gt_to_ge": (r"(?<![>=-])>(?![>=])", ">="),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "plus_one_to_two": (r"\+ 1'b1|\+ 1\b", "+ 2"),
    "minus_one_to_zero": (r"- 1'b1|- 1\b", "- 0"),
    "negate_if": (r"\bif \((.*)\)", r"if (!(\1))"),
    "zero_to_one": (r"1'b0", "1'b1"),
    "one_to_zero": (r"1'b1", "1'b0"),
    "swap_site": (r'SITE "([A-Z]+)([0-9]+)"', None),
    "lower_frequency": (r"FREQUENCY (PORT|NET) (\S+) ([0-9.]+) MHz", None),
    "change_io_type": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
}

SV_OPERATORS = [name for name in OPERATORS if name not in ("swap_site", "lower_frequency", "change_io_type")]
LPF_OPERATORS = ["swap_site", "lower_frequency", "change_io_type"]


def mutate(line, operator):
    pattern, replacement = OPERATORS[operator]
    if operator == "swap_site":
        match = re.search(pattern, line)
        if not match:
            return None
        number = int(match.group(2))
        return line.replace(match.group(0), 'SITE "%s%d"' % (match.group(1), number + 2 if number < 30 else number - 2), 1)
    if operator == "lower_frequency":
        match = re.search(pattern, line)
        if not match:
            return None
        lowered = float(match.group(3)) * 0.5
        return line.replace(match.group(0), "FREQUENCY %s %s %.3f MHz" % (match.group(1), match.group(2), lowered), 1)
    new, count = re.subn(pattern, replacement, line, count=1)
    return new if count else None


def code_lines(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    usable = []
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        usable.append((number, line))
    return lines, usable


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["anchor"]) for row in rows}
    generator = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    added = 0
    for spec in args.target:
        path, check = spec.split("=", 1)
        operators = LPF_OPERATORS if path.endswith(".lpf") else SV_OPERATORS
        _, usable = code_lines(path)
        candidates = []
        for _, line in usable:
            for operator in operators:
                if mutate(line, operator) is not None and (path, line.strip()) not in taken:
                    candidates.append((line, operator))
        if not candidates:
            sys.exit("plant_bugs: no line of %s takes any operator" % path)
        line, operator = generator.choice(candidates)
        anchor = line.strip()
        if sum(1 for _, other in usable if other.strip() == anchor) != 1:
            candidates = [c for c in candidates if sum(1 for _, o in usable if o.strip() == c[0].strip()) == 1]
            line, operator = generator.choice(candidates)
            anchor = line.strip()
        rows.append({"id": str(next_id), "file": path, "anchor": anchor, "operator": operator,
                     "check": check, "status": "active", "occurrence": "1", "note": ""})
        taken.add((path, anchor))
        print("plant_bugs: drew fault %d: %s in %s: %s" % (next_id, operator, path, anchor))
        next_id += 1
        added += 1
    write_table(rows)
    print("plant_bugs: %d faults added, %d in the table" % (added, len(rows)))


def tracked_files():
    output = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True,
                            text=True, check=True).stdout
    return [name for name in output.split("\n") if name and os.path.isfile(name)]


def run(args):
    rows = [row for row in read_table() if row["status"] == "active"]
    if len(rows) < 3:
        sys.exit("plant_bugs: only %d active faults in %s, at least three are needed" % (len(rows), TABLE))
    kinds = {"lpf" if row["file"].endswith(".lpf") else "rtl" for row in rows}
    if "lpf" not in kinds:
        sys.exit("plant_bugs: no fault in constraints or flow settings")
    files = tracked_files()
    tracked = set(subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split("\n"))

    # Plant one fault in its own copy and run its check there; the lines come back for printing in table order
    def plant_and_check(row):
        lines_out = []
        copy = os.path.join(args.work, "fault-%s" % row["id"])
        shutil.rmtree(copy, ignore_errors=True)
        for name in files:
            target = os.path.join(copy, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            # Skip an untracked file that was removed since the listing; a tracked one must still exist
            try:
                shutil.copy2(name, target)
            except FileNotFoundError:
                if name in tracked:
                    raise
                lines_out.append("plant_bugs: %s was removed while the copy was made, left out" % name)
        path = os.path.join(copy, row["file"])
        lines, _ = code_lines(path)
        # An anchor that occurs more than once names its occurrence, counted from the top of the file
        matches = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
        occurrence = int(row.get("occurrence") or 1)
        if len(matches) < occurrence or (occurrence == 1 and len(matches) != 1):
            lines_out.append("plant_bugs: fault %s: anchor found %d times in %s" % (row["id"], len(matches), row["file"]))
            return False, lines_out
        target = matches[occurrence - 1]
        mutated = mutate(lines[target], row["operator"])
        if mutated is None or mutated == lines[target]:
            lines_out.append("plant_bugs: fault %s: operator %s no longer applies" % (row["id"], row["operator"]))
            return False, lines_out
        lines[target] = mutated
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        os.makedirs(os.path.join(copy, "build"), exist_ok=True)
        lines_out.append("plant_bugs: fault %s: %s in %s, running %s" % (row["id"], row["operator"], row["file"],
                                                                       row["check"]))
        started = time.time()
        try:
            # Build inside the copy, whatever build folder the calling make was given
            result = subprocess.run(["make", "--no-print-directory", "-C", copy, "BUILD=build", row["check"]],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
            failed = result.returncode != 0
            tail = result.stdout.strip().split("\n")[-3:]
        except subprocess.TimeoutExpired:
            failed = True
            tail = ["time-out after %d s" % args.timeout]
        if failed:
            lines_out.append("plant_bugs: fault %s caught in %.0f s (%s)" % (row["id"], time.time() - started,
                                                                          tail[-1][:120]))
        else:
            lines_out.append("plant_bugs: fault %s MISSED: %s passed with the fault in place" % (row["id"],
                                                                                                row["check"]))
        if not args.keep:
            shutil.rmtree(copy, ignore_errors=True)
        return failed, lines_out

    caught = 0
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(plant_and_check, rows))
    for was_caught, lines_out in results:
        print("\n".join(lines_out), flush=True)
        if was_caught:
            caught += 1
        else:
            missed += 1
    print("plant_bugs: %d caught, %d missed" % (caught, missed))
    print("%d passed, %d failed" % (caught, missed))
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="add one fault per FILE=CHECK to the table")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("target", nargs="+", help="file=make-target pairs")
    run_parser = commands.add_parser("run", help="plant every active fault and run its check")
    run_parser.add_argument("--work", default="build/planted")
    run_parser.add_argument("--timeout", type=int, default=600)
    run_parser.add_argument("--keep", action="store_true")
    run_parser.add_argument("--jobs", type=int, default=4, help="faults checked side by side")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
