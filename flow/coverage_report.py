#!/usr/bin/env python3
"""Line coverage of the RTL from verilator_coverage's lcov output."""

import argparse
import os
import re
import sys
from pathlib import Path

RECORD = re.compile(r"^(TN|SF|DA|BRDA|BRF|BRH|LF|LH):(.*)$")
LINE = re.compile(r"^(\d+),(\d+)$")
BRANCH = re.compile(r"^(\d+),\d+,\d+,(\d+|-)$")
SUMMARY = re.compile(r"(\d+) passed, (\d+) failed$")
SOURCE = re.compile(r'^S\s.*"([^"]+)"$')
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|function|task)\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class ParseError(Exception):
    pass


def read_info(path):
    """Returns {source: {line: (hits, branch points missed)}}.

    A line that carries only branch points counts as hit when one of them was taken.
    """
    line_hits = {}
    branch_hits = {}
    branch_missed = {}
    current = None
    text = Path(path).read_text().splitlines()
    if not text:
        raise ParseError(f"{path} is empty")
    for number, raw in enumerate(text, 1):
        line = raw.strip()
        if line == "end_of_record":
            current = None
            continue
        match = RECORD.match(line)
        if not match:
            raise ParseError(f"{path}:{number}: cannot parse {raw!r}")
        key, value = match.groups()
        if key == "TN":
            continue
        if key == "SF":
            current = os.path.normpath(value)
            continue
        if current is None:
            raise ParseError(f"{path}:{number}: {key} outside a source record")
        if key == "DA":
            fields = LINE.match(value)
            if not fields:
                raise ParseError(f"{path}:{number}: cannot parse {raw!r}")
            place = (current, int(fields.group(1)))
            line_hits[place] = line_hits.get(place, 0) + int(fields.group(2))
        elif key == "BRDA":
            fields = BRANCH.match(value)
            if not fields:
                raise ParseError(f"{path}:{number}: cannot parse {raw!r}")
            place = (current, int(fields.group(1)))
            taken = 0 if fields.group(2) == "-" else int(fields.group(2))
            branch_hits[place] = branch_hits.get(place, 0) + taken
            branch_missed[place] = branch_missed.get(place, 0) + (taken == 0)
    if current is not None:
        raise ParseError(f"{path} ends inside a source record")

    files = {}
    for place in set(line_hits) | set(branch_hits):
        hits = line_hits[place] if place in line_hits else branch_hits[place]
        files.setdefault(place[0], {})[place[1]] = (hits, branch_missed.get(place, 0))
    return files


def read_runs(path):
    """Each line: run name, coverage data file, simulation log, separated by tabs."""
    runs = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        if not raw.strip():
            continue
        fields = raw.split("\t")
        if len(fields) != 3:
            raise ParseError(f"{path}:{number}: expected three tab-separated fields in {raw!r}")
        runs.append(fields)
    if not runs:
        raise ParseError(f"{path} lists no run")
    return runs


def read_built(paths):
    """Sources read by the Verilator builds, from their __verFiles.dat lists."""
    built = set()
    for path in paths:
        for raw in Path(path).read_text().splitlines():
            match = SOURCE.match(raw)
            if match:
                built.add(os.path.normpath(match.group(1)))
    return built


def procedural(path):
    """True when the file has code that line coverage instruments."""
    return bool(PROCEDURAL.search(COMMENT.sub("", Path(path).read_text())))


