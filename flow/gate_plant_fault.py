#!/usr/bin/env python3
"""Writes a copy of a Verilog netlist with the output of one LUT4 inverted."""

import argparse
import re
import sys
from pathlib import Path

INIT = re.compile(r"^(\s*\.INIT\(16'h)([0-9a-fA-F]{4})(\)\s*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cell", required=True, help="instance name of the LUT4, without the backslash")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = Path(args.netlist).read_text().splitlines(keepends=True)
    header = re.compile(r"^\s*\)\s+\\?" + re.escape(args.cell) + r"\s+\(\s*$")
    hits = [n for n, line in enumerate(lines) if header.match(line)]
    if len(hits) != 1:
        print(f"gate_plant_fault: {args.cell} found {len(hits)} times", file=sys.stderr)
        return 1

    # write_verilog puts the INIT parameter on the line above the instance name
    where = hits[0] - 1
    match = INIT.match(lines[where])
    if not match or not lines[where - 1].strip().startswith("LUT4"):
        print(f"gate_plant_fault: {args.cell} is not a LUT4 with an INIT line", file=sys.stderr)
        return 1
    old = int(match.group(2), 16)
    lines[where] = f"{match.group(1)}{old ^ 0xFFFF:04x}{match.group(3)}"
    Path(args.output).write_text("".join(lines))
    print(f"gate_plant_fault: {args.cell} INIT {old:04x} -> {old ^ 0xFFFF:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
