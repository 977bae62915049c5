#!/usr/bin/env python3
"""Summary of a nextpnr-ecp5 log: utilization, clock frequencies, worst paths.

Fails when the log lacks a section that the summary needs, or when a line in
one of those sections cannot be read.
"""

import argparse
import re
import sys

PREFIX = r"(?:Info|Warning|ERROR): "
REQUIRED_CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO", "MULT18X18D"]


class LogError(Exception):
    pass


def strip(line):
    return re.sub(r"^" + PREFIX, "", line.rstrip("\n"))


def section_after(lines, title, start=0):
    for index in range(start, len(lines)):
        if strip(lines[index]).strip() == title:
            return index + 1
    raise LogError(f"section '{title}' not found")


def read_prepack(lines):
    index = section_after(lines, "Logic utilisation before packing:")
    figures = {}
    for line in lines[index:index + 12]:
        text = strip(line).strip()
        match = re.fullmatch(r"(Total LUT4s|Total DFFs|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs):\s+(\d+)/\s*(\d+)\s+\d+%", text)
        if match:
            figures[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if "Total LUT4s" not in figures or "Total DFFs" not in figures:
        raise LogError("pre-packing utilisation has no LUT4 or DFF total")
    return figures


def read_device(lines):
    index = section_after(lines, "Device utilisation:")
    cells = {}
    for line in lines[index:]:
        text = strip(line).strip()
        if not text:
            break
        match = re.fullmatch(r"(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
        if not match:
            raise LogError(f"unreadable device utilisation line: {text!r}")
        cells[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in REQUIRED_CELLS if name not in cells]
    if missing:
        raise LogError(f"device utilisation lacks {', '.join(missing)}")
    return cells


def routed_start(lines):
    for index, line in enumerate(lines):
        if re.match(PREFIX + r"(Routing complete\.|Router2 time|Router1 time)", line):
            return index
    raise LogError("no sign of a completed route (Routing complete / Router time)")


def read_frequencies(lines, start):
    clocks = {}
    pattern = re.compile(PREFIX + r"Max frequency for clock\s+'(.+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
    for line in lines[start:]:
        if "Max frequency for clock" in line:
            match = pattern.match(line)
            if not match:
                raise LogError(f"unreadable frequency line: {line.strip()!r}")
            name, achieved, verdict, target = match.groups()
            clocks[name] = (float(achieved), float(target), verdict)
    if not clocks:
        raise LogError("no 'Max frequency for clock' lines after routing")
    return clocks


def read_crossings(lines, start):
    crossings = []
    pattern = re.compile(PREFIX + r"Max delay (.+?)\s+->\s+(.+?)\s*: ([\d.]+) ns")
    for line in lines[start:]:
        if "Max delay" in line:
            match = pattern.match(line)
            if not match:
                raise LogError(f"unreadable max delay line: {line.strip()!r}")
            crossings.append((match.group(1).strip(), match.group(2).strip(), float(match.group(3))))
    return crossings


def read_paths(lines, start):
    paths = []
    header = re.compile(PREFIX + r"Critical path report for (?:clock '(.+?)' \((.+)\)|cross-domain path '(.+)' -> '(.+)'):$")
    row = re.compile(PREFIX + r"\s*([\w-]+)\s+(-?[\d.]+)\s+(-?[\d.]+) (Source|Net) (\S+)")
    index = start
    while index < len(lines):
        match = header.match(lines[index].rstrip("\n"))
        index += 1
        if not match:
            continue
        name = match.group(1) or f"{match.group(3)} -> {match.group(4)}"
        edges = match.group(2) or "crossing"
        steps = []
        split = None
        while index < len(lines):
            text = lines[index]
            if re.match(PREFIX + r"\s+type curr\s+total name", text) or re.match(PREFIX + r"\s+(Sink|Defined in|\S+\.v:|/)", text):
                index += 1
                continue
            step = row.match(text)
            if step:
                steps.append((step.group(1), float(step.group(2)), float(step.group(3)), step.group(4), step.group(5)))
                index += 1
                continue
            end = re.match(PREFIX + r"([\d.]+) ns logic, ([\d.]+) ns routing", text)
            if end:
                split = (float(end.group(1)), float(end.group(2)))
                index += 1
                break
            if re.match(PREFIX + r"\s+\S", text) and not text.strip().endswith(":"):
                index += 1
                continue
            raise LogError(f"path report for {name} ends without its logic and routing split")
        if not steps or split is None:
            raise LogError(f"path report for {name} is empty or unterminated")
        sources = [step for step in steps if step[3] == "Source"]
        paths.append({
            "clock": name,
            "edges": edges,
            "total": steps[-1][2],
            "start": sources[0][4],
            "end": sources[-1][4] if steps[-1][3] == "Source" else f"net {steps[-1][4]}",
            "logic": split[0],
            "routing": split[1],
            "steps": len(steps),
        })
    if not paths:
        raise LogError("no critical path reports after routing")
    return paths


def summarize(path):
    with open(path, errors="replace") as handle:
        lines = handle.readlines()
    # nextpnr goes on routing after some errors, such as a failed validity
    # check after placement, so a routed log can still hold one.
    for line in lines:
        if line.startswith("ERROR: ") and not line.startswith("ERROR: Max frequency for clock"):
            raise LogError(f"nextpnr reported an error: {line.strip()[7:]}")
    prepack = read_prepack(lines)
    cells = read_device(lines)
    start = routed_start(lines)
    clocks = read_frequencies(lines, start)
    crossings = read_crossings(lines, start)
    paths = read_paths(lines, start)
    return prepack, cells, clocks, crossings, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--require-timing", action="store_true", help="exit 1 when a clock misses its target")
    args = parser.parse_args()
    try:
        prepack, cells, clocks, crossings, paths = summarize(args.log)
    except (OSError, LogError) as error:
        print(f"FAIL {args.log}: {error}")
        return 2

    print("Utilization")
    print()
    print(f"  {'resource':14s} {'used':>8s} {'of':>8s} {'share':>6s}")
    lut, lut_total = prepack["Total LUT4s"]
    print(f"  {'LUT4':14s} {lut:8d} {lut_total:8d} {100.0 * lut / lut_total:5.1f}%")
    for name in REQUIRED_CELLS + [name for name in ("IOLOGIC", "CLKDIVF", "ECLKSYNCB", "DCCA") if name in cells]:
        used, total = cells[name]
        print(f"  {name:14s} {used:8d} {total:8d} {100.0 * used / total:5.1f}%")

    print()
    print("Clocks after routing")
    print()
    print(f"  {'clock':34s} {'target':>8s} {'reached':>8s}  result")
    for name, (achieved, target, verdict) in sorted(clocks.items()):
        print(f"  {name:34s} {target:8.2f} {achieved:8.2f}  {verdict}")

    if crossings:
        print()
        print("Clock crossings, longest routed delay")
        print()
        for source, sink, delay in crossings:
            print(f"  {source} -> {sink}: {delay:.2f} ns")

    print()
    print("Worst paths")
    print()
    for entry in paths:
        print(f"  {entry['clock']} ({entry['edges']}): {entry['total']:.2f} ns, "
              f"{entry['logic']:.2f} logic, {entry['routing']:.2f} routing, {entry['steps']} steps")
        print(f"    from {entry['start']}")
        print(f"    to   {entry['end']}")

    failed = [name for name, (_, _, verdict) in clocks.items() if verdict == "FAIL"]
    if failed:
        print()
        print(f"Clocks below target: {', '.join(sorted(failed))}")
    return 1 if failed and args.require_timing else 0


if __name__ == "__main__":
    sys.exit(main())
