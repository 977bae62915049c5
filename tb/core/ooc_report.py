#!/usr/bin/env python3
"""Checks an out-of-context nextpnr report against its clock target."""

import json
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: ooc_report.py UNIT REPORT_JSON TARGET_MHZ", file=sys.stderr)
        return 2
    unit, path, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        with open(path) as handle:
            report = json.load(handle)
        clock = report["fmax"]["clk"]
        achieved = float(clock["achieved"])
        used = {name: cell["used"] for name, cell in report["utilization"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {unit}: report unreadable ({error})")
        return 1

    cells = ", ".join(f"{name} {used.get(name, 0)}"
                      for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"))
    if achieved < target:
        print(f"FAIL {unit}: {achieved:.1f} MHz, target {target:.0f} MHz ({cells})")
        return 1
    print(f"{unit}: {achieved:.1f} MHz, target {target:.0f} MHz ({cells})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
