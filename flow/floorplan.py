#!/usr/bin/env python3
# L-shaped floorplan sizing
import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
SIDE_STEP = 1.08
CORE_MARGIN = 2.16
PIN_CHANNEL = 10.0
WEIGHT_MAP_CHANNEL = 4.0
BACK_GAP = 1.0
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
PAD_SIZE = 16.0

# Power mesh on M8 and M9, one pair of straps per pitch
MESH_WIDTH = 1.6
MESH_SPACING = 2.4
MESH_PITCH = 8.0
MESH_OFFSET = 2.0


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = [0.0, 0.0, None]
            elif words[0] == "CLASS" and name:
                sizes[name][2] = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name][0:2] = [float(words[1]), float(words[3])]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def count_masters(netlist, sizes):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    counts = {}
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def core_area(side):
    return (side - 2 * CORE_MARGIN) ** 2 - (side / 2) ** 2


def l_core_area(width, height, corner_x, corner_y):
    # An L of bounding box width x height with its inner corner at
    # (corner_x, corner_y), less the core margin on every edge
    return ((width - 2 * CORE_MARGIN) * (height - 2 * CORE_MARGIN)
            - (width - corner_x) * (height - corner_y))


def l_centroid_x(width, height, corner_x, corner_y):
    box = width * height
    notch = (width - corner_x) * (height - corner_y)
    return (box * width / 2 - notch * (corner_x + width) / 2) / (box - notch)


def side_for(area, utilization):
    low = 50.0
    high = 2000.0
    while high - low > 1e-4:
        mid = (low + high) / 2
        if core_area(mid) * utilization >= area:
            high = mid
        else:
            low = mid
    return high


def strap_centres(origin, limit, first):
    centres = []
    position = origin + MESH_OFFSET + first
    while position < limit:
        centres.append(position)
        position += MESH_PITCH
    return centres


def in_core(x, y, layout):
    low = CORE_MARGIN
    if x < low or y < low or x > layout["width"] - low or y > layout["height"] - low:
        return False
    return not (x > layout["corner_x"] - low and y > layout["corner_y"] - low)


def bump_sources(layout):
    # VSS straps come first in each pitch, VDD one width and spacing later.
    # The bump array stands where it stood for the requirements' L, relative
    # to the notch's inner corner: its centres move with the corner, while
    # the mesh stays anchored to the block's origin, so the source points are
    # the crossings of this mesh's straps under each bump that lies wholly
    # inside the core.
    width = layout["width"]
    height = layout["height"]
    shift_x, shift_y = layout["bump_shift"]
    step = MESH_WIDTH + MESH_SPACING
    offsets = {"VSS": 0.0, "VDD": step}
    bump_origin = {"VDD": BUMP_OFFSET, "VSS": 2 * BUMP_OFFSET}
    sources = {}
    pads = {}
    for net, first in offsets.items():
        columns = strap_centres(CORE_MARGIN, width - CORE_MARGIN, first)
        rows = strap_centres(CORE_MARGIN, height - CORE_MARGIN, first)
        points = []
        pads[net] = []
        centre_y = bump_origin[net] + shift_y
        while centre_y < height:
            centre_x = bump_origin[net] + shift_x
            while centre_x < width:
                corners = [(centre_x + dx, centre_y + dy)
                           for dx in (-PAD_SIZE / 2, PAD_SIZE / 2)
                           for dy in (-PAD_SIZE / 2, PAD_SIZE / 2)]
                if all(in_core(x, y, layout) for x, y in corners):
                    pads[net].append((round(centre_x, 3), round(centre_y, 3)))
                    for x in columns:
                        if abs(x - centre_x) > PAD_SIZE / 2:
                            continue
                        for y in rows:
                            if abs(y - centre_y) > PAD_SIZE / 2:
                                continue
                            if x > layout["corner_x"] - CORE_MARGIN and y > layout["corner_y"] - CORE_MARGIN:
                                continue
                            points.append((round(x, 3), round(y, 3)))
                centre_x += BUMP_PITCH
            centre_y += BUMP_PITCH
        sources[net] = points
    return sources, pads


