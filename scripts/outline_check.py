#!/usr/bin/env python3
# L outline of a DEF against its area cap and notch

import argparse
import re
import sys
from pathlib import Path

from repo_paths import shown

TOLERANCE = 0.001


def read_outline(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+(.*?);", text, re.S)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA statement")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (left, bottom), (right, top) = points
        points = [(left, bottom), (right, bottom), (right, top), (left, top)]
    return points


def shoelace(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def notch_of(points):
    # The notch is the bounding box's northeast corner that the L leaves out:
    # one vertex of the outline stands inside the box, and the box corner
    # beyond it is not a vertex.
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    if len(points) != 6:
        return None, (left, bottom, right, top)
    inner = [(x, y) for x, y in points
             if left + TOLERANCE < x < right - TOLERANCE and bottom + TOLERANCE < y < top - TOLERANCE]
    if len(inner) != 1 or (right, top) in points:
        return None, (left, bottom, right, top)
    corner_x, corner_y = inner[0]
    if (corner_x, top) not in points or (right, corner_y) not in points:
        return None, (left, bottom, right, top)
    return (right - corner_x, top - corner_y), (left, bottom, right, top)


def main():
    parser = argparse.ArgumentParser(description="Fails unless the DEF's outline is an L under the area cap "
                                                 "with a notch at least the given size at the northeast.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--max-area", type=float, required=True, help="largest L, um2")
    parser.add_argument("--min-notch", type=float, required=True, help="smallest side of the notch, um")
    parser.add_argument("--max-box", type=float, help="largest bounding box, um2")
    args = parser.parse_args()

    print(f"outline_check: reading {shown(args.def_file)}")
    try:
        points = read_outline(args.def_file)
    except (OSError, ValueError) as error:
        print(f"outline_check: FAIL, cannot read the outline ({error})")
        return 1
    area = shoelace(points)
    notch, box = notch_of(points)
    box_area = (box[2] - box[0]) * (box[3] - box[1])
    print(f"outline_check: {len(points)} vertices, bounding box {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um "
          f"({box_area:.1f} um2), outline {area:.1f} um2")

    problems = []
    if notch is None:
        problems.append("the outline is not an L with its notch at the northeast")
    else:
        print(f"outline_check: notch {notch[0]:.3f} x {notch[1]:.3f} um, legs {box[2] - box[0] - notch[0]:.3f} um "
              f"west and {box[3] - box[1] - notch[1]:.3f} um south")
        if min(notch) < args.min_notch - TOLERANCE:
            problems.append(f"the notch of {notch[0]:.3f} x {notch[1]:.3f} um is under {args.min_notch:.3f} um")
    if area > args.max_area + TOLERANCE:
        problems.append(f"the L of {area:.1f} um2 is over {args.max_area:.1f} um2")
    if args.max_box is not None and box_area > args.max_box + TOLERANCE:
        problems.append(f"the bounding box of {box_area:.1f} um2 is over {args.max_box:.1f} um2")
    for problem in problems:
        print(f"outline_check: {problem}")
    print(f"outline_check: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
