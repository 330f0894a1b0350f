#!/usr/bin/env python3
# Hold repair cells in a netlist

import argparse
import collections
import pathlib
import re
import sys

from repo_paths import shown

# A cell instance: master, instance name (plain or escaped), open parenthesis
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def count_hold_cells(path):
    """Masters of the instances whose names begin with 'hold', and the number of instances read."""
    text = path.read_text()
    if not re.search(r"^\s*module\s", text, re.MULTILINE):
        raise ValueError(f"{path}: no module")
    masters = collections.Counter()
    instances = 0
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        instances += 1
        if match.group(2).lstrip("\\").startswith("hold"):
            masters[match.group(1)] += 1
    if instances == 0:
        raise ValueError(f"{path}: no cell instance")
    return masters, instances


def main():
    parser = argparse.ArgumentParser(description="Count the cells that hold repair inserted in a netlist.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--max", type=int, required=True, help="most hold cells allowed")
    args = parser.parse_args()

    print(f"hold_cells: reading {shown(args.netlist)}")
    try:
        masters, instances = count_hold_cells(args.netlist)
    except (OSError, ValueError) as error:
        print(f"hold_cells: FAIL: {error}")
        return 1
    total = sum(masters.values())
    for master, count in sorted(masters.items()):
        print(f"hold_cells: {master} {count}")
    print(f"hold_cells: {total} hold cells of {instances} instances, limit {args.max}")
    if total > args.max:
        print(f"hold_cells: FAIL: {total - args.max} over the limit")
        return 1
    print("hold_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