def plan(cell_area, macro_area, utilization, frozen_side):
    needed = (cell_area + macro_area) / utilization
    derived = snap_up(side_for(cell_area + macro_area, utilization), SIDE_STEP)
    side = frozen_side if frozen_side else derived
    half = side / 2
    margin = CORE_MARGIN
    return {
        "needed": needed,
        "derived": derived,
        "side": side,
        "half": half,
        "margin": margin,
        "core": core_area(side),
        "die": side * side - half * half,
        "width": side,
        "height": side,
        "corner_x": half,
        "corner_y": half,
        "bump_shift": (0.0, 0.0),
        "legs": False,
    }


def plan_legs(west, south, notch, bump_corner):
    # An L given by its legs: the west leg's width, the south leg's height
    # and the notch's side. The notch stands at the northeast.
    width = west + notch
    height = south + notch
    margin = CORE_MARGIN
    return {
        "needed": 0.0,
        "derived": 0.0,
        "side": max(width, height),
        "half": 0.0,
        "margin": margin,
        "core": l_core_area(width, height, west, south),
        "die": width * height - notch * notch,
        "width": width,
        "height": height,
        "corner_x": west,
        "corner_y": south,
        "notch": notch,
        "bump_shift": (west - bump_corner[0], south - bump_corner[1]),
        "legs": True,
    }


def macro_sites(layout, sizes):
    margin = layout["margin"]
    sites = []

    # Weight map, two facing pairs on the south edge of the west leg
    width = sizes["fakeram7_2048x39"][0]
    x = margin
    for orient in ("MY", "R0", "MY", "R0"):
        x = snap_up(x, SITE_WIDTH)
        sites.append(("fakeram7_2048x39", x, margin, orient))
        x += width + (WEIGHT_MAP_CHANNEL if orient == "MY" else BACK_GAP)

    # Line buffer, tops against the notch, pins to the west
    width, height, _ = sizes["fakeram_256x128"]
    first = layout["corner_x"] + 15.0
    last = layout["width"] - margin - width
    top = snap_down(layout["corner_y"] - margin - height, M4_PITCH)
    for index in range(4):
        x = first + (last - first) * index / 3
        sites.append(("fakeram_256x128", snap_down(x, SITE_WIDTH), top, "R0"))

    # Column accumulators, flush with the south edge
    width = sizes["fakeram7_64x28"][0]
    for index in range(2):
        x = layout["corner_x"] + 40.0 + index * (width + PIN_CHANNEL)
        sites.append(("fakeram7_64x28", snap_down(x, SITE_WIDTH), margin, "R0"))
    return sites


def polygon(points):
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


