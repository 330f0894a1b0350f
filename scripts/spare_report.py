#!/usr/bin/env python3
# Spare-cell report

import argparse
import importlib.util
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from repo_paths import shown
from ungated_flops import GATE, REPEATER

ROOT = Path(__file__).resolve().parent.parent

# Expected contents of every cluster, role by role
MIX = {
    "inv_0": "INVx2_ASAP7_75t_L",
    "inv_1": "INVx2_ASAP7_75t_L",
    "buf_0": "BUFx2_ASAP7_75t_L",
    "buf_1": "BUFx2_ASAP7_75t_L",
    "delay": "HB2xp67_ASAP7_75t_L",
    "nand2_0": "NAND2x1_ASAP7_75t_L",
    "nand2_1": "NAND2x1_ASAP7_75t_L",
    "nor2_0": "NOR2x1_ASAP7_75t_L",
    "nor2_1": "NOR2x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2_0": "XOR2x1_ASAP7_75t_L",
    "xor2_1": "XOR2x1_ASAP7_75t_L",
    "dff": "SDFHx1_ASAP7_75t_L",
    "tie": "TIELOx1_ASAP7_75t_L",
}
TIE_ROLE = "tie"
CLOCK_PORTS = ("clk", "ring_clk")
MAX_DISTANCE = 15.0
PERCENTILES = (50, 90, 99)
SHOWN = 20

SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
PHYSICAL_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("CORE", "ANTENNACELL"), ("ENDCAP", None)}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
PATCH_PIN = re.compile(r"^([^=\s]+)=([^=\s]+)$")


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def tie_net(number):
    return f"spare_{number}_tie_lo"


def read_patch(path):
    # Spares that a metal-only change uses, pin by pin
    listed = {}
    first_line = {}
    moves = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        place = f"{path} line {number}"
        if words[0] == "spare":
            if len(words) < 3:
                raise ValueError(f"{place}: a spare line needs an instance and at least one PIN=NET")
            name = words[1].replace("\\", "")
            match = SPARE.match(name)
            if not match:
                raise ValueError(f"{place}: {name} is not a spare instance (spare_<NNN>_<role>)")
            if match.group(2) == TIE_ROLE:
                raise ValueError(f"{place}: {name} holds its cluster's spare inputs low and cannot be used")
            if name in first_line:
                raise ValueError(f"{place}: {name} is listed again, first on line {first_line[name]}")
            pins = {}
            for word in words[2:]:
                pair = PATCH_PIN.match(word)
                if not pair:
                    raise ValueError(f"{place}: {word} is not PIN=NET")
                if pair.group(1) in pins:
                    raise ValueError(f"{place}: pin {pair.group(1)} of {name} is given twice")
                pins[pair.group(1)] = pair.group(2).replace("\\", "")
            listed[name] = pins
            first_line[name] = number
        elif words[0] == "move":
            target = words[1].replace("\\", "") if len(words) == 3 else ""
            instance, _, pin = target.rpartition("/")
            if not instance or not pin:
                raise ValueError(f"{place}: a move line is 'move <instance>/<pin> <net>'")
            if SPARE.match(instance):
                raise ValueError(f"{place}: {instance} is a spare, its pins go on a spare line")
            moves.append((instance, pin, words[2].replace("\\", "")))
        else:
            raise ValueError(f"{place}: '{words[0]}' starts neither a spare nor a move line")
    return listed, moves


