#!/usr/bin/env python3
"""Checks of the flow scripts, each fed one good and several bad inputs."""

import json
import os
import re
import subprocess
import sys
import zlib
from pathlib import Path

WORK = Path("build/flow/test")
results = []


def record(name, ok, detail=""):
    results.append((name, ok, detail))
    line = f"{'pass' if ok else 'FAIL'} {name}"
    if detail and not ok:
        line += f": {detail}"
    print(line, flush=True)


def run(args, **kwargs):
    return subprocess.run(args, capture_output=True, text=True, **kwargs)


def expect_exit(name, args, want_ok, **kwargs):
    try:
        proc = run(args, timeout=kwargs.pop("timeout", 120), **kwargs)
    except (OSError, subprocess.TimeoutExpired) as error:
        record(name, False, f"could not run: {error}")
        return None
    ok = (proc.returncode == 0) == want_ok
    detail = f"exit {proc.returncode}, {(proc.stdout + proc.stderr).strip()[-300:]}"
    record(name, ok, detail)
    return proc


# Test summary

def check_summary():
    base = WORK / "summary"
    base.mkdir(parents=True, exist_ok=True)
    cases = {
        "good": ("test-a: 3 passed, 0 failed\n", True),
        "failures": ("test-a: 3 passed, 1 failed\n", False),
        "no summary line": ("3 passed, 0 failed\nsomething after\n", False),
        "wrong target name": ("test-b: 3 passed, 0 failed\n", False),
        "nothing checked": ("test-a: 0 passed, 0 failed\n", False),
        "empty file": ("", False),
    }
    for label, (text, want_ok) in cases.items():
        folder = base / label.replace(" ", "_")
        folder.mkdir(exist_ok=True)
        (folder / "test-a.txt").write_text(text)
        expect_exit(f"test summary, {label}", [sys.executable, "flow/test_summary.py", str(folder), "test-a"], want_ok)

    # Known misses: a listed failure passes, an unlisted one or a stale entry fails
    misses = base / "misses.txt"
    misses.write_text("# target | check | reason\ntest-a | sub one | planted for this test\n")
    miss_cases = {
        "listed failure": ("sub one: 1 passed, 1 failed\nsub two: 2 passed, 0 failed\ntest-a: 3 passed, 1 failed\n", True),
        "unlisted failure": ("sub one: 2 passed, 0 failed\nsub two: 1 passed, 1 failed\ntest-a: 3 passed, 1 failed\n", False),
        "listed and unlisted failure": ("sub one: 1 passed, 1 failed\nsub two: 1 passed, 1 failed\ntest-a: 2 passed, 2 failed\n", False),
        "failure outside the named checks": ("sub one: 1 passed, 1 failed\ntest-a: 2 passed, 2 failed\n", False),
        "listed check now passes": ("sub one: 2 passed, 0 failed\ntest-a: 2 passed, 0 failed\n", False),
    }
    for label, (text, want_ok) in miss_cases.items():
        folder = base / label.replace(" ", "_")
        folder.mkdir(exist_ok=True)
        (folder / "test-a.txt").write_text(text)
        expect_exit(f"test summary, {label}",
                    [sys.executable, "flow/test_summary.py", str(folder), "test-a", "--known-misses", str(misses)], want_ok)

    # A listed latency line lets through its own failures only, never those on its test's line
    latency_misses = base / "latency_misses.txt"
    latency_misses.write_text("test-a | latency one | planted for this test\n")
    latency_cases = {
        "listed latency failure": ("test one: 5 passed, 0 failed\nlatency one: 1 passed, 1 failed\n"
                                   "test-a: 6 passed, 1 failed\n", True),
        "test line failure beside a listed latency line": ("test one: 4 passed, 1 failed\nlatency one: 1 passed, 1 failed\n"
                                                           "test-a: 5 passed, 2 failed\n", False),
        "test line failure, latency line passes": ("test one: 4 passed, 1 failed\nlatency one: 2 passed, 0 failed\n"
                                                   "test-a: 6 passed, 1 failed\n", False),
    }
    for label, (text, want_ok) in latency_cases.items():
        folder = base / label.replace(" ", "_").replace(",", "")
        folder.mkdir(exist_ok=True)
        (folder / "test-a.txt").write_text(text)
        expect_exit(f"test summary, {label}",
                    [sys.executable, "flow/test_summary.py", str(folder), "test-a", "--known-misses",
                     str(latency_misses)], want_ok)
    whole_test = base / "whole_test_misses.txt"
    whole_test.write_text("test-a | test one | a whole test listed\n")
    expect_exit("test summary, known miss naming a whole test's line",
                [sys.executable, "flow/test_summary.py", str(base / "test_line_failure_latency_line_passes"), "test-a",
                 "--known-misses", str(whole_test)], False)

    # A check inside the RTL fails the engine result beside a listed latency miss
    rtl_log = base / "rtl_check.log"
    rtl_log.write_text("test one: 5 passed, 0 failed\nlatency one: 1 passed, 1 failed\n"
                       "FAIL tm_linked_list tb.list: append with a relink at 100\n6 passed, 1 failed\n")
    rtl_folder = base / "rtl_check"
    rtl_folder.mkdir(exist_ok=True)
    expect_exit("engine result, check inside the RTL",
                [sys.executable, "tb/engine/result.py", "test-a", str(rtl_folder / "test-a.txt"), str(rtl_log)], False)
    expect_exit("test summary, check inside the RTL beside a listed latency line",
                [sys.executable, "flow/test_summary.py", str(rtl_folder), "test-a", "--known-misses",
                 str(latency_misses)], False)

    rtl_listed = base / "rtl_listed_misses.txt"
    rtl_listed.write_text("test-a | latency one | planted for this test\ntest-a | rtl checks rtl_check.log | planted\n")
    expect_exit("test summary, known miss naming a line of checks inside the RTL",
                [sys.executable, "flow/test_summary.py", str(rtl_folder), "test-a", "--known-misses", str(rtl_listed)], False)

    bad_list = base / "bad_misses.txt"
    bad_list.write_text("test-a | sub one\n")
    expect_exit("test summary, malformed known-miss list",
                [sys.executable, "flow/test_summary.py", str(base / "good"), "test-a", "--known-misses", str(bad_list)], False)
    foreign = base / "foreign_misses.txt"
    foreign.write_text("test-z | sub one | not a target\n")
    expect_exit("test summary, known miss of an unknown target",
                [sys.executable, "flow/test_summary.py", str(base / "good"), "test-a", "--known-misses", str(foreign)], False)

    missing = base / "missing"
    missing.mkdir(exist_ok=True)
    (missing / "test-a.txt").write_text("test-a: 1 passed, 0 failed\n")
    expect_exit("test summary, missing result file",
                [sys.executable, "flow/test_summary.py", str(missing), "test-a", "test-b"], False)
    expect_exit("test summary, no targets registered",
                [sys.executable, "flow/test_summary.py", str(missing)], False)


