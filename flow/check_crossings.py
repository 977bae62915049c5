#!/usr/bin/env python3
"""Check the routed delay of every clock-domain crossing in a nextpnr-ecp5 log."""

import argparse
import re
import sys

# Clock periods in ns
PERIOD = {
    "rx": 1000.0 / 150,
    "tx": 1000.0 / 150,
    "core": 1000.0 / 90,
    "sram": 1000.0 / 125,
    "ctrl": 1000.0 / 50,
}

# Crossings of tm_top
# nextpnr reports only the worst path of each pair of clocks, so a pair that
# carries several crossings gets the tightest of their bounds. The rules are:
# a Gray pointer bus and the FIFO data it guards stay within one period of the
# faster clock, a two-flop synchronizer input (levels, toggles, handshakes,
# reset requests into a reset synchronizer) within one destination period,
# and a registered output within one period of its clock.
TOP_CROSSINGS = [
    ("$glbnet$clk_rx", "$glbnet$clk_core", PERIOD["rx"],
     "inbound FIFO write pointer and data, flush handshake, trained and CRC burst synchronizers; faster period"),
    ("$glbnet$clk_core", "$glbnet$clk_rx", PERIOD["rx"],
     "inbound FIFO read pointer, flush handshake, rx clock lost into the rx reset synchronizer; faster period"),
    ("$glbnet$clk_core", "$glbnet$clk_tx", PERIOD["tx"],
     "outbound FIFO write pointer and data, flush handshake, retrain request; faster period"),
    ("$glbnet$clk_tx", "$glbnet$clk_core", PERIOD["tx"],
     "outbound FIFO read pointer, flush handshake; faster period"),
    ("$glbnet$clk_core", "$glbnet$clk_ctrl", PERIOD["ctrl"],
     "snapshot data and acknowledge, status synchronizers; destination period"),
    ("$glbnet$clk_ctrl", "$glbnet$clk_core", PERIOD["core"],
     "snapshot request, command pulses, core soft reset; destination period"),
    ("$glbnet$clk_tx", "$glbnet$clk_ctrl", PERIOD["ctrl"],
     "transmitter training synchronizer, word error snapshot; destination period"),
    ("$glbnet$clk_rx", "$glbnet$clk_ctrl", PERIOD["ctrl"],
     "lane alignment and link error snapshot; destination period"),
    ("$glbnet$clk_ctrl", "$glbnet$clk_rx", PERIOD["rx"],
     "rx soft reset and gearing reset into the rx reset synchronizer, snapshot request; destination period"),
    ("$glbnet$clk_ctrl", "$glbnet$clk_tx", PERIOD["tx"],
     "tx soft reset and gearing reset into the tx reset synchronizer, snapshot request; destination period"),
    ("$glbnet$clk_ctrl", "$glbnet$clk_sram", PERIOD["sram"],
     "sram soft reset into the sram reset synchronizer; destination period"),
    ("$glbnet$clk_core", "$glbnet$clk_sram", PERIOD["sram"],
     "spill request FIFO write pointer and data, flush handshake, core reset into the sram side; faster period"),
    ("$glbnet$clk_sram", "$glbnet$clk_core", PERIOD["sram"],
     "spill response FIFO write pointer and data, flush handshake, restart pulse; faster period"),
    ("$glbnet$clk_sram", "$glbnet$clk_sram_capture", 5.0,
     "write data into the data pins' capture-clock registers; SRAM interface timing budget"),
    ("$glbnet$clk_sram_capture", "$glbnet$clk_sram", 5.0,
     "read data from the falling-edge capture register into clk_sram; SRAM interface timing budget"),
    ("<async>", "$glbnet$clk_core", PERIOD["core"],
     "RESET_N and PLL B lock into the core reset synchronizer; destination period"),
    ("<async>", "$glbnet$clk_ctrl", PERIOD["ctrl"],
     "RESET_N, PLL A lock and the SPI pins into synchronizers; destination period"),
    ("<async>", "$glbnet$clk_sram", PERIOD["sram"],
     "RESET_N and PLL C lock into the sram reset synchronizer; destination period"),
    ("$glbnet$clk_ctrl", "<async>", PERIOD["ctrl"],
     "MISO and IRQ_N flops to their pins; source period"),
    ("<async>", "<async>", PERIOD["ctrl"],
     "CS_N to the MISO output enable without a flop; the ctrl period of the MISO data path"),
]

PREFIX = "Info: "
REPORT_TITLE = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':$")
MAX_DELAY = re.compile(r"^Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s+(-?\d+\.\d+) ns$")
COLUMNS = re.compile(r"^Info:\s+type\s+curr\s+total\s+name$")
SEGMENT = re.compile(r"^Info:\s+(clk-to-q|source|logic|routing|setup)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(Source|Net)\s+\S")
SINK = re.compile(r"^Info:\s+Sink\s+\S+$")
DEFINED = re.compile(r"^Info:\s+Defined in:$")
SOURCE_LOCATION = re.compile(r"^Info:\s+\S.*:\d+(\.\d+)?(-\d+(\.\d+)?)?$")
CLOSING = re.compile(r"^Info: (-?\d+\.\d+) ns logic, (-?\d+\.\d+) ns routing$")

# Printed figures carry two decimals, so each sum is allowed the rounding of
# its terms.
ROUNDING = 0.021