def write_outputs(args, layout, sizes, sources):
    side = layout["side"]
    half = layout["half"]
    margin = layout["margin"]
    width = layout["width"]
    height = layout["height"]
    corner_x = layout["corner_x"]
    corner_y = layout["corner_y"]
    die = [(0, 0), (width, 0), (width, corner_y), (corner_x, corner_y), (corner_x, height), (0, height)]
    core = [(margin, margin), (width - margin, margin), (width - margin, corner_y - margin),
            (corner_x - margin, corner_y - margin), (corner_x - margin, height - margin), (margin, height - margin)]

    Path(args.out_mk).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out_mk).write_text(
        "# Generated L-shaped outline\n"
        f"export DIE_AREA = {polygon(die)}\n"
        f"export CORE_AREA = {polygon(core)}\n")

    wm_height = sizes["fakeram7_2048x39"][1]
    if layout["legs"]:
        # clk near the x of the L's centroid, the rest of the south ports
        # over the same 55 um as before
        south_low = snap_down(l_centroid_x(width, height, corner_x, corner_y), M4_PITCH)
        south_pins = (south_low, south_low + 55.0)
        lines = [
            "# Generated floorplan figures",
            f"set ::floorplan_extent {{{width:.3f} {height:.3f}}}",
            f"set ::floorplan_corner {{{corner_x:.3f} {corner_y:.3f}}}",
            f"set ::floorplan_notch {layout['notch']:.3f}",
            f"set ::floorplan_utilization_rule {{{args.utilization_rule[0]:.2f} {args.utilization_rule[1]:.2f}}}",
            f"set ::floorplan_margin {margin:.3f}",
            "set ::floorplan_macro_sites {",
        ]
    else:
        south_pins = (half - 15.0, half + 40.0)
        lines = [
            "# Generated floorplan figures",
            f"set ::floorplan_side {side:.3f}",
            f"set ::floorplan_half {half:.3f}",
            f"set ::floorplan_margin {margin:.3f}",
            "set ::floorplan_macro_sites {",
        ]
    for master, x, y, orient in macro_sites(layout, sizes):
        lines.append(f"  {{{master} {x:.3f} {y:.3f} {orient}}}")
    lines += [
        "}",
        f"set ::floorplan_west_pins {{{snap_up(margin + wm_height + 3.0, M4_PITCH):.3f} {height - margin - 0.5:.3f}}}",
        f"set ::floorplan_south_pins {{{south_pins[0]:.3f} {south_pins[1]:.3f}}}",
        f"set ::floorplan_mesh {{{MESH_WIDTH} {MESH_SPACING} {MESH_PITCH} {MESH_OFFSET}}}",
        "",
    ]
    Path(args.out_tcl).write_text("\n".join(lines))

    toml = ["# Bauru-AQE power sources", "", "[power]"]
    if layout["legs"]:
        toml[0] += ", generated by flow/floorplan.py from the bumps over the L; do not edit"
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        toml.append(f"sources.{net} = [{entries}]")
    Path(args.power_toml).parent.mkdir(parents=True, exist_ok=True)
    Path(args.power_toml).write_text("\n".join(toml) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.63)
    parser.add_argument("--side", type=float, default=0.0, help="frozen side in um, 0 to derive")
    parser.add_argument("--legs", type=float, nargs=2, metavar=("WEST", "SOUTH"),
                        help="the west leg's width and the south leg's height in um, in place of --side")
    parser.add_argument("--notch", type=float, default=0.0, help="the notch's side in um, with --legs")
    parser.add_argument("--bump-corner", type=float, nargs=2, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="with --legs, the inner corner of the L for which the bump array was laid out")
    parser.add_argument("--utilization-rule", type=float, nargs=2, default=(0.60, 0.72), metavar=("LOW", "HIGH"),
                        help="with --legs, the utilization range over the L core that the floorplan check holds")
    parser.add_argument("--pads", help="with --legs, a file that lists the bumps inside the core")
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-mk", required=True)
    parser.add_argument("--power-toml", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    counts = count_masters(args.netlist, sizes)
    cell_area = 0.0
    macro_area = 0.0
    macros = 0
    for master, count in counts.items():
        width, height, macro_class = sizes[master]
        if macro_class == "BLOCK":
            macro_area += count * width * height
            macros += count
        else:
            cell_area += count * width * height
    if macros != 10:
        sys.exit(f"floorplan: expected 10 SRAM macros in {args.netlist}, found {macros}")

    if args.legs:
        if args.side or args.notch <= 0.0:
            sys.exit("floorplan: --legs needs --notch and no --side")
        layout = plan_legs(args.legs[0], args.legs[1], args.notch, args.bump_corner)
    else:
        layout = plan(cell_area, macro_area, args.utilization, args.side)
    if layout["corner_x"] - CORE_MARGIN < 106.0:
        sys.exit(f"floorplan: the west leg of {layout['corner_x']:.2f} um is too narrow for the weight map")
    sources, pads = bump_sources(layout)
    write_outputs(args, layout, sizes, sources)
    if args.pads:
        rows = ["# Bumps wholly inside the L core: net, centre x and y in um, source points"]
        for net in ("VDD", "VSS"):
            for x, y in pads[net]:
                inside = sum(1 for px, py in sources[net]
                             if abs(px - x) <= PAD_SIZE / 2 and abs(py - y) <= PAD_SIZE / 2)
                rows.append(f"{net} {x:.3f} {y:.3f} {inside}")
        Path(args.pads).write_text("\n".join(rows) + "\n")

    print(f"floorplan: {sum(counts.values())} instances, cell area {cell_area:.1f} um2, "
          f"macro area {macro_area:.1f} um2")
    if layout["legs"]:
        print(f"floorplan: legs {layout['corner_x']:.2f} um west and {layout['corner_y']:.2f} um south, "
              f"notch {layout['notch']:.2f} um, bounding box {layout['width']:.2f} x {layout['height']:.2f} um")
    else:
        print(f"floorplan: side {layout['derived']:.2f} um derived at {args.utilization:.0%} "
              f"over the L core, {layout['side']:.2f} um used")
    print(f"floorplan: die {layout['die']:.1f} um2, core {layout['core']:.1f} um2, "
          f"utilization {(cell_area + macro_area) / layout['core']:.1%}")
    print(f"floorplan: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS source points "
          f"under {len(pads['VDD'])} VDD and {len(pads['VSS'])} VSS bumps")


if __name__ == "__main__":
    main()
