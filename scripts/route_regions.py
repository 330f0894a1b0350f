#!/usr/bin/env python3
# Congestion and density by region of the L

import argparse
import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNER_REACH = 10.0
HALO = 2.0
TAP_OR_FILL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
VIOLATION = re.compile(r"^violation type:\s*(\w+)")
CONGESTION = re.compile(r"capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)")
BOX = re.compile(r"bbox = \(([-\d.]+),\s*([-\d.]+)\) - \(([-\d.]+),\s*([-\d.]+)\)")


def load_floorplan_check():
    spec = importlib.util.spec_from_file_location("check_floorplan", ROOT / "flow" / "check_floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_plan(path, sizes):
    text = Path(path).read_text()
    values = dict(re.findall(r"set ::floorplan_(\w+) (\{[^}]*\}|\S+)", text))
    margin = float(values["margin"])
    if "corner" in values:
        width, height = (float(word) for word in values["extent"].strip("{}").split())
        corner_x, corner_y = (float(word) for word in values["corner"].strip("{}").split())
    else:
        width = height = float(values["side"])
        corner_x = corner_y = float(values["half"])
    sites = re.findall(r"\{(\w+) (\S+) (\S+) (\w+)\}", text)
    boxes = {}
    for master, x, y, _ in sites:
        size = sizes[master]
        boxes.setdefault(master, []).append((float(x), float(y), float(x) + size[0], float(y) + size[1]))
    return {"width": width, "height": height, "corner_x": corner_x, "corner_y": corner_y,
            "margin": margin, "macros": boxes}


def regions(plan):
    # Named boxes, first match wins
    margin = plan["margin"]
    inner_x = plan["corner_x"] - margin
    inner_y = plan["corner_y"] - margin
    weight_map = plan["macros"]["fakeram7_2048x39"]
    weight_map_east = max(box[2] for box in weight_map) + HALO
    weight_map_top = max(box[3] for box in weight_map) + HALO
    line_buffer_south = min(box[1] for box in plan["macros"]["fakeram_256x128"]) - HALO
    return [
        ("inner corner", (inner_x - CORNER_REACH, inner_y - CORNER_REACH, inner_x + CORNER_REACH, inner_y + CORNER_REACH)),
        ("corridor", (weight_map_east, inner_y, inner_x, weight_map_top)),
        ("north band", (margin, weight_map_top, inner_x, plan["height"] - margin)),
        ("strip", (weight_map_east, margin, plan["width"] - margin, line_buffer_south)),
        ("weight map", (margin, margin, weight_map_east, weight_map_top)),
        ("line buffer", (weight_map_east, line_buffer_south, plan["width"] - margin, inner_y)),
    ]


def region_of(x, y, named):
    for name, (left, bottom, right, top) in named:
        if left <= x < right and bottom <= y < top:
            return name
    return "other"


def read_congestion(path):
    edges = []
    entry = None
    for line in Path(path).read_text().splitlines():
        if VIOLATION.match(line):
            entry = {"kind": VIOLATION.match(line).group(1)}
            continue
        if entry is None:
            continue
        match = CONGESTION.search(line)
        if match:
            entry["overflow"] = int(match.group(3))
        match = BOX.search(line)
        if match:
            left, bottom, right, top = (float(value) for value in match.groups())
            entry["x"] = (left + right) / 2
            entry["y"] = (bottom + top) / 2
            if "overflow" not in entry:
                raise ValueError(f"{path}: an entry at {left} {bottom} has no congestion figure")
            edges.append(entry)
            entry = None
    return edges


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow and cell density by region of the L.")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", action="append", default=[], help="congestion report, may be repeated")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF for density and pins")
    args = parser.parse_args()

    check = load_floorplan_check()
    try:
        sizes = check.read_lef_sizes(args.lef)
        plan = read_plan(args.floorplan, sizes)
    except (OSError, KeyError, ValueError) as error:
        print(f"route_regions: FAIL, cannot read the floorplan ({type(error).__name__}: {error})")
        return 1
    named = regions(plan)
    for name, box in named:
        print(f"route_regions: {name:12s} x {box[0]:7.2f} to {box[2]:7.2f}, y {box[1]:7.2f} to {box[3]:7.2f} um")

    # Overflowing edges by region
    for report in args.congestion:
        try:
            edges = read_congestion(report)
        except (OSError, ValueError) as error:
            print(f"route_regions: FAIL, cannot read {report} ({error})")
            return 1
        counts = {}
        for edge in edges:
            name = region_of(edge["x"], edge["y"], named)
            count, overflow = counts.get(name, (0, 0))
            counts[name] = (count + 1, overflow + edge["overflow"])
        total = sum(edge["overflow"] for edge in edges)
        print(f"route_regions: {report}: {len(edges)} edges over capacity, overflow {total}")
        for name, _ in named + [("other", None)]:
            if name in counts:
                print(f"route_regions:   {name:12s} {counts[name][0]:5d} edges, overflow {counts[name][1]}")

    if not args.def_file:
        return 0

    # Cell density by region, on the rows outside SRAMs and their halos
    try:
        design = check.read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"route_regions: FAIL, cannot read {args.def_file} ({error})")
        return 1
    macros = []
    for boxes in plan["macros"].values():
        macros += [(box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO) for box in boxes]
    area = {name: 0.0 for name, _ in named}
    for component in design["components"]:
        master = component["master"]
        if master not in sizes or sizes[master][2] == "BLOCK" or TAP_OR_FILL.match(master):
            continue
        width, height, _ = sizes[master]
        name = region_of(component["x"] + width / 2, component["y"] + height / 2, named)
        if name in area:
            area[name] += width * height
    for name, (left, bottom, right, top) in named:
        free = (right - left) * (top - bottom)
        for box in macros:
            overlap_x = max(0.0, min(right, box[2]) - max(left, box[0]))
            overlap_y = max(0.0, min(top, box[3]) - max(bottom, box[1]))
            free -= overlap_x * overlap_y
        if free > 1.0:
            print(f"route_regions: {name:12s} cells {area[name]:8.1f} um2 on {free:8.1f} um2 free, "
                  f"density {area[name] / free:.1%}")

    # Span and spacing of the pixel pins on the west edge
    pixel = sorted(pin["y"] for pin in design["pins"] if pin["name"].startswith("pix_") and "y" in pin)
    if pixel:
        gaps = [upper - lower for lower, upper in zip(pixel, pixel[1:])]
        print(f"route_regions: {len(pixel)} pixel pins from y {pixel[0]:.2f} to {pixel[-1]:.2f} um "
              f"({pixel[-1] - pixel[0]:.2f} um), closest {min(gaps):.3f} um apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