class ParseError(Exception):
    pass


def event(name):
    return name if name == "<async>" else "posedge " + name


def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 3)
            if len(fields) < 4:
                raise ParseError(f"{path}:{number}: expected source, destination, bound and method")
            try:
                bound = float(fields[2])
            except ValueError:
                raise ParseError(f"{path}:{number}: bound '{fields[2]}' is not a number")
            rows.append((fields[0], fields[1], bound, fields[3]))
    if not rows:
        raise ParseError(f"{path}: no crossings listed")
    return rows


def parse_report(lines, start):
    """Return the total delay of the report titled at lines[start], and the line after it."""
    index = start + 1
    if index >= len(lines) or not COLUMNS.match(lines[index]):
        raise ParseError(f"line {index + 1}: column header missing")
    index += 1
    total = 0.0
    segments = 0
    in_sources = False
    while index < len(lines):
        line = lines[index]
        segment = SEGMENT.match(line)
        closing = CLOSING.match(line)
        if segment:
            current, running = float(segment.group(2)), float(segment.group(3))
            if abs(total + current - running) > ROUNDING:
                raise ParseError(f"line {index + 1}: running total {running} does not follow {total} + {current}")
            total = running
            segments += 1
            in_sources = False
        elif SINK.match(line) or DEFINED.match(line):
            in_sources = DEFINED.match(line) is not None
        elif in_sources and SOURCE_LOCATION.match(line):
            pass
        elif closing:
            if segments == 0:
                raise ParseError(f"line {index + 1}: report has no path")
            logic, routing = float(closing.group(1)), float(closing.group(2))
            if abs(logic + routing - total) > ROUNDING:
                raise ParseError(f"line {index + 1}: {logic} ns logic and {routing} ns routing do not add up to {total} ns")
            return total, index + 1
        else:
            raise ParseError(f"line {index + 1}: cannot parse '{line}'")
        index += 1
    raise ParseError(f"line {start + 1}: report ends without its logic and routing line")


def parse_log(path):
    """Return the cross-domain reports and Max delay lines after the last routing."""
    with open(path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    routed = [number for number, line in enumerate(lines) if line == PREFIX + "Routing complete."]
    if not routed:
        raise ParseError("no 'Routing complete.' line, so the log has no routed delays")
    reports = {}
    max_delays = {}
    errors = []
    index = routed[-1] + 1
    while index < len(lines):
        line = lines[index]
        title = REPORT_TITLE.match(line)
        max_delay = MAX_DELAY.match(line)
        if title:
            pair = (title.group(1), title.group(2))
            try:
                delay, index = parse_report(lines, index)
            except ParseError as error:
                errors.append((pair, str(error)))
                index += 1
                continue
            if pair in reports:
                errors.append((pair, f"line {index}: second report for the same pair"))
            reports[pair] = delay
            continue
        if max_delay:
            max_delays[(max_delay.group(1), max_delay.group(2))] = float(max_delay.group(3))
        elif line.startswith(PREFIX + "Max delay"):
            errors.append((None, f"line {index + 1}: cannot parse '{line}'"))
        index += 1
    return reports, max_delays, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="nextpnr-ecp5 log of a routed design")
    parser.add_argument("--table", help="crossing table, one line each of source clock net, destination "
                        "clock net (as nextpnr names them, <async> for pins), bound in ns and method; "
                        "the crossings of tm_top when omitted")
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    def fail(message):
        nonlocal failed
        failed += 1
        print("FAIL " + message)

    try:
        rows = read_table(arguments.table) if arguments.table else TOP_CROSSINGS
        reports, max_delays, errors = parse_log(arguments.log)
    except (OSError, ParseError) as error:
        fail(f"cannot check crossings: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1

    for pair, message in errors:
        name = f"{pair[0]} -> {pair[1]}: " if pair else ""
        fail(f"{name}{message}")
    broken = {pair for pair, _ in errors if pair}

    expected = {}
    for source, destination, bound, method in rows:
        pair = (event(source), event(destination))
        if pair in expected:
            fail(f"{pair[0]} -> {pair[1]}: listed twice in the table")
        expected[pair] = (bound, method)

    for pair, delay in sorted(reports.items()):
        name = f"{pair[0]} -> {pair[1]}"
        if pair not in expected:
            fail(f"{name}: {delay:.2f} ns, crossing not in the table")
            continue
        bound, method = expected[pair]
        if pair not in max_delays:
            fail(f"{name}: {delay:.2f} ns, no Max delay line to confirm it")
        elif abs(max_delays[pair] - delay) > ROUNDING:
            fail(f"{name}: report gives {delay:.2f} ns, Max delay line {max_delays[pair]:.2f} ns")
        elif delay > bound:
            fail(f"{name}: {delay:.2f} ns exceeds bound {bound:.2f} ns ({method})")
        else:
            passed += 1
            print(f"PASS {name}: {delay:.2f} ns, bound {bound:.2f} ns ({method})")

    for pair in sorted(set(max_delays) - set(reports) - broken):
        fail(f"{pair[0]} -> {pair[1]}: Max delay line without a path report")

    for pair, (bound, method) in sorted(expected.items()):
        if pair not in reports and pair not in broken:
            fail(f"{pair[0]} -> {pair[1]}: no report, bound {bound:.2f} ns ({method})")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
