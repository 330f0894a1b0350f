#!/usr/bin/env python3
# Hold buffer breakdown

import argparse
import collections
import pathlib
import statistics
import sys

CORNERS = ("slow", "fast")
UNCLASSIFIED = "unclassified"
KINDS = ("scan input", "register to register", "register to SRAM input", "SRAM output to register",
         "input port to register", "register to output port", "crossing between clk and ring_clk")


class ReadError(Exception):
    pass


def read_table(path, mode):
    """Read one listing of hold_breakdown.tcl: buffers, shared load sets and paths."""
    lines = path.read_text().splitlines()
    header = {}
    buffers = {}
    same = {}
    paths = collections.defaultdict(list)
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        kind = words[0]
        if ended:
            raise ReadError(f"{path}:{number}: text after the end line")
        if kind in ("layout", "count") and len(words) == 2:
            header[kind] = words[1]
        elif kind == "mode" and len(words) == 3:
            header["mode"] = words[1]
        elif kind == "buffer" and len(words) >= 5:
            buffers[words[1]] = {"master": words[2], "root": words[3], "loads": words[4:]}
        elif kind == "same" and len(words) == 3:
            same[words[1]] = words[2]
        elif kind == "path" and len(words) == 10:
            name, corner, endpoint, end_master, slack, start, start_master, launch, capture = words[1:]
            if corner not in CORNERS:
                raise ReadError(f"{path}:{number}: unknown corner '{corner}'")
            try:
                value = float(slack)
            except ValueError:
                raise ReadError(f"{path}:{number}: slack '{slack}' is not a number") from None
            paths[name].append({"corner": corner, "endpoint": endpoint, "end_master": end_master,
                                "slack": value, "start": start, "start_master": start_master,
                                "launch": launch, "capture": capture, "mode": mode})
        elif kind == "end" and len(words) == 1:
            ended = True
        else:
            raise ReadError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not ended:
        raise ReadError(f"{path}: no end line, the run did not finish")
    for key in ("layout", "count", "mode"):
        if key not in header:
            raise ReadError(f"{path}: no {key} line")
    if header["mode"] != mode:
        raise ReadError(f"{path}: listing of mode '{header['mode']}', expected '{mode}'")
    count = int(header["count"])
    if count != len(buffers):
        raise ReadError(f"{path}: count line says {count} buffers, {len(buffers)} listed")
    for name, other in same.items():
        if other not in buffers or name not in buffers:
            raise ReadError(f"{path}: shared load set of {name} points at unknown {other}")
        paths[name] = list(paths[other])
    return header, buffers, paths


def pin_of(name):
    return name.rsplit("/", 1)[1] if "/" in name else name


def unit_of(name, master):
    if master == "port":
        return "ports"
    instance = name.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "top-level cells"


def cell_kind(master):
    if master == "port":
        return "port"
    if master.startswith("fakeram"):
        return "SRAM"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("DLL", "DHL")):
        return "latch"
    return "register"


def endpoint_mode(path, func_endpoints):
    """The mode whose operation uses a check: SI captures only in shift."""
    if pin_of(path["endpoint"]) == "SI" or path["endpoint"] not in func_endpoints:
        return "shift"
    return "func"


def path_kind(path):
    if path["launch"] not in ("-", path["capture"]) and path["capture"] != "-":
        return "crossing between clk and ring_clk"
    if pin_of(path["endpoint"]) == "SI":
        return "scan input"
    start = cell_kind(path["start_master"])
    end = cell_kind(path["end_master"])
    names = {
        ("register", "register"): "register to register",
        ("register", "SRAM"): "register to SRAM input",
        ("SRAM", "register"): "SRAM output to register",
        ("port", "register"): "input port to register",
        ("register", "port"): "register to output port",
    }
    if (start, end) in names:
        return names[(start, end)]
    start_name = "input port" if start == "port" else start
    end_name = "output port" if end == "port" else end + (" input" if end == "SRAM" else "")
    return f"{start_name} to {end_name}"


