#!/usr/bin/env python3
# Scan chains against a written scan rule

import argparse
import importlib.util
import re
import sys
from pathlib import Path

from repo_paths import shown

ROOT = Path(__file__).resolve().parent.parent
SCAN_MASTER = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
FIRST_STAGE = re.compile(r"^(.*[./])stage1((?:\[[0-9]+\])*)(\$.*)?$")
SECOND_STAGE = re.compile(r"^(.*[./])stage2((?:\[[0-9]+\])*)(\$.*)?$")
STAGE_NOTE = "ordered by clock leaf after the tree"


def load(name, path):
    specification = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


def read_rule(path):
    rule = {"leave_out": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: a rule needs a key and a value")
        key, value = words
        if key == "chains":
            rule["chains"] = int(value)
        elif key == "leave_out":
            rule["leave_out"].append(re.compile(value))
        elif key in ("order", "stage"):
            rule[key] = value
        else:
            raise ValueError(f"{path}:{number}: unknown rule '{key}'")
    for key in ("chains", "order", "stage"):
        if key not in rule:
            raise ValueError(f"{path}: no '{key}' rule")
    if rule["order"] not in ("location", "clock_leaf"):
        raise ValueError(f"{path}: unknown order '{rule['order']}'")
    return rule


def read_chains(path):
    text = Path(path).read_text()
    chains = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "chain":
            current = {"index": int(words[1]), "flops": int(words[5]), "lockups": int(words[7]), "cells": []}
        elif words[0] in ("flop", "lockup") and current is not None:
            current["cells"].append((words[0], words[1].replace("\\", ""), words[2]))
        elif words[0] == "end" and current is not None:
            chains.append(current)
            current = None
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if current is not None:
        raise ValueError(f"{path}: chain {current['index']} has no end")
    return chains, text.splitlines()[0] if text else ""


def runs_of(cells):
    # Split a chain into runs of flip-flops between lockup latches
    runs = [[]]
    for cell in cells:
        if cell[0] == "lockup":
            runs.append([])
        else:
            runs[-1].append(cell)
    return [run for run in runs if run]


def main():
    parser = argparse.ArgumentParser(description="Hold the scan chains of a layout to a written scan rule.")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--chains", required=True, help="chain description of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose chains these are")
    args = parser.parse_args()

    # Read the rule, the chains and the layout
    try:
        rule = read_rule(args.rule)
        chains, header = read_chains(args.chains)
        floorplan = load("check_floorplan", ROOT / "flow" / "check_floorplan.py")
        sys.path.insert(0, str(ROOT / "scripts"))
        spares = load("spare_report", ROOT / "scripts" / "spare_report.py")
        text = Path(args.def_file).read_text()
        components = floorplan.read_def(args.def_file)["components"]
        nets = spares.read_nets(text)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"scan_rule: FAIL, the check could not run: {error}")
        return 1
    print(f"scan_rule: {len(chains)} chains in {shown(args.chains)}, rule {shown(args.rule)}")

    problems = []
    masters = {component["name"]: component["master"] for component in components}
    clock_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin == "CLK":
                clock_net[instance] = net

    # Chain count and membership
    if len(chains) != rule["chains"]:
        problems.append(f"{len(chains)} chains, the rule asks for {rule['chains']}")
    left_out = lambda name: any(pattern.search(name) for pattern in rule["leave_out"])
    wanted = {name for name, master in masters.items() if SCAN_MASTER.match(master) and not left_out(name)}
    seen = {}
    for chain in chains:
        for kind, name, clock in chain["cells"]:
            if kind != "flop":
                continue
            if name in seen:
                problems.append(f"{name} is in chains {seen[name]} and {chain['index']}")
            seen[name] = chain["index"]
            if left_out(name):
                problems.append(f"chain {chain['index']} holds {name}, which the rule leaves out")
            elif name not in masters:
                problems.append(f"chain {chain['index']} holds {name}, which the layout lacks")
    missing = sorted(wanted - set(seen))
    if missing:
        problems.append(f"{len(missing)} scan flip-flops are on no chain, such as {missing[0]}")
    print(f"scan_rule: {len(wanted)} scan flip-flops to chain, {len(seen)} on chains")

    # Balance
    total = sum(1 for chain in chains for cell in chain["cells"] if cell[0] == "flop")
    shortest, longest = total // max(len(chains), 1), -(-total // max(len(chains), 1))
    for chain in chains:
        length = sum(1 for cell in chain["cells"] if cell[0] == "flop")
        if length not in (shortest, longest) or length != chain["flops"]:
            problems.append(f"chain {chain['index']} has {length} flip-flops (header {chain['flops']}), "
                            f"not {shortest} or {longest}")

    # Lockup latches exactly where the clock changes
    for chain in chains:
        cells = chain["cells"]
        for index in range(1, len(cells)):
            before, after = cells[index - 1], cells[index]
            if after[0] == "lockup":
                if before[0] != "flop" or index + 1 >= len(cells) or cells[index + 1][2] == before[2]:
                    problems.append(f"chain {chain['index']}: lockup {after[1]} stands where the clock does not change")
            elif before[0] == "flop" and before[2] != after[2]:
                problems.append(f"chain {chain['index']}: {before[1]} to {after[1]} changes clock without a lockup")

    # No chain ends on a synchronizer's first stage, and each first stage
    # feeds its own second stage alone
    for chain in chains:
        flops = [cell[1] for cell in chain["cells"] if cell[0] == "flop"]
        if flops and FIRST_STAGE.match(flops[-1]):
            problems.append(f"chain {chain['index']} ends on the first stage {flops[-1]}")
        for index, name in enumerate(flops):
            match = FIRST_STAGE.match(name)
            following = SECOND_STAGE.match(flops[index + 1]) if match and index + 1 < len(flops) else None
            if match and (not following or following.group(1, 2) != match.group(1, 2)):
                problems.append(f"chain {chain['index']}: {name} is not followed by its second stage")

    # Order by clock leaf: between the fixed ends of each run, the flip-flops
    # of one leaf follow each other
    leaf_changes = 0
    if rule["order"] == "clock_leaf":
        if STAGE_NOTE not in header:
            problems.append(f"the chain description does not say it was {STAGE_NOTE}")
        for chain in chains:
            for run in runs_of(chain["cells"]):
                units = []
                for _, name, _ in run:
                    if units and FIRST_STAGE.match(units[-1]) and SECOND_STAGE.match(name):
                        continue
                    units.append(name)
                middle = [clock_net.get(name) for name in units[1:-1]]
                if None in middle:
                    problems.append(f"chain {chain['index']}: a flip-flop has no clock net in the layout")
                    continue
                closed = set()
                for index, leaf in enumerate(middle):
                    if index and leaf != middle[index - 1]:
                        leaf_changes += 1
                        closed.add(middle[index - 1])
                        if leaf in closed:
                            problems.append(f"chain {chain['index']}: the flip-flops of {leaf} are split, "
                                            f"again at {units[index + 1]}")
                            break
        print(f"scan_rule: {leaf_changes} changes of clock leaf along the chains")

    for problem in problems[:20]:
        print(f"scan_rule: {problem}")
    if len(problems) > 20:
        print(f"scan_rule: {len(problems) - 20} more problems")
    print("scan_rule: " + ("FAIL" if problems else f"PASS, {len(chains)} chains of {shortest} to {longest} flip-flops"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
