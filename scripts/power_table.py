#!/usr/bin/env python3
# Power table by group

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

from spare_report import PHYSICAL_NAME, SPARE
from ungated_flops import GATE, REPEATER

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_PCT = 0.5
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage", "total")

SRAM = re.compile(r"^fakeram\w*$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_")
# Names given by the tree builder and by flow/cts_sram_clocks.tcl (clkbuf_sram_*)
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clknet_)")
# The rule of hold_cells.py
HOLD_PREFIX = "hold"
ACTIVITY = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')

GROUPS = (
    ("sram", "SRAM macros (views)", "cell fakeram*"),
    ("clock_buffers", "clock buffers", "name clkbuf_*, clkload*, clknet_* on a buffer or inverter"),
    ("clock_gates", "clock gates", "cell ICG*"),
    ("registers", "registers", "cell DFF*, SDF*, ASYNC_DFF*, DHL*, DLL*"),
    ("hold", "hold cells", "name hold*"),
    ("spares", "spares", "name spare_NNN_role"),
    ("ties", "ties", "cell TIEHI*, TIELO*"),
    ("combinational", "combinational", "any other standard cell"),
    ("physical", "fill, decap, tap", "cell FILLER*, DECAP*, TAPCELL*"),
)
PRECEDENCE = ("sram", "physical", "spares", "ties", "clock_gates", "clock_buffers", "hold", "registers", "combinational")
VT_LABELS = {"R": "regular (_R)", "L": "low (_L)", "SL": "super-low (_SL)", "macro": "SRAM macros"}


class Failure(Exception):
    pass


def progress(text):
    print(f"power_table: {text}", flush=True)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the {what} {path}: {error.strerror}")


def classify(name, cell):
    # First rule that claims the instance wins, in this order
    if SRAM.match(cell):
        return "sram"
    if not STANDARD_CELL.match(cell):
        return None
    if PHYSICAL_NAME.match(cell):
        return "physical"
    if SPARE.match(name):
        return "spares"
    if TIE.match(cell):
        return "ties"
    if GATE.match(cell):
        return "clock_gates"
    if CLOCK_TREE_NAME.match(name):
        if not REPEATER.match(cell):
            raise Failure(f"{name} has a clock tree name but its cell {cell} is no buffer or inverter")
        return "clock_buffers"
    if name.startswith(HOLD_PREFIX):
        return "hold"
    if REGISTER.match(cell):
        return "registers"
    return "combinational"


def threshold(cell):
    if SRAM.match(cell):
        return "macro"
    return STANDARD_CELL.match(cell).group(1)


