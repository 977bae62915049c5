#!/usr/bin/env python3
"""Checks that every SRAM pin register sits in its I/O cell after place and route.

Reads the routed JSON of nextpnr-ecp5 and the nextpnr log. Each output pin
needs an output register in its IOLOGIC or SIOLOGIC, each data pin an output,
a tristate and an input register, and sram_clk its ODDRX1F. The log must show
a passing frequency for clk_sram and clk_sram_capture, and the two crossings
between them must meet their bounds. Writes one line per check and ends with
"N passed, N failed". Exits non-zero on any failure or unreadable input.
"""

import json
import re
import sys

OUTPUT_PINS = [f"sram_address[{i}]" for i in range(19)] + [f"sram_bw_n[{i}]" for i in range(4)] + [
    "sram_ce_n", "sram_we_n", "sram_oe_n"]
DATA_PINS = [f"sram_data[{i}]" for i in range(36)]

# Routed delay bounds of the two phase crossings at 125 MHz, from the
# timing budget: 6 ns and 6 ns of clock, less 1 ns for skew and setup
CROSSING_BOUNDS = {
    ("posedge", "clk_sram", "posedge", "clk_sram_capture"): 5.0,
    ("negedge", "clk_sram_capture", "posedge", "clk_sram"): 5.0,
}


def clock_name(net):
    """Clock net of a timing line without nextpnr's global buffer decoration."""
    return re.sub(r"^\$glbnet\$", "", net).split("$")[0]


def main():
    if len(sys.argv) != 3:
        print("usage: check_io_registers.py ROUTED_JSON NEXTPNR_LOG")
        return 2
    passed = 0
    failed = 0

    def check(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"ok {text}")
        else:
            failed += 1
            print(f"FAIL {text}")

    try:
        design = json.load(open(sys.argv[1]))
        log = open(sys.argv[2]).read().splitlines()
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read input: {error}")
        print("0 passed, 1 failed")
        return 1

    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("FAIL routed JSON has no single top module")
        print("0 passed, 1 failed")
        return 1
    top = tops[0]

    bit_names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            bit_names.setdefault(bit, set()).add(name)

    # Pad of every port, by the net on its B pin, and I/O logic by location
    pads = {}
    logic = {}
    for name, cell in top["cells"].items():
        attributes = cell.get("attributes", {})
        bel = attributes.get("NEXTPNR_BEL", attributes.get("BEL", ""))
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                for net in bit_names.get(bit, ()):
                    pads[net] = bel
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            logic[bel] = cell

    def logic_of(pin):
        bel = pads.get(pin)
        if bel is None:
            return None, None
        match = re.fullmatch(r"(X\d+/Y\d+)/PIO([A-D])", bel)
        if not match:
            return bel, None
        for kind in ("IOLOGIC", "SIOLOGIC"):
            cell = logic.get(f"{match.group(1)}/{kind}{match.group(2)}")
            if cell is not None:
                return bel, cell["parameters"]
        return bel, None

    for pin in OUTPUT_PINS:
        bel, parameters = logic_of(pin)
        check(parameters is not None and parameters.get("OUTREG.OUTREGMODE") == "FF",
              f"{pin} ({bel}): output register in the I/O cell")

    for pin in DATA_PINS:
        bel, parameters = logic_of(pin)
        parameters = parameters or {}
        check(parameters.get("OUTREG.OUTREGMODE") == "FF" and parameters.get("TSREG.OUTREGMODE") == "FF"
              and parameters.get("FF.INREGMODE") == "FF",
              f"{pin} ({bel}): output, tristate and input registers in the I/O cell")

    bel, parameters = logic_of("sram_clk")
    check(parameters is not None and parameters.get("MODE") == "IDDRX1_ODDRX1",
          f"sram_clk ({bel}): forwarded by ODDRX1F")

    # Clock results and crossings from the log
    text = "\n".join(log)
    for clock in ("clk_sram", "clk_sram_capture"):
        found = [(mhz, result) for name, mhz, result
                 in re.findall(r"Max frequency for clock\s+'([^']*)': ([\d.]+) MHz \((PASS|FAIL)", text)
                 if clock_name(name) == clock]
        check(bool(found) and found[-1][1] == "PASS",
              f"{clock}: {found[-1][0] + ' MHz' if found else 'no frequency line'}")
    delays = re.findall(r"Max delay (posedge|negedge) (\S+)\s+-> (posedge|negedge) (\S+)\s*: ([\d.]+) ns", text)
    for (from_edge, from_clock, to_edge, to_clock), bound in CROSSING_BOUNDS.items():
        values = [float(d[4]) for d in delays
                  if d[0] == from_edge and d[2] == to_edge
                  and clock_name(d[1]) == from_clock and clock_name(d[3]) == to_clock]
        if not values:
            check(False, f"{from_edge} {from_clock} -> {to_edge} {to_clock}: no max delay line")
        else:
            check(values[-1] <= bound, f"{from_edge} {from_clock} -> {to_edge} {to_clock}: {values[-1]:.2f} ns, bound {bound} ns")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
