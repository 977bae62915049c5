#!/usr/bin/env python3
"""Fails when a packed design needs more of any resource than the device has.

nextpnr packs an oversized design without complaint and its placer then runs
for hours without converging, so the flow stops at this check instead.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import report  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="nextpnr log of a pack or a full run")
    args = parser.parse_args()
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.readlines()
        prepack = report.read_prepack(lines)
        cells = report.read_device(lines)
    except (OSError, report.LogError) as error:
        print(f"FAIL {args.log}: {error}")
        return 2

    over = []
    figures = dict(cells)
    figures["LUT4 (logic, carry and RAM)"] = prepack["Total LUT4s"]
    for name, (used, available) in sorted(figures.items()):
        if used > available:
            over.append(f"{name} {used}/{available} ({100.0 * used / available:.0f}%)")
    lut, lut_total = prepack["Total LUT4s"]
    comb, comb_total = cells["TRELLIS_COMB"]
    print(f"LUT4 {lut}/{lut_total} ({100.0 * lut / lut_total:.1f}%), "
          f"TRELLIS_COMB {comb}/{comb_total} ({100.0 * comb / comb_total:.1f}%)")
    for item in over:
        print(f"FAIL design does not fit: {item}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
