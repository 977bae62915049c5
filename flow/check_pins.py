#!/usr/bin/env python3
"""Checks the pin constraints of tm_top against the Trellis device database.

Every port of the top level must have exactly one pin and one I/O standard,
each pin must exist in the package and be used once, and every port must sit
in the bank and on the kind of pin that the pin plan gives it.
"""

import argparse
import fnmatch
import json
import os
import re
import shutil
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"

# Pin plan: port pattern, use, allowed banks, I/O standard
PLAN = [
    ("clk_25m", "pll_input", {1}, "LVCMOS33"),
    ("reset_n", "single", {1}, "LVCMOS33"),
    ("spi_*", "single", {1}, "LVCMOS33"),
    ("irq_n", "single", {1}, "LVCMOS33"),
    ("rx_clk", "lvds_clock_in", {6}, "LVDS"),
    ("rx_frame", "lvds_in", {6}, "LVDS"),
    ("rx_data[*]", "lvds_in", {6}, "LVDS"),
    ("tx_*", "lvds_out", {2}, "LVDS"),
    ("sram_*", "single", {3, 4}, "LVCMOS25"),
]

# The SRAM shares bank 3 with nothing, but keeps to its lower pin groups,
# nearest the corner and bank 4.
BANK3_LOWEST_ROW = 62

VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
SIDE_BANKS = {2, 3, 6, 7}
TOP_BANKS = {0, 1}
TRUE_PIO = {"A": "B", "C": "D"}


def default_database():
    if os.environ.get("TRELLIS_DB"):
        return Path(os.environ["TRELLIS_DB"])
    ecppack = shutil.which("ecppack")
    if not ecppack:
        return None
    return Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database"


def load_package(database):
    path = database / "ECP5" / DEVICE / "iodb.json"
    data = json.loads(path.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    by_location = {}
    for pin, loc in data["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        info = dict(meta[key])
        info["pin"] = pin
        pins[pin] = info
        by_location[key] = pin
    return pins, by_location


def top_ports(path):
    """Port bits of the ANSI header of module tm_top."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = re.search(r"\bmodule\s+tm_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no ANSI module header for tm_top in {path}")
    ports = {}
    direction = width = None
    for item in header.group(1).split(","):
        item = item.strip()
        match = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:wire\s+|reg\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)", item)
        if not match:
            raise ValueError(f"cannot read port declaration {item!r}")
        if match.group(1):
            direction = match.group(1)
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        name = match.group(4)
        if width:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def parse_lpf(path):
    locates, iobufs, banks, frequencies = {}, {}, {}, {}
    problems = []
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if match := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement):
            port, site = match.groups()
            if port in locates:
                problems.append(f"{port}: more than one LOCATE")
            locates[port] = site
        elif match := re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', statement):
            port, attributes = match.groups()
            if port in iobufs:
                problems.append(f"{port}: more than one IOBUF")
            iobufs[port] = dict(pair.split("=") for pair in attributes.split())
        elif match := re.fullmatch(r"BANK (\d+) VCCIO ([\d.]+) V", statement):
            banks[int(match.group(1))] = match.group(2)
        elif match := re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHz', statement):
            frequencies[match.group(2)] = float(match.group(3))
        else:
            problems.append(f"statement not understood: {statement!r}")
    return locates, iobufs, banks, frequencies, problems


def plan_for(port):
    for pattern, use, allowed, standard in PLAN:
        if fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")):
            return use, allowed, standard
    return None


def check(lpf, top, database):
    pins, by_location = load_package(database)
    ports = top_ports(top)
    locates, iobufs, banks, frequencies, problems = parse_lpf(lpf)
    used = {}

    for port in sorted(set(locates) | set(iobufs)):
        if port not in ports:
            problems.append(f"{port}: constrained but not a port of tm_top")

    for port in sorted(ports):
        plan = plan_for(port)
        if plan is None:
            problems.append(f"{port}: not in the pin plan")
            continue
        use, allowed, standard = plan
        site = locates.get(port)
        buffer = iobufs.get(port)
        if site is None:
            problems.append(f"{port}: no LOCATE")
        if buffer is None:
            problems.append(f"{port}: no IOBUF")
            buffer = {}
        if buffer.get("IO_TYPE") != standard and buffer:
            problems.append(f"{port}: IO_TYPE {buffer.get('IO_TYPE')}, plan says {standard}")
        if site is None:
            continue
        info = pins.get(site)
        if info is None:
            problems.append(f"{port}: pin {site} is not a {PACKAGE} pin")
            continue

        bank = info["bank"]
        function = info.get("function", "")
        if bank not in allowed:
            problems.append(f"{port}: pin {site} is in bank {bank}, plan allows {sorted(allowed)}")
        if port.startswith("sram_") and bank == 3 and info["row"] < BANK3_LOWEST_ROW:
            problems.append(f"{port}: pin {site} is in the upper part of bank 3 (row {info['row']})")
        wanted = VCCIO[standard]
        if banks.get(bank) != wanted:
            problems.append(f"{port}: bank {bank} VCCIO is {banks.get(bank)}, {standard} needs {wanted} V")

        claimed = [site]
        if standard == "LVDS":
            if info["pio"] not in TRUE_PIO:
                problems.append(f"{port}: pin {site} is PIO{info['pio']}, the true side must be PIOA or PIOC")
            else:
                complement = by_location.get((info["row"], info["col"], TRUE_PIO[info["pio"]]))
                if complement is None:
                    problems.append(f"{port}: complement of {site} is not bonded in {PACKAGE}")
                else:
                    claimed.append(complement)
        if use == "lvds_out":
            if info["pio"] != "A" or bank not in SIDE_BANKS:
                problems.append(f"{port}: true LVDS output needs an A/B pair of a side bank, {site} is not")
        if use in ("lvds_in", "lvds_clock_in"):
            if buffer.get("DIFFRESISTOR") != "100":
                problems.append(f"{port}: on-chip 100 ohm termination (DIFFRESISTOR=100) missing")
            if bank not in SIDE_BANKS:
                problems.append(f"{port}: on-chip termination needs a side bank, bank {bank} is not")
        elif "DIFFRESISTOR" in buffer:
            problems.append(f"{port}: DIFFRESISTOR on a port that is not an LVDS input")
        if use == "lvds_clock_in" and not function.startswith(f"PCLKT{bank}_"):
            problems.append(f"{port}: pin {site} is not the true side of a PCLK pair of bank {bank}")
        if use == "pll_input":
            if not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", function) or bank not in TOP_BANKS:
                problems.append(f"{port}: pin {site} ({function or 'no function'}) is not a PLL input of a top bank")
        if use in ("lvds_clock_in", "pll_input") and port not in frequencies:
            problems.append(f"{port}: clock input without a FREQUENCY constraint")

        for pin in claimed:
            if pin in used:
                problems.append(f"{port}: pin {pin} already used by {used[pin]}")
            else:
                used[pin] = port

    return problems, len(ports), len(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lpf", default="constraints/tm_top.lpf")
    parser.add_argument("--top", default="rtl/top/tm_top.v")
    parser.add_argument("--db", type=Path, default=None, help="Trellis database folder")
    args = parser.parse_args()

    database = args.db or default_database()
    if database is None or not (database / "ECP5" / DEVICE / "iodb.json").is_file():
        print(f"FAIL Trellis database for {DEVICE} not found (set TRELLIS_DB)")
        return 2
    try:
        problems, port_count, pin_count = check(args.lpf, args.top, database)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot check pins: {error}")
        return 2
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{port_count} ports on {pin_count} pins, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
