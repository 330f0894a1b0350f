#!/usr/bin/env python3
# Slack of a flow stage against the pending list

import argparse
import pathlib
import re
import sys

from pending_row import figure, row_clause
from repo_paths import shown

# The own keys in the pending list that may excuse a negative slack
KEYS = {"setup_wns_ps": "flow_setup_slack", "hold_wns_ps": "flow_hold_slack"}
SLACK = re.compile(r"\breads ([+-]?\d+(?:\.\d+)?) ps\b")


def read_summary(path):
    figures = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "stage":
            continue
        if len(words) != 3 or words[0] not in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures.append((words[0], words[1], float(words[2])))
    if not any(kind == "setup_wns_ps" for kind, _, _ in figures):
        raise ValueError(f"{path}: no setup slack")
    if not any(kind == "hold_wns_ps" for kind, _, _ in figures):
        raise ValueError(f"{path}: no hold slack")
    return figures


def row_limit(args, pending, key):
    """The worst slack that the key's clause for this step allows, or None
    when no clause applies."""
    if not args.release:
        print(f"slack_check: no release and check given, so no {key} row applies")
        return None
    try:
        heading, clause = row_clause(pending, key, args.release, args.check)
        match = figure(SLACK, clause, "slack")
    except ValueError as error:
        print(f"slack_check: {error} in {shown(args.pending)}")
        return None
    limit = float(match.group(1))
    print(f"slack_check: {key} in {shown(args.pending)}, clause '{heading}', figure '{match.group(0)}', {limit:.1f} ps")
    return limit


def main():
    parser = argparse.ArgumentParser(description="Fails on negative slack beyond the pending row of the step.")
    parser.add_argument("summary", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("tb/pending"))
    parser.add_argument("--release", help="the step's release, which the pending row's clause must name")
    parser.add_argument("--check", help="the step's make target, which the pending row's clause must name")
    args = parser.parse_args()

    if bool(args.release) != bool(args.check):
        print("slack_check: FAIL: give both --release and --check or neither")
        return 1
    try:
        figures = read_summary(args.summary)
        pending = args.pending.read_text()
    except (OSError, ValueError) as error:
        print(f"slack_check: FAIL: {error}")
        return 1

    failures = 0
    limits = {}
    for kind, corner, value in figures:
        print(f"slack_check: {kind} {corner} {value:.1f}")
        if kind not in KEYS or value >= 0:
            continue
        key = KEYS[kind]
        if key not in limits:
            limits[key] = row_limit(args, pending, key)
        if limits[key] is None:
            print(f"slack_check: negative and not listed ({key})")
            failures += 1
        elif value < limits[key]:
            print(f"slack_check: negative, below the {limits[key]:.1f} ps of {key}")
            failures += 1
        else:
            print(f"slack_check: negative, within the {limits[key]:.1f} ps of {key}")
    print("slack_check: PASS" if failures == 0 else "slack_check: FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
