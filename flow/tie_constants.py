#!/usr/bin/env python3
"""Ties the constant-low inputs of carry cells and distributed RAMs high.

nextpnr-ecp5 leaves a LUT input that is tied high unrouted, because the
fabric pulls unused inputs high, and folds constant inputs of plain LUT4 cells
into their INIT. It routes every other low input from one ground driver, and
in this design that net reached about 12,000 carry-cell and RAM pins. The
script rewrites the synthesized netlist so that those pins are tied high and
the cell still computes the same function:

* CCU2C: a low input becomes high and each half's INIT takes, for every
  index with that input high, the value at the same index with it low. The
  LUT2 carry generate reads INIT[3:0] with A and B, so it is permuted the
  same way and stays equal.
* TRELLIS_DPR16X4: an address bit that is low on both the read and the write
  port becomes high on both, so the memory uses the other half of its 16 words.
  Only cells whose INITVAL is undefined or all zero are changed.
"""

import argparse
import json
import sys
from collections import Counter

CCU2C_HALVES = (("INIT0", ("A0", "B0", "C0", "D0")), ("INIT1", ("A1", "B1", "C1", "D1")))


class TieError(Exception):
    pass


def init_bits(value, width):
    """INIT parameter as a list of bits, index 0 first."""
    if isinstance(value, int):
        return [(value >> index) & 1 for index in range(width)]
    text = str(value).strip()
    if len(text) != width or set(text) - {"0", "1"}:
        raise TieError(f"INIT value {value!r} is not {width} binary digits")
    return [int(bit) for bit in reversed(text)]


def init_text(bits):
    return "".join(str(bit) for bit in reversed(bits))


def raise_input(bits, position):
    """Table with input `position` tied high, equal to the table with it tied low."""
    mask = 1 << position
    return [bits[index & ~mask] if index & mask else bits[index] for index in range(len(bits))]


def tie_ccu2c(cell):
    changed = 0
    for parameter, pins in CCU2C_HALVES:
        low = [position for position, pin in enumerate(pins) if cell["connections"].get(pin) == ["0"]]
        if not low:
            continue
        bits = init_bits(cell["parameters"][parameter], 16)
        for position in low:
            bits = raise_input(bits, position)
            cell["connections"][pins[position]] = ["1"]
            changed += 1
        cell["parameters"][parameter] = init_text(bits)
    return changed


def tie_dpr16x4(cell):
    initial = str(cell["parameters"].get("INITVAL", "x" * 64))
    if set(initial) - {"x"} and set(initial) - {"0"}:
        return 0
    read = cell["connections"]["RAD"]
    write = cell["connections"]["WAD"]
    if len(read) != 4 or len(write) != 4:
        raise TieError("TRELLIS_DPR16X4 without 4-bit addresses")
    changed = 0
    for bit in range(4):
        if read[bit] == "0" and write[bit] == "0":
            read[bit] = "1"
            write[bit] = "1"
            changed += 2
    return changed


def tie(netlist):
    counts = Counter()
    for module in netlist["modules"].values():
        for cell in module.get("cells", {}).values():
            if cell["type"] == "CCU2C":
                counts["CCU2C pins"] += tie_ccu2c(cell)
            elif cell["type"] == "TRELLIS_DPR16X4":
                counts["TRELLIS_DPR16X4 pins"] += tie_dpr16x4(cell)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place unless -o is given")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        counts = tie(netlist)
        with open(args.output or args.netlist, "w") as handle:
            json.dump(netlist, handle)
    except (OSError, KeyError, json.JSONDecodeError, TieError) as error:
        print(f"FAIL tie_constants: {error}")
        return 1
    print("tied high: " + ", ".join(f"{counts[kind]} {kind}" for kind in ("CCU2C pins", "TRELLIS_DPR16X4 pins")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
