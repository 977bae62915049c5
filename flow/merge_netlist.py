#!/usr/bin/env python3
"""Joins the separately synthesized engines into the netlist of tm_top.

The top level is synthesized with tm_engine as a black box, and each engine
is synthesized on its own with its ENGINE parameter, in parallel. This script
puts each engine netlist in as a module of its own and points the matching
black-box instance at it, so that nextpnr flattens the hierarchy as it reads
the netlist.
"""

import argparse
import json
import re
import sys
from collections import Counter

ENGINE_TYPE = re.compile(r"^(?:\$paramod.*\\)?tm_engine(?:\\.*)?$")


class MergeError(Exception):
    pass


def engine_number(cell):
    value = cell.get("parameters", {}).get("ENGINE")
    if value is None:
        raise MergeError("engine instance without an ENGINE parameter")
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01xz]+", value):
        if set(value) - {"0", "1"}:
            raise MergeError(f"ENGINE parameter {value!r} is not a number")
        return int(value, 2)
    return int(value)


def port_widths(ports):
    return {name: len(port["bits"]) for name, port in ports.items()}


def merge(top_path, engine_paths, output_path):
    with open(top_path) as handle:
        top = json.load(handle)
    modules = top["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if tops != ["tm_top"]:
        raise MergeError(f"{top_path}: expected tm_top as the only top module, found {tops}")

    engines = {}
    for path in engine_paths:
        with open(path) as handle:
            netlist = json.load(handle)
        names = [name for name, module in netlist["modules"].items() if module.get("attributes", {}).get("top")]
        if len(names) != 1 or not ENGINE_TYPE.match(names[0]):
            raise MergeError(f"{path}: expected tm_engine as the only top module, found {names}")
        engines[path] = (netlist, names[0])

    black_boxes = [name for name in modules if ENGINE_TYPE.match(name)]
    instances = [(name, cell) for name, cell in modules["tm_top"]["cells"].items()
                 if ENGINE_TYPE.match(cell["type"])]
    if len(instances) != len(engine_paths):
        raise MergeError(f"tm_top has {len(instances)} engine instances and {len(engine_paths)} engine netlists were given")

    by_number = {}
    for path, (netlist, top_name) in engines.items():
        match = re.search(r"engine(\d+)\.json$", path)
        if not match:
            raise MergeError(f"{path}: engine netlists must be named engine<n>.json")
        by_number[int(match.group(1))] = (path, netlist, top_name)

    for name, cell in instances:
        number = engine_number(cell)
        if number not in by_number:
            raise MergeError(f"instance {name} has ENGINE={number} and there is no engine{number}.json")
        path, netlist, top_name = by_number.pop(number)
        module = netlist["modules"][top_name]
        widths = port_widths(module["ports"])
        connected = {port: len(bits) for port, bits in cell["connections"].items()}
        if widths != connected:
            missing = sorted(set(widths) ^ set(connected))
            raise MergeError(f"instance {name} and {path} disagree on the ports ({missing or 'widths'})")
        module_name = f"tm_engine_{number}"
        module = dict(module)
        module["attributes"] = {key: value for key, value in module.get("attributes", {}).items() if key != "top"}
        modules[module_name] = module
        for other, definition in netlist["modules"].items():
            if other != top_name and other not in modules:
                modules[other] = definition
        cell["type"] = module_name
        cell["parameters"] = {}

    for name in black_boxes:
        del modules[name]

    with open(output_path, "w") as handle:
        json.dump(top, handle)
    return top, [name for name, _ in instances]


def utilization(netlist, instances):
    """Cell counts of the top level without its engines, of each engine, and in all."""
    modules = netlist["modules"]
    rows = []
    top_cells = modules["tm_top"]["cells"]
    own = Counter(cell["type"] for name, cell in top_cells.items() if name not in instances)
    rows.append(("rest of tm_top", own))
    total = Counter(own)
    for name in instances:
        counts = Counter(cell["type"] for cell in modules[top_cells[name]["type"]]["cells"].values())
        rows.append((name, counts))
        total.update(counts)
    rows.append(("total", total))
    types = ["LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "EHXPLLL", "MULT18X18D"]
    width = max(len(label) for label, _ in rows)
    lines = ["Cells after synthesis, written by flow/merge_netlist.py", ""]
    lines.append(f"{'unit':{width}s} " + " ".join(f"{kind:>15s}" for kind in types))
    for label, counts in rows:
        lines.append(f"{label:{width}s} " + " ".join(f"{counts[kind]:15d}" for kind in types))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("engines", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--utilization", help="text file for the cell counts per unit")
    args = parser.parse_args()
    try:
        netlist, instances = merge(args.top, args.engines, args.output)
        if args.utilization:
            with open(args.utilization, "w") as handle:
                handle.write(utilization(netlist, instances))
    except (OSError, KeyError, ValueError, json.JSONDecodeError, MergeError) as error:
        print(f"FAIL merge_netlist: {error}")
        return 1
    print(f"merged {len(instances)} engine netlists into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
