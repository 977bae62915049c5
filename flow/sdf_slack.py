#!/usr/bin/env python3
"""Endpoint slack of every register path in an SDF file written by nextpnr-ecp5."""

import argparse
import collections
import re
import sys

# nextpnr reports with the slow delays, so the third figure of each triple is used.
TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)$')
INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)$")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")
CHECK = re.compile(r"^\s*\((SETUPHOLD|SETUP|HOLD) \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                   + TRIPLE + r"(?: " + TRIPLE + r")?\)$")
SKIP = re.compile(r"^\s*(\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER|\(TIMESCALE|"
                  r"\(CELL$|\(DELAY$|\(ABSOLUTE$|\(TIMINGCHECK$|\)+$)")
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK"}
SUFFIX = re.compile(r"(_TRELLIS_FF_Q|_DP16KD|_TRELLIS_DPR16X4|\$DPRAM|_LUT4|_CCU2C|_PFUMX|_L6MUX21)[^/.]*$")


def unescape(name):
    return name.replace("\\", "")


def parse(path):
    arcs = collections.defaultdict(list)
    launches = {}
    checks = {}
    instance = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = INTERCONNECT.match(line)
            if match:
                arcs[unescape(match.group(1))].append((unescape(match.group(2)), int(match.group(5))))
                continue
            match = IOPATH.match(line)
            if match:
                source = f"{instance}/{match.group(1)}"
                sink = f"{instance}/{match.group(2)}"
                delay = int(match.group(5))
                if match.group(1) in CLOCK_PINS:
                    launches[sink] = max(launches.get(sink, 0), delay)
                else:
                    arcs[source].append((sink, delay))
                continue
            match = CHECK.match(line)
            if match:
                if match.group(1) != "HOLD":
                    pin = f"{instance}/{match.group(2)}"
                    checks[pin] = max(checks.get(pin, 0), int(match.group(6)))
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1).strip())
                continue
            if CELLTYPE.match(line) or SKIP.match(line) or not line.strip():
                continue
            sys.exit(f"sdf_slack: {path}:{number}: line not understood: {line.strip()}")
    if not launches or not checks:
        sys.exit(f"sdf_slack: {path}: no register launch or setup check found")
    return arcs, launches, checks


def arrivals(arcs, launches):
    arrival = dict(launches)
    parent = {}
    indegree = collections.Counter()
    for source, sinks in arcs.items():
        for sink, _ in sinks:
            indegree[sink] += 1
    ready = [node for node in set(arcs) | set(launches) if indegree[node] == 0]
    visited = 0
    while ready:
        node = ready.pop()
        visited += 1
        for sink, delay in arcs.get(node, ()):
            if node in arrival and arrival[node] + delay > arrival.get(sink, -1):
                arrival[sink] = arrival[node] + delay
                parent[sink] = node
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if any(count > 0 for count in indegree.values()):
        sys.exit("sdf_slack: combinational loop in the SDF arcs")
    return arrival, parent


def group_of(pin):
    cell = pin.rsplit("/", 1)[0]
    return SUFFIX.sub("", cell)


def trace(parent, pin):
    path = [pin]
    while path[-1] in parent:
        path.append(parent[path[-1]])
    return list(reversed(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--groups", type=int, default=40, help="failing groups to list")
    parser.add_argument("--paths", type=int, default=0, help="worst paths to print in full")
    options = parser.parse_args()

    arcs, launches, checks = parse(options.sdf)
    arrival, parent = arrivals(arcs, launches)
    period = options.period * 1000.0
    slack = {}
    for pin, setup in checks.items():
        if pin in arrival:
            slack[pin] = period - arrival[pin] - setup
    if not slack:
        sys.exit("sdf_slack: no timed endpoint")

    worst = min(slack.values())
    print(f"endpoints timed: {len(slack)}, worst slack {worst / 1000:.2f} ns at {options.period:.2f} ns "
          f"({1e6 / (period - worst):.2f} MHz)")
    for target in (60, 70, 80, 90, 100, 110, 120):
        limit = 1e6 / target
        failing = sum(1 for pin in slack if period - slack[pin] > limit)
        print(f"endpoints over {limit / 1000:.2f} ns ({target} MHz): {failing}")

    groups = collections.defaultdict(list)
    for pin, value in slack.items():
        if value < 0:
            groups[group_of(pin)].append(value)
    print(f"failing groups: {len(groups)}")
    ranked = sorted(groups.items(), key=lambda item: min(item[1]))
    for name, values in ranked[:options.groups]:
        print(f"  {min(values) / 1000:8.2f} ns  {len(values):5d}  {name}")

    for pin in sorted(slack, key=slack.get)[:options.paths]:
        print(f"path to {pin}, slack {slack[pin] / 1000:.2f} ns")
        for node in trace(parent, pin):
            print(f"  {arrival.get(node, 0) / 1000:7.2f}  {node}")


if __name__ == "__main__":
    main()
