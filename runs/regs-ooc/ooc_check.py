#!/usr/bin/env python3
"""Out-of-context check of the register bus runs"""

import argparse
import json
import sys

# Target per clock: a third above the clock it runs on in the image, and the eth side at 166 MHz
TARGETS = {
    "eth_clk": 166.0,
    "rgmii_rx_clk": 166.0,
    "bx_clk": 53.3,
    "core_clk": 114.3,
    "tx_clk": 200.0,
    "sdram_clk": 177.8,
    "rx_clk": 200.0,
}


def target_of(clock):
    return TARGETS.get(clock, TARGETS.get(clock.split("[")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    passed = failed = 0
    for path in args.reports:
        print("regs-ooc: reading %s" % path)
        try:
            with open(path) as handle:
                report = json.load(handle)
            fmax = report["fmax"]
            use = report["utilization"]
        except (OSError, ValueError, KeyError) as error:
            print("regs-ooc: %s unreadable (%s)" % (path, error))
            failed += 1
            continue
        for clock in sorted(fmax):
            target = target_of(clock)
            achieved = fmax[clock]["achieved"]
            if target is None:
                print("regs-ooc:   %-14s %7.1f MHz, no target known" % (clock, achieved))
                failed += 1
            elif achieved >= target:
                print("regs-ooc:   %-14s %7.1f MHz, target %.1f, met" % (clock, achieved, target))
                passed += 1
            else:
                print("regs-ooc:   %-14s %7.1f MHz, target %.1f, MISSED" % (clock, achieved, target))
                failed += 1
        print("regs-ooc:   %d TRELLIS_COMB, %d TRELLIS_FF, %d DP16KD" % (
            use["TRELLIS_COMB"]["used"], use["TRELLIS_FF"]["used"], use["DP16KD"]["used"]))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
