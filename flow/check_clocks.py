#!/usr/bin/env python3
"""Checks every FREQUENCY constraint against the specification's clock table."""

import argparse
import re
import sys
from pathlib import Path

# constraint name, clock of the specification's table, multiple of that clock
CONSTRAINTS = {
    "clk_25m": (None, 25.0),
    "rx_clk": ("rx", 2.0),
    "clk_tx_edge": ("tx", 2.0),
    "clk_core": ("core", 1.0),
    "clk_sram": ("sram", 1.0),
    "clk_sram_capture": ("sram", 1.0),
    "clk_ctrl": ("ctrl", 1.0),
}


def clock_table(spec):
    text = Path(spec).read_text()
    start = text.index(".. table:: Clocks")
    rows = {}
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"\s+(rx|tx|core|sram|ctrl)\s+(\d+(?:\.\d+)?) MHz\s", line)
        if match:
            rows[match.group(1)] = float(match.group(2))
        elif rows and not line.strip():
            break
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/tm_top.lpf")
    parser.add_argument("--spec", default="doc/specification.rst")
    args = parser.parse_args()
    try:
        table = clock_table(args.spec)
        lpf = Path(args.lpf).read_text()
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("clocks: 0 passed, 1 failed")
        return 1

    found = {}
    for match in re.finditer(r'^FREQUENCY (?:PORT|NET) "([^"]+)" ([0-9.]+) MHz;', lpf, re.M):
        found[match.group(1)] = float(match.group(2))

    passed = failed = 0
    for name in sorted(set(CONSTRAINTS) | set(found)):
        if name not in CONSTRAINTS:
            print(f"FAIL {name}: constrained but not a known clock")
            failed += 1
            continue
        clock, multiple = CONSTRAINTS[name]
        if clock is not None and clock not in table:
            print(f"FAIL {name}: clock {clock} missing from the specification's table")
            failed += 1
            continue
        want = multiple * (table[clock] if clock else 1.0)
        if name not in found:
            print(f"FAIL {name}: no FREQUENCY constraint, expected {want:g} MHz")
            failed += 1
        elif abs(found[name] - want) > 1e-6:
            print(f"FAIL {name}: constrained at {found[name]:g} MHz, expected {want:g} MHz")
            failed += 1
        else:
            print(f"ok   {name}: {want:g} MHz")
            passed += 1
    print(f"clocks: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
