#!/usr/bin/env python3
"""Planted-fault runs: draw faults into mutation/table.csv, then show that the checks catch each one."""
import argparse
import csv
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "mutation", "table.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# fixed operator list: name, file kind, pattern, replacement
OPERATORS = [
    ("eq-to-ne", "rtl", r"(?<![=!<>])==(?!=)", "!="),
    ("ne-to-eq", "rtl", r"!=(?!=)", "=="),
    ("and-to-or", "rtl", r"&&", "||"),
    ("or-to-and", "rtl", r"\|\|", "&&"),
    ("plus-one-to-minus-one", "rtl", r"\+ 1'b1|\+ 1\b", "- 1"),
    ("zero-bit-to-one", "rtl", r"1'b0", "1'b1"),
    ("one-bit-to-zero", "rtl", r"1'b1", "1'b0"),
    ("negate-if", "rtl", r"\bif \((.*)\)\s*(begin)?\s*$", None),
    ("halve-frequency", "lpf", r"FREQUENCY (PORT|NET) (\"?[\w\[\]./]+\"?) ([0-9.]+) MHz", None),
    ("lvds-to-lvcmos", "lpf", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
]

# which check must catch a fault in each part of the tree
CHECKS = [
    ("rtl/engine/", "test-engine"),
    ("rtl/core/", "test-core"),
    ("rtl/link/", "test-link"),
    ("rtl/common/", "test-link"),
    ("rtl/regs/", "test-regs"),
    ("rtl/top/", "test-top"),
    ("constraints/", "test-constraints"),
]


def check_for(path):
    for prefix, target in CHECKS:
        if path.startswith(prefix):
            return target
    return None


def tracked_files():
    out = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True, capture_output=True, text=True).stdout
    return [f for f in out.split("\n") if f]


def apply_operator(op, line):
    name, kind, pattern, replacement = op
    if name == "negate-if":
        m = re.search(pattern, line)
        if not m:
            return None
        return line[:m.start(1)] + "!(" + m.group(1) + ")" + line[m.end(1):]
    if name == "halve-frequency":
        m = re.search(pattern, line)
        if not m:
            return None
        value = float(m.group(3)) / 2
        return line[:m.start(3)] + ("%g" % value) + line[m.end(3):]
    m = re.search(pattern, line)
    if not m:
        return None
    return line[:m.start()] + replacement + line[m.end():]


def candidates(files):
    found = []
    for path in files:
        check = check_for(path)
        if check is None:
            continue
        kind = "lpf" if path.endswith(".lpf") else ("rtl" if path.endswith(".v") else None)
        if kind is None:
            continue
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().split("\n")
        for number, text in enumerate(lines, 1):
            stripped = text.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            for op in OPERATORS:
                if op[1] != kind:
                    continue
                mutated = apply_operator(op, text)
                if mutated is not None and mutated != text:
                    found.append((path, number, op[0], text, mutated, check))
    return found


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    taken = {(r["file"], r["line"], r["operator"]) for r in rows}
    pool = [c for c in candidates(tracked_files()) if (c[0], str(c[1]), c[2]) not in taken]
    rng = random.Random(args.seed)
    chosen = []
    if args.constraints:
        lpf = [c for c in pool if c[0].endswith(".lpf")]
        if not lpf:
            sys.exit("mutate: no constraint line to draw from")
        chosen.append(rng.choice(lpf))
    rtl = [c for c in pool if c[0].endswith(".v") and c not in chosen]
    if args.only:
        rtl = [c for c in rtl if c[0].startswith(args.only)]
    if len(rtl) < args.count:
        sys.exit("mutate: not enough candidate lines")
    chosen += rng.sample(rtl, args.count)
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    for path, number, op, text, mutated, check in chosen:
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": op,
                     "original": text, "mutated": mutated, "check": check, "status": "active"})
        print("drew %d: %s:%d %s" % (next_id, path, number, op))
        next_id += 1
    write_table(rows)


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutate: the table is empty")
    work = os.path.join(ROOT, "build", "mutation")
    os.makedirs(work, exist_ok=True)
    files = tracked_files()
    caught = missed = 0
    for row in rows:
        if args.ids and row["id"] not in args.ids:
            continue
        if row["status"] != "active":
            print("row %s: %s, not run" % (row["id"], row["status"]))
            continue
        copy = os.path.join(work, "m%s" % row["id"])
        shutil.rmtree(copy, ignore_errors=True)
        for path in files:
            target = os.path.join(copy, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(os.path.join(ROOT, path), target)
        source = os.path.join(copy, row["file"])
        with open(source) as handle:
            lines = handle.read().split("\n")
        number = int(row["line"])
        if number > len(lines) or lines[number - 1] != row["original"]:
            print("FAIL row %s: line %s of %s has changed; mark the row gone and draw another" % (row["id"], row["line"], row["file"]))
            missed += 1
            continue
        lines[number - 1] = row["mutated"]
        with open(source, "w") as handle:
            handle.write("\n".join(lines))
        log = os.path.join(work, "m%s.log" % row["id"])
        # The check runs in a session of its own, so that a time-out also
        # stops the simulators that make has started. The make variables of
        # the calling make are dropped, because a BUILD given on its command
        # line would otherwise send the copy's results into the real build.
        environment = {name: value for name, value in os.environ.items()
                       if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "BUILD")}
        with open(log, "w") as handle:
            process = subprocess.Popen(["make", "-C", copy, row["check"], "BUILD=build"], stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True, env=environment)
            try:
                returncode = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                returncode = None
        if returncode is None:
            print("FAIL row %s: %s did not finish in %d s" % (row["id"], row["check"], args.timeout))
            missed += 1
            continue
        if returncode != 0:
            caught += 1
            print("row %s caught by %s: %s:%s %s" % (row["id"], row["check"], row["file"], row["line"], row["operator"]))
        else:
            missed += 1
            print("FAIL row %s survived %s: %s:%s %s" % (row["id"], row["check"], row["file"], row["line"], row["operator"]))
        shutil.rmtree(copy, ignore_errors=True)
    print("mutation: %d passed, %d failed" % (caught, missed))
    sys.exit(1 if missed or caught == 0 else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("draw")
    p.add_argument("--count", type=int, default=2)
    p.add_argument("--seed", type=int, required=True)
    p.add_argument("--constraints", action="store_true")
    p.add_argument("--only", default="")
    p.set_defaults(func=draw)
    p = sub.add_parser("run")
    p.add_argument("--ids", nargs="*")
    p.add_argument("--timeout", type=int, default=900)
    p.set_defaults(func=run)
    args = parser.parse_args()
    args.func(args)


if __name__ == "__main__":
    main()
