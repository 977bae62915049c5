#!/usr/bin/env python3
"""Totals the result files of the CI tests and fails on anything missing."""

import re
import sys
from pathlib import Path


def check(results, target):
    path = results / f"{target}.txt"
    if not path.is_file():
        return 0, 1, "result file missing"
    lines = path.read_text(errors="replace").splitlines()
    if not lines:
        return 0, 1, "result file empty"
    match = re.fullmatch(re.escape(target) + r": (\d+) passed, (\d+) failed", lines[-1].strip())
    if not match:
        return 0, 1, f"last line is not a summary: {lines[-1][:80]!r}"
    passed, failed = int(match.group(1)), int(match.group(2))
    if passed + failed == 0:
        return 0, 1, "no checks were run"
    return passed, failed, "failed" if failed else "ok"


def main():
    if len(sys.argv) < 2:
        print("usage: test_summary.py RESULTS_DIR TARGET...", file=sys.stderr)
        return 2
    results = Path(sys.argv[1])
    targets = sys.argv[2:]
    if not targets:
        print("FAIL no CI test targets are registered")
        print("0 passed, 1 failed")
        return 1

    total_passed = total_failed = 0
    for target in targets:
        passed, failed, state = check(results, target)
        total_passed += passed
        total_failed += failed
        mark = "    " if state == "ok" else "FAIL"
        print(f"{mark} {target:24s} {passed:5d} passed {failed:5d} failed  {state}")
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