# Input hash and stage skipping

def hash_of(tool, *files):
    proc = run(["flow/input_hash.sh", tool, *map(str, files)])
    return proc.stdout.strip() if proc.returncode == 0 else None


def check_hash():
    base = WORK / "hash"
    base.mkdir(parents=True, exist_ok=True)
    first, second = base / "a.v", base / "b.v"
    first.write_text("module a; endmodule\n")
    second.write_text("module b; endmodule\n")
    reference = hash_of("tool 1", first, second)
    record("input hash, produced", bool(reference) and len(reference) == 64, str(reference))
    record("input hash, order of inputs ignored", hash_of("tool 1", second, first) == reference)
    record("input hash, tool version counts", hash_of("tool 2", first, second) not in (None, reference))
    os.utime(first, (1, 1))
    record("input hash, file date ignored", hash_of("tool 1", first, second) == reference)
    second.write_text("module b; wire w; endmodule\n")
    record("input hash, content counts", hash_of("tool 1", first, second) not in (None, reference))
    expect_exit("input hash, missing input", ["flow/input_hash.sh", "tool 1", str(base / "absent.v")], False)

    output = base / "out.json"
    output.write_text("{}\n")
    Path(f"{output}.sha256").write_text("abc\n")
    expect_exit("stage check, hash unchanged", ["flow/stage_current.sh", str(output), "abc"], True)
    expect_exit("stage check, hash changed", ["flow/stage_current.sh", str(output), "abd"], False)
    output.unlink()
    expect_exit("stage check, output missing", ["flow/stage_current.sh", str(output), "abc"], False)


# Pin plan against the device database
# Each mutation of the committed constraints must be caught with the message
# given here.