def load_floorplan_reader():
    # Take the DEF and LEF readers of the floorplan check
    path = ROOT / "flow" / "check_floorplan.py"
    specification = importlib.util.spec_from_file_location("check_floorplan", path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


class Problems:
    def __init__(self):
        self.by_reason = defaultdict(list)

    def add(self, reason, text):
        self.by_reason[reason].append(text)

    def __bool__(self):
        return bool(self.by_reason)


def read_lef_pins(paths):
    # Class and signal pins of every macro, each pin at the centre of its shapes
    macros = {}
    macro = pin = None
    in_obstruction = False
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = {"name": words[1], "class": (None, None), "pins": {}}
                macros[words[1]] = macro
                pin = None
                in_obstruction = False
            elif macro is None:
                continue
            elif keyword == "CLASS" and pin is None:
                macro["class"] = (words[1], words[2] if len(words) > 2 else None)
            elif keyword == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "box": None}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                pin = None
                in_obstruction = True
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "RECT" and pin is not None and not in_obstruction:
                numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
                box = pin["box"]
                if box is None:
                    pin["box"] = numbers
                else:
                    pin["box"] = [min(box[0], numbers[0]), min(box[1], numbers[1]),
                                  max(box[2], numbers[2]), max(box[3], numbers[3])]
            elif keyword == "END":
                if len(words) == 1:
                    in_obstruction = False
                elif words[1] == macro["name"]:
                    macro = pin = None
                elif pin is not None:
                    pin = None
    return macros


def pin_point(component, size, pin):
    # Place a pin's centre by the instance's orientation
    width, height = size
    if pin["box"] is None:
        px, py = width / 2, height / 2
    else:
        px = (pin["box"][0] + pin["box"][2]) / 2
        py = (pin["box"][1] + pin["box"][3]) / 2
    x, y = component["x"], component["y"]
    transforms = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }
    dx, dy = transforms[component["orient"]]
    return x + dx, y + dy


