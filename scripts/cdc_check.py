#!/usr/bin/env python3
"""Clock-crossing check of a synthesized netlist"""

import argparse
import collections
import json
import re
import sys

# Sequential cells: clock pin of each output, and the data pins that are sampled
SOURCE_CLOCK = {
    "TRELLIS_FF": {"Q": "CLK"},
    "IDDRX2F": {"Q0": "SCLK", "Q1": "SCLK", "Q2": "SCLK", "Q3": "SCLK"},
    "IDDRX1F": {"Q0": "SCLK", "Q1": "SCLK"},
    "MULT18X18D": {"P": "CLK0"},
}
SINK_CLOCK = {
    "TRELLIS_FF": ("CLK", ("DI", "CE", "M")),
    "ODDRX2F": ("SCLK", ("D0", "D1", "D2", "D3")),
    "ODDRX1F": ("SCLK", ("D0", "D1")),
    "TRELLIS_DPR16X4": ("WCK", ("DI", "WAD", "WRE")),
    "MULT18X18D": ("CLK0", ("A", "B", "C", "CE0", "SIGNEDA", "SIGNEDB")),
}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}

# Sinks that may take another domain's signal, by the source file of the sink cell
SYNCHRONIZER_FILES = ("rtl/common/cdc_sync.sv", "rtl/common/reset_sync.sv")

# Register crossings, whose fields are held from the request toggle to its acknowledge and captured only
# under the synchronized toggle
HELD_FIELD_FILES = ("rtl/regs/reg_crossing.sv",)


def source_file(cell):
    for place in cell.get("attributes", {}).get("src", "").split("|"):
        if place.startswith("rtl/"):
            return place.split(":")[0]
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="readout_top")
    parser.add_argument("--list", action="store_true", help="print every synchronized crossing too")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("cdc_check: cannot read %s (%s)" % (args.netlist, error))

    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        wide = len(net["bits"]) > 1
        for index, bit in enumerate(net["bits"]):
            label = "%s[%d]" % (name, index) if wide else name
            if isinstance(bit, int) and (bit not in names or len(label) < len(names[bit])):
                names[bit] = label

    # A bidirectional pin is read as the pin, whatever tristate drives it from inside
    driver = {}
    inout_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = ("port", name, None)
        elif port["direction"] == "inout":
            for bit in port["bits"]:
                inout_bits[bit] = name
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        driver[bit] = ("cell", name, pin)

    def clock_of(cell, pin):
        bits = cell["connections"].get(pin, [])
        bit = bits[0] if bits else None
        return names.get(bit, "const") if isinstance(bit, int) else "const"

    unknown_types = collections.Counter()
    memo = {}

    # Domains whose registers drive a net, through combinational logic
    def sources(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        found = set()
        stack = [bit]
        seen = {bit}
        while stack:
            net = stack.pop()
            if net in inout_bits:
                found.add(("pin", inout_bits[net], ""))
                continue
            if net not in driver:
                continue
            kind, name, pin = driver[net]
            if kind == "port":
                found.add(("pin", name, ""))
                continue
            cell = cells[name]
            ctype = cell["type"]
            if ctype in COMBINATIONAL or (ctype == "MULT18X18D" and clock_of(cell, "CLK0") == "const"):
                for in_pin, direction in cell["port_directions"].items():
                    if direction == "input":
                        for in_bit in cell["connections"][in_pin]:
                            if isinstance(in_bit, int) and in_bit not in seen:
                                seen.add(in_bit)
                                stack.append(in_bit)
            elif ctype == "TRELLIS_DPR16X4":
                found.add((clock_of(cell, "WCK"), name, source_file(cell)))
                for in_pin in ("RAD0", "RAD1", "RAD2", "RAD3"):
                    for in_bit in cell["connections"].get(in_pin, []):
                        if isinstance(in_bit, int) and in_bit not in seen:
                            seen.add(in_bit)
                            stack.append(in_bit)
            elif ctype == "DP16KD":
                port_clock = "CLKA" if pin.startswith("DOA") else "CLKB"
                found.add((clock_of(cell, port_clock), name, source_file(cell)))
            elif ctype in SOURCE_CLOCK:
                clock_pin = SOURCE_CLOCK[ctype].get(re.sub(r"\d+$", "", pin), SOURCE_CLOCK[ctype].get(pin))
                found.add((clock_of(cell, clock_pin) if clock_pin else "?", name, source_file(cell)))
            elif ctype == "EHXPLLL" and pin == "LOCK":
                found.add(("async PLL lock", name, ""))
            else:
                unknown_types[ctype] += 1
                found.add(("?" + ctype, name, ""))
        memo[bit] = frozenset(found)
        return memo[bit]

    # A read of the storage of a FIFO instance that synchronizes its write pointer. Synthesis may name the
    # read register after a net of the reading unit, so the sink's name is not used.
    fifo_instances = {name.split(".sync_wr_ptr.")[0] for name in cells if ".sync_wr_ptr." in name}

    def is_fifo_memory_read(source_name, sink_name):
        if cells[source_name]["type"] not in ("TRELLIS_DPR16X4", "DP16KD") or ".storage" not in source_name:
            return False
        return source_name.split(".storage")[0] in fifo_instances

    crossings = collections.defaultdict(list)
    checked = 0
    for name, cell in cells.items():
        ctype = cell["type"]
        if ctype not in SINK_CLOCK:
            continue
        clock_pin, data_pins = SINK_CLOCK[ctype]
        sink_clock = clock_of(cell, clock_pin)
        if sink_clock == "const":
            continue
        sink_file = source_file(cell)
        for pin, bits in cell["connections"].items():
            if not any(pin.startswith(prefix) for prefix in data_pins):
                continue
            for bit in bits:
                for source_clock, source_name, source_file_name in sources(bit):
                    checked += 1
                    if source_clock in (sink_clock, "const") or source_clock.startswith("pin"):
                        continue
                    if sink_file in SYNCHRONIZER_FILES:
                        verdict = "synchronizer"
                    elif sink_file in HELD_FIELD_FILES:
                        verdict = "held handshake"
                    elif is_fifo_memory_read(source_name, name):
                        verdict = "Gray-pointer memory"
                    else:
                        verdict = "UNSYNCHRONIZED"
                    key = (source_clock, sink_clock, verdict, sink_file)
                    crossings[key].append("%s -> %s.%s" % (source_name, name, pin))

    bad = 0
    print("cdc_check: %d register inputs traced in %s" % (checked, args.netlist))
    for (source_clock, sink_clock, verdict, sink_file), paths in sorted(crossings.items()):
        if verdict == "UNSYNCHRONIZED":
            bad += len(paths)
        if verdict == "UNSYNCHRONIZED" or args.list:
            print("cdc_check: %-19s %s -> %s, %d paths, for example %s" % (
                verdict, source_clock, sink_clock, len(paths), paths[0][:160]))
            if args.list:
                sinks = sorted({re.sub(r"\.(meta|stages|sync)_TRELLIS_FF_Q.*|_TRELLIS_FF_Q.*", "", path.split(" -> ")[1])
                                for path in paths})
                print("cdc_check:     into %s" % ", ".join(sinks)[:600])
    kinds = collections.Counter(key[2] for key in crossings)
    print("cdc_check: crossings by method: %s" % ", ".join("%s %d" % item for item in sorted(kinds.items())))
    if unknown_types:
        print("cdc_check: cells the tracer does not know: %s" % dict(unknown_types))
        bad += 1
    print("%d passed, %d failed" % (0 if bad else 1, 1 if bad else 0))
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