PIN_MUTATIONS = [
    ("lane in a wrong bank", 'SITE "R6";', 'SITE "J7";', "rx_data[0]: pin J7 is in bank 7"),
    ("lane on the complement pin", 'LOCATE COMP "rx_data[1]" SITE "U6";', 'LOCATE COMP "rx_data[1]" SITE "T6";',
     "the true side must be PIOA or PIOC"),
    ("pair shared by two lanes", 'LOCATE COMP "rx_data[1]" SITE "U6";', 'LOCATE COMP "rx_data[1]" SITE "R6";',
     "already used by"),
    ("output on a C/D pair", 'SITE "F30";', 'SITE "C29";', "tx_data[0]: true LVDS output needs an A/B pair"),
    ("pin used twice", 'SITE "AD26";', 'SITE "AC26";', "pin AC26 already used by"),
    ("forwarded clock off the PCLK pair", 'LOCATE COMP "rx_clk" SITE "P5";', 'LOCATE COMP "rx_clk" SITE "AC3";',
     "rx_clk: pin AC3 is not the true side of a PCLK pair"),
    ("oscillator off the PLL input", 'SITE "B29";', 'SITE "A19";', "clk_25m: pin A19 (no function) is not a PLL input"),
    ("standard missing", 'IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;', '', "irq_n: no IOBUF"),
    ("pin missing", 'LOCATE COMP "sram_zz" SITE "AE27";', '', "sram_zz: no LOCATE"),
    ("bank at the wrong voltage", "BANK 4 VCCIO 2.5 V;", "BANK 4 VCCIO 3.3 V;", "bank 4 VCCIO is 3.3"),
    ("termination missing", 'IOBUF PORT "rx_frame" IO_TYPE=LVDS DIFFRESISTOR=100;', 'IOBUF PORT "rx_frame" IO_TYPE=LVDS;',
     "rx_frame: on-chip 100 ohm termination"),
    ("pin not in the package", 'SITE "N32";', 'SITE "ZZ99";', "pin ZZ99 is not a CABGA756 pin"),
    ("unknown port", "BANK 1 VCCIO 3.3 V;", 'BANK 1 VCCIO 3.3 V; LOCATE COMP "spare" SITE "A19";',
     "spare: constrained but not a port"),
    ("SRAM in the upper part of bank 3", 'SITE "N32";', 'SITE "R29";', "upper part of bank 3"),
    ("statement not understood", "BANK 1 VCCIO 3.3 V;", "BANK 1 VCCIO 3.3 V; LOCATE COMP sram_zz;",
     "statement not understood"),
]


def check_pins():
    lpf = Path("constraints/tm_top.lpf")
    expect_exit("pin plan, committed constraints", [sys.executable, "flow/check_pins.py"], True)
    original = lpf.read_text()
    base = WORK / "pins"
    base.mkdir(parents=True, exist_ok=True)
    for number, (label, old, new, message) in enumerate(PIN_MUTATIONS):
        name = f"pin plan, {label} caught"
        if original.count(old) != 1:
            record(name, False, f"mutation anchor {old!r} is not unique in {lpf}")
            continue
        bad = base / f"mutation{number:02d}.lpf"
        bad.write_text(original.replace(old, new))
        proc = run([sys.executable, "flow/check_pins.py", "--lpf", str(bad)])
        caught = proc.returncode == 1 and message in proc.stdout
        record(name, caught, f"exit {proc.returncode}, output {proc.stdout.strip()[-300:]!r}")

    expect_exit("pin table, document matches the constraints", [sys.executable, "flow/pin_table.py", "--check"], True)
    stale = base / "stale_table.rst"
    stale.write_text(Path("doc/pin_table.rst").read_text().replace(" R6 ", " R5 ", 1))
    expect_exit("pin table, stale document caught",
                [sys.executable, "flow/pin_table.py", "--check", "--output", str(stale)], False)

    empty_database = base / "no_database"
    empty_database.mkdir(exist_ok=True)
    expect_exit("pin plan, missing database fails",
                [sys.executable, "flow/check_pins.py", "--db", str(empty_database)], False)


# Report and placement picture on a small routed design

SMOKE = Path("tests/cases/flow/smoke")