def outcome(log):
    """The testbench's own verdict, reported beside its coverage and not checked here."""
    try:
        text = Path(log).read_text(errors="replace").splitlines()
    except OSError:
        return "not run"
    summaries = [match for match in map(SUMMARY.search, text) if match]
    fails = [line for line in text if line.startswith("FAIL")]
    if not summaries:
        return "no summary line"
    verdict = f"{summaries[-1].group(1)} passed, {summaries[-1].group(2)} failed"
    if fails:
        verdict += f", first: {fails[0][5:95]}"
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("--runs", required=True, help="runs and their coverage data files")
    parser.add_argument("--built", nargs="+", required=True, help="__verFiles.dat of every build")
    parser.add_argument("--minimum", type=float, default=90.0, help="line coverage in percent")
    parser.add_argument("--target", default="coverage")
    parser.add_argument("--lowest", type=int, default=5, help="files listed with their missed lines")
    parser.add_argument("--rtl", nargs="+", required=True, help="synthesizable sources that count")
    args = parser.parse_args()

    passed = failed = 0
    out = []
    failures = []

    def check(condition, text):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
            failures.append(f"FAIL {text}")

    try:
        runs = read_runs(args.runs)
        coverage = read_info(args.info)
        built = read_built(args.built)
    except (OSError, ParseError) as error:
        print(f"FAIL {error}")
        print(f"{args.target}: 0 passed, 1 failed")
        return 1

    # Runs
    out.append("Runs, with the testbench's own verdict, which this check does not judge")
    for name, data, log in runs:
        present = Path(data).is_file() and Path(data).stat().st_size > 0
        out.append(f"  {name:44s} {'data' if present else 'NO DATA'}  {outcome(log)}")
        check(present, f"run {name} wrote no coverage data ({data})")

    # Per file
    rtl = sorted(os.path.normpath(path) for path in args.rtl)
    rows = []
    total_lines = total_hit = 0
    for path in rtl:
        lines = coverage.get(path)
        if not lines:
            # Continuous assignments and instances carry no line points
            if path not in built:
                rows.append((path, 0, 0, 0, "not built into any run"))
                check(False, f"{path} is not built into any run")
            elif procedural(path):
                rows.append((path, 0, 0, 0, "no coverage data"))
                check(False, f"{path} has procedural code but no coverage data")
            else:
                rows.append((path, 0, 0, 0, "no line points (assignments and instances only)"))
            continue
        hit = sum(1 for hits, _ in lines.values() if hits > 0)
        partly = sum(1 for hits, branches in lines.values() if hits > 0 and branches > 0)
        missed = sorted(number for number, (hits, _) in lines.items() if hits == 0)
        rows.append((path, len(lines), hit, partly, missed))
        total_lines += len(lines)
        total_hit += hit

    out.append("")
    out.append(f"  {'File':40s} {'Lines':>6s} {'Hit':>6s} {'Cover':>7s} {'Branch missed':>14s}")
    for path, count, hit, partly, missed in rows:
        if isinstance(missed, str):
            out.append(f"  {path:40s} {'-':>6s} {'-':>6s} {'-':>7s} {'-':>14s}  {missed}")
        else:
            out.append(f"  {path:40s} {count:6d} {hit:6d} {100.0 * hit / count:6.1f}% {partly:14d}")
    percent = 100.0 * total_hit / total_lines if total_lines else 0.0
    out.append(f"  {'total':40s} {total_lines:6d} {total_hit:6d} {percent:6.1f}%")

    # Least covered, with the lines to look at
    ranked = [row for row in rows if isinstance(row[4], list) and row[4]]
    ranked.sort(key=lambda row: row[2] / row[1])
    out.append("")
    out.append("Least covered files, missed lines")
    for path, count, hit, _, missed in ranked[:args.lowest]:
        out.append(f"  {path} ({100.0 * hit / count:.1f}%): {' '.join(str(n) for n in missed)}")

    unknown = sorted(set(coverage) - set(rtl))
    out.append("")
    out.append(f"Sources outside the RTL, not counted: {len(unknown)}")

    out.append("")
    out.append(f"line coverage {total_hit} of {total_lines} lines, {percent:.2f}% (minimum {args.minimum:.0f}%)")
    check(total_lines > 0 and percent >= args.minimum,
          f"line coverage {percent:.2f}% is below {args.minimum:.0f}%")
    out.extend(failures)
    out.append(f"{args.target}: {passed} passed, {failed} failed")
    print("\n".join(out))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
