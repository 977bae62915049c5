#!/usr/bin/env python3
"""Best outbound framing of a header burst, from a +latency_trace log of the top-level testbench."""

import argparse
import re
import sys

BEAT_NS = 20.0 / 3.0
CORE_NS = 100.0 / 9.0
FRAME_BEATS = {1: 4, 2: 7, 3: 10, 4: 12}

HEADER = re.compile(r"latency: header (\w+) first bit ([\d.]+) ns, frame start ([\d.]+) ns, ([\d.]+) ns")
LEFT = re.compile(r"latency: this left its engine at ([\d.]+) ns")


def read_trace(path):
    headers = []
    pending = None
    with open(path) as trace:
        for line in trace:
            match = HEADER.match(line.strip())
            if match:
                pending = [float(match.group(2)), float(match.group(3)), float(match.group(4))]
                continue
            match = LEFT.match(line.strip())
            if match and pending is not None:
                headers.append((pending[0], float(match.group(1)), pending[1], pending[2]))
                pending = None
    return headers


def groupings(count):
    if count == 0:
        yield []
        return
    for size in range(1, min(4, count) + 1):
        for rest in groupings(count - size):
            yield [size] + rest


def worst_latency(first_bits, engine_out, groups, ready_after):
    """Frames start their start word as soon as every completion in them can
    be written in turn, the first in the start word and one more per cycle."""
    index = 0
    link_free = 0.0
    worst = 0.0
    for size in groups:
        last = index + size - 1
        start_word = max(engine_out[index + k] - k * CORE_NS for k in range(size))
        start = max(start_word + ready_after(size), link_free)
        link_free = start + FRAME_BEATS[size] * BEAT_NS
        worst = max(worst, max(link_free - first_bits[k] for k in range(index, last + 1)))
        index = last + 1
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="log of a run with +latency_trace, built with the stage probes")
    parser.add_argument("--first", type=int, default=0, help="index of the burst's first header in the trace")
    parser.add_argument("--count", type=int, default=16, help="headers in the burst")
    arguments = parser.parse_args()

    headers = read_trace(arguments.trace)
    burst = headers[arguments.first:arguments.first + arguments.count]
    if len(burst) != arguments.count:
        sys.exit(f"burst_schedule: {len(headers)} traced headers with engine times, "
                 f"{arguments.count} needed from index {arguments.first}")
    burst.sort()
    first_bits = [header[0] for header in burst]
    engine_out = [header[1] for header in burst]

    # The first header of a burst finds the link idle, so its frame start
    # gives the path from engine to first bit for a frame of one.
    lone = burst[0][2] - burst[0][1]
    print(f"measured: worst {max(header[3] for header in burst):.1f} ns, "
          f"engine to first bit {lone:.1f} ns for a lone completion")

    models = {
        "frame sent once all of it has crossed": lambda size: CORE_NS * (size - 1) + lone,
        "frame sent once its start word has crossed (the transmitter as built)": lambda size: lone,
    }
    for name, ready_after in models.items():
        best = min((worst_latency(first_bits, engine_out, groups, ready_after), groups)
                   for groups in groupings(len(burst)))
        print(f"{name}: best grouping {best[1]} gives {best[0]:.1f} ns")


if __name__ == "__main__":
    main()
