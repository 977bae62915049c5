#!/usr/bin/env python3
"""Runs scripted top-level cases on the RTL and on the netlist and compares them."""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SUMMARY = re.compile(r"^(\S+): (\d+) passed, (\d+) failed$")
TRAFFIC = re.compile(r"^traffic: (\d+) events sent, (\d+) completions taken, (\d+) matches")


def simulate(name, command, log, timeout, report=True):
    """Runs one simulation and returns what its log shows."""
    # Line buffering keeps the FAIL lines of a run that is stopped at its time-out
    command = ["stdbuf", "-oL"] + command
    start = time.monotonic()
    result = {"name": name, "log": log, "problems": []}
    try:
        with open(log, "w") as out:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
        result["problems"].append(f"timed out after {timeout} s")
    except OSError as error:
        code = None
        result["problems"].append(f"could not start: {error}")
    result["seconds"] = time.monotonic() - start

    text = Path(log).read_text(errors="replace").splitlines() if Path(log).exists() else []
    summaries = [m for m in (SUMMARY.match(line.strip()) for line in text) if m]
    traffic = [m for m in (TRAFFIC.match(line.strip()) for line in text) if m]
    fails = [line for line in text if line.startswith("FAIL")]
    result["passed"] = int(summaries[-1].group(2)) if summaries else None
    result["traffic"] = tuple(int(value) for value in traffic[-1].groups()) if traffic else None
    if code not in (0, None):
        result["problems"].append(f"exit status {code}")
    if not summaries:
        result["problems"].append("no summary line")
    elif int(summaries[-1].group(3)) != 0:
        result["problems"].append(f"{summaries[-1].group(3)} checks failed")
    if fails:
        result["problems"].append(f"{len(fails)} FAIL lines, first: {fails[0][:120]}")
    # A run that stops before its final report has ended early
    if report and summaries and not traffic:
        result["problems"].append("ended before the final traffic report")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", required=True, help="compiled RTL testbench")
    parser.add_argument("--netlist", required=True, help="compiled netlist testbench")
    parser.add_argument("--model-check", help="compiled DP16KD model check, run first")
    parser.add_argument("--build-failed", default="", help="reason the builds did not finish")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--case", action="append", required=True, help="scripted case, run on both")
    parser.add_argument("plusargs", nargs="*", help="scenario options passed to both runs")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rows = []

    if args.build_failed:
        rows.append((False, "build", args.build_failed))
    else:
        if args.model_check:
            check = simulate("dp16kd model", ["vvp", "-n", args.model_check], work / "dp16kd.log",
                             args.timeout, report=False)
            counted = "no" if check["passed"] is None else check["passed"]
            detail = f"{counted} checks passed, see {check['log']}"
            rows.append((not check["problems"], check["name"], "; ".join(check["problems"] + [detail])))

        runs = [(case, kind, program) for case in args.case
                for kind, program in (("rtl", args.rtl), ("netlist", args.netlist))]
        with ThreadPoolExecutor(max_workers=len(runs)) as pool:
            results = list(pool.map(
                lambda run: simulate(f"{Path(run[0]).stem} {run[1]}",
                                     ["vvp", "-n", run[2]] + args.plusargs + [f"+case={run[0]}"],
                                     work / f"{Path(run[0]).stem}-{run[1]}.log", args.timeout), runs))
        for result in results:
            counted = "no" if result["passed"] is None else result["passed"]
            detail = f"{counted} checks passed in {result['seconds']:.0f} s, see {result['log']}"
            if result["problems"]:
                detail = "; ".join(result["problems"]) + f"; {detail}"
            rows.append((not result["problems"], result["name"], detail))

        for case, rtl, netlist in zip(args.case, results[0::2], results[1::2]):
            name = Path(case).stem

            # Every check of the RTL run must also have run on the netlist
            if rtl["passed"] is None or netlist["passed"] is None:
                rows.append((False, f"{name} same checks", "a run has no summary to compare"))
            elif rtl["passed"] != netlist["passed"]:
                rows.append((False, f"{name} same checks",
                             f"RTL passed {rtl['passed']} checks, netlist {netlist['passed']}"))
            else:
                rows.append((True, f"{name} same checks", f"{netlist['passed']} checks on both"))

            # Under zero delay the netlist must give the RTL's pin-level report line for line
            rtl_lines = Path(rtl["log"]).read_text(errors="replace").splitlines() if Path(rtl["log"]).exists() else []
            netlist_lines = (Path(netlist["log"]).read_text(errors="replace").splitlines()
                             if Path(netlist["log"]).exists() else [])
            if rtl["traffic"] is None:
                rows.append((False, f"{name} same report", "the RTL run has no traffic report to compare"))
            elif rtl_lines != netlist_lines:
                first = next((n for n, pair in enumerate(zip(rtl_lines, netlist_lines)) if pair[0] != pair[1]),
                             min(len(rtl_lines), len(netlist_lines)))
                theirs = rtl_lines[first] if first < len(rtl_lines) else "(end)"
                ours = netlist_lines[first] if first < len(netlist_lines) else "(end)"
                rows.append((False, f"{name} same report", f"logs differ from line {first + 1}: "
                                                           f"RTL {theirs[:80]!r}, netlist {ours[:80]!r}"))
            else:
                rows.append((True, f"{name} same report", "%d lines, %d events, %d completions, %d matches"
                             % ((len(rtl_lines),) + rtl["traffic"])))

    passed = sum(ok for ok, _, _ in rows)
    lines = [f"{'ok  ' if ok else 'FAIL'} {name}: {detail}" for ok, name, detail in rows]
    lines.append(f"{args.target}: {passed} passed, {len(rows) - passed} failed")
    Path(args.result).parent.mkdir(parents=True, exist_ok=True)
    Path(args.result).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
