#!/usr/bin/env python3
# Global-route overflow of the route stage

import argparse
import pathlib
import re
import sys

from repo_paths import shown

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
REPORT_ARG = re.compile(r"-congestion_report_file\s+(\S+)")
VIOLATION = re.compile(r"^violation type:")
PENDING_KEY = "route_overflow"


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
    args = parser.parse_args()

    print(f"route_overflow: reading {shown(args.log)}")
    if not args.log.is_file():
        print(f"route_overflow: FAIL, no log at {shown(args.log)}")
        return 1
    try:
        totals, reports = read_log(args.log)
    except ValueError as error:
        print(f"route_overflow: FAIL, {error}")
        return 1
    if not totals:
        print("route_overflow: FAIL, the log has no congestion table")
        return 1

    failed = False
    for index, total in enumerate(totals, 1):
        print(f"route_overflow: congestion table {index} totals {total}")
        failed |= total > 0
    if not reports:
        print("route_overflow: FAIL, the log names no congestion report")
        return 1
    for report in reports:
        path = pathlib.Path(report)
        if not path.is_file():
            # The router writes a congestion report only when an edge overflows
            print(f"route_overflow: {path.name} was not written, so no edge overflowed there")
            continue
        count = sum(1 for line in path.read_text(errors="replace").splitlines() if VIOLATION.match(line))
        print(f"route_overflow: {path.name} lists {count} overflowing edges")
        failed |= count > 0

    if failed and listed(args.pending):
        print(f"route_overflow: overflow listed as {PENDING_KEY} in {shown(args.pending)}")
        failed = False
    print("route_overflow: FAIL" if failed else "route_overflow: PASS")
    return 1 if failed else 0


def listed(path):
    if not path.is_file():
        return False
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == PENDING_KEY:
            return True
    return False


if __name__ == "__main__":
    sys.exit(main())
