#!/usr/bin/env python3
# Fan-in cones of changed registers

import argparse
import collections
import gzip
import json
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\S")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|\{[^{}]*\}|[^(){}]*?)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            direction, _, high, low, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] in ("module", "wire", "endmodule") or words[0].startswith("endmodule"):
            continue
        if words[0] == "assign":
            raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                # Expand a concatenation onto the bus's bits, most significant first
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                continue
            net = clean(net)
            if "'" in net:
                raise ValueError(f"{path}: constant on {name}/{pin} is not handled")
            if net:
                pins[pin] = net
        instances[clean(name)] = (master, pins)
    return ports, instances


def read_directions(lefs):
    directions = collections.defaultdict(dict)
    for lef in lefs:
        opener = gzip.open if str(lef).endswith(".gz") else open
        macro = pin = None
        with opener(lef, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def is_boundary(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="the new synthesized netlist")
    parser.add_argument("--compare", type=pathlib.Path, required=True, help="report.json of the netlist comparison")
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out-tcl", type=pathlib.Path, required=True)
    parser.add_argument("--out-report", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # Read the changed registers from the comparison
    report = json.loads(args.compare.read_text())
    comparison = report.get("comparison", {})
    if report.get("verdict") not in ("NOT-EQUIVALENT", "EQUIVALENT"):
        print(f"eco_cone: FAIL, the comparison ended as {report.get('verdict')}")
        return 1
    if comparison.get("differences_truncated") or report.get("diagnosis", {}).get("undecided", 0):
        print("eco_cone: FAIL, the comparison left differences unlisted or undecided")
        return 1
    points = [difference["candidate"] for difference in comparison.get("differences", [])]
    registers = []
    for point in points:
        if not point.endswith(":data"):
            print(f"eco_cone: FAIL, {point} differs and is not a register's data input")
            return 1
        registers.append(point[: -len(":data")])
    print(f"eco_cone: {len(registers)} registers with a new next state")
    if not registers:
        print("eco_cone: FAIL, nothing to patch")
        return 1

    ports, instances = read_netlist(args.netlist)
    directions = read_directions(args.lef)
    print(f"eco_cone: {len(instances)} instances in {args.netlist}")

    # Map each net to its driver
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            print(f"eco_cone: FAIL, no LEF view of {master}")
            return 1
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                print(f"eco_cone: FAIL, {master} has no pin {pin}")
                return 1
            if direction == "output":
                drivers[net] = (name, pin)

    # Walk each data input back to registers, SRAMs and ports
    def key(net):
        if net in ports:
            if ports[net] != "input":
                raise ValueError(f"{net} is an output port inside a cone")
            return f"port:{net}"
        driver = drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        name, pin = driver
        if is_boundary(instances[name][0]):
            return f"pin:{name}:{pin}"
        return f"net:{args.prefix}net{net.strip('_')}"

    cone = {}
    roots = []
    queue = []
    for register in registers:
        if register not in instances:
            print(f"eco_cone: FAIL, {register} is not in {args.netlist}")
            return 1
        net = instances[register][1].get("D")
        if net is None:
            print(f"eco_cone: FAIL, {register} has no D pin")
            return 1
        roots.append((register, "D", net))
        queue.append(net)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net in ports:
            continue
        seen.add(net)
        name, _ = drivers[net]
        master, pins = instances[name]
        if is_boundary(master):
            continue
        cone[name] = (master, pins)
        for pin, input_net in pins.items():
            if directions[master][pin] == "input":
                queue.append(input_net)

    # Write the patch for the layout
    try:
        lines = [f"# Generated by scripts/eco_cone.py from {args.netlist.name} and the netlist comparison; do not edit"]
        lines.append("set eco_registers {")
        for register, pin, net in roots:
            lines.append(f"  {{{{{register}}} {pin} {{{key(net)}}}}}")
        lines.append("}")
        lines.append("set eco_cells {")
        for name in sorted(cone):
            master, pins = cone[name]
            connections = " ".join(f"{pin} {{{key(net)}}}" for pin, net in sorted(pins.items()))
            lines.append(f"  {{{{{args.prefix}{name.strip('_')}}} {master} {{{connections}}}}}")
        lines.append("}")
    except ValueError as error:
        print(f"eco_cone: FAIL, {error}")
        return 1
    args.out_tcl.write_text("\n".join(lines) + "\n")

    # Report the cone
    masters = collections.Counter(master for master, _ in cone.values())
    boundary = sorted({key(net) for _, pins in cone.values() for net in pins.values()
                       if not key(net).startswith("net:")})
    with args.out_report.open("w") as out:
        out.write(f"registers with a new next state: {len(registers)}\n")
        for register in registers:
            out.write(f"  {register}\n")
        out.write(f"cells in their fan-in cones: {len(cone)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {count:5d} {master}\n")
        out.write(f"cone inputs: {len(boundary)}\n")
        for item in boundary:
            out.write(f"  {item}\n")
    print(f"eco_cone: {len(cone)} cells in the cones, {len(boundary)} cone inputs")
    print(f"eco_cone: wrote {args.out_tcl} and {args.out_report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
