#!/usr/bin/env python3
# Global-route overflow of the route stage

import argparse
import pathlib
import re
import sys

from pending_row import count, figure, row_clause
from repo_paths import shown

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
REPORT_ARG = re.compile(r"-congestion_report_file\s+(\S+)")
VIOLATION = re.compile(r"^violation type:")
PENDING_KEY = "route_overflow"
EDGES = re.compile(r"\b(\w+) (?:M\d+ )?edges? over capacity\b")


def read_log(path):
    totals = []
    reports = []
    in_table = False
    for line in path.read_text(errors="replace").splitlines():
        if "Final congestion report" in line:
            in_table = True
            continue
        if in_table and line.startswith("Total"):
            match = TOTAL.match(line.strip())
            if not match:
                raise ValueError(f"{path}: cannot read the congestion total '{line.strip()}'")
            totals.append(int(match.group(3)))
            in_table = False
        for report in REPORT_ARG.findall(line):
            if report not in reports:
                reports.append(report)
    return totals, reports


def main():
    parser = argparse.ArgumentParser(description="Fails on any global-route overflow in the route stage's log and reports.")
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("tb/pending"))
    parser.add_argument("--release", help="the step's release, which the pending row's clause must name")
    parser.add_argument("--check", help="the step's make target, which the pending row's clause must name")
    args = parser.parse_args()

    print(f"route_overflow: reading {shown(args.log)}")
    if bool(args.release) != bool(args.check):
        print("route_overflow: FAIL, give both --release and --check or neither")
        return 1
    if not args.log.is_file():
        print(f"route_overflow: FAIL, no log at {shown(args.log)}")
        return 1
    try:
        totals, reports = read_log(args.log)
        pending = args.pending.read_text()
    except (OSError, ValueError) as error:
        print(f"route_overflow: FAIL, {error}")
        return 1
    if not totals:
        print("route_overflow: FAIL, the log has no congestion table")
        return 1

    overflow = False
    for index, total in enumerate(totals, 1):
        print(f"route_overflow: congestion table {index} totals {total}")
        overflow |= total > 0
    if not reports:
        print("route_overflow: FAIL, the log names no congestion report")
        return 1
    edges = 0
    for report in reports:
        path = pathlib.Path(report)
        if not path.is_file():
            # The router writes a congestion report only when an edge overflows
            print(f"route_overflow: {path.name} was not written, so no edge overflowed there")
            continue
        listed = sum(1 for line in path.read_text(errors="replace").splitlines() if VIOLATION.match(line))
        print(f"route_overflow: {path.name} lists {listed} overflowing edges")
        edges = max(edges, listed)

    if not overflow and edges == 0:
        print("route_overflow: PASS")
        return 0
    if edges == 0:
        print("route_overflow: FAIL, the table shows overflow but no report lists its edges")
        return 1
    if not args.release:
        print(f"route_overflow: FAIL, {edges} overflowing edges, and no release and check given to find a pending row")
        return 1

    # Only the clause that names this step's release and target may excuse it
    try:
        heading, clause = row_clause(pending, PENDING_KEY, args.release, args.check)
        match = figure(EDGES, clause, "overflowing edges")
        allowed = count(match.group(1))
    except ValueError as error:
        print(f"route_overflow: FAIL, {error} in {shown(args.pending)}")
        return 1
    print(f"route_overflow: {PENDING_KEY} in {shown(args.pending)}, clause '{heading}', "
          f"figure '{match.group(0)}', {allowed} edges")
    if edges > allowed:
        print(f"route_overflow: FAIL, {edges} overflowing edges, more than the row's {allowed}")
        return 1
    print(f"route_overflow: {edges} overflowing edges, within the row's {allowed}")
    print("route_overflow: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
