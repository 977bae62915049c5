#!/usr/bin/env python3
"""Turns an engine-model counterexample from rumur into an event-list test case."""

import argparse
import re
import sys
from functools import reduce
from pathlib import Path

CONTEXT = 0x0042
SOURCES = {"source_t_0": 0x000010, "source_t_1": 0x000011}
TAGS = {"tag_t_0": 0x00000005, "tag_t_1": 0x00000006}
FIRST_HANDLE = 0x000100
# A model handle that a later post takes again gets a new handle from here
# on, because the model frees handles that its short posted list rejected
# and the full-size list keeps those receives posted.
RENAMED_HANDLE = 0x000180
FIRST_SEQUENCE = 0x000200
IDLE_GAP = "200"

# Filler entries make the full-size engine look like the model. Posts that
# no scenario header matches take all but the model's window slots, and
# stored headers that no scenario post matches take all but the model's
# unexpected entries when the case fills that list.
FILLER_POST = (0x0007FF, 0x000007FF)
FILLER_HEADER = (0x0007FE, 0x000007FE)

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
PARAMETER = re.compile(r"(\w+): (\w+)")


def engine_of(context):
    return reduce(lambda a, b: a ^ b, ((context >> shift) & 3 for shift in range(0, 16, 2)))


def handle_value(name):
    match = re.fullmatch(r"handle_t_(\d+)", name)
    if not match:
        raise ValueError(f"unexpected handle {name!r}")
    return FIRST_HANDLE + int(match.group(1))


def parse(trace):
    """Returns (rule, parameters, diff lines) for every fired rule."""
    steps = []
    lines = trace.splitlines()
    start = next((i for i, line in enumerate(lines) if "error trace for" in line
                  or re.search(r"liveness property .* violated", line)), None)
    if start is None:
        raise ValueError("no counterexample in the trace")
    for line in lines[start:]:
        line = line.strip()
        match = RULE.match(line)
        if match:
            steps.append((match.group(1), dict(PARAMETER.findall(match.group(2))), []))
        elif steps and ":" in line:
            steps[-1][2].append(line)
        if line.startswith("End of the error trace"):
            break
    if not steps:
        raise ValueError("counterexample has no rules")
    return steps


def new_handle(diff):
    """The handle of the post that has just entered the FIFO at its tail."""
    values = dict(line.partition(":")[::2] for line in diff)
    if "fifo_count" not in values:
        raise ValueError("post without a FIFO count in the trace")
    key = f"fifo[{int(values['fifo_count']) - 1}].handle"
    if key not in values:
        raise ValueError("post without a handle in the trace")
    return handle_value(values[key])


def fills_stored(steps, unexpected):
    return any(line == f"ref_stored_count:{unexpected}" for _, _, diff in steps for line in diff)


def preamble(window_fill, stored_fill):
    lines = []
    for number in range(window_fill):
        source, tag = FILLER_POST
        lines.append(f"P {CONTEXT:x} {source:x} {tag:x} {0x800000 + number:x} 0 0")
    for number in range(stored_fill):
        source, tag = FILLER_HEADER
        lines.append(f"H {CONTEXT:x} {source:x} {tag:x} {0x800000 + number:x}")
    return lines


POST_RULES = ("post", "post any tag", "post any source", "post any source and tag", "post reusing a handle")
IDLE = {"fifo_count": "0", "waiting_count": "0", "pass_running": "false", "scanning": "false"}


def convert(steps):
    events = []
    sequence = FIRST_SEQUENCE
    state = dict(IDLE)
    worked = False
    handles = {}
    posted = set()
    renamed = RENAMED_HANDLE
    for rule, parameters, diff in steps:
        idle = state == IDLE
        source = SOURCES.get(parameters.get("source"), 0)
        tag = TAGS.get(parameters.get("tag"), 0)
        line = None
        if rule == "header":
            line = f"H {CONTEXT:x} {source:x} {tag:x} {sequence:x}"
            sequence += 1
        elif rule in POST_RULES:
            any_source = int("any source" in rule)
            any_tag = int(rule.endswith("any tag") or rule.endswith("and tag"))
            model_handle = new_handle(diff)
            if model_handle in posted and rule != "post reusing a handle":
                handles[model_handle] = renamed
                renamed += 1
            posted.add(model_handle)
            handle = handles.setdefault(model_handle, model_handle)
            line = (f"P {CONTEXT:x} {0 if any_source else source:x} {0 if any_tag else tag:x} "
                    f"{handle:x} {any_source} {any_tag}")
        elif rule == "cancel":
            model_handle = handle_value(parameters["handle"])
            line = f"C {CONTEXT:x} {handles.setdefault(model_handle, model_handle):x}"
        elif rule == "resume":
            line = f"R {engine_of(CONTEXT):x}"

        if line:
            if worked and idle and events:
                events.append(f"! wait {IDLE_GAP}")
            events.append(line)
            worked = False
        else:
            worked = True

        for item in diff:
            name, _, value = item.partition(":")
            if name in state:
                state[name] = value
    return events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("output")
    parser.add_argument("--title", required=True)
    parser.add_argument("--window-fill", type=int, default=32 - 3)
    parser.add_argument("--unexpected", type=int, default=2, help="the model's unexpected entries")
    parser.add_argument("--stored-fill", type=int, default=1024 - 2)
    parser.add_argument("--capacity", type=int, default=3, help="the model's posted entries")
    parser.add_argument("--tail-wait", help="cycles in hex to wait after the last event")
    args = parser.parse_args()

    try:
        steps = parse(Path(args.trace).read_text(errors="replace"))
        events = convert(steps)
        stored_fill = args.stored_fill if fills_stored(steps, args.unexpected) else 0
        if stored_fill and any(line.startswith("P ") and line.endswith(" 1 1") for line in events):
            raise ValueError("a post with both wildcards would take a filler header")
    except ValueError as error:
        print(f"trace_to_evt: {error}", file=sys.stderr)
        return 1

    header = [
        f"# {args.title}",
        "# Generated by model/trace_to_evt.py from the engine model's counterexample.",
        f"# Context {CONTEXT:x} goes to engine {engine_of(CONTEXT)}. A wait marks where the",
        "# model's engine had drained before the next event.",
        f"# {args.window_fill} filler posts leave the model's {32 - args.window_fill} window slots free.",
    ]
    if any(line == f"ref_posted_count:{args.capacity}" for _, _, diff in steps for line in diff):
        header.append(f"# The model's posted list of {args.capacity} fills up here, the full-size list does not.")
    if stored_fill:
        header.append(f"# {stored_fill} filler headers leave the model's {args.unexpected} unexpected entries free,")
        header.append("# which holds while the unexpected list is on chip only.")
    if args.tail_wait:
        header.append("# The last wait leaves time for silent outcomes behind scans of the filler headers.")
        events.append(f"! wait {args.tail_wait}")
    body = preamble(args.window_fill, stored_fill) + [f"! wait {IDLE_GAP}", "# scenario"] + events
    Path(args.output).write_text("\n".join(header + body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
