#!/usr/bin/env python3
"""Totals the result files of the CI tests and fails on anything missing or failing.

A failure is let through only when it is listed in the known-miss file, one
line per check: "<target> | <check> | <reason>". The check is the name before
the colon of one "<check>: N passed, M failed" line of the target's result
file. A listed check that now passes fails the summary too, so that the list
stays true. A whole test's line ("test <name>") cannot be listed, because it
carries every check of that test, the reference compare and the watchdog too,
and neither can a line of checks inside the RTL ("rtl checks <log>").
"""

import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"(.+?): (\d+) passed, (\d+) failed")


def read_misses(path):
    misses = {}
    if path is None:
        return misses
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = [part.strip() for part in line.split("|")]
        if len(parts) != 3 or not all(parts):
            raise ValueError(f"{path}:{number}: expected '<target> | <check> | <reason>'")
        if parts[1].startswith("test "):
            raise ValueError(f"{path}:{number}: '{parts[1]}' is a whole test's line, so list the failing check's own line")
        if parts[1].startswith("rtl checks"):
            raise ValueError(f"{path}:{number}: '{parts[1]}' is a check inside the RTL, which cannot be listed")
        misses[(parts[0], parts[1])] = parts[2]
    return misses


def check(results, target, misses):
    """Returns passed, failed, known misses, state and notes."""
    path = results / f"{target}.txt"
    if not path.is_file():
        return 0, 1, 0, "result file missing", []
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines()]
    if not lines:
        return 0, 1, 0, "result file empty", []
    match = SUMMARY.fullmatch(lines[-1])
    if not match or match.group(1) != target:
        return 0, 1, 0, f"last line is not a summary: {lines[-1][:80]!r}", []
    passed, failed = int(match.group(2)), int(match.group(3))
    if passed + failed == 0:
        return 0, 1, 0, "no checks were run", []

    listed = {check_name for (listed_target, check_name) in misses if listed_target == target}
    failing = {}
    for line in lines[:-1]:
        sub = SUMMARY.fullmatch(line)
        if sub and int(sub.group(3)) > 0:
            failing[sub.group(1)] = failing.get(sub.group(1), 0) + int(sub.group(3))
    notes = []
    stale = [name for name in sorted(listed) if name not in failing]
    for name in stale:
        notes.append(f"known miss '{name}' did not fail: remove it from the list")
    if failed == 0:
        return passed, len(stale), 0, "ok" if not stale else "stale known miss", notes

    known = sum(count for name, count in failing.items() if name in listed)
    unknown = [name for name in failing if name not in listed]
    if unknown or known != failed:
        for name in unknown:
            notes.append(f"'{name}' failed and is not a known miss")
        if not unknown:
            notes.append("failures outside the named checks")
        return passed, failed - known + len(stale), known, "failed", notes
    return passed, len(stale), known, "known miss" if not stale else "stale known miss", notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("results")
    parser.add_argument("targets", nargs="*")
    parser.add_argument("--known-misses")
    args = parser.parse_args()
    if not args.targets:
        print("FAIL no CI test targets are registered")
        print("0 passed, 1 failed")
        return 1
    try:
        misses = read_misses(args.known_misses)
    except (OSError, ValueError) as error:
        print(f"FAIL known-miss list: {error}")
        print("0 passed, 1 failed")
        return 1
    for (target, name) in misses:
        if target not in args.targets:
            print(f"FAIL known miss for '{target}', which is not a CI test target")
            print("0 passed, 1 failed")
            return 1

    results = Path(args.results)
    total_passed = total_failed = total_known = 0
    for target in args.targets:
        passed, failed, known, state, notes = check(results, target, misses)
        total_passed += passed
        total_failed += failed
        total_known += known
        mark = "    " if state == "ok" else ("MISS" if state == "known miss" else "FAIL")
        print(f"{mark} {target:24s} {passed:7d} passed {failed:5d} failed {known:5d} known  {state}")
        for note in notes:
            print(f"     {note}")
    if total_known:
        print("Known misses, each listed with its reason:")
        for (target, name), reason in sorted(misses.items()):
            print(f"  {target} / {name}: {reason}")
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