def classify(name, func_paths, shift_paths, func_endpoints, margin):
    """Mode, corner and critical path of one buffer from its unrepaired paths."""
    own = [p for p in func_paths if endpoint_mode(p, func_endpoints) == "func"]
    own += [p for p in shift_paths if endpoint_mode(p, func_endpoints) == "shift"]
    if not own:
        return None
    missed = {mode: [corner for corner in CORNERS
                     if any(p["corner"] == corner and p["mode"] == mode and p["slack"] < margin for p in own)]
              for mode in ("func", "shift")}
    if missed["func"]:
        mode = "func"
    elif missed["shift"]:
        mode = "shift"
    else:
        mode = min(own, key=lambda p: p["slack"])["mode"]
    corners = missed[mode]
    corner = " and ".join(corners) if corners else f"neither (met {margin:g} ps unrepaired)"
    critical = min((p for p in own if p["mode"] == mode), key=lambda p: p["slack"])
    return {"mode": mode, "corner": corner, "critical": critical,
            "func_missed": [corner for corner in CORNERS
                            if any(p["corner"] == corner and p["slack"] < margin for p in func_paths)]}


def table(title, counts, total, extra=None):
    rows = [f"{title}", ""]
    width = max([len(key) for key in counts] + [len(title), 12])
    heading = f"{'class':<{width}}  {'buffers':>8}  {'share':>7}"
    if extra:
        heading += f"  {extra[0]:>s}"
    rows.append(heading)
    ordered = sorted((key for key in counts if key != UNCLASSIFIED), key=lambda key: (-counts[key], key))
    for key in ordered + [UNCLASSIFIED]:
        value = counts.get(key, 0)
        line = f"{key:<{width}}  {value:>8}  {100.0 * value / total if total else 0:>6.1f}%"
        if extra:
            line += f"  {extra[1].get(key, '-'):>s}"
        rows.append(line)
    rows.append(f"{'total':<{width}}  {sum(counts.values()):>8}")
    rows.append("")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Break the hold buffers of a layout down by class.")
    parser.add_argument("--func", type=pathlib.Path, required=True, help="listing timed with the func SDC")
    parser.add_argument("--shift", type=pathlib.Path, required=True, help="listing timed with the shift SDC")
    parser.add_argument("--earlier", type=pathlib.Path, required=True,
                        help="listing of the database after the clock tree repair")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the repair, ps")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="report")
    parser.add_argument("--classes", type=pathlib.Path, help="one line for each buffer with its classes")
    args = parser.parse_args()

    try:
        func_header, buffers, func_paths = read_table(args.func, "func")
        shift_header, shift_buffers, shift_paths = read_table(args.shift, "shift")
        earlier_header, earlier, _ = read_table(args.earlier, "list")
    except (OSError, ReadError, ValueError) as error:
        print(f"hold_breakdown: FAIL: {error}")
        return 1
    print(f"hold_breakdown: {len(buffers)} buffers in {func_header['layout']}, "
          f"{len(earlier)} in {earlier_header['layout']}")

    # Both listings must describe the same buffers of the same layout
    if func_header["layout"] != shift_header["layout"] or set(buffers) != set(shift_buffers):
        print("hold_breakdown: FAIL: the func and shift listings hold different layouts or buffers")
        return 1
    total = int(func_header["count"])
    missing = set(earlier) - set(buffers)

    func_endpoints = {p["endpoint"] for paths in func_paths.values() for p in paths}
    breakdowns = {key: collections.Counter() for key in ("mode", "start", "end", "kind", "step")}
    for kind in KINDS:
        breakdowns["kind"][kind] = 0
    worst = collections.defaultdict(list)
    func_missed_shift = collections.Counter()
    by_step = collections.Counter()
    lines = []
    for name in sorted(buffers):
        result = classify(name, func_paths.get(name, []), shift_paths.get(name, []), func_endpoints,
                          args.margin)
        step = "clock tree repair (4_1_cts)" if name in earlier else "global route repair"
        breakdowns["step"][step] += 1
        if result is None:
            for key in ("mode", "start", "end", "kind"):
                breakdowns[key][UNCLASSIFIED] += 1
            by_step[UNCLASSIFIED, step] += 1
            lines.append("\t".join([name, buffers[name]["master"]] + [UNCLASSIFIED] * 4 + [step, "-", "-", "-"]))
            continue
        critical = result["critical"]
        mode_corner = f"{result['mode']}, {result['corner']}"
        kind = path_kind(critical)
        start = unit_of(critical["start"], critical["start_master"])
        end = unit_of(critical["endpoint"], critical["end_master"])
        breakdowns["mode"][mode_corner] += 1
        by_step[mode_corner, step] += 1
        breakdowns["start"][start] += 1
        breakdowns["end"][end] += 1
        breakdowns["kind"][kind] += 1
        worst[kind].append(critical["slack"])
        if result["mode"] == "shift" and result["func_missed"]:
            func_missed_shift[" and ".join(result["func_missed"])] += 1
        lines.append("\t".join([name, buffers[name]["master"], mode_corner, start, end, kind, step,
                                f"{critical['slack']:.3f}", critical["start"], critical["endpoint"]]))

    # Every buffer must land in exactly one class of every breakdown
    failures = []
    for key, counts in breakdowns.items():
        if sum(counts.values()) != total:
            failures.append(f"the {key} breakdown holds {sum(counts.values())} buffers, the layout {total}")
    if missing:
        failures.append(f"{len(missing)} buffers of the earlier database are not in the layout, "
                        f"first {sorted(missing)[0]}")

    median = {kind: f"{statistics.median(values):.1f}" for kind, values in worst.items()}
    masters = collections.Counter(buffer["master"] for buffer in buffers.values())
    report = [
        f"Hold buffers of {func_header['layout']}",
        f"Buffers: {total} ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})",
        f"Earlier database: {earlier_header['layout']} with {len(earlier)} of them",
        f"Unrepaired timing: every hold buffer removed, placement parasitics, margin {args.margin:g} ps",
        "",
    ]
    report += table("Mode and corner that demanded them", breakdowns["mode"], total)
    report += table("Start unit", breakdowns["start"], total)
    report += table("End unit", breakdowns["end"], total)
    report += table("Path kind", breakdowns["kind"], total,
                    ("median unrepaired slack (ps)", median))
    report += table("Flow step", breakdowns["step"], total)
    steps = sorted(breakdowns["step"])
    width = max(len(key) for key in breakdowns["mode"])
    report.append("Mode and corner by flow step")
    report.append("")
    report.append(f"{'class':<{width}}  " + "  ".join(f"{step:>{len(step)}}" for step in steps))
    for mode_corner in sorted(breakdowns["mode"], key=lambda key: (key == UNCLASSIFIED, key)):
        report.append(f"{mode_corner:<{width}}  "
                      + "  ".join(f"{by_step[mode_corner, step]:>{len(step)}}" for step in steps))
    report.append("")
    report.append("Shift buffers that the func SDC also times as missing the margin "
                  "(library hold arc on SI without a condition)")
    report.append("")
    for corners, count in sorted(func_missed_shift.items()):
        report.append(f"  {corners:<20} {count:>6}")
    report.append(f"  {'total':<20} {sum(func_missed_shift.values()):>6}")
    report.append("")
    for failure in failures:
        report.append(f"Failure: {failure}")
    verdict = "FAIL" if failures else "PASS"
    report.append(f"Result: {verdict}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(report) + "\n")
    if args.classes:
        header = "buffer\tmaster\tmode and corner\tstart unit\tend unit\tkind\tstep\tslack\tstartpoint\tendpoint"
        args.classes.write_text(header + "\n" + "\n".join(lines) + "\n")
    print("\n".join(report))
    print(f"hold_breakdown: report written to {args.out}")
    print(f"hold_breakdown: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
