#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg", "logic"}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(.*\)$", re.S)


class ParseError(Exception):
    pass


def design_macros(root):
    # Take the macro names from the design description
    description = root / "design.json"
    if not description.exists():
        return set()
    return set(json.loads(description.read_text()).get("macros", []))


def strip_comments(text):
    # Keep the newlines so that line numbers still hold
    blank = lambda match: re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    return re.sub(r"//[^\n]*", blank, text)


def verilog_instances(path, spares=None, spare_masters=None):
    # Collect the instances of every module, by master name
    text = strip_comments(path.read_text())
    modules = {}
    current = None
    line = 1
    for raw in text.split(";"):
        leading = raw[: len(raw) - len(raw.lstrip())]
        number = line + leading.count("\n")
        line += raw.count("\n")
        statement = " ".join(raw.split())
        if not statement:
            continue
        if statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            name = statement.split()[1].split("(")[0]
            current = modules.setdefault(name, Counter())
            continue
        if current is None:
            if statement.startswith("`timescale"):
                continue
            raise ParseError(f"line {number}: statement lies outside a module: {statement[:60]}")
        if statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ParseError(f"line {number}: statement is not an instance or declaration: {statement[:60]}")
        current[match.group(1)] += 1
        if spares and spares.match(match.group(2).lstrip("\\")):
            spare_masters[match.group(1)] += 1
    if current is not None:
        raise ParseError("the last module has no endmodule")
    if not modules:
        raise ParseError("no module found")
    return modules


def flatten(modules):
    # Expand the hierarchy from the top module down to leaf masters
    children = set()
    for counts in modules.values():
        children.update(name for name in counts if name in modules)
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise ParseError(f"expected one top module, found {tops}")

    def expand(name, depth):
        if depth > 64:
            raise ParseError("module hierarchy is deeper than 64 levels")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in expand(master, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return tops[0], expand(tops[0], 0)


def def_instances(path, spares=None, spare_masters=None):
    # Count the COMPONENTS section of a DEF
    counts = Counter()
    design = path.stem
    declared = None
    found = 0
    inside = False
    buffer = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not inside:
            if words[:1] == ["DESIGN"] and len(words) > 1:
                design = words[1]
            if words[:1] == ["COMPONENTS"]:
                if len(words) < 3 or not words[1].isdigit():
                    raise ParseError(f"line {number}: bad COMPONENTS line")
                declared = int(words[1])
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            inside = False
            break
        buffer += " " + line
        while ";" in buffer:
            record, buffer = buffer.split(";", 1)
            fields = record.split()
            if not fields:
                continue
            if fields[0] != "-" or len(fields) < 3:
                raise ParseError(f"line {number}: component record not understood: {record.strip()[:60]}")
            counts[fields[2]] += 1
            if spares and spares.match(fields[1].lstrip("\\")):
                spare_masters[fields[2]] += 1
            found += 1
    if declared is None:
        raise ParseError("no COMPONENTS section")
    if inside:
        raise ParseError("COMPONENTS section has no END")
    if buffer.strip():
        raise ParseError("unterminated component record")
    if found != declared:
        raise ParseError(f"COMPONENTS declares {declared} but {found} records follow")
    return design, counts


def classify(masters, macros):
    # Sort every master into a flavour, a macro or a physical-only cell
    flavours = Counter()
    skipped = Counter()
    unknown = Counter()
    for master, count in masters.items():
        match = CELL_NAME.match(master)
        if master in macros:
            skipped["macro"] += count
        elif match and PHYSICAL.match(master):
            skipped["physical"] += count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            unknown[master] += count
    return flavours, skipped, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    parser.add_argument("--spares", help="instance names of spare and tie cells (a regular expression); the share "
                        "is then given with and without them, and the larger one is judged")
    arguments = parser.parse_args()
    spares = re.compile(arguments.spares) if arguments.spares else None
    spare_masters = Counter()

    path = Path(arguments.design)
    print(f"vt_share: reading {path}")
    try:
        if not path.is_file():
            raise ParseError("file not found")
        if path.suffix == ".def":
            top, masters = def_instances(path, spares, spare_masters)
        else:
            top, masters = flatten(verilog_instances(path, spares, spare_masters))
    except (ParseError, UnicodeDecodeError) as error:
        print(f"vt_share: {path}: {error}")
        print("vt_share: FAIL")
        return 1

    macros = design_macros(arguments.root)
    flavours, skipped, unknown = classify(masters, macros)
    total = sum(flavours.values())
    print(f"vt_share: top {top}, {total} standard cells, {skipped['macro']} macros and {skipped['physical']} physical-only cells left out")

    failures = []
    for master, count in sorted(unknown.items()):
        failures.append(f"{count} instances of unknown master {master}")
    if total == 0:
        failures.append("no standard cell found")

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"{flavour:8} {flavours[flavour]:8d} {share:6.2f}%")
    slvt_share = 100.0 * flavours["SLVT"] / total if total else 0.0
    print(f"vt_share: SLVT {slvt_share:.2f}% of cells, limit {arguments.limit:.2f}%")

    # Judge the share without the spares too, which is the larger one
    if spares:
        spare_flavours, _, _ = classify(spare_masters, macros)
        functional = total - sum(spare_flavours.values())
        functional_slvt = flavours["SLVT"] - spare_flavours["SLVT"]
        if sum(spare_flavours.values()) == 0:
            failures.append(f"no instance matches the spare pattern {arguments.spares}")
        elif functional <= 0:
            failures.append("no standard cell is left without the spares")
        else:
            share_without = 100.0 * functional_slvt / functional
            print(f"vt_share: {sum(spare_flavours.values())} spare and tie cells; without them SLVT "
                  f"{functional_slvt} of {functional} cells, {share_without:.2f}%")
            slvt_share = max(slvt_share, share_without)
    if slvt_share > arguments.limit:
        failures.append(f"SLVT share {slvt_share:.2f}% is over {arguments.limit:.2f}%")

    for failure in failures:
        print(f"vt_share: {failure}")
    print(f"vt_share: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
