#!/usr/bin/env python3
"""Checks that every placed cell of an engine lies inside its region."""

import argparse
import ast
import json
import re
import sys
from collections import Counter


def read_regions(path):
    with open(path) as handle:
        tree = ast.parse(handle.read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", None) == "REGIONS" for t in node.targets):
            return ast.literal_eval(node.value)
    raise ValueError(f"no REGIONS table in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed_json")
    parser.add_argument("--regions", default="flow/place_regions.py")
    args = parser.parse_args()

    regions = read_regions(args.regions)
    with open(args.routed_json) as handle:
        netlist = json.load(handle)
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"check_regions: expected one top module in {args.routed_json}")

    placed = Counter()
    outside = Counter()
    for name, cell in tops[0]["cells"].items():
        match = re.match(r"engines\[(\d+)\]\.", name)
        if not match:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            sys.exit(f"check_regions: engine cell {name} has no placement")
        x, y = (int(v) for v in re.match(r"X(\d+)/Y(\d+)/", bel).groups())
        engine = int(match.group(1))
        x0, y0, x1, y1 = regions[engine]
        placed[engine] += 1
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside[engine] += 1
            if outside[engine] <= 3:
                print(f"check_regions: {name} at X{x}/Y{y} outside engine {engine}'s region")

    failed = False
    for engine in sorted(regions):
        if placed[engine] == 0:
            print(f"FAIL engine {engine}: no placed cells")
            failed = True
        elif outside[engine]:
            print(f"FAIL engine {engine}: {outside[engine]} of {placed[engine]} cells outside its region")
            failed = True
        else:
            print(f"engine {engine}: {placed[engine]} cells inside X{regions[engine][0]}-{regions[engine][2]}"
                  f" Y{regions[engine][1]}-{regions[engine][3]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