def read_nets(text):
    # Connections of every net, without its routing
    header = re.search(r"^NETS (\d+) ;", text, re.M)
    if not header:
        raise ValueError("no NETS section")
    end = text.find("\nEND NETS", header.end())
    if end < 0:
        raise ValueError("NETS section has no END NETS")
    nets = {}
    for statement in text[header.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.split(r"\s\+\s", " " + statement + " ", maxsplit=1)[0].split()
        if len(head) < 2 or head[0] != "-" or (len(head) - 2) % 4:
            raise ValueError(f"net statement not understood: {statement[:100]}")
        connections = []
        for index in range(2, len(head), 4):
            opening, instance, pin, closing = head[index:index + 4]
            if opening != "(" or closing != ")":
                raise ValueError(f"net statement not understood: {statement[:100]}")
            connections.append((instance.replace("\\", ""), pin.replace("\\", "")))
        nets[head[1].replace("\\", "")] = connections
    if len(nets) != int(header.group(1)):
        raise ValueError(f"NETS declares {header.group(1)} nets, {len(nets)} read")
    return nets


def physical_only(macro):
    return macro["class"] in PHYSICAL_CLASSES or (macro["class"][0], None) in PHYSICAL_CLASSES \
        or bool(PHYSICAL_NAME.match(macro["name"]))


class Grid:
    # Nearest of many points by a square grid
    def __init__(self, points, step):
        self.points = points
        self.step = step
        self.bins = defaultdict(list)
        for index, (x, y) in enumerate(points):
            self.bins[(int(x // step), int(y // step))].append(index)
        columns = [key[0] for key in self.bins]
        rows = [key[1] for key in self.bins]
        self.bounds = (min(columns), min(rows), max(columns), max(rows))

    def nearest(self, x, y):
        column, row = int(x // self.step), int(y // self.step)
        left, bottom, right, top = self.bounds
        reach = max(abs(column - left), abs(column - right), abs(row - bottom), abs(row - top))
        best, best_index = math.inf, None
        for ring in range(reach + 1):
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) != ring:
                        continue
                    for index in self.bins.get((column + dx, row + dy), ()):
                        distance = math.hypot(self.points[index][0] - x, self.points[index][1] - y)
                        if distance < best:
                            best, best_index = distance, index
            # Points further out are at least a whole ring away
            if best <= ring * self.step:
                break
        return best, best_index


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share / 100 * len(ordered)))
    return ordered[rank - 1]


def check_cluster(number, members, macros, nets, instance_nets, problems, listed=None):
    # Mix of the cluster against the table
    roles = {role: component["master"] for role, component in members.items()}
    mix_notes = []
    for role, master in MIX.items():
        if role not in roles:
            mix_notes.append(f"{role} ({master}) is missing")
        elif roles[role] != master:
            mix_notes.append(f"{role} is {roles[role]}, not {master}")
    for role in sorted(set(roles) - set(MIX)):
        mix_notes.append(f"{role} ({roles[role]}) is not in the mix")
    for note in mix_notes:
        problems.add("mix", f"cluster {number}: {note}")

    # Wiring of the cluster against the convention and the patch list
    wiring_notes = []
    own_net = tie_net(number)
    if own_net not in nets:
        wiring_notes.append(("wiring", f"net {own_net} is not in the DEF"))
    for role, component in sorted(members.items()):
        name = component["name"]
        master = component["master"]
        pins = macros[master]["pins"]
        connected = instance_nets.get(name, {})
        wanted = listed.get(name, {}) if listed else {}
        if listed is None:
            reason = "wiring"
        else:
            reason = "listed" if name in listed else "unlisted"
        notes = []
        for pin, net in sorted(connected.items()):
            if pin not in pins:
                notes.append(f"{name} pin {pin} on net {net} is not in the LEF of {master}")
        for pin in sorted(wanted):
            if pins.get(pin, {}).get("use", "POWER") in ("POWER", "GROUND"):
                notes.append(f"{name} pin {pin} of the patch list is no signal pin of {master}")
        for pin_name, pin in sorted(pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            net = connected.get(pin_name)
            if pin["direction"] == "OUTPUT":
                kind = "output"
            else:
                kind = "clock" if pin["use"] == "CLOCK" else "input"
            if pin_name in wanted:
                if net != wanted[pin_name]:
                    state = f"on {net}" if net else "open" if kind == "output" else "on no net"
                    notes.append(f"{name} {kind} {pin_name} is {state}, the patch list gives {wanted[pin_name]}")
            elif role == TIE_ROLE and pin["direction"] == "OUTPUT":
                if net != own_net:
                    notes.append(f"{name} output {pin_name} drives {net or 'no net'}, not {own_net}")
            elif pin["direction"] == "OUTPUT":
                if net is not None:
                    notes.append(f"{name} output {pin_name} is on net {net}, it must be open")
            elif net != own_net:
                notes.append(f"{name} {kind} {pin_name} is on {net or 'no net'}, not {own_net}")
        wiring_notes += [(reason, note) for note in notes]
    for instance, pin in nets.get(own_net, []):
        match = SPARE.match(instance)
        if instance == "PIN" or not match or match.group(1) != number:
            wiring_notes.append(("wiring", f"{own_net} also reaches {instance} {pin}"))
    for reason, note in wiring_notes:
        problems.add(reason, f"cluster {number}: {note}")
    wiring_notes = [note for _, note in wiring_notes]
    return mix_notes, wiring_notes


def register_clock(macro, pin_name):
    # Flip-flop and latch clocks carry USE CLOCK, SRAM clocks only their name
    if GATE.match(macro["name"]) or pin_name not in macro["pins"]:
        return False
    if macro["class"][0] == "BLOCK":
        return pin_name.lower() == "clk"
    return macro["pins"][pin_name]["use"] == "CLOCK"


def trace_clocks(ports, components, macros, nets, instance_nets, pin_points):
    # Leaf nets under every clock port and every clock gate
    port_nets = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN" and pin in ports:
                port_nets[pin] = net
    gates = sorted(name for name, component in components.items() if GATE.match(component["master"]))

    def output_nets(name):
        pins = macros[components[name]["master"]]["pins"]
        return [net for pin, net in instance_nets.get(name, {}).items()
                if pins.get(pin, {}).get("direction") == "OUTPUT"]

    starts = [(("port", port), port_nets[port]) for port in ports if port in port_nets]
    starts += [(("gate", gate), net) for gate in gates for net in output_nets(gate)]
    leaves = defaultdict(dict)
    sinks = defaultdict(set)
    gate_feeds = {}
    others = defaultdict(int)
    for root, start in starts:
        seen = set()
        queue = [start]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin_name in nets.get(net, []):
                if instance == "PIN" or instance not in components:
                    continue
                master = components[instance]["master"]
                macro = macros[master]
                pin = macro["pins"].get(pin_name, {})
                if pin.get("direction") == "OUTPUT":
                    continue
                if GATE.match(master):
                    if pin.get("use") == "CLOCK" and root[0] == "port":
                        gate_feeds[instance] = root[1]
                elif REPEATER.match(master):
                    queue.extend(output_nets(instance))
                elif register_clock(macro, pin_name):
                    leaves[root][net] = None
                    sinks[root].add((instance, pin_name))
                else:
                    others[f"{master} {pin_name}"] += 1

    # Every pin of each leaf net, as places to reach it
    for root, found in leaves.items():
        for net in found:
            found[net] = [pin_points[(instance, pin)] for instance, pin in nets[net]
                          if (instance, pin) in pin_points]
    roots = [("port", port) for port in ports] + [("gate", gate) for gate in gates]
    return roots, leaves, sinks, gate_feeds, port_nets, others


def nearest_leaf(centre, found):
    best = (math.inf, None)
    for net, points in found.items():
        for x, y in points:
            distance = math.hypot(x - centre[0], y - centre[1])
            if distance < best[0]:
                best = (distance, net)
    return best


def root_label(root):
    return f"{root[1]}, ungated" if root[0] == "port" else root[1]


def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters of a routed DEF: mix, wiring, reach and clock leaves.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--out", required=True, help="file for the full report")
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE, help="um from a functional cell to its nearest cluster")
    parser.add_argument("--clock", action="append", help="clock port, repeatable (default clk and ring_clk)")
    parser.add_argument("--patch", help="spares used by a metal-only change (spare and move lines)")
    args = parser.parse_args()
    ports = tuple(args.clock or CLOCK_PORTS)
    problems = Problems()
    lines = []

    # Read the patch list
    listed = None
    if args.patch:
        print(f"spare_report: reading the patch list {shown(args.patch)}")
        try:
            listed, moves = read_patch(args.patch)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print(f"spare_report: {error}")
            print("spare_report: FAIL, the patch list could not be read")
            return 1
        used_clusters = {SPARE.match(name).group(1) for name in listed}
        print(f"spare_report: the patch list uses {plural(len(listed), 'spare')} in "
              f"{plural(len(used_clusters), 'cluster')}, its move lines ({len(moves)}) are not checked here")

    # Read the LEFs and the DEF
    print(f"spare_report: reading {len(args.lef)} LEFs")
    try:
        floorplan = load_floorplan_reader()
        sizes = floorplan.read_lef_sizes(args.lef)
        macros = read_lef_pins(args.lef)
        print(f"spare_report: reading {shown(args.def_file)}")
        design = floorplan.read_def(args.def_file)
        text = Path(args.def_file).read_text()
        nets = read_nets(text)
        declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        if not declared or int(declared.group(1)) != len(design["components"]):
            raise ValueError(f"COMPONENTS declares {declared.group(1) if declared else 'no count'}, "
                             f"{len(design['components'])} read")
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"spare_report: cannot read the inputs ({type(error).__name__}: {error})")
        print("spare_report: FAIL, the check could not run")
        return 1
    components = {component["name"]: component for component in design["components"]}
    print(f"spare_report: {len(components)} components, {len(nets)} nets, {len(design['pins'])} pins")
    missing = sorted({component["master"] for component in components.values()} - set(macros))
    if missing:
        print(f"spare_report: no LEF for {', '.join(missing[:5])}")
        print("spare_report: FAIL, the check could not run")
        return 1

    # Connections by instance and the place of every pin
    instance_nets = defaultdict(dict)
    pin_points = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in components:
                problems.add("input", f"net {net} names {instance}, which is not a component")
                continue
            instance_nets[instance][pin] = net
            component = components[instance]
            pin_lef = macros[component["master"]]["pins"].get(pin)
            if pin_lef and component["status"] != "UNPLACED":
                pin_points[(instance, pin)] = pin_point(component, sizes[component["master"]][:2], pin_lef)

    # Sort the cells
    clusters = defaultdict(dict)
    functional = []
    physical = defaultdict(int)
    blocks = 0
    for name, component in components.items():
        macro = macros[component["master"]]
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)][match.group(2)] = component
        elif physical_only(macro):
            physical[component["master"]] += 1
            continue
        elif macro["class"][0] == "CORE":
            functional.append(component)
        else:
            blocks += 1
            continue
        if component["status"] == "UNPLACED":
            problems.add("input", f"{name} is not placed")

    def centre(component):
        box = floorplan.component_box(component, sizes)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    lines += [
        "Spare-cell report",
        "",
        f"DEF: {args.def_file}",
        *[f"LEF: {path}" for path in args.lef],
        *([f"Patch list: {args.patch}"] if args.patch else []),
        f"Limit: every functional cell within {args.max_distance:g} um of a cluster centre",
        f"Expected mix: {len(MIX)} cells per cluster, tie net spare_<NNN>_tie_lo",
        *[f"  {role:<10} {master}" for role, master in MIX.items()],
        "",
    ]

    # Clusters: mix, wiring and centre
    centres = {}
    as_expected = 0
    lines.append(f"Clusters: {len(clusters)}")
    for number in sorted(clusters):
        members = clusters[number]
        mix_notes, wiring_notes = check_cluster(number, members, macros, nets, instance_nets, problems, listed)
        as_expected += not mix_notes and not wiring_notes
        placed = [centre(component) for component in members.values() if component["status"] != "UNPLACED"]
        if placed:
            centres[number] = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
        where = f"at {centres[number][0]:.3f} {centres[number][1]:.3f} um" if number in centres else "not placed"
        lines.append(f"cluster {number} {where}, {len(members)} cells, "
                     f"mix {'as expected' if not mix_notes else 'differs'}, "
                     f"wiring {'as expected' if not wiring_notes else 'broken'}")
        by_master = defaultdict(list)
        for role in sorted(members):
            by_master[members[role]["master"]].append(role)
        lines.append("  contents: " + ", ".join(f"{master} {' '.join(roles)}" for master, roles in sorted(by_master.items())))
        lines += [f"  mix: {note}" for note in mix_notes]
        lines += [f"  wiring: {note}" for note in wiring_notes]
    lines.append("")
    if not clusters:
        problems.add("none", "the DEF has no spare cells (no instance named spare_<NNN>_<role>)")
    for name in sorted(set(listed or ()) - set(components)):
        problems.add("listed", f"{name} is in the patch list but not in the DEF")
    print(f"spare_report: {len(clusters)} clusters, {as_expected} with the expected mix and wiring")

    # Counts and shares
    spare_cells = sum(1 for members in clusters.values() for role in members if role != TIE_ROLE)
    spare_ties = sum(1 for members in clusters.values() if TIE_ROLE in members)
    placed_functional = [component for component in functional if component["status"] != "UNPLACED"]
    without = len(placed_functional)
    with_spares = without + sum(1 for members in clusters.values() for component in members.values()
                                if component["status"] != "UNPLACED")
    lines += [
        "Counts",
        f"Placed standard cells without physical-only cells: {with_spares} with the spares, {without} without",
        f"Physical-only cells left out: {sum(physical.values())} "
        f"({', '.join(f'{master} {count}' for master, count in sorted(physical.items()))})",
        f"SRAMs and other macros left out: {blocks}",
        f"{'':<22} {'count':>7} {'with spares':>12} {'without':>9}",
    ]
    for label, count in (("spare cells", spare_cells), ("spare ties", spare_ties), ("together", spare_cells + spare_ties)):
        share_with = count / with_spares if with_spares else 0.0
        share_without = count / without if without else 0.0
        lines.append(f"{label:<22} {count:7d} {share_with:12.2%} {share_without:9.2%}")
    lines.append("")
    print(f"spare_report: {spare_cells} spare cells and {spare_ties} ties among {with_spares} placed standard cells, "
          f"{without} without them (physical-only cells left out of both)")

    # Distance from every functional cell to its nearest cluster
    lines.append("Distance from functional cells to the nearest cluster centre")
    if centres and placed_functional:
        numbers = sorted(centres)
        grid = Grid([centres[number] for number in numbers], max(args.max_distance, 1.0))
        distances = []
        for component in placed_functional:
            x, y = centre(component)
            distance, index = grid.nearest(x, y)
            distances.append((distance, component["name"], numbers[index]))
        distances.sort(key=lambda item: (-item[0], item[1]))
        values = [item[0] for item in distances]
        over = [item for item in distances if item[0] > args.max_distance]
        worst = distances[0]
        summary = (f"{len(distances)} cells, worst {worst[1]} at {worst[0]:.2f} um from cluster {worst[2]}, "
                   f"mean {sum(values) / len(values):.2f} um, "
                   + ", ".join(f"{share}th percentile {percentile(values, share):.2f} um" for share in PERCENTILES))
        lines += [summary, f"{len(over)} cells over {args.max_distance:g} um"]
        lines += [f"  {name:<64} {distance:8.2f} um from cluster {number}" for distance, name, number in over]
        print(f"spare_report: distance to the nearest cluster: {summary}")
        for distance, name, number in over[:SHOWN]:
            problems.add("distance", f"{name} is {distance:.2f} um from the nearest cluster ({number})")
        if len(over) > SHOWN:
            problems.add("distance", f"and {len(over) - SHOWN} more cells over {args.max_distance:g} um")
    else:
        lines.append("not measured: no placed cluster or no placed functional cell")
        if not placed_functional:
            problems.add("input", "the DEF has no placed functional standard cell")
    lines.append("")

    # Spares left after the patch and the reach of every role
    if listed is not None:
        lines.append(f"Spares left after the patch list {shown(args.patch)}")
        free_total = used_total = 0
        for number in sorted(clusters):
            members = clusters[number]
            used = [role for role in MIX if role in members and members[role]["name"] in listed]
            free = [role for role in MIX if role in members and role != TIE_ROLE and role not in used]
            free_total += len(free)
            used_total += len(used)
            lines.append(f"cluster {number}: {len(free)} free ({' '.join(free)})"
                         + (f", used {' '.join(used)}" if used else ""))
            if used:
                print(f"spare_report: cluster {number} uses {' '.join(used)}, {len(free)} spares left")
        print(f"spare_report: {free_total} spares left free, {used_total} used")

        cell_points = [(component["name"], centre(component)) for component in placed_functional]
        worst_by_holders = {}

        def worst_reach(holders):
            # Farthest functional cell from the nearest of these clusters
            grid = Grid([centres[number] for number in holders], max(args.max_distance, 1.0))
            worst = (-1.0, "", "")
            for name, (x, y) in cell_points:
                distance, index = grid.nearest(x, y)
                if distance > worst[0] or (distance == worst[0] and name < worst[1]):
                    worst = (distance, name, holders[index])
            return worst

        lines += ["", "Reach of every role: the farthest functional cell from the nearest cluster that holds the role free",
                  f"{'role':<10} {'master':<22} {'free':>5} {'used':>5} {'reach':>9}  worst cell and cluster"]
        for role, master in MIX.items():
            if role == TIE_ROLE:
                continue
            holders = tuple(number for number in sorted(centres)
                            if role in clusters[number] and clusters[number][role]["name"] not in listed)
            used = sum(1 for members in clusters.values() if role in members and members[role]["name"] in listed)
            if not holders or not cell_points:
                reach_text = "none free" if not holders else "no placed functional cell"
                lines.append(f"{role:<10} {master:<22} {len(holders):5d} {used:5d} {'-':>9}  {reach_text}")
                print(f"spare_report: {role} {len(holders)} free, reach not measured ({reach_text})")
                continue
            if holders not in worst_by_holders:
                worst_by_holders[holders] = worst_reach(holders)
            distance, name, number = worst_by_holders[holders]
            lines.append(f"{role:<10} {master:<22} {len(holders):5d} {used:5d} {distance:6.2f} um  {name} to cluster {number}")
            print(f"spare_report: {role} {len(holders)} free, reach {distance:.2f} um ({name} to cluster {number})")
        lines.append("")

    # Clock leaves near every cluster
    roots, leaves, sinks, gate_feeds, port_nets, others = trace_clocks(ports, components, macros, nets, instance_nets, pin_points)
    registers = {(name, pin) for name, component in components.items() if not SPARE.match(name)
                 for pin in macros[component["master"]]["pins"] if register_clock(macros[component["master"]], pin)}
    reached = set().union(*sinks.values()) if sinks else set()
    lines.append("Clock tree, traced from the DEF's nets through buffers and inverters")
    lines.append(f"  {len(reached & registers)} of {len(registers)} register clock pins (spares left out) reached "
                 "from a clock port or a clock gate")
    for port in ports:
        if port not in port_nets:
            problems.add("input", f"clock port {port} is on no net of the DEF")
        elif not leaves.get(("port", port)):
            problems.add("input", f"the tree of clock port {port} reaches no register clock pin")
    for root in roots:
        found = leaves.get(root, {})
        fed = f", fed by {gate_feeds.get(root[1], 'no clock port')}" if root[0] == "gate" else ""
        lines.append(f"  {root_label(root):<56} {len(found):5d} leaf nets {len(sinks.get(root, ())):6d} register pins{fed}")
    gates = [root for root in roots if root[0] == "gate"]
    print(f"spare_report: clock tree: " + ", ".join(f"{port} {len(leaves.get(('port', port), {}))} ungated leaf nets"
                                                   for port in ports)
          + f", {len(gates)} clock gates with {sum(len(leaves.get(root, {})) for root in gates)} leaf nets below them, "
          f"{len(reached & registers)} of {len(registers)} register clock pins reached")
    if others:
        lines.append("  Clock nets also reach, not followed: "
                     + ", ".join(f"{key} ({count})" for key, count in sorted(others.items())))
    lines += ["", "Nearest clock leaf net to each cluster centre (distance to its nearest pin)"]
    reach = defaultdict(list)
    for number in sorted(centres):
        lines.append(f"cluster {number}")
        for root in roots:
            found = leaves.get(root, {})
            if not found:
                lines.append(f"  {root_label(root):<56} none")
                continue
            distance, net = nearest_leaf(centres[number], found)
            reach[root].append(distance)
            lines.append(f"  {root_label(root):<56} {net:<40} {distance:8.2f} um")
    lines.append("")
    for port in ports:
        values = reach.get(("port", port))
        if values:
            print(f"spare_report: nearest ungated {port} leaf from each cluster: {min(values):.2f} to {max(values):.2f} um, "
                  f"mean {sum(values) / len(values):.2f} um")

    # Verdict
    worst_text = f" (worst {worst[1]} at {worst[0]:.2f} um)" if problems.by_reason.get("distance") else ""
    reasons = {
        "none": "no spare cells",
        "mix": "a cluster's mix differs from the expected one",
        "wiring": "a cluster's wiring breaks the convention",
        "listed": "a listed spare is not wired as the patch list gives",
        "unlisted": "a spare outside the patch list is wired",
        "distance": f"functional cells over {args.max_distance:g} um from a cluster{worst_text}",
        "input": "the input could not be read in full",
    }
    lines.append("Result")
    for reason, texts in problems.by_reason.items():
        for text in texts:
            lines.append(f"  {text}")
        for text in texts[:SHOWN]:
            print(f"spare_report: {text}")
        if len(texts) > SHOWN:
            print(f"spare_report: and {len(texts) - SHOWN} more ({reason})")
    verdict = "PASS" if not problems else "FAIL, " + "; ".join(reasons[reason] for reason in problems.by_reason)
    lines.append(verdict)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"spare_report: report in {shown(args.out)}")
    print(f"spare_report: {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
