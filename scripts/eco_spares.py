#!/usr/bin/env python3
"""Spare cells for a metal-only patch"""

import argparse
import math
import re
import sys

KINDS = {
    "INV": ("INVx2", ["A"], ["inv_0", "inv_1"]),
    "BUF": ("BUFx2", ["A"], ["buf_0", "buf_1"]),
    "DELAY": ("HB2xp67", ["A"], ["delay"]),
    "NAND2": ("NAND2x1", ["A", "B"], ["nand2_0", "nand2_1"]),
    "NOR2": ("NOR2x1", ["A", "B"], ["nor2_0", "nor2_1"]),
    "XOR2": ("XOR2x1", ["A", "B"], ["xor2_0", "xor2_1"]),
    "AOI22": ("AOI22x1", ["A1", "A2", "B1", "B2"], ["aoi22"]),
    "OAI22": ("OAI22x1", ["A1", "A2", "B1", "B2"], ["oai22"]),
}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
NET_PREFIX = "eco2_"
PASSES = 4


class PatchError(Exception):
    pass


def read_patch(path):
    gates, moves = [], []
    names = set()
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        where = f"{path}:{number}"
        if line[0] == "gate":
            if len(line) < 4 or line[2] not in KINDS:
                raise PatchError(f"{where}: expected 'gate NAME KIND INPUT...' with KIND one of {', '.join(KINDS)}")
            name, kind, inputs = line[1], line[2], line[3:]
            anchor = None
            if inputs and inputs[-1].startswith("@"):
                anchor = inputs.pop()[1:]
            pins = KINDS[kind][1]
            if len(inputs) != len(pins):
                raise PatchError(f"{where}: {kind} takes {len(pins)} inputs, not {len(inputs)}")
            if name in names:
                raise PatchError(f"{where}: gate {name} is defined twice")
            names.add(name)
            gates.append({"name": name, "kind": kind, "inputs": inputs, "anchor": anchor, "line": where})
        elif line[0] == "move":
            if len(line) != 3 or "/" not in line[1]:
                raise PatchError(f"{where}: expected 'move INSTANCE/PIN SOURCE'")
            instance, pin = line[1].rsplit("/", 1)
            moves.append({"instance": instance, "pin": pin, "source": line[2], "line": where})
        else:
            raise PatchError(f"{where}: unknown line kind '{line[0]}'")
    return gates, moves


