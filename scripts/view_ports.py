#!/usr/bin/env python3
# Hand-off views against the netlist's ports

import argparse
import re
import sys

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}


class ViewError(Exception):
    pass


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def netlist_ports(path, cell):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(cell)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        raise ViewError(f"no module {cell}")
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    for direction, msb, lsb, names in declaration.findall(module.group(1)):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            width = (int(msb), int(lsb)) if msb else (None, None)
            for bit in bits(name, *width):
                ports[bit] = direction
    return ports


def lef_ports(path, cell):
    ports = {}
    in_macro = False
    pin = None
    direction = use = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == cell
            elif not in_macro:
                continue
            elif words[0] == "PIN" and pin is None:
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1].upper()
            elif pin and words == ["END", pin]:
                if use not in ("POWER", "GROUND"):
                    ports[pin] = DIRECTIONS.get(direction, direction or "none")
                pin = None
            elif words == ["END", cell]:
                in_macro = False
    return ports


def liberty_ports(path, cell):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    group = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
    types = {}
    ports = {}
    stack = []
    found = False
    # Walk the groups in order, keeping the kind and name of each open one
    token = re.compile(r"\w+\s*\([^)]*\)\s*\{|\}|\w+\s*:\s*[^;]*;")
    for match in token.finditer(text):
        piece = match.group(0)
        if piece == "}":
            if not stack:
                raise ViewError("unbalanced braces")
            kind, name, attributes = stack.pop()
            closed_in = stack[-1] if stack else None
            if kind == "type":
                types[name] = attributes
            elif kind == "cell" and name == cell:
                found = True
            elif kind in ("pin", "bus") and closed_in and in_cell(stack, cell):
                record_pin(kind, name, attributes, closed_in, types, ports)
            continue
        opened = group.match(piece)
        if opened:
            stack.append((opened.group(1), opened.group(2).strip(), {"pins": []}))
            continue
        pair = attribute.match(piece)
        if pair and stack:
            stack[-1][2][pair.group(1)] = pair.group(2).strip()
    if not found:
        raise ViewError(f"no cell {cell}")
    return ports


def in_cell(stack, cell):
    return any(kind == "cell" and name == cell for kind, name, _ in stack)


def record_pin(kind, name, attributes, parent, types, ports):
    if kind == "pin":
        direction = attributes.get("direction")
        if parent[0] == "bus":
            direction = direction or parent[2].get("direction")
            parent[2]["pins"].append(name)
        ports[name] = DIRECTIONS.get(direction, direction or "none")
        return
    # A bus without pin groups of its own stands for all of its bits
    if attributes["pins"]:
        return
    bus_type = types.get(attributes.get("bus_type"))
    if not bus_type:
        raise ViewError(f"bus {name} has no type")
    for bit in bits(name, int(bus_type["bit_from"]), int(bus_type["bit_to"])):
        ports[bit] = DIRECTIONS.get(attributes.get("direction"), "none")


def compare(reference, ports):
    problems = []
    for name in sorted(set(reference) - set(ports)):
        problems.append(f"missing port {name}")
    for name in sorted(set(ports) - set(reference)):
        problems.append(f"extra port {name}")
    for name in sorted(set(reference) & set(ports)):
        if reference[name] != ports[name]:
            problems.append(f"port {name} is {ports[name]}, the netlist has {reference[name]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", default="aqe")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    args = parser.parse_args()

    try:
        reference = netlist_ports(args.netlist, args.cell)
    except (OSError, ViewError) as error:
        print(f"view_ports: cannot read {args.netlist}: {error}")
        print("view_ports: FAIL")
        return 1
    if not reference:
        print(f"view_ports: {args.netlist} gives {args.cell} no ports")
        print("view_ports: FAIL")
        return 1
    print(f"view_ports: {args.netlist} has {len(reference)} port bits")

    views = [(path, lef_ports) for path in args.lef] + [(path, liberty_ports) for path in args.liberty]
    if not views:
        print("view_ports: no view given")
        print("view_ports: FAIL")
        return 1
    failed = False
    for path, reader in views:
        try:
            ports = reader(path, args.cell)
        except (OSError, ViewError) as error:
            print(f"view_ports: cannot read {path}: {error}")
            failed = True
            continue
        problems = compare(reference, ports)
        if problems:
            failed = True
            for problem in problems[:20]:
                print(f"view_ports: {path}: {problem}")
            if len(problems) > 20:
                print(f"view_ports: {path}: {len(problems) - 20} more")
        else:
            print(f"view_ports: {path}: {len(ports)} port bits, names and directions match")
    print("view_ports: FAIL" if failed else "view_ports: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
