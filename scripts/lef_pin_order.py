#!/usr/bin/env python3
# Pins of a LEF abstract against a reference: ports, edges, layers and order

import argparse
import re
import sys
from pathlib import Path

from repo_paths import shown

TOLERANCE = 0.001


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER\s+(\w+)", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not layer or not rect:
            raise ValueError(f"{path}: pin {name} has no layer or shape")
        left, bottom, right, top = (float(value) for value in rect.groups())
        if left <= TOLERANCE:
            edge, along = "west", (bottom + top) / 2
        elif bottom <= TOLERANCE:
            edge, along = "south", (left + right) / 2
        elif abs(right - width) <= TOLERANCE:
            edge, along = "east", (bottom + top) / 2
        elif abs(top - height) <= TOLERANCE:
            edge, along = "north", (left + right) / 2
        else:
            edge, along = "inside", left
        pins[name] = {"layer": layer.group(1), "edge": edge, "along": along}
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return pins


def order(pins):
    edges = {}
    for name, pin in sorted(pins.items(), key=lambda item: item[1]["along"]):
        edges.setdefault(pin["edge"], []).append(name)
    return edges


def main():
    parser = argparse.ArgumentParser(description="Fails unless the LEF has the reference's ports, each on the "
                                                 "same edge and layer, in the same order along each edge.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    print(f"lef_pin_order: {shown(args.lef)} against {shown(args.reference)}")
    try:
        reference = read_lef(args.reference)
        pins = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"lef_pin_order: FAIL, {error}")
        return 1

    problems = []
    for name in sorted(set(reference) - set(pins)):
        problems.append(f"{name} is missing")
    for name in sorted(set(pins) - set(reference)):
        problems.append(f"{name} is not a port of the reference")
    for name in sorted(set(pins) & set(reference)):
        for key in ("edge", "layer"):
            if pins[name][key] != reference[name][key]:
                problems.append(f"{name} is on {key} {pins[name][key]}, the reference's {reference[name][key]}")
    if any(pin["edge"] == "inside" for pin in pins.values()):
        problems.append("a pin lies off the outline's edges")
    reference_order = order(reference)
    pin_order = order(pins)
    for edge in sorted(reference_order):
        if reference_order[edge] != pin_order.get(edge):
            problems.append(f"the order along the {edge} edge differs")
        else:
            print(f"lef_pin_order: {edge} edge, {len(pin_order[edge])} pins in the reference's order")
    for problem in problems[:20]:
        print(f"lef_pin_order: {problem}")
    if len(problems) > 20:
        print(f"lef_pin_order: and {len(problems) - 20} more")
    print(f"lef_pin_order: {'FAIL' if problems else 'PASS'}, {len(pins)} signal pins")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
