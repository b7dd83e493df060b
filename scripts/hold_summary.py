#!/usr/bin/env python3
"""Worst hold slack of every clock, from a nextpnr report and the clock delays of its routed design"""

import argparse
import json
import os
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# Timing database entries that hold the hold times of each nextpnr cell type
DATABASE_CELLS = {
    "TRELLIS_FF": ("SLOGICB",),
    "TRELLIS_COMB": ("SLOGICB",),
    "TRELLIS_RAMW": ("SDPRAME", "SRAMWB"),
    "DP16KD": ("DP16KD",),
    "MULT18X18D": ("MULT18X18D",),
    "IOLOGIC": ("IOLOGIC",),
    "SIOLOGIC": ("IOLOGIC",),
}

# Flip-flop ports with their own hold time in SLOGICB
FLOP_PORTS = {"DI": ("DI0", "DI1"), "M": ("M0", "M1"), "CE": ("CE",), "LSR": ("LSR",)}

# Cells whose nextpnr ports carry the database's pin names, so each port takes its own hold time
PIN_NAMED = ("DP16KD", "MULT18X18D", "IOLOGIC", "SIOLOGIC")


def load_hold_times(path):
    with open(path) as handle:
        database = json.load(handle)
    worst = {}
    pin_hold = {}
    for kind, prefixes in DATABASE_CELLS.items():
        values = []
        by_pin = pin_hold.setdefault(kind, {})
        for name, entries in database.items():
            if not name.startswith(prefixes):
                continue
            for entry in entries:
                if entry.get("type") == "SetupHold":
                    hold = max(entry["hold"]) / 1000.0
                    values.append(hold)
                    if isinstance(entry.get("pin"), str):
                        by_pin[entry["pin"]] = max(by_pin.get(entry["pin"], 0.0), hold)
        if not values:
            sys.exit("hold_summary: no hold times for %s in %s" % (kind, path))
        worst[kind] = max(values)
    flop = {}
    for port, pins in FLOP_PORTS.items():
        if not all(pin in pin_hold["TRELLIS_FF"] for pin in pins):
            sys.exit("hold_summary: no hold time for flip-flop port %s in %s" % (port, path))
        flop[port] = max(pin_hold["TRELLIS_FF"][pin] for pin in pins)
    return worst, flop, pin_hold


def load_driver_delays(path):
    """Smallest delay from a cell's clock or input to each kind of output, by nextpnr cell type"""
    with open(path) as handle:
        database = json.load(handle)
    clocked = {}
    through = {}
    for kind, prefixes in DATABASE_CELLS.items():
        for name, entries in database.items():
            if not name.startswith(prefixes):
                continue
            for entry in entries:
                if entry.get("type") != "IOPath":
                    continue
                delay = min(entry["rising"] + entry["falling"]) / 1000.0
                target = clocked if entry["from_pin"].startswith("CLK") else through
                target[kind] = min(target.get(kind, delay), delay)
    for kind in ("TRELLIS_FF", "TRELLIS_COMB"):
        if kind not in clocked or kind not in through:
            sys.exit("hold_summary: no output delays for %s in %s" % (kind, path))
    return clocked, through


def driver_delay(kind, port, clocked, through):
    """Smallest delay that the driving cell adds before the net, or None for a path from an input pin"""
    if kind in ("TRELLIS_IO",) or port in ("INDD", "DI", "PADDI"):
        return None
    if kind == "TRELLIS_FF":
        return clocked["TRELLIS_FF"]
    if kind == "TRELLIS_COMB":
        return through["TRELLIS_COMB"]
    if kind in clocked:
        return clocked[kind]
    return 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("clock_delays", help="JSON written by flow/clock_delays.py after routing")
    parser.add_argument("--database", default=DATABASE)
    # Primary clock skew (0.30 ns, assumed) and the spread of the shortest data routes (0.05 ns, assumed), which
    # nextpnr leaves out, so every clock must keep this much
    parser.add_argument("--margin", type=float, default=0.35, help="smallest worst slack accepted, ns")
    parser.add_argument("--placement", help="cell types and places written by flow/post_route.py (default: next to "
                        "the clock delays)")
    args = parser.parse_args()

    try:
        worst_hold, flop_hold, pin_hold = load_hold_times(args.database)
        with open(args.report) as handle:
            nets = json.load(handle)["detailed_net_timings"]
        with open(args.clock_delays) as handle:
            clocked = json.load(handle)
        with open(args.placement or os.path.join(os.path.dirname(args.clock_delays), "placement.json")) as handle:
            placed = json.load(handle)
        output_clocked, output_through = load_driver_delays(args.database)
    except (OSError, ValueError, KeyError) as error:
        sys.exit("hold_summary: cannot read the inputs (%s)" % error)

    clocks = {}
    inputs = {}
    unknown = 0
    for net in nets:
        launch = net["event"]
        driver = placed.get(net["driver"])
        if driver is None:
            unknown += 1
            print("hold_summary: no place or type for the driver %s" % net["driver"])
            continue
        added = driver_delay(driver[2], net["port"], output_clocked, output_through)
        for endpoint in net["endpoints"]:
            capture = endpoint["event"]
            if capture != launch or capture == "<async>":
                continue
            clock_net = capture.split(" ", 1)[1]
            cell = clocked.get(endpoint["cell"])
            if cell is None:
                unknown += 1
                print("hold_summary: no clock delay for %s.%s" % (endpoint["cell"], endpoint["port"]))
                continue
            ports = [delay for name, delay in cell["clocks"].values() if name == clock_net]
            if not ports or cell["type"] not in worst_hold:
                unknown += 1
                print("hold_summary: %s (%s) has no clock pin on %s" % (endpoint["cell"], cell["type"], clock_net))
                continue
            if cell["type"] == "TRELLIS_FF":
                hold = flop_hold.get(endpoint["port"], worst_hold["TRELLIS_FF"])
            elif cell["type"] in PIN_NAMED:
                hold = pin_hold[cell["type"]].get(endpoint["port"], worst_hold[cell["type"]])
            else:
                hold = worst_hold[cell["type"]]
            if added is None:
                slack = endpoint["delay"][0] - max(ports) - hold
                entry = inputs.setdefault(clock_net, [float("inf"), "", 0])
                entry[2] += 1
                if slack < entry[0]:
                    entry[0] = slack
                    entry[1] = "%s.%s" % (endpoint["cell"], endpoint["port"])
                continue
            slack = added + endpoint["delay"][0] - max(ports) - hold
            entry = clocks.setdefault(clock_net, [float("inf"), "", 0])
            entry[2] += 1
            if slack < entry[0]:
                entry[0] = slack
                entry[1] = "%s.%s" % (endpoint["cell"], endpoint["port"])

    failed = unknown
    for clock_net, (slack, where, count) in sorted(clocks.items()):
        verdict = "ok  " if slack >= args.margin else "FAIL"
        if slack < args.margin:
            failed += 1
        print("hold_summary: %s %-34s worst %6.3f ns over %6d endpoints at %s" % (
            verdict, clock_net[:34], slack, count, where[:70]))
    for clock_net, (slack, where, count) in sorted(inputs.items()):
        print("hold_summary: pin  %-34s worst %6.3f ns over %6d endpoints at %s (input pin, I/O timing budget)" % (
            clock_net[:34], slack, count, where[:70]))
    if not clocks:
        print("hold_summary: the report has no same-clock endpoint")
        failed += 1
    print("hold_summary: a clock passes with a worst slack of %.2f ns or more" % args.margin)
    print("%d passed, %d failed" % (len(clocks) - sum(1 for value in clocks.values() if value[0] < args.margin), failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