def run_smoke():
    base = WORK / "smoke"
    base.mkdir(parents=True, exist_ok=True)
    netlist, routed, log = base / "smoke.json", base / "routed.json", base / "nextpnr.log"
    for stale in (netlist, routed, log):
        if stale.exists():
            stale.unlink()
    expect_exit("small design, synthesis",
                ["yosys", "-q", "-l", str(base / "yosys.log"), "-p",
                 f"synth_ecp5 -top smoke -json {netlist}", str(SMOKE / "smoke.v")], True, timeout=300)
    expect_exit("small design, place and route",
                ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                 "--lpf", str(SMOKE / "smoke.lpf"), "--json", str(netlist), "--placer", "static",
                 "--write", str(routed), "--log", str(log), "-q"], True, timeout=600)
    return routed, log


def check_report(log):
    base = WORK / "report"
    base.mkdir(parents=True, exist_ok=True)
    proc = expect_exit("report, routed log read", [sys.executable, "flow/report.py", str(log)], True)
    if proc is None or not log.exists():
        return
    output = proc.stdout
    record("report, utilization figures", all(word in output for word in
                                                ("LUT4", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO", "MULT18X18D")))
    record("report, every clock against its target",
           re.search(r"rx_sclk\s+150\.01\s+[\d.]+\s+PASS", output) is not None
           and re.search(r"clk_ctrl\s+50\.00\s+[\d.]+\s+PASS", output) is not None, output[-400:])
    record("report, worst paths", "Worst paths" in output and " ns, " in output)

    text = log.read_text()
    mutations = [
        ("no device utilisation", lambda t: t.replace("Device utilisation:", "Device summary:")),
        ("no pre-packing utilisation", lambda t: t.replace("Logic utilisation before packing:", "Logic:")),
        ("no routing", lambda t: re.sub(r"Info: (Routing complete\.|Router\d time)[^\n]*\n", "", t)),
        ("no frequencies", lambda t: re.sub(r"Info: Max frequency for clock[^\n]*\n", "", t)),
        ("unreadable frequency", lambda t: t.replace(" MHz (PASS at", " MHz (PASSED at")),
        ("unterminated path report", lambda t: re.sub(r"Info: [\d.]+ ns logic, [\d.]+ ns routing\n", "", t)),
        ("no path reports", lambda t: t.replace("Critical path report for", "Path for")),
        ("empty log", lambda t: ""),
        ("error after placement", lambda t: t.replace("Info: Routing globals...",
                                                       "ERROR: post-placement validity check failed for Bel "
                                                       "'X3/Y62/SLICEA.K0' (no cell)\nInfo: Routing globals...", 1)),
    ]
    for number, (label, mutate) in enumerate(mutations):
        bad = base / f"mutation{number:02d}.log"
        changed = mutate(text)
        if changed == text:
            record(f"report, {label} caught", False, "mutation did not change the log")
            continue
        bad.write_text(changed)
        expect_exit(f"report, {label} caught", [sys.executable, "flow/report.py", str(bad)], False)

    expect_exit("constraint use, every constraint applied", ["flow/check_constraints_used.sh", str(log)], True)
    dropped = base / "dropped_constraint.log"
    dropped.write_text(text.replace("Info: constraining clock net 'rx_clk' to 300.00 MHz",
                                    "Warning: net 'rx_clk' does not exist in design, ignoring clock constraint"))
    expect_exit("constraint use, dropped clock constraint caught",
                ["flow/check_constraints_used.sh", str(dropped)], False)

    expect_exit("fit check, small design fits", [sys.executable, "flow/check_fit.py", str(log)], True)
    oversized = base / "oversized.log"
    oversized.write_text(re.sub(r"TRELLIS_COMB:\s+\d+/", "TRELLIS_COMB: 88624/", text))
    proc = expect_exit("fit check, oversized design caught", [sys.executable, "flow/check_fit.py", str(oversized)], False)
    record("fit check, names the resource", proc is not None and "TRELLIS_COMB 88624/83640" in proc.stdout,
           proc.stdout if proc else "")
    expect_exit("fit check, log without utilisation fails",
                [sys.executable, "flow/check_fit.py", str(base / "mutation00.log")], False)

    failing = base / "timing_fail.log"
    failing.write_text(re.sub(r"^Info: (Max frequency for clock.*?)PASS", r"ERROR: \1FAIL", text, flags=re.M))
    expect_exit("report, missed clock fails with --require-timing",
                [sys.executable, "flow/report.py", "--require-timing", str(failing)], False)
    expect_exit("report, missed clock still reported",
                [sys.executable, "flow/report.py", str(failing)], True)


# Endpoint slack from the SDF of a one-clock block placed out of context:
# the worst figure equals nextpnr's own, and a damaged file is refused

SLACK_BLOCK = """module slack_block (input clk, input [15:0] a, input [15:0] b, output reg [15:0] q);
    reg [15:0] left, right;
    always @(posedge clk) begin
        left <= a;
        right <= b;
        q <= (left + right) ^ (left - right);
    end
endmodule
"""


def check_slack():
    base = WORK / "slack"
    base.mkdir(parents=True, exist_ok=True)
    source, netlist, sdf, log = base / "block.v", base / "block.json", base / "block.sdf", base / "nextpnr.log"
    for stale in (netlist, sdf, log):
        if stale.exists():
            stale.unlink()
    source.write_text(SLACK_BLOCK)
    expect_exit("slack block, synthesis", ["yosys", "-q", "-p", f"synth_ecp5 -top slack_block -json {netlist}",
                                           str(source)], True, timeout=300)
    expect_exit("slack block, place and route",
                ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
                 "--freq", "100", "--json", str(netlist), "--sdf", str(sdf), "--log", str(log), "-q"],
                True, timeout=600)
    reported = re.findall(r"Max frequency for clock '[^']*': ([0-9.]+) MHz", log.read_text())
    proc = expect_exit("slack from the SDF, routed block",
                       [sys.executable, "flow/sdf_slack.py", str(sdf), "--period", "10"], True)
    found = re.search(r"\(([0-9.]+) MHz\)", proc.stdout) if proc else None
    want = float(reported[-1]) if reported else None
    record("slack from the SDF equals the router's figure",
           bool(found) and want is not None and abs(float(found.group(1)) - want) < 0.02,
           f"nextpnr {want} MHz, script {found.group(1) if found else 'no figure'}")
    text = sdf.read_text()
    damaged = base / "damaged.sdf"
    damaged.write_text(text.replace("(IOPATH", "(IOPAHT", 1))
    expect_exit("slack from the SDF, unknown statement",
                [sys.executable, "flow/sdf_slack.py", str(damaged), "--period", "10"], False)
    damaged.write_text("\n".join(line for line in text.splitlines() if "(IOPATH CLK " not in line))
    expect_exit("slack from the SDF, no register launch",
                [sys.executable, "flow/sdf_slack.py", str(damaged), "--period", "10"], False)


def read_png(path):
    data = path.read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError("no PNG signature")
    position, chunks = 8, {}
    while position < len(data):
        length = int.from_bytes(data[position:position + 4], "big")
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        crc = int.from_bytes(data[position + 8 + length:position + 12 + length], "big")
        if zlib.crc32(kind + body) & 0xFFFFFFFF != crc:
            raise ValueError(f"bad CRC in {kind!r}")
        chunks.setdefault(kind, b"")
        chunks[kind] += body
        position += 12 + length
    width, height = int.from_bytes(chunks[b"IHDR"][:4], "big"), int.from_bytes(chunks[b"IHDR"][4:8], "big")
    raw = zlib.decompress(chunks[b"IDAT"])
    stride = 1 + 3 * width
    if len(raw) != stride * height:
        raise ValueError("pixel data size does not match the header")
    colours = set()
    for row in range(height):
        line = raw[row * stride + 1:(row + 1) * stride]
        colours.update(line[index:index + 3] for index in range(0, len(line), 3))
    return width, height, colours


def check_picture(routed):
    base = WORK / "picture"
    base.mkdir(parents=True, exist_ok=True)
    png, legend = base / "placement.png", base / "placement.txt"
    proc = expect_exit("placement picture, drawn", [sys.executable, "flow/placement_png.py", str(routed), str(png)], True)
    if proc is None or proc.returncode != 0:
        return
    try:
        width, height, colours = read_png(png)
    except (OSError, ValueError, KeyError, zlib.error) as error:
        record("placement picture, valid PNG", False, str(error))
        return
    record("placement picture, valid PNG", True)
    record("placement picture, at most 600 x 500", width <= 600 and height <= 500, f"{width} x {height}")
    units = legend.read_text() if legend.exists() else ""
    record("placement picture, legend names both units", "rx_counter" in units and "ctrl_counter" in units, units)
    record("placement picture, each unit drawn in its own colour",
           bytes((230, 25, 75)) in colours and bytes((60, 180, 75)) in colours, f"{len(colours)} colours")

    unplaced = base / "unplaced.json"
    unplaced.write_text(json.dumps({"modules": {"smoke": {"attributes": {"top": "1"},
                                                          "cells": {"a": {"type": "LUT4", "attributes": {}}}}}}))
    expect_exit("placement picture, unplaced netlist fails",
                [sys.executable, "flow/placement_png.py", str(unplaced), str(base / "unplaced.png")], False)


def check_smoke():
    routed, log = run_smoke()
    check_report(log)
    check_picture(routed)
    check_merge(WORK / "smoke" / "smoke.json")
    check_place_resets(WORK / "smoke" / "smoke.json")


# Reset flop sites: a netlist without the rx reset flops must stop the run

def check_place_resets(netlist):
    proc = expect_exit("reset sites, a netlist without the rx reset flops is refused",
                       ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                        "--lpf", str(SMOKE / "smoke.lpf"), "--json", str(netlist), "--placer", "static",
                        "--pre-place", "flow/place_resets.py", "-q"], False, timeout=600)
    if proc is not None:
        text = proc.stdout + proc.stderr
        record("reset sites, the refusal names the missing cells",
               "cells not in the netlist: rst_gearing_rx_TRELLIS_FF_Q" in text, text.strip()[-300:])


# Engine regions: cells inside pass, one cell outside or an unplaced cell fails

def check_regions():
    base = WORK / "regions"
    base.mkdir(parents=True, exist_ok=True)

    def netlist(path, cells):
        body = {name: {"type": "TRELLIS_COMB", "attributes": ({"NEXTPNR_BEL": bel} if bel else {})}
                for name, bel in cells.items()}
        path.write_text(json.dumps({"modules": {"tm_top": {"attributes": {"top": "1"}, "cells": body}}}))
        return path

    inside = {"engines[0].a": "X1/Y1/SLICEA", "engines[1].a": "X126/Y0/SLICEA",
              "engines[2].a": "X72/Y95/SLICEB", "engines[3].a": "X54/Y40/SLICEC", "dispatcher.a": "X63/Y47/SLICEA"}
    good = netlist(base / "inside.json", inside)
    expect_exit("engine regions, every engine cell inside", [sys.executable, "flow/check_regions.py", str(good)], True)
    outside = netlist(base / "outside.json", dict(inside, **{"engines[1].b": "X53/Y46/EBR"}))
    proc = expect_exit("engine regions, a cell one column outside fails",
                       [sys.executable, "flow/check_regions.py", str(outside)], False)
    if proc is not None:
        record("engine regions, the failure names the cell", "engines[1].b at X53/Y46" in proc.stdout, proc.stdout)
    unplaced = netlist(base / "unplaced.json", dict(inside, **{"engines[2].b": None}))
    expect_exit("engine regions, an unplaced engine cell fails",
                [sys.executable, "flow/check_regions.py", str(unplaced)], False)
    missing = netlist(base / "missing.json", {k: v for k, v in inside.items() if not k.startswith("engines[3]")})
    expect_exit("engine regions, an engine without cells fails",
                [sys.executable, "flow/check_regions.py", str(missing)], False)


# Netlist merge of separately synthesized engines

MERGE = Path("tests/cases/flow/merge")


def check_merge(smoke_netlist):
    base = WORK / "merge"
    base.mkdir(parents=True, exist_ok=True)
    for stale in base.glob("*.json"):
        stale.unlink()
    top_file, engine_file = MERGE / "toy_top.v", MERGE / "toy_engine.v"
    for number in (0, 1):
        expect_exit(f"merge, engine {number} synthesized",
                    ["yosys", "-q", "-p", f"read_verilog {top_file} {engine_file}; chparam -set ENGINE {number} tm_engine; "
                     f"synth_ecp5 -top tm_engine -json {base / f'engine{number}.json'}"], True, timeout=300)
    expect_exit("merge, top level synthesized with a black-box engine",
                ["yosys", "-q", "-p", f"read_verilog {top_file}; read_verilog -lib {engine_file}; "
                 f"synth_ecp5 -top tm_top -json {base / 'top.json'}"], True, timeout=300)
    engines = [str(base / "engine0.json"), str(base / "engine1.json")]
    merged, table = base / "merged.json", base / "utilization.txt"
    expect_exit("merge, netlists joined",
                [sys.executable, "flow/merge_netlist.py", str(base / "top.json"), *engines,
                 "-o", str(merged), "--utilization", str(table)], True)
    log = base / "pack.log"
    expect_exit("merge, joined netlist packs",
                ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--lpf", str(MERGE / "toy.lpf"),
                 "--json", str(merged), "--pack-only", "--log", str(log), "-q"], True, timeout=300)
    total = re.search(r"^total\s+(?:\d+\s+){5}(\d+)", table.read_text(), re.M) if table.exists() else None
    packed = re.search(r"TRELLIS_FF:\s+(\d+)/", log.read_text()) if log.exists() else None
    record("merge, every engine flip-flop reaches nextpnr",
           total is not None and packed is not None and int(total.group(1)) == int(packed.group(1)) > 0,
           f"synthesis {total.group(1) if total else None}, packed {packed.group(1) if packed else None}")

    expect_exit("merge, missing engine netlist caught",
                [sys.executable, "flow/merge_netlist.py", str(base / "top.json"), engines[0], "-o", str(base / "bad.json")],
                False)
    renamed = base / "other.json"
    renamed.write_text(Path(engines[1]).read_text())
    expect_exit("merge, badly named engine netlist caught",
                [sys.executable, "flow/merge_netlist.py", str(base / "top.json"), engines[0], str(renamed),
                 "-o", str(base / "bad.json")], False)
    foreign = base / "foreign" / "engine1.json"
    foreign.parent.mkdir(exist_ok=True)
    foreign.write_text(smoke_netlist.read_text() if smoke_netlist.exists() else "{}")
    expect_exit("merge, netlist of another module caught",
                [sys.executable, "flow/merge_netlist.py", str(base / "top.json"), engines[0], str(foreign),
                 "-o", str(base / "bad.json")], False)
    if Path(engines[1]).exists():
        netlist = json.loads(Path(engines[1]).read_text())
        for module in netlist["modules"].values():
            if module.get("attributes", {}).get("top"):
                module["ports"].pop("data", None)
        short = base / "short" / "engine1.json"
        short.parent.mkdir(exist_ok=True)
        short.write_text(json.dumps(netlist))
        proc = expect_exit("merge, port mismatch caught",
                           [sys.executable, "flow/merge_netlist.py", str(base / "top.json"), engines[0], str(short),
                            "-o", str(base / "bad.json")], False)
        record("merge, port mismatch named", proc is not None and "disagree on the ports" in proc.stdout,
               proc.stdout if proc else "")


