#!/usr/bin/env python3
# Slack of a flow stage against the pending list

import argparse
import pathlib
import re
import sys

from repo_paths import shown

# The own keys in the pending list that may excuse a negative slack
KEYS = {"setup_wns_ps": "flow_setup_slack", "hold_wns_ps": "flow_hold_slack"}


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


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(re.split(r"\s+", line, maxsplit=1)[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("tb/pending"))
    args = parser.parse_args()

    try:
        figures = read_summary(args.summary)
        listed = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"slack_check: FAIL: {error}")
        return 1

    failures = 0
    for kind, corner, value in figures:
        print(f"slack_check: {kind} {corner} {value:.1f}")
        if kind in KEYS and value < 0:
            key = KEYS[kind]
            if key in listed:
                print(f"slack_check: negative, listed as {key} in {shown(args.pending)}")
            else:
                print(f"slack_check: negative and not listed ({key})")
                failures += 1
    print("slack_check: PASS" if failures == 0 else "slack_check: FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
