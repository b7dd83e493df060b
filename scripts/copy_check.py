#!/usr/bin/env python3
"""Check that register copies survive synthesis as flip-flops of their own"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("nets", nargs="+", help="net names whose bits must each come from a flip-flop of its own")
    parser.add_argument("--top", default="readout_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("copy_check: cannot read %s (%s)" % (args.netlist, error))

    # Find the flip-flop that drives every bit
    flop = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"]["Q"]:
                flop[bit] = name

    passed = 0
    failed = 0
    owner = {}
    for net in args.nets:
        entry = module["netnames"].get(net)
        if entry is None:
            print("copy_check: FAIL %-28s missing from the netlist" % net)
            failed += 1
            continue
        problems = []
        for index, bit in enumerate(entry["bits"]):
            if bit not in flop:
                problems.append("bit %d has no flip-flop" % index)
            elif bit in owner:
                problems.append("bit %d shares its flip-flop with %s" % (index, owner[bit]))
            else:
                owner[bit] = "%s[%d]" % (net, index)
        if problems:
            print("copy_check: FAIL %-28s %s" % (net, ", ".join(problems[:4])))
            failed += 1
        else:
            print("copy_check: ok   %-28s %d bits, each from its own flip-flop" % (net, len(entry["bits"])))
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
