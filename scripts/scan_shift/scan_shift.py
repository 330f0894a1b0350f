#!/usr/bin/env python3
# Scan shift simulation of a netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_SUFFIX = "_ASAP7_75t_R"


def read_chains(path):
    chains = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = {"index": int(words[1]), "in": words[2], "out": words[3],
                       "flops": int(words[5]), "lockups": int(words[7]), "cells": []}
        elif words[0] in ("flop", "lockup") and current is not None:
            current["cells"].append((words[0], words[1]))
        elif words[0] == "end" and current is not None:
            listed = sum(1 for kind, _ in current["cells"] if kind == "flop")
            if listed != current["flops"]:
                sys.exit(f"scan_shift: chain {current['index']} lists {listed} flip-flops, its header {current['flops']}")
            chains.append(current)
            current = None
        else:
            sys.exit(f"scan_shift: {path}:{number}: cannot read '{line}'")
    if current is not None:
        sys.exit(f"scan_shift: chain {current['index']} has no end line")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        sys.exit("scan_shift: chains are not numbered 0 to N-1")
    return chains


def write_header(chains, path):
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    # Every SDFH inverts and a lockup latch does not
    inverts = ", ".join(f"1'b{chain['flops'] % 2}" for chain in chains)
    path.write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")


def strip_modules(text, names):
    for name in names:
        text = re.sub(rf"^module {re.escape(name)}\b.*?^endmodule\s*$", "", text,
                      flags=re.MULTILINE | re.DOTALL)
    return text


def write_cell_models(netlist_text, own_models, work):
    # Make a copy of the kit models for each threshold flavour in the netlist
    suffixes = sorted(set(re.findall(r"\b[A-Za-z0-9]+_ASAP7_75t_([A-Z]+)\b", netlist_text)))
    own_names = set()
    for model in own_models:
        own_names.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), flags=re.MULTILINE))
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]
    copies = []
    for suffix in suffixes:
        for source in sources:
            text = source.read_text().replace(KIT_SUFFIX, f"_ASAP7_75t_{suffix}")
            text = strip_modules(text, own_names)
            copy = work / f"{source.stem}_{suffix}.v"
            copy.write_text(text)
            copies.append(copy)
    return suffixes, copies


def cut_chain(netlist_text, chain):
    # Feed the middle flip-flop's scan input to the next one, which leaves the
    # middle one out of the chain
    flops = [name.replace("\\", "") for kind, name in chain["cells"] if kind == "flop"]
    middle = len(flops) // 2
    spans = []
    for name in flops[middle:middle + 2]:
        cell = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", netlist_text)
        if not cell:
            sys.exit(f"scan_shift: {name} is not in the netlist")
        pin = re.compile(r"\.SI\(([^()]*)\)").search(netlist_text, cell.end())
        spans.append(pin.span(1))
    skipped_net = netlist_text[spans[0][0]:spans[0][1]]
    print(f"scan_shift: cutting chain {chain['index']} at {flops[middle]}")
    return netlist_text[:spans[1][0]] + skipped_net + netlist_text[spans[1][1]:]


def read_netlist(text):
    # Map each net to its driving cell and output pin, and each cell to its pins
    cells = {}
    drivers = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text,
                                         flags=re.MULTILINE | re.DOTALL):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.replace("\\", "")
        cells[name] = (master, pins)
        for pin in ("Y", "Q", "QN"):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, pin)
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, flags=re.MULTILINE))
    return cells, drivers, aliases


def trace_chain(chain, cells, drivers, aliases):
    # Walk back from scan_out through buffers and inverters to scan_in
    net = aliases.get(chain["out"], chain["out"])
    order = []
    inverters = 0
    while net != chain["in"]:
        if net not in drivers:
            return None, f"net {net} has no driver and is not {chain['in']}"
        name, pin = drivers[net]
        master, pins = cells[name]
        if master.startswith("SDFH"):
            order.append(("flop", name))
            net = pins.get("SI", "")
        elif master.startswith("DLL"):
            order.append(("lockup", name))
            net = pins.get("D", "")
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif master.startswith("INV"):
            inverters += 1
            net = pins.get("A", "")
        else:
            return None, f"{name} ({master}) drives the chain"
        net = aliases.get(net, net)
        if len(order) > 4 * len(chain["cells"]) + 16:
            return None, "the chain loops"
    order.reverse()
    return (order, inverters), ""


