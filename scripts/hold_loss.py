#!/usr/bin/env python3
# Hold slack lost between repair and routing

import argparse
import fnmatch
import pathlib
import sys

CORNER_TAGS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
PERCENTILES = (50, 90, 99, 99.9)
THRESHOLDS = (0, 5, 10)


class ReadError(Exception):
    pass


def read_slacks(path):
    """Worst hold slack of each endpoint by corner, from one run of hold_loss.tcl."""
    header = {}
    slacks = {}
    counts = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if ended:
            raise ReadError(f"{path}:{number}: text after the end line")
        if words[0] in ("layout", "constraints", "parasitics") and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "slack" and len(words) == 7:
            corner, endpoint, value = words[1], words[2], words[3]
            if corner not in CORNER_TAGS:
                raise ReadError(f"{path}:{number}: unknown corner '{corner}'")
            try:
                slack = float(value)
            except ValueError:
                raise ReadError(f"{path}:{number}: slack '{value}' is not a number") from None
            endpoint = endpoint.replace("\\", "")
            corner_slacks = slacks.setdefault(CORNER_TAGS[corner], {})
            corner_slacks[endpoint] = min(slack, corner_slacks.get(endpoint, slack))
        elif words[0] == "paths" and len(words) == 3:
            counts[CORNER_TAGS.get(words[1], words[1])] = int(words[2])
        elif words[0] == "end" and len(words) == 1:
            ended = True
        else:
            raise ReadError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not ended:
        raise ReadError(f"{path}: no end line, the run did not finish")
    if not counts:
        raise ReadError(f"{path}: no corner was timed")
    for corner, count in counts.items():
        if count == 0 or corner not in slacks:
            raise ReadError(f"{path}: no hold path at corner {corner}")
    return header, slacks


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(share / 100.0 * (len(ordered) - 1))))
    return ordered[index]


def compare(repair, routed, changed):
    """Loss at each endpoint timed on both sides, and the endpoints left out."""
    losses = {}
    left_out = {"repair only": sorted(set(repair) - set(routed)),
                "routed only": sorted(set(routed) - set(repair)),
                "changed by the ECO": []}
    for endpoint in sorted(set(repair) & set(routed)):
        if any(fnmatch.fnmatchcase(endpoint, pattern) for pattern in changed):
            left_out["changed by the ECO"].append(endpoint)
            continue
        losses[endpoint] = repair[endpoint] - routed[endpoint]
    return losses, left_out


def main():
    parser = argparse.ArgumentParser(description="Compare hold slack after repair with routed hold slack.")
    parser.add_argument("--dir", type=pathlib.Path, required=True, help="folder of the slack listings")
    parser.add_argument("--stages", nargs="+", default=["cts", "grt"],
                        help="repair-time listings, STAGE_MODE.tsv in the folder")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="endpoints whose fan-in the ECO rebuilt (patterns), left out of the loss")
    parser.add_argument("--near", type=float, default=15.0,
                        help="also give the worst loss at endpoints whose slack after repair is under this, ps")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    report = ["Hold slack after repair against routed hold slack", ""]
    rows = []
    listed = []
    try:
        routed = {}
        for mode in MODES:
            for tag in CORNER_TAGS.values():
                path = args.dir / f"routed_{mode}_{tag}.tsv"
                header, slacks = read_slacks(path)
                if set(slacks) != {tag}:
                    raise ReadError(f"{path}: holds corners {sorted(slacks)}, expected {tag} alone")
                routed[mode, tag] = slacks[tag]
                if mode == "func" and tag == "SS":
                    report.append(f"Routed: {header['layout']}, {header['parasitics']}, one session per corner")
        for stage in args.stages:
            for mode in MODES:
                path = args.dir / f"{stage}_{mode}.tsv"
                header, slacks = read_slacks(path)
                if mode == "func":
                    report.append(f"Repair {stage}: {header['layout']}, {header['parasitics']} parasitics")
                for tag in CORNER_TAGS.values():
                    if tag not in slacks:
                        raise ReadError(f"{path}: corner {tag} was not timed")
                    losses, left_out = compare(slacks[tag], routed[mode, tag], args.changed)
                    if not losses:
                        raise ReadError(f"{path}: no endpoint is timed on both sides at {tag}")
                    rows.append((stage, mode, tag, losses, left_out, routed[mode, tag], slacks[tag]))
    except (OSError, ReadError, ValueError, KeyError) as error:
        print(f"hold_loss: FAIL: {error}")
        return 1
    report.append("Loss is the slack after repair less the routed slack, in ps; above 0 the endpoint lost slack.")
    report.append(f"Near: the worst loss at endpoints whose slack after repair was under {args.near:g} ps.")
    report.append("")

    heading = (f"{'stage':<6} {'mode':<6} {'corner':<6} {'ends':>6} {'worst loss':>10} "
               + " ".join(f"{'p' + format(share, 'g'):>6}" for share in PERCENTILES)
               + f" {'near':>6} {'worst routed':>12} " + " ".join(f"{'<' + str(limit):>5}" for limit in THRESHOLDS))
    report.append(heading)
    details = []
    for stage, mode, tag, losses, left_out, routed_slacks, repair_slacks in rows:
        worst_end = max(losses, key=losses.get)
        near = {endpoint: loss for endpoint, loss in losses.items() if repair_slacks[endpoint] < args.near}
        near_end = max(near, key=near.get) if near else None
        near_text = f"{near[near_end]:.1f}" if near else "-"
        values = list(losses.values())
        worst_routed = min(routed_slacks, key=routed_slacks.get)
        below = [sum(1 for value in routed_slacks.values() if value < limit) for limit in THRESHOLDS]
        report.append(f"{stage:<6} {mode:<6} {tag:<6} {len(losses):>6} {losses[worst_end]:>10.1f} "
                      + " ".join(f"{percentile(values, share):>6.1f}" for share in PERCENTILES)
                      + f" {near_text:>6} {routed_slacks[worst_routed]:>12.1f} " + " ".join(f"{count:>5}" for count in below))
        details.append(f"{stage} {mode} {tag}: worst loss {losses[worst_end]:.1f} ps at {worst_end} "
                       f"({repair_slacks[worst_end]:.1f} after repair, {routed_slacks[worst_end]:.1f} routed); "
                       f"worst routed {routed_slacks[worst_routed]:.1f} ps at {worst_routed}")
        if near_end:
            details.append(f"{stage} {mode} {tag}: worst loss under {args.near:g} ps after repair {near[near_end]:.1f} ps "
                           f"at {near_end} ({repair_slacks[near_end]:.1f} after repair, "
                           f"{routed_slacks[near_end]:.1f} routed)")
        for reason, endpoints in left_out.items():
            if endpoints:
                listed.append(f"{stage} {mode} {tag}, {reason} ({len(endpoints)}): {' '.join(endpoints)}")
    report.append("")
    report += details
    report.append("")
    report.append("Endpoints left out of the loss")
    report += listed if listed else ["none"]
    if not any(left_out["repair only"] or left_out["routed only"] for *_, left_out, _, _ in rows):
        report.append("No endpoint is present on one side only.")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"hold_loss: report written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