# Constant ties: the rewritten cells prove equal to the originals, and a
# wrong INIT or address is found

def flatten_for_proof(netlist, name, output):
    # Open carry inputs must be free in the proof, not constants, hence the
    # nets of their own and setundef below.
    readable = Path(output).with_name(Path(output).stem + "_open.json")
    opened = run([sys.executable, "flow/tie_constants.py", "--readable", str(netlist), "-o", str(readable)], timeout=120)
    if opened.returncode != 0:
        return opened
    cells = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()) / "ecp5"
    script = (f"read_json {readable}; read_verilog {cells / 'common_sim.vh'} {cells / 'ccu2c_sim.vh'}; "
              "setattr -mod -unset lib_whitebox; setattr -mod -unset abc9_box; hierarchy -top tie_cases; "
              f"proc; flatten; memory; setundef -undriven -anyseq; opt_clean; rename tie_cases {name}; write_rtlil {output}")
    return run(["yosys", "-q", "-p", script], timeout=120)


def prove_tie(label, gold, gate, want_equal):
    base = gate.parent
    steps = [flatten_for_proof(gold, "gold", base / "gold.il"), flatten_for_proof(gate, "gate", base / f"{gate.stem}.il")]
    if any(step.returncode != 0 for step in steps):
        record(f"constant ties, {label}", False, "could not flatten: " + " ".join(s.stderr[-200:] for s in steps))
        return
    # The proof takes about 25 s alone and more than 120 s on a loaded machine.
    expect_exit(f"constant ties, {label}",
                ["yosys", "-q", "-p", f"read_rtlil {base / 'gold.il'}; read_rtlil {base / (gate.stem + '.il')}; "
                 "miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
                 "sat -verify -prove-asserts -set-init-zero -seq 12 miter"], want_equal, timeout=900)


