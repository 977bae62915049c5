#!/usr/bin/env python3
"""Runs top-level testbench simulations in parallel and writes one result file."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SUMMARY = re.compile(r"^(\S+): (\d+) passed, (\d+) failed$")


def run_one(run, work, timeout):
    """Returns (passed, reason) for one simulation."""
    name, expect, command = run["name"], run["expect"], run["command"]
    log = work / f"{re.sub(r'[^A-Za-z0-9_.-]', '_', name)}.log"
    if command is None:
        return False, run["reason"]
    try:
        with open(log, "w") as out:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout, stdin=subprocess.DEVNULL).returncode
    except subprocess.TimeoutExpired:
        return False, f"timed out after {timeout} s, see {log}"
    except OSError as error:
        return False, f"could not start: {error}"

    text = log.read_text(errors="replace").splitlines()
    summaries = [SUMMARY.match(line.strip()) for line in text]
    summaries = [match for match in summaries if match]
    fails = [line for line in text if line.startswith("FAIL")]
    if not summaries:
        state, detail = "broken", f"no summary line (exit {code}), see {log}"
    else:
        failed = int(summaries[-1].group(3))
        clean = failed == 0 and not fails and code == 0
        state = "clean" if clean else "failing"
        detail = f"{summaries[-1].group(2)} checks passed, {failed} failed"
        if fails:
            detail += f"; first: {fails[0][:120]}"

    if expect == "pass":
        return state == "clean", detail
    # A planted fault must be caught by a failing check, not by a crash
    return state == "failing", detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--build-failed", default="",
                        help="reason every run fails because the build did not finish")
    parser.add_argument("runs", nargs="*",
                        help="NAME=EXPECT=COMMAND, EXPECT is pass or fail, COMMAND split on spaces")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    runs = []
    for text in args.runs:
        name, expect, command = text.split("=", 2)
        if expect not in ("pass", "fail"):
            print(f"run_top: bad expectation in {text!r}", file=sys.stderr)
            return 2
        if command.startswith("MISSING:"):
            runs.append({"name": name, "expect": expect, "command": None, "reason": command[8:]})
        elif args.build_failed:
            runs.append({"name": name, "expect": expect, "command": None, "reason": args.build_failed})
        else:
            runs.append({"name": name, "expect": expect, "command": command.split()})

    lines = []
    passed = failed = 0
    if not runs:
        lines.append("FAIL no simulation was given")
        failed = 1
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda run: run_one(run, work, args.timeout), runs))
    for run, (ok, detail) in zip(runs, outcomes):
        mark = "ok  " if ok else "FAIL"
        lines.append(f"{mark} {run['name']} (expect {run['expect']}): {detail}")
        lines.append(f"{run['name']}: {int(ok)} passed, {int(not ok)} failed")
        passed += ok
        failed += not ok
    lines.append(f"{args.target}: {passed} passed, {failed} failed")

    Path(args.result).parent.mkdir(parents=True, exist_ok=True)
    Path(args.result).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
