#!/usr/bin/env python3
"""Cells of each unit from a netlist that keeps the design's hierarchy."""
import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\S+?)\s*[(#;]", line + ";")
            if match:
                current = modules.setdefault(match.group(1), {"cells": 0, "children": []})
                continue
            if re.match(r"\s*endmodule", line):
                current = None
                continue
            match = re.match(r"\s*(\S+)\s+(\S+)\s*\(", line)
            if current is None or not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            kind, name = match.groups()
            if CELL.search(kind):
                current["cells"] += 1
            elif not kind.startswith("fakeram"):
                current["children"].append((name.lstrip("\\"), kind))
    return modules


def total(modules, name):
    if name not in modules:
        return 0
    module = modules[name]
    return module["cells"] + sum(total(modules, kind) for _, kind in module["children"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expand", nargs="*", default=[], help="instances to list one level further")
    args = parser.parse_args()
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_cells: no module {args.top} in {args.netlist}")
    top = modules[args.top]
    print(f"{'unit':<32} {'cells':>8}")
    for name, kind in sorted(top["children"]):
        if kind not in modules:
            print(f"{name:<32} {'(black box ' + kind + ')':>8}")
            continue
        print(f"{name:<32} {total(modules, kind):>8}")
        if name in args.expand:
            for child, child_kind in sorted(modules[kind]["children"]):
                print(f"  {child:<30} {total(modules, child_kind):>8}")
            print(f"  {'(own cells)':<30} {modules[kind]['cells']:>8}")
    print(f"{'(own cells)':<32} {top['cells']:>8}")
    print(f"{'total':<32} {total(modules, args.top):>8}")


if __name__ == "__main__":
    main()
