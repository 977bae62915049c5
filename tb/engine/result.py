#!/usr/bin/env python3
"""Sums testbench logs into one result file whose last line is the target's summary."""

import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
KEPT = re.compile(r"^(FAIL|test |latency |rate |engine \d|  \S.*: )")
RTL_CHECK = re.compile(r"^FAIL tm_\w+ ")


def read_log(path):
    if not path.is_file():
        return None, [f"FAIL {path}: log missing, the run did not start"]
    lines = path.read_text(errors="replace").splitlines()
    summaries = [SUMMARY.match(line.strip()) for line in lines]
    summaries = [match for match in summaries if match]
    kept = [line for line in lines if KEPT.match(line)]
    if len(summaries) != 1:
        tail = [f"  | {line}" for line in lines[-5:]]
        return None, kept + [f"FAIL {path}: {len(summaries)} summary lines, expected one"] + tail
    passed, failed = int(summaries[0].group(1)), int(summaries[0].group(2))
    # Checks inside the RTL print "FAIL tm_<module> ..." and are not counted
    # by the testbench, so they get a failing line of their own, which no
    # known miss can name.
    rtl_fails = sum(1 for line in lines if RTL_CHECK.match(line))
    if rtl_fails:
        kept.append(f"rtl checks {path.name}: 0 passed, {rtl_fails} failed")
        failed += rtl_fails
    fail_lines = sum(1 for line in lines if line.startswith("FAIL") and not RTL_CHECK.match(line))
    if fail_lines and not failed:
        kept.append(f"FAIL {path}: FAIL lines under a summary with no failure")
        failed = 1
    return (passed, failed), kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target")
    parser.add_argument("result")
    parser.add_argument("logs", nargs="*", type=Path, help="runs that must pass")
    parser.add_argument("--killed", nargs="*", type=Path, default=[],
                        help="runs on a planted fault, which must fail")
    options = parser.parse_args()

    passed = failed = 0
    report = []
    for log in options.logs:
        counts, kept = read_log(log)
        report.append(f"# {log}")
        report.extend(kept)
        if counts is None:
            failed += 1
        else:
            passed += counts[0]
            failed += counts[1]
    for log in options.killed:
        counts, _ = read_log(log)
        if counts is not None and counts[1] > 0:
            passed += 1
            report.append(f"planted fault {log.stem}: caught, {counts[1]} checks failed")
        else:
            failed += 1
            report.append(f"FAIL planted fault {log.stem}: not caught")

    if passed + failed == 0:
        failed = 1
        report.append("FAIL no checks were run")
    report.append(f"{options.target}: {passed} passed, {failed} failed")
    Path(options.result).parent.mkdir(parents=True, exist_ok=True)
    Path(options.result).write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