def check_structure(chains, netlist_text):
    cells, drivers, aliases = read_netlist(netlist_text)
    problems = []
    for chain in chains:
        traced, reason = trace_chain(chain, cells, drivers, aliases)
        if traced is None:
            problems.append(f"chain {chain['index']}: {reason}")
            continue
        order, inverters = traced
        listed = [(kind, name.replace("\\", "")) for kind, name in chain["cells"]]
        if order != listed:
            first = next((i for i, pair in enumerate(zip(order, listed)) if pair[0] != pair[1]),
                         min(len(order), len(listed)))
            problems.append(f"chain {chain['index']}: the netlist has {len(order)} cells and the description "
                            f"{len(listed)}, first difference at cell {first}")
        elif inverters % 2:
            problems.append(f"chain {chain['index']}: an odd number of inverters ({inverters}) on the chain")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist after stitching")
    parser.add_argument("--chains", required=True, help="chain description written by the stitching step")
    parser.add_argument("--top", default="aqe", help="top module of the netlist")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan_shift"), help="folder for generated files")
    parser.add_argument("--seed", type=int, default=1, help="simulator seed")
    parser.add_argument("--cut-chain", type=int, help="leave one cell out of this chain, to show that the check fails")
    parser.add_argument("--rule", help="written scan rule whose leave_out patterns name flip-flops off the chains")
    args = parser.parse_args()

    # Take the flip-flops that the scan rule leaves out of the chains
    leave_out = []
    if args.rule:
        for line in Path(args.rule).read_text().splitlines():
            words = line.split(None, 1)
            if len(words) == 2 and words[0] == "leave_out":
                leave_out.append(re.compile(words[1]))
        if not leave_out:
            sys.exit(f"scan_shift: {args.rule} names no flip-flop to leave out")

    simulator = os.environ.get("SCAN_SHIFT_SIM")
    if not simulator:
        sys.exit("scan_shift: set SCAN_SHIFT_SIM to the simulator command (see tools/README.rst)")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Read the chains and write their parameters
    chains = read_chains(args.chains)
    lengths = [chain["flops"] for chain in chains]
    print(f"scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops, "
          f"{sum(chain['lockups'] for chain in chains)} lockup latches")
    write_header(chains, work / "scan_chains.svh")

    # Check that the netlist holds the cells that the description lists
    netlist = Path(args.netlist).resolve()
    netlist_text = netlist.read_text()
    if args.cut_chain is not None:
        netlist_text = cut_chain(netlist_text, chains[args.cut_chain])
        netlist = work / "cut_netlist.v"
        netlist.write_text(netlist_text)
    scan_names = re.findall(r"^\s*SDFHx[0-9]_ASAP7_75t_[A-Z]+\s+(\S+)", netlist_text, flags=re.MULTILINE)
    left_out = [name for name in scan_names if any(pattern.search(name.lstrip("\\")) for pattern in leave_out)]
    if left_out:
        print(f"scan_shift: {len(left_out)} scan flip-flops left out of the chains by the scan rule")
    scan_cells = len(scan_names) - len(left_out)
    if scan_cells != sum(lengths):
        sys.exit(f"scan_shift: the netlist has {scan_cells} scan flip-flops and the chains {sum(lengths)}")

    # Trace each chain through the netlist and hold it to the description
    problems = check_structure(chains, netlist_text)
    for problem in problems:
        print(f"scan_shift: {problem}")
    if not problems:
        print(f"scan_shift: the netlist's {len(chains)} chains match the description cell for cell")

    # Copy the cell models for the netlist's flavours
    own_models = sorted((ROOT / "sim").glob("*.sv"))
    suffixes, copies = write_cell_models(netlist_text, own_models, work)
    print(f"scan_shift: cell models for {', '.join(suffixes)} in {work}")

    # Write the file list and run
    lines = [f"+incdir+{work}", f"+define+DUT={args.top}", str(HERE / "scan_shift_tb.sv")]
    lines += [str(model) for model in own_models]
    lines += [f"-v {copy}" for copy in copies]
    lines.append(str(netlist))
    (work / "files.f").write_text("\n".join(lines) + "\n")
    command = shlex.split(simulator.format(files=work / "files.f", top="scan_shift_tb", seed=args.seed))
    print("scan_shift: running " + " ".join(command))
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = []
    for line in process.stdout:
        print(line, end="", flush=True)
        output.append(line)
    status = process.wait()
    passed = status == 0 and "scan_shift: PASS\n" in output and not problems
    print("scan_shift: " + ("PASS" if passed else f"FAIL (simulator exit {status})"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
