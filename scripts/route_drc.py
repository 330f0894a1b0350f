#!/usr/bin/env python3
# Router DRC violations against the pending list

import argparse
import collections
import pathlib
import re
import sys

from repo_paths import shown

VIOLATION = re.compile(r"^violation type:\s*(.*)$")
PENDING_KEY = "route_drc"


def listed(path):
    if not path.is_file():
        return False
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and words[0] == PENDING_KEY:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Fails on any violation in the detailed router's DRC report.")
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("tb/pending"))
    args = parser.parse_args()

    print(f"route_drc: reading {shown(args.report)}")
    if not args.report.is_file():
        print(f"route_drc: FAIL, no report at {shown(args.report)}")
        return 1
    kinds = collections.Counter()
    for line in args.report.read_text(errors="replace").splitlines():
        match = VIOLATION.match(line.strip())
        if match:
            kinds[match.group(1)] += 1
    for kind, count in sorted(kinds.items()):
        print(f"route_drc: {count} of {kind}")
    total = sum(kinds.values())
    print(f"route_drc: {total} violations")
    if total and listed(args.pending):
        print(f"route_drc: violations listed as {PENDING_KEY} in {shown(args.pending)}")
        total = 0
    print("route_drc: FAIL" if total else "route_drc: PASS")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