def check_ties():
    base = WORK / "ties"
    base.mkdir(parents=True, exist_ok=True)
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip() + "/ecp5/cells_bb.v"
    gold = base / "gold.json"
    made = run(["yosys", "-q", "-p", f"read_verilog -lib {cells}; read_verilog tests/cases/flow/tie_constants.v; "
                f"hierarchy -top tie_cases; write_json -selected {gold}"], timeout=120)
    if made.returncode != 0:
        record("constant ties, case netlist", False, made.stderr[-300:])
        return
    gate = base / "gate.json"
    proc = expect_exit("constant ties, rewrite", [sys.executable, "flow/tie_constants.py", str(gold), "-o", str(gate)], True)
    if proc is None or proc.returncode != 0:
        return
    record("constant ties, every low pin tied", "tied high: 23 CCU2C pins; tied to an address bit: 6 TRELLIS_DPR16X4 pins" in proc.stdout, proc.stdout.strip())
    record("constant ties, open chain ends", "disconnected: 1 carry inputs, 2 carry outputs" in proc.stdout,
           proc.stdout.strip())
    netlist = json.loads(gate.read_text())
    open_cells = netlist["modules"]["tie_cases"]["cells"]
    record("constant ties, only unread chain ends open",
           open_cells["open_start"]["connections"]["CIN"] == ["x"] and open_cells["open_end"]["connections"]["COUT"] == ["x"]
           and open_cells["passing_start"]["connections"]["CIN"] != ["x"] and open_cells["low_a_b"]["connections"]["CIN"] != ["x"]
           and open_cells["compare_end"]["connections"]["COUT"] != ["x"],
           "open_start, open_end, passing_start, low_a_b, compare_end")
    prove_tie("rewritten netlist equal", gold, gate, True)

    # Reachable faults: an INIT bit that a tied-high input selects, and one
    # address bit tied differently on the read and write ports
    netlist = json.loads(gate.read_text())
    cell = netlist["modules"]["tie_cases"]["cells"]["add_constant"]
    bits = cell["parameters"]["INIT0"]
    index = len(bits) - 1 - 13
    cell["parameters"]["INIT0"] = bits[:index] + ("1" if bits[index] == "0" else "0") + bits[index + 1:]
    bad_init = base / "bad_init.json"
    bad_init.write_text(json.dumps(netlist))
    prove_tie("wrong INIT found", gold, bad_init, False)

    netlist = json.loads(gate.read_text())
    netlist["modules"]["tie_cases"]["cells"]["eight_words"]["connections"]["RAD"][3] = "0"
    bad_address = base / "bad_address.json"
    bad_address.write_text(json.dumps(netlist))
    prove_tie("split address found", gold, bad_address, False)

    netlist = json.loads(gate.read_text())
    netlist["modules"]["tie_cases"]["cells"]["passing_start"]["connections"]["CIN"] = ["x"]
    bad_carry = base / "bad_carry.json"
    bad_carry.write_text(json.dumps(netlist))
    prove_tie("carry input that is used found", gold, bad_carry, False)

    broken = base / "broken.json"
    broken.write_text("{ not json")
    expect_exit("constant ties, unreadable netlist", [sys.executable, "flow/tie_constants.py", str(broken)], False)


def main():
    global WORK
    if len(sys.argv) not in (2, 3):
        print("usage: test_flow.py RESULT_FILE [WORK_FOLDER]", file=sys.stderr)
        return 2
    if len(sys.argv) == 3:
        WORK = Path(sys.argv[2])
    WORK.mkdir(parents=True, exist_ok=True)
    for check in (check_summary, check_hash, check_pins, check_regions, check_smoke, check_slack, check_ties):
        try:
            check()
        except Exception as error:
            record(check.__name__, False, f"crashed: {error!r}")

    passed = sum(1 for _, ok, _ in results if ok)
    failed = len(results) - passed
    with open(sys.argv[1], "w") as out:
        for name, ok, detail in results:
            if not ok:
                out.write(f"FAIL {name}: {detail}\n")
        out.write(f"test-flow: {passed} passed, {failed} failed\n")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
