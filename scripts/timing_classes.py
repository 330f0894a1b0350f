#!/usr/bin/env python3
# Failing setup ends by class

import argparse
import math
import pathlib
import re
import sys

HEADER = ["endpoint", "startpoint", "slack_ps", "launch", "capture", "start_class", "end_class"]
PIN_CLASSES = {"port", "sram", "register", "latch", "clock_gate", "other"}
KINDS = ("input port", "output port", "SRAM read", "SRAM write", "clock gate", "crossing",
         "register to register", "other")
WITHIN = (20, 50)


class ReadError(Exception):
    pass


def read_ends(path):
    """Rows of timing_classes.tcl, checked against the header and the closing count."""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ReadError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    ends = []
    seen = set()
    count = None
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if count is not None:
            raise ReadError(f"{path}:{number}: text after the paths line")
        if words[0] == "paths" and len(words) == 2:
            try:
                count = int(words[1])
            except ValueError:
                raise ReadError(f"{path}:{number}: path count '{words[1]}' is not a number") from None
            continue
        if len(words) != len(HEADER) or not all(words):
            raise ReadError(f"{path}:{number}: cannot read '{line[:80]}'")
        end = dict(zip(HEADER, words))
        try:
            end["slack_ps"] = float(end["slack_ps"])
        except ValueError:
            raise ReadError(f"{path}:{number}: slack '{end['slack_ps']}' is not a number") from None
        if not math.isfinite(end["slack_ps"]):
            raise ReadError(f"{path}:{number}: slack '{words[2]}' is not finite")
        for side in ("start_class", "end_class"):
            if end[side] not in PIN_CLASSES:
                raise ReadError(f"{path}:{number}: unknown {side.replace('_', ' ')} '{end[side]}'")
        if end["endpoint"] in seen:
            raise ReadError(f"{path}:{number}: endpoint {end['endpoint']} is listed twice")
        seen.add(end["endpoint"])
        ends.append(end)
    if count is None:
        raise ReadError(f"{path}: no paths line, the run did not finish")
    if count != len(ends):
        raise ReadError(f"{path}: the paths line gives {count} ends, the file holds {len(ends)}")
    return ends


def unit(pin, pin_class):
    if pin_class == "port":
        return "port"
    names = re.split(r"[./]", pin.rpartition("/")[0])
    return names[0] if len(names) > 1 else "top"


def kind(end):
    if end["start_class"] == "port":
        return "input port"
    if end["end_class"] == "port":
        return "output port"
    if end["start_class"] == "sram":
        return "SRAM read"
    if end["end_class"] == "sram":
        return "SRAM write"
    if end["end_class"] == "clock_gate":
        return "clock gate"
    if end["launch"] != end["capture"]:
        return "crossing"
    if {end["start_class"], end["end_class"]} <= {"register", "latch"}:
        return "register to register"
    return "other"


def group(ends):
    classes = {}
    for end in ends:
        key = (kind(end), unit(end["startpoint"], end["start_class"]), unit(end["endpoint"], end["end_class"]))
        classes.setdefault(key, []).append(end["slack_ps"])
    return sorted(classes.items(), key=lambda item: (min(item[1]), KINDS.index(item[0][0]), item[0][1:]))


def table(heading, rows):
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(len(heading))]
    lines = []
    for row in [heading] + rows:
        cells = [cell.ljust(width) if column < 3 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Class the failing and near setup ends of a layout.")
    parser.add_argument("--in", dest="source", type=pathlib.Path, required=True,
                        help="listing written by timing_classes.tcl")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--limit", type=float, default=50.0,
                        help="ends with slack from 0 up to this are near, ps")
    args = parser.parse_args()

    # Read the listing
    try:
        if args.limit <= 0:
            raise ReadError(f"--limit must be above 0 ps, not {args.limit:g}")
        ends = read_ends(args.source)
    except (OSError, ReadError) as error:
        print(f"timing_classes: FAIL: {error}")
        return 1
    failing = [end for end in ends if end["slack_ps"] < 0]
    near = [end for end in ends if 0 <= end["slack_ps"] < args.limit]
    print(f"timing_classes: read {len(ends)} ends from {args.source}, "
          f"{len(failing)} failing and {len(near)} under {args.limit:g} ps")

    # Class the failing ends
    report = [f"Setup ends at the slow corner from {args.source}", ""]
    report.append(f"Failing ends (slack below 0 ps): {len(failing)}")
    heading = ["kind", "start unit", "end unit", "ends"] + [f">= -{margin}" for margin in WITHIN] + ["worst ps"]
    rows = []
    for (name, start, finish), slacks in group(failing):
        rows.append([name, start, finish, str(len(slacks))]
                    + [str(sum(1 for slack in slacks if slack >= -margin)) for margin in WITHIN]
                    + [f"{min(slacks):.1f}"])
    if failing:
        slacks = [end["slack_ps"] for end in failing]
        rows.append(["all", "", "", str(len(slacks))]
                    + [str(sum(1 for slack in slacks if slack >= -margin)) for margin in WITHIN]
                    + [f"{min(slacks):.1f}"])
        report += table(heading, rows)
    else:
        report.append("none")
    report.append("")

    # Class the near ends
    report.append(f"Near ends (slack from 0 up to {args.limit:g} ps): {len(near)}")
    heading = ["kind", "start unit", "end unit", "ends", "worst ps"]
    rows = [[name, start, finish, str(len(slacks)), f"{min(slacks):.1f}"]
            for (name, start, finish), slacks in group(near)]
    if near:
        rows.append(["all", "", "", str(len(near)), f"{min(end['slack_ps'] for end in near):.1f}"])
        report += table(heading, rows)
    else:
        report.append("none")
    report.append("")
    report.append("Each end is counted once, under the first kind that fits in the order "
                  + ", ".join(KINDS) + ".")

    # Write the report
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"timing_classes: report written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