def read_instances(path):
    lines = read_text(path, "instance power table").splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Failure(f"{path} line 1: no column {', '.join(missing)} (header: {' '.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}

    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError(f"{len(fields)} fields, the header has {len(header)}")
            name, cell = fields[index["instance"]], fields[index["cell"]]
            if not name or not cell:
                raise ValueError("no instance or cell name")
            watts = {part: float(fields[index[f"{part}_w"]]) for part in PARTS}
            if not all(math.isfinite(value) and value >= 0 for value in watts.values()):
                raise ValueError("a power is negative or not finite")
        except ValueError as error:
            raise Failure(f"{path} line {number}: cannot read '{line[:120]}' ({error})")
        if name in rows:
            raise Failure(f"{path} line {number}: {name} is listed twice")
        group = classify(name, cell)
        if group is None:
            raise Failure(f"{path} line {number}: no group claims {name} (cell {cell})")
        rows[name] = {"cell": cell, "group": group, **watts}
    if not rows:
        raise Failure(f"{path} has no instance")
    return rows


def read_activity(path, pins):
    # Keep only the pins asked for, keyed without the Tcl escapes
    found = {}
    for number, line in enumerate(read_text(path, "activity file").splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise Failure(f"{path} line {number}: cannot read '{line[:120]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if name not in pins:
            continue
        try:
            found[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure(f"{path} line {number}: cannot read '{line[:120]}'")
    return found


def group_body(text, start):
    # Text inside the braces of the group whose header ends at start
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def liberty_unit(text, attribute, pattern, scales, path):
    match = re.search(attribute + pattern, text)
    if not match:
        raise Failure(f"{path}: no {attribute}")
    number, unit = match.groups()
    if unit.lower() not in scales:
        raise Failure(f"{path}: unit {unit} not understood")
    return float(number) * scales[unit.lower()]


def read_clock_energy(path):
    """Cell name, per-edge energy of pin clk in joules, and how it was read."""
    text = read_text(path, "macro Liberty")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    cells = re.findall(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, one SRAM expected")
    farads = liberty_unit(text, "capacitive_load_unit", r"\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)",
                          {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}, path)
    volts = liberty_unit(text, "voltage_unit", r'\s*:\s*"?([\d.]+)\s*(\w+)"?', {"v": 1.0, "mv": 1e-3}, path)

    pin = re.search(r'\bpin\s*\(\s*"?clk"?\s*\)', text)
    if not pin:
        raise Failure(f"{path}: cell {cells[0]} has no pin clk")
    try:
        body = group_body(text, pin.end())
        powers = [match.end() for match in re.finditer(r"\binternal_power\s*\(\s*\)", body)]
        if len(powers) != 1:
            raise Failure(f"{path}: pin clk of {cells[0]} has {len(powers)} internal_power groups, one expected")
        power = group_body(body, powers[0])
        edges = {}
        for edge in ("rise_power", "fall_power"):
            table = re.search(rf"\b{edge}\s*\([^)]*\)", power)
            if table:
                values = re.search(r"\bvalues\s*\(([^)]*)\)", group_body(power, table.end()))
                edges[edge] = [float(value) for value in re.findall(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", values.group(1))]
    except (ValueError, AttributeError):
        raise Failure(f"{path}: the internal_power of pin clk cannot be read")
    if not edges or not all(edges.values()):
        raise Failure(f"{path}: pin clk of {cells[0]} has no rise_power or fall_power values")

    # Take the largest entry of each table, since the clock slew is not known here
    largest = {edge: max(values) for edge, values in edges.items()}
    flat = all(min(values) == max(values) for values in edges.values())
    energy = sum(largest.values()) / len(largest) * farads * volts ** 2
    how = (f"pin clk internal_power, mean of {' and '.join(edges)}"
           + (", flat in slew" if flat else ", largest entry of each table"))
    return cells[0], energy, how


def read_macro_power(path, seen=None):
    """power.macro_mw of a sign-off TOML and the files it includes."""
    seen = seen if seen is not None else set()
    path = Path(path)
    if path.resolve() in seen:
        return {}
    seen.add(path.resolve())
    try:
        config = tomllib.loads(read_text(path, "power TOML"))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    included = config.get("include", [])
    merged = {}
    for other in [included] if isinstance(included, str) else included:
        other_path = Path(other) if Path(other).exists() else ROOT / other
        for master, milliwatts in read_macro_power(other_path, seen).items():
            merged.setdefault(master, milliwatts)
    for master, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
        if master in merged and merged[master] != milliwatts:
            raise Failure(f"{path}: power.macro_mw.{master} is {milliwatts}, an included file gives {merged[master]}")
        if not isinstance(milliwatts, (int, float)) or milliwatts < 0:
            raise Failure(f"{path}: power.macro_mw.{master} must be a number of mW")
        merged[master] = float(milliwatts)
    return merged


def read_report_power(path):
    try:
        figures = json.loads(read_text(path, "sign-off report"))["figures"]
        return float(figures["power_mw"]), figures
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no figures.power_mw")


def rst_table(headers, rows, aligns):
    # Simple reStructuredText table, also readable as plain fixed-width text
    cells = [list(headers)] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) if align == "<" else text.rjust(width)
                         for text, width, align in zip(row, widths, aligns)).rstrip()

    return [rule, line(cells[0]), rule, *[line(row) for row in cells[1:]], rule]


def mw(watts):
    return f"{watts * 1e3:.4f}"


def main():
    parser = argparse.ArgumentParser(description="Where a signed-off block's power goes, group by group.")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder, e.g. build/signoff/aqe_rev3")
    parser.add_argument("--power-toml", required=True, type=Path,
                        help="TOML with power.macro_mw, or a sign-off configuration that includes it")
    parser.add_argument("--out", required=True, type=Path, help="text table")
    parser.add_argument("--json", type=Path, help="machine-readable copy")
    args = parser.parse_args()

    try:
        lines, summary, verdict = build(args)
    except Failure as error:
        print(f"power_table: FAIL: {error}")
        return 1

    lines += ["", verdict]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    progress(f"table in {args.out}")
    if args.json:
        summary["verdict"] = verdict
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(summary, indent=2) + "\n")
        progress(f"JSON copy in {args.json}")
    print("\n".join(lines))
    print(f"power_table: {verdict}")
    return 0 if verdict == "PASS" else 1


def build(args):
    folder = args.signoff

    # Instances and their groups
    table_path = folder / "power" / "instances.tsv"
    progress(f"reading {table_path}")
    instances = read_instances(table_path)
    progress(f"{len(instances)} instances, each in one group")

    # Assumed macro power
    progress(f"reading power.macro_mw from {args.power_toml}")
    assumed = read_macro_power(args.power_toml)
    srams = sorted(name for name, row in instances.items() if row["group"] == "sram")
    masters = sorted({instances[name]["cell"] for name in srams})
    absent = [master for master in masters if master not in assumed]
    if absent:
        raise Failure(f"{args.power_toml} gives no power.macro_mw for {', '.join(absent)}"
                      f" (it gives {', '.join(sorted(assumed)) or 'none'});"
                      " a sign-off configuration can be given instead, and the files it includes are read too")

    # Clock pin energy of every SRAM master
    energies = {}
    libraries = sorted((folder / "power").glob("macro*.lib"))
    progress(f"reading {len(libraries)} macro Liberty files in {folder / 'power'}")
    for library in libraries:
        cell, energy, how = read_clock_energy(library)
        if cell in energies:
            raise Failure(f"{library}: {cell} is also in {energies[cell][2]}")
        energies[cell] = (energy, how, library)
    absent = [master for master in masters if master not in energies]
    if absent:
        raise Failure(f"no macro*.lib in {folder / 'power'} holds {', '.join(absent)}")

    # SRAM clock and chip-enable activity
    activity_path = folder / "activity" / "activity.tcl"
    progress(f"reading {activity_path}")
    wanted = {f"{name}.{pin}" for name in srams for pin in ("clk", "ce_in")}
    activity = read_activity(activity_path, wanted)
    absent = sorted(wanted - activity.keys())
    if absent:
        raise Failure(f"{activity_path} has no activity for {', '.join(absent)}")

    # Sign-off total
    report_path = folder / "report.json"
    progress(f"reading {report_path}")
    report_mw, figures = read_report_power(report_path)

    # Sums by group and by threshold voltage
    sums = {group: dict.fromkeys(PARTS, 0.0) | {"count": 0} for group, _, _ in GROUPS}
    leakage = {}
    for row in instances.values():
        sums[row["group"]]["count"] += 1
        for part in PARTS:
            sums[row["group"]][part] += row[part]
        vt = leakage.setdefault(threshold(row["cell"]), {"count": 0, "leakage": 0.0})
        vt["count"] += 1
        vt["leakage"] += row["leakage"]
    views = {part: sum(sums[group][part] for group in sums) for part in PARTS}
    assumed_w = sum(assumed[instances[name]["cell"]] for name in srams) / 1e3
    grand_mw = (views["total"] + assumed_w) * 1e3
    off_pct = 100 * (grand_mw - report_mw) / report_mw if report_mw else math.inf
    off_pct = 0.0 if abs(off_pct) < 5e-4 else off_pct
    progress(f"views {views['total'] * 1e3:.3f} mW, assumed SRAM power {assumed_w * 1e3:.3f} mW, "
             f"together {grand_mw:.3f} mW against sign-off's {report_mw:.3f} mW")

    # Groups table
    lines = [f"Power by group of {folder}", "",
             f"Sign-off's instance power (power/instances.tsv) in mW, plus the assumed SRAM power of power.macro_mw "
             f"({args.power_toml}).", ""]
    rows = []
    for group, label, _ in GROUPS:
        total = sums[group]
        rows.append([label, total["count"], *[mw(total[part]) for part in PARTS],
                     f"{100 * total['total'] / views['total']:.1f}" if views["total"] else "-"])
    rows.append(["all views", len(instances), *[mw(views[part]) for part in PARTS], "100.0"])
    rows.append(["SRAM assumed power", len(srams), "", "", "", mw(assumed_w), ""])
    rows.append(["grand total", "", "", "", "", f"{grand_mw:.4f}", ""])
    rows.append(["sign-off power_mw", "", "", "", "", f"{report_mw:.4f}", ""])
    lines += rst_table(["group", "cells", "internal", "switching", "leakage", "total", "% of views"], rows,
                       "<>>>>>>")
    if sums["physical"]["total"] > 0:
        lines.append(f"Note that the fill, decap and tap cells draw {mw(sums['physical']['total'])} mW, where none is expected.")

    # SRAM table
    lines += ["", "SRAM macros: view power in mW, the part of it drawn by the clock pin on every edge, "
                  "chip-enable activity and the assumed power", ""]
    sram_rows = []
    sram_summary = []
    for name in srams:
        row = instances[name]
        energy = energies[row["cell"]][0]
        clock_rate = activity[f"{name}.clk"][0]
        enable_rate, enable_high = activity[f"{name}.ce_in"]
        clock_w = clock_rate * energy
        view_w = row["total"]
        extra_mw = assumed[row["cell"]]
        sram_rows.append([name, row["cell"], mw(row["internal"]), mw(row["switching"]), mw(row["leakage"]),
                          mw(view_w), f"{clock_rate / 1e9:.4f}", f"{energy * 1e12:.4f}", mw(clock_w),
                          f"{100 * clock_w / view_w:.1f}" if view_w else "-",
                          f"{100 * enable_high:.2f}", f"{enable_rate / 1e6:.3f}", f"{extra_mw:.4f}",
                          f"{view_w * 1e3 + extra_mw:.4f}"])
        sram_summary.append({"instance": name, "cell": row["cell"],
                             **{f"{part}_mw": row[part] * 1e3 for part in PARTS},
                             "clk_transitions_per_s": clock_rate, "clk_energy_pj": energy * 1e12,
                             "clk_mw": clock_w * 1e3, "ce_in_high": enable_high,
                             "ce_in_transitions_per_s": enable_rate, "assumed_mw": extra_mw})
    lines += rst_table(["instance", "cell", "internal", "switching", "leakage", "view", "clk G/s", "clk pJ",
                        "clk mW", "clk %", "ce high %", "ce M/s", "assumed", "with assumed"], sram_rows,
                       "<<>>>>>>>>>>>>")
    clock_total = sum(item["clk_mw"] for item in sram_summary)
    view_total = sum(item["total_mw"] for item in sram_summary)
    lines.append(f"The SRAM clock pins draw {clock_total:.4f} of the {view_total:.4f} mW of SRAM view power, "
                 "whether their chip enable is asserted or not.")
    lines += ["", "Clock pin energy per edge, read in each Liberty's capacitive_load_unit times voltage_unit squared:"]
    for master in masters:
        energy, how, library = energies[master]
        lines.append(f"  {master}: {energy * 1e12:.4f} pJ from {library.name}, {how}")

    # Leakage table
    lines += ["", "Leakage by threshold voltage, in mW, across all cells", ""]
    leakage_total = sum(vt["leakage"] for vt in leakage.values())
    order = [key for key in ("R", "L", "SL", "macro") if key in leakage]
    lines += rst_table(["threshold", "cells", "leakage", "% of leakage"],
                       [[VT_LABELS[key], leakage[key]["count"], mw(leakage[key]["leakage"]),
                         f"{100 * leakage[key]['leakage'] / leakage_total:.1f}" if leakage_total else "-"] for key in order]
                       + [["all", len(instances), mw(leakage_total), "100.0"]], "<>>>")

    # Rules
    rules = {group: (label, rule) for group, label, rule in GROUPS}
    lines += ["", "Group rules, tried in this order:"]
    lines += [f"  {rules[group][0]}: {rules[group][1]}" for group in PRECEDENCE]

    # Check against sign-off
    lines += ["", f"Sign-off's power_mw is {report_mw:.4f} mW, the table's grand total {grand_mw:.4f} mW "
                  f"({off_pct:+.3f} %, at most {TOLERANCE_PCT} % allowed)."]
    split = [(part, figures.get(f"{part}_power_mw")) for part in ("clock", "sequential", "combinational", "macro", "pad")]
    if any(isinstance(value, (int, float)) for _, value in split):
        lines.append("Sign-off's own split, for comparison: "
                     + ", ".join(f"{part} {value:.4f}" for part, value in split if isinstance(value, (int, float)))
                     + " mW (its clock group is every cell that drives a clock, its sequential group every register).")
    if abs(off_pct) <= TOLERANCE_PCT:
        verdict = "PASS"
    else:
        verdict = (f"FAIL: the grand total {grand_mw:.4f} mW differs from sign-off's power_mw {report_mw:.4f} mW "
                   f"by {off_pct:+.3f} %, more than {TOLERANCE_PCT} %")

    summary = {
        "signoff": str(folder),
        "power_toml": str(args.power_toml),
        "groups": {group: {"label": label, "rule": rule, "count": sums[group]["count"],
                           **{f"{part}_mw": sums[group][part] * 1e3 for part in PARTS}}
                   for group, label, rule in GROUPS},
        "views_mw": {part: views[part] * 1e3 for part in PARTS},
        "assumed_macro_mw": assumed_w * 1e3,
        "grand_total_mw": grand_mw,
        "report_power_mw": report_mw,
        "difference_pct": off_pct,
        "srams": sram_summary,
        "leakage_by_threshold_mw": {key: {"count": leakage[key]["count"], "leakage_mw": leakage[key]["leakage"] * 1e3}
                                    for key in order},
    }
    return lines, summary, verdict


if __name__ == "__main__":
    sys.exit(main())
