#!/usr/bin/env python3
"""Cells of each unit"""

import argparse
import collections
import re
import sys


def read_modules(path):
    """Return each module's leaf cell count and its submodule instances."""
    modules = {}
    name = None
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.replace("endmodule", " ")
        header = re.search(r"\bmodule\s+\\?([^\s(]+)", statement)
        if header:
            name = header.group(1)
            modules[name] = {"cells": 0, "children": []}
            continue
        words = statement.split()
        if name is None or len(words) < 2 or "(" not in statement:
            continue
        if words[0] in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        master = words[0].lstrip("\\")
        instance = words[1].lstrip("\\")
        if master.startswith("sky130_"):
            modules[name]["cells"] += 1
        else:
            modules[name]["children"].append((master, instance))
    return modules


def total(modules, name):
    module = modules[name]
    return module["cells"] + sum(total(modules, child) for child, _ in module["children"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="venc")
    args = parser.parse_args()
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_cells: no module {args.top} in {args.netlist}")
    top = modules[args.top]
    units = collections.Counter()
    for master, instance in top["children"]:
        units["SRAM wrappers" if re.search(r"_ram\d*$", instance) else instance] += total(modules, master)
    units["top level"] = top["cells"]
    grand = total(modules, args.top)
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"unit_cells {unit:16s} {count:8d}")
    print(f"unit_cells {'total':16s} {grand:8d}")
    if sum(units.values()) != grand:
        sys.exit("unit_cells: the units do not add up to the total")


if __name__ == "__main__":
    main()
