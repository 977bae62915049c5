#!/usr/bin/env python3
"""Runs the Murphi models and their planted faults through rumur."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

# The second engine run trades the batch of three headers for a posted list
# longer than the window.
LONG_LIST = {"CAPACITY": 4, "HANDLES": 5, "FIFO_DEPTH": 2, "BATCH": 2, "BATCH_HEADERS": 2, "WAITING": 2,
             "IN_FLIGHT": 2}

# The slow-path queue of the shifting-window engine in place of the stream pass.
# Its design run adds a fourth event in flight and an entry in RAM behind a
# full window, and its long-list run a list long enough for a header to be
# deferred with nothing waiting and room left for a post behind it. Both let
# a post reuse the handle of a cancel that is still on its way.
SLOW = {"POLICY": 1}
SLOW_DESIGN = {"POLICY": 1, "CAPACITY": 4, "HANDLES": 5, "IN_FLIGHT": 4, "HANDLE_REUSE": 1}
SLOW_LONG_LIST = {"POLICY": 1, "CAPACITY": 5, "HANDLES": 6, "FIFO_DEPTH": 2, "BATCH": 2, "BATCH_HEADERS": 2,
                  "WAITING": 3, "IN_FLIGHT": 3, "HANDLE_REUSE": 1}

# name, model, constant overrides, expected outcome, marker file on a pass
RUNS = [
    ("engine", "engine", {}, "pass", "engine.pass"),
    ("engine-long-list", "engine", LONG_LIST, "pass", "engine-long-list.pass"),
    ("engine-late-search-start", "engine", {"VARIANT": 1}, "fail", None),
    ("engine-posts-during-search", "engine", {"VARIANT": 2}, "fail", None),
    ("engine-later-posts-visible", "engine", {"VARIANT": 3}, "fail", None),
    ("engine-cancel-waits", "engine", {"VARIANT": 4}, "fail", None),
    ("engine-hits-during-overflow-search", "engine", {"VARIANT": 5}, "fail", None),
    ("engine-full-check-at-scan-end", "engine", {"VARIANT": 6}, "fail", None),
    ("engine-search-waits-for-loop", "engine", {"VARIANT": 7}, "fail", None),
    ("engine-overflow-during-search", "engine", {"VARIANT": 8}, "fail", None),
    ("engine-header-passes-resume", "engine", {"VARIANT": 9}, "fail", None),
    ("engine-lands-past-waiting", "engine", {"VARIANT": 10}, "fail", None),
    ("engine-age-row-unwritten", "engine", {"VARIANT": 11}, "fail", None),
    ("engine-e1-post-behind-miss", "engine", {"VARIANT": 12}, "fail", None),
    ("engine-e5-full-check-from-previous", "engine", {"VARIANT": 13}, "fail", None),
    ("engine-e4-join-during-pass", "engine", {"VARIANT": 14}, "fail", None),
    ("engine-e4-youngest-takes", "engine", {"VARIANT": 15}, "fail", None),
    ("engine-post-passes-post", "engine", {"VARIANT": 16}, "fail", None),
    ("engine-reject-while-waiting", "engine", {"VARIANT": 17}, "fail", None),
    ("engine-later-header-keeps-pick", "engine", {"VARIANT": 18}, "fail", None),
    ("engine-slow", "engine", SLOW_DESIGN, "pass", "engine-slow.pass"),
    ("engine-slow-long-list", "engine", SLOW_LONG_LIST, "pass", "engine-slow-long-list.pass"),
    ("engine-slow-near-full-from-list", "engine", {**SLOW, "VARIANT": 22}, "fail", None),
    ("engine-slow-overflow-passes-resume", "engine", {**SLOW, "VARIANT": 9}, "fail", None),
    ("engine-slow-refill-past-walker", "engine", {**SLOW, "VARIANT": 19}, "fail", None),
    ("engine-slow-post-lands-past-walker", "engine", {**SLOW, "VARIANT": 20}, "fail", None),
    ("engine-slow-hits-while-short-of-room", "engine", {**SLOW, "VARIANT": 5}, "fail", None),
    ("engine-slow-hits-while-near-full", "engine", {**SLOW, "VARIANT": 6}, "fail", None),
    ("engine-slow-e1-post-behind-miss", "engine", {**SLOW_LONG_LIST, "VARIANT": 12}, "fail", None),
    ("engine-slow-takes-deferred-post", "engine", {**SLOW, "VARIANT": 21}, "fail", None),
    ("engine-slow-defers-after-landing", "engine", {**SLOW, "VARIANT": 1}, "fail", None),
    ("engine-slow-cancel-waits", "engine", {**SLOW, "VARIANT": 4}, "fail", None),
    ("engine-slow-overflow-passes-queue", "engine", {**SLOW, "VARIANT": 8}, "fail", None),
    ("engine-slow-batch-post-past-ram", "engine", {**SLOW_LONG_LIST, "VARIANT": 23}, "fail", None),
    ("engine-slow-lands-past-second-walker", "engine", {**SLOW, "VARIANT": 24}, "fail", None),
    ("engine-slow-post-passes-taker", "engine", {**SLOW, "VARIANT": 25}, "fail", None),
    ("engine-slow-post-passes-deferral", "engine", {**SLOW, "VARIANT": 26}, "fail", None),
    ("engine-slow-lands-unpassed", "engine", {**SLOW, "VARIANT": 27}, "fail", None),
    ("engine-slow-post-passes-cancel", "engine", {**SLOW, "HANDLE_REUSE": 1, "VARIANT": 28}, "fail", None),
    ("engine-slow-post-passes-in-reject", "engine", {**SLOW_DESIGN, "VARIANT": 29}, "fail", None),
    ("link", "link", {}, "pass", "link.pass"),
    ("link-takes-later-frame", "link", {"VARIANT": 1}, "fail", None),
    ("link-no-replay-timer", "link", {"VARIANT": 2}, "fail", None),
    ("link-one-sided-flush", "link", {"VARIANT": 3}, "fail", None),
    ("link-one-sided-flush-as-loss", "link", {"VARIANT": 3, "OUT_OF_WINDOW_IS_ERROR": 0}, "fail", None),
    ("link-window-whole-space", "link", {"WINDOW": 16}, "fail", None),
    ("link-window-half-space", "link", {"SEQUENCES": 4, "WINDOW": 2}, "pass", None),
]


def set_constants(text, overrides):
    for name, value in overrides.items():
        text, count = re.subn(rf"^(\s+{name}):\s*\d+;", rf"\g<1>: {value};", text, flags=re.M)
        if count != 1:
            raise ValueError(f"constant {name} found {count} times")
    return text


def outcome(log, status):
    """Returns pass, fail (a counterexample) or broken."""
    if status == 0 and re.search(r"^\s*No error found\.", log, re.M):
        return "pass"
    if status == 1 and re.search(r"^\s*\d+ error\(s\) found\.", log, re.M):
        if re.search(r"error trace for the error|liveness property .* violated|deadlock", log):
            return "fail"
    return "broken"


def figures(log):
    match = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", log)
    return (int(match.group(1)), int(match.group(3))) if match else (None, None)


def first_error(log):
    match = re.search(r"error trace for the error:\s*\n\s*(.+)", log)
    if match:
        return match.group(1).strip()
    match = re.search(r"(liveness property .* violated)", log)
    if match:
        return match.group(1).strip()
    match = re.search(r"(deadlock[^\n]*)", log)
    return match.group(1).strip() if match else ""


def run(name, model, overrides, work, time_limit):
    source = Path("model") / f"{model}.m"
    text = set_constants(source.read_text(), overrides)
    generated = work / f"{name}.m"
    generated.write_text(text)
    verifier = work / name
    log_path = work / f"{name}.log"

    subprocess.run(["rumur", "--deadlock-detection", "stuttering", "--colour", "off", "--pack-state", "off",
                    "--output", f"{verifier}.c", str(generated)], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(verifier), f"{verifier}.c", "-lpthread"],
                   check=True, stderr=subprocess.DEVNULL)

    start = time.monotonic()
    with open(log_path, "w") as log_file:
        result = subprocess.run(["timeout", str(time_limit), str(verifier)],
                                stdout=log_file, stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - start
    log = log_path.read_text(errors="replace")
    state = "timeout" if result.returncode == 124 else outcome(log, result.returncode)
    return state, elapsed, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/model")
    parser.add_argument("--result", default="build/results/model.txt")
    parser.add_argument("--only", nargs="*", help="run only these names, without a result file")
    parser.add_argument("--time-limit", type=int, default=300, help="seconds per run")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    result_path = Path(args.result)
    result_path.parent.mkdir(parents=True, exist_ok=True)

    lines = []
    passed = failed = 0
    for name, model, overrides, expected, marker in RUNS:
        if args.only and name not in args.only:
            continue
        if marker:
            (work / marker).unlink(missing_ok=True)
        try:
            state, elapsed, log = run(name, model, overrides, work, args.time_limit)
        except (subprocess.CalledProcessError, ValueError, OSError) as error:
            state, elapsed, log = "broken", 0.0, str(error)

        states, _ = figures(log)
        good = state == expected
        if good:
            passed += 1
            if marker:
                (work / marker).write_text(f"{name}: {states} states, {elapsed:.0f} s\n")
        else:
            failed += 1
        detail = first_error(log) if state == "fail" else ""
        line = (f"{'ok  ' if good else 'FAIL'} {name:36s} expected {expected:4s} got {state:7s}"
                f" {states if states is not None else '-':>10} states {elapsed:6.1f} s  {detail}")
        print(line, flush=True)
        lines.append(line)

    lines.append(f"model: {passed} passed, {failed} failed")
    if not args.only:
        result_path.write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
