#!/usr/bin/env python3
"""Clock summary of nextpnr reports"""

import json
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: timing_summary.py REPORT.json ...")
    clocks = {}
    failed_runs = 0
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print("timing: %s unreadable (%s)" % (path, error))
            failed_runs += 1
            continue
        fmax = report.get("fmax")
        if not fmax:
            print("timing: %s has no fmax section" % path)
            failed_runs += 1
            continue
        missed = []
        for name, figures in sorted(fmax.items()):
            clocks.setdefault(name, []).append((path, figures["achieved"], figures["constraint"]))
            if figures["achieved"] < figures["constraint"]:
                missed.append(name)
        print("timing: %s: %s" % (path, "every clock met" if not missed else "missed " + ", ".join(missed)))
        if missed:
            failed_runs += 1
    print("timing: %-48s %s" % ("clock", "  ".join("%9s" % ("run %d" % (i + 1)) for i in range(len(sys.argv) - 1))))
    for name, rows in sorted(clocks.items()):
        print("timing: %-48s %s  (target %.2f MHz)" % (name[:48], "  ".join("%9.2f" % row[1] for row in rows), rows[0][2]))
    # Print the worst path of every clock of every run, with its logic and routing and its two ends
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                paths = json.load(handle).get("critical_paths", [])
        except (OSError, ValueError):
            continue
        for entry in paths:
            if entry["from"] != entry["to"] or not entry["path"]:
                continue
            logic = sum(step["delay"] for step in entry["path"] if step["type"] != "routing")
            routing = sum(step["delay"] for step in entry["path"] if step["type"] == "routing")
            first = entry["path"][0]["from"]
            last = entry["path"][-1]["to"]
            print("timing: %s: %s %.2f ns logic, %.2f ns routing, %s (%d,%d) -> %s (%d,%d)" % (
                path, entry["from"].split(" ", 1)[1], logic, routing, first["cell"][:60], first["loc"][0],
                first["loc"][1], last["cell"][:60], last["loc"][0], last["loc"][1]))
    print("%d passed, %d failed" % (len(sys.argv) - 1 - failed_runs, failed_runs))
    sys.exit(1 if failed_runs else 0)


if __name__ == "__main__":
    main()
