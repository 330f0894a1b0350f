#!/usr/bin/env python3
"""Flip-flops of a flat netlist whose clock reaches a port without a clock gate."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB\d)\w*_ASAP7_75t_\w+$")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*([^()]*?)\s*\)")
DECLARATIONS = {"wire", "tri", "supply0", "supply1", "reg", "logic"}
BIT_SUFFIX = re.compile(r"(\[\d+\])+$")


class NetlistError(Exception):
    pass


def plain(name):
    # Drop the escape of an escaped identifier
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    # Read ports and instances of the one module
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        raise NetlistError(f"expected one flat module, found {len(modules)}")
    body = text.split("endmodule")[0]
    inputs = set()
    instances = {}
    for statement in body.split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "input":
            inputs.update(plain(word) for word in re.sub(r"\[[^\]]*\]", " ", statement).split()[1:])
            continue
        if keyword in DECLARATIONS or keyword in ("output", "inout", "assign"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"statement not understood: {statement[:80]}")
        master, name, pins = match.groups()
        connections = {plain(pin): plain(net) for pin, net in CONNECTION.findall(pins)}
        instances[plain(name)] = (master, connections)
    return modules[0], inputs, instances


OUTPUT_PINS = ("GCLK", "Y", "Q", "QN", "CON", "SN")


def trace_clock(net, drivers, inputs):
    # Follow repeaters back to a clock gate or an input port
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in inputs:
            return "port", net
        if net not in drivers:
            raise NetlistError(f"clock net {net} has no driver")
        name, master, connections = drivers[net]
        if GATE.match(master):
            return "gate", name
        if REPEATER.match(master):
            net = connections.get("A")
            continue
        raise NetlistError(f"clock net {net} is driven by {master} {name}")
    raise NetlistError(f"clock net {net} lies on a loop")


def register_name(instance):
    # Strip the synthesis suffix and the bit index
    return BIT_SUFFIX.sub("", instance.split("$")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--registers", action="store_true", help="list every ungated register with its bits")
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    print(f"ungated_flops: reading {path}")
    try:
        if not path.is_file():
            raise NetlistError("file not found")
        top, inputs, instances = read_netlist(path)

        # Map every driven net to its driver
        drivers = {}
        for name, (master, connections) in instances.items():
            for pin in OUTPUT_PINS:
                if pin in connections:
                    drivers[connections[pin]] = (name, master, connections)

        # Trace each flip-flop's clock pin
        flops = {name: connections for name, (master, connections) in instances.items() if FLOP.match(master)}
        if not flops:
            raise NetlistError("no flip-flop found")
        print(f"ungated_flops: top {top}, {len(flops)} flip-flops, {sum(1 for m, _ in instances.values() if GATE.match(m))} clock gates")
        roots = {}
        for name, connections in flops.items():
            if "CLK" not in connections:
                raise NetlistError(f"flip-flop {name} has no clock connection")
            roots[name] = trace_clock(connections["CLK"], drivers, inputs)
    except (NetlistError, UnicodeDecodeError) as error:
        print(f"ungated_flops: {path}: {error}")
        print("ungated_flops: FAIL")
        return 1

    # Count by unit
    totals = Counter()
    gated = Counter()
    ungated = defaultdict(Counter)
    for name, (kind, root) in roots.items():
        unit = name.split(".")[0] if "." in name else top
        totals[unit] += 1
        if kind == "gate":
            gated[unit] += 1
        else:
            ungated[unit][(register_name(name), root)] += 1

    print(f"{'unit':24} {'flops':>7} {'gated':>7} {'ungated':>8}")
    for unit in sorted(totals):
        print(f"{unit:24} {totals[unit]:7d} {gated[unit]:7d} {sum(ungated[unit].values()):8d}")
    ungated_total = sum(sum(counts.values()) for counts in ungated.values())
    print(f"{'total':24} {sum(totals.values()):7d} {sum(gated.values()):7d} {ungated_total:8d}")

    if arguments.registers:
        print(f"{'register':48} {'clock':>9} {'bits':>5}")
        for unit in sorted(ungated):
            for (register, root), bits in sorted(ungated[unit].items()):
                print(f"{register:48} {root:>9} {bits:5d}")

    print(f"ungated_flops: {ungated_total} of {len(flops)} flip-flops have no clock gate")
    print("ungated_flops: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