def read_def(path):
    """Placed components and the pins of every regular net"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, master, x, y = match.groups()
        components[name] = (master, int(x) / units, int(y) / units)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        head = match.group(2).split("+", 1)[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, nets


def clusters_of(components):
    clusters = {}
    for name, (master, x, y) in components.items():
        match = re.fullmatch(r"(spare_\d+)_(\w+)", name)
        if match:
            cluster = clusters.setdefault(match.group(1), {"roles": {}, "points": []})
            cluster["roles"][match.group(2)] = master
            cluster["points"].append((x, y))
    for cluster in clusters.values():
        points = cluster["points"]
        cluster["x"] = sum(p[0] for p in points) / len(points)
        cluster["y"] = sum(p[1] for p in points) / len(points)
    return clusters


def main():
    parser = argparse.ArgumentParser(description="Map a gate-level patch onto the nearest free spare cells.")
    parser.add_argument("--patch", required=True, help="patch by gate (eco/eco2/patch.txt)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base layout")
    parser.add_argument("--out", required=True, help="list of spares and moves to write")
    parser.add_argument("--header", default="", help="line for the head of the list")
    arguments = parser.parse_args()

    try:
        gates, moves = read_patch(arguments.patch)
    except (OSError, PatchError) as error:
        print(f"eco_spares: FAIL, {error}")
        return 1
    print(f"eco_spares: {len(gates)} gates and {len(moves)} pin moves in {arguments.patch}")
    components, nets = read_def(arguments.def_file)
    clusters = clusters_of(components)
    print(f"eco_spares: {len(components)} components, {len(nets)} nets, {len(clusters)} spare clusters")

    # Locate the driver of every net and every cell pin
    drivers = {}
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if pin in OUTPUT_PINS and instance in components:
                drivers[net] = instance
    gate_names = {gate["name"] for gate in gates}
    errors = []

    # Check every source and moved pin against the base layout
    for gate in gates:
        for source in gate["inputs"]:
            if source != "-" and source not in gate_names and source not in drivers:
                errors.append(f"{gate['line']}: {source} is neither a gate nor a driven net of the layout")
    for gate in gates:
        if gate["anchor"] is not None and gate["anchor"] not in components:
            errors.append(f"{gate['line']}: the anchor {gate['anchor']} is not a cell of the layout")
    for move in moves:
        if (move["instance"], move["pin"]) not in pin_net:
            errors.append(f"{move['line']}: {move['instance']}/{move['pin']} is not a connected pin of the layout")
        elif move["pin"] in OUTPUT_PINS:
            errors.append(f"{move['line']}: {move['instance']}/{move['pin']} is an output")
        if move["source"] not in gate_names and move["source"] not in drivers:
            errors.append(f"{move['line']}: {move['source']} is neither a gate nor a driven net of the layout")
    if errors:
        for error in errors:
            print(f"eco_spares: FAIL, {error}")
        return 1

    # Place each gate at the cluster nearest the cells that it joins: the
    # drivers of its inputs and the pins that take its output, which the
    # first pass knows only for pins of release 2.0 cells. Later passes also
    # count the spares that read the gate, where the pass before put them.
    consumers = {gate["name"]: [] for gate in gates}
    for gate in gates:
        for source in gate["inputs"]:
            if source in consumers:
                consumers[source].append(gate["name"])
    placed = {}
    for pass_number in range(PASSES):
        before = dict(placed)
        placed = {}
        taken = set()
        lines = []
        report = []
        for gate in gates:
            points = []
            for source in gate["inputs"]:
                if source in placed:
                    points.append(placed[source][1:])
                elif source in before:
                    points.append(before[source][1:])
                elif source != "-":
                    points.append(components[drivers[source]][1:])
            for move in moves:
                if move["source"] == gate["name"]:
                    points.append(components[move["instance"]][1:])
            for reader in consumers[gate["name"]]:
                if reader in before:
                    points.append(before[reader][1:])
            if gate["anchor"] is not None:
                points = [components[gate["anchor"]][1:]]
            master, pins, roles = KINDS[gate["kind"]]
            best = None
            for cluster_name, cluster in sorted(clusters.items()):
                free = [role for role in roles if role in cluster["roles"] and (cluster_name, role) not in taken]
                if not free:
                    continue
                if points:
                    distance = sum(math.hypot(cluster["x"] - x, cluster["y"] - y) for x, y in points) / len(points)
                else:
                    distance = 0.0
                if best is None or distance < best[0]:
                    best = (distance, cluster_name, free[0])
            if best is None:
                print(f"eco_spares: FAIL, no cluster holds a free {gate['kind']} for {gate['name']}")
                return 1
            distance, cluster_name, role = best
            taken.add((cluster_name, role))
            instance = f"{cluster_name}_{role}"
            cluster = clusters[cluster_name]
            placed[gate["name"]] = (instance, cluster["x"], cluster["y"])
            connections = []
            for pin, source in zip(pins, gate["inputs"]):
                if source == "-":
                    continue
                connections.append(f"{pin}={NET_PREFIX + source if source in gate_names else source}")
            connections.append(f"Y={NET_PREFIX}{gate['name']}")
            lines.append(f"spare {instance} {' '.join(connections)}")
            report.append(f"eco_spares: {gate['name']:<16} {gate['kind']:<6} {instance:<22} {distance:6.1f} um from what it joins")
        if placed == before:
            break
    print(f"eco_spares: placement settled after {pass_number + 1} passes")
    for line in report:
        print(line)

    for move in moves:
        source = NET_PREFIX + move["source"] if move["source"] in gate_names else move["source"]
        lines.append(f"move {move['instance']}/{move['pin']} {source}")

    with open(arguments.out, "w") as output:
        if arguments.header:
            output.write(f"# {arguments.header}\n")
        output.write("\n".join(lines) + "\n")
    used = {re.match(r"spare_\d+", instance).group(0) for instance, _, _ in placed.values()}
    print(f"eco_spares: {len(gates)} spares in {len(used)} clusters, {len(moves)} moved pins, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
