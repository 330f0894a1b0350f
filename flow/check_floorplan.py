#!/usr/bin/env python3
# Floorplan check on a placed or routed DEF
import argparse
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.01
UTILIZATION_RANGE = (0.60, 0.72)
PIN_CHANNEL = 10.0
WEIGHT_MAP_CHANNEL = 4.0
SOUTH_PORTS = ("clk", "rst_n", "ring_", "qp_", "scan_")

# Filler and decap cells take every free site after routing, so a routed
# DEF leaves them out of the utilization. Taps count, as in the placed DEF.
FILL_CELL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, problems):
        if problems:
            self.failures += 1
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     and {len(problems) - 10} more")
        else:
            print(f"pass {name}")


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


def read_floorplan(path):
    text = Path(path).read_text()
    values = dict(re.findall(r"set ::floorplan_(\w+) (\{[^}]*\}|\S+)", text))
    sites = re.findall(r"\{(\w+) (\S+) (\S+) (\w+)\}", text)
    plan = {
        "margin": float(values["margin"]),
        "sites": [(master, float(x), float(y), orient) for master, x, y, orient in sites],
        "utilization": UTILIZATION_RANGE,
    }
    if "corner" in values:
        # An L given by its legs, with its own utilization rule
        plan["width"], plan["height"] = (float(word) for word in values["extent"].strip("{}").split())
        plan["corner_x"], plan["corner_y"] = (float(word) for word in values["corner"].strip("{}").split())
        plan["utilization"] = tuple(float(word) for word in values["utilization_rule"].strip("{}").split())
    else:
        plan["width"] = plan["height"] = float(values["side"])
        plan["corner_x"] = plan["corner_y"] = float(values["half"])
    return plan


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [item.strip() for item in body.split(";") if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"DIEAREA (.*?);", text).group(1)
    die = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]

    components = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        match = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        status, x, y, orient = match.groups() if match else ("UNPLACED", 0, 0, "N")
        components.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "status": status,
            "x": float(x) / units,
            "y": float(y) / units,
            "orient": orient,
        })

    pins = []
    for item in statements(text, "PINS"):
        name = item.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        use = re.search(r"\+ USE (\w+)", item)
        pin = {"name": name, "use": use.group(1) if use else "SIGNAL", "placed": bool(place)}
        if layer and place:
            left, bottom, right, top = (float(value) / units for value in layer.groups()[1:])
            x = float(place.group(2)) / units
            y = float(place.group(3)) / units
            pin.update(layer=layer.group(1), box=(x + left, y + bottom, x + right, y + top), x=x, y=y)
        pins.append(pin)

    wires = []
    for item in statements(text, "SPECIALNETS"):
        net = item.split()[1]
        pattern = r"(?:ROUTED|NEW) (\w+) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\S+) (\S+) (?:-?\d+ )?\)"
        for layer, width, x1, y1, x2, y2 in re.findall(pattern, item):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / units / 2
            xs = sorted((float(x1) / units, float(x2) / units))
            ys = sorted((float(y1) / units, float(y2) / units))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            wires.append({"net": net, "layer": layer, "box": box})

    signal_layers = {}
    for item in statements(text, "NETS"):
        net = item.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", item):
            signal_layers.setdefault(layer, net)
    return {"die": die, "components": components, "pins": pins, "wires": wires, "signal_layers": signal_layers}


def component_box(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def in_notch(box, plan):
    return box[2] > plan["corner_x"] + TOLERANCE and box[3] > plan["corner_y"] + TOLERANCE


def l_area(plan):
    margin = plan["margin"]
    return ((plan["width"] - 2 * margin) * (plan["height"] - 2 * margin)
            - (plan["width"] - plan["corner_x"]) * (plan["height"] - plan["corner_y"]))


def check_outline(report, design, plan):
    width = plan["width"]
    height = plan["height"]
    corner_x = plan["corner_x"]
    corner_y = plan["corner_y"]
    expected = [(0, 0), (width, 0), (width, corner_y), (corner_x, corner_y), (corner_x, height), (0, height)]
    die = design["die"]
    problems = []
    if sorted(die) != sorted((round(x, 3), round(y, 3)) for x, y in expected):
        problems.append(f"die {die} is not the L of {width} x {height} um with its corner at {corner_x} {corner_y}")
    if width == height and corner_x == corner_y == width / 2:
        report.check(f"outline is the L of side {width:.2f} um", problems)
    else:
        report.check(f"outline is the L of {width:.2f} x {height:.2f} um with its inner corner at "
                     f"{corner_x:.2f} {corner_y:.2f} um", problems)


def check_utilization(report, design, plan, sizes):
    cells = 0.0
    macros = 0.0
    fill = 0
    for component in design["components"]:
        width, height, macro_class = sizes[component["master"]]
        if FILL_CELL.match(component["master"]):
            fill += 1
        elif macro_class == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    core = l_area(plan)
    utilization = (cells + macros) / core
    low, high = plan["utilization"]
    problems = []
    if not low <= utilization <= high:
        problems.append(f"utilization {utilization:.1%} is outside {low:.0%} to {high:.0%}")
    print(f"     cells {cells:.1f} um2, macros {macros:.1f} um2, L core {core:.1f} um2, {fill} filler and decap cells left out")
    report.check(f"utilization over the L {utilization:.1%}", problems)


def check_keepouts(report, design, plan, sizes, halo):
    problems = []
    unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
    problems += [f"{name} is not placed" for name in unplaced]
    macros = []
    cells = []
    for component in design["components"]:
        if component["status"] == "UNPLACED":
            continue
        box = component_box(component, sizes)
        if in_notch(box, plan):
            problems.append(f"{component['name']} lies in the notch at {box[0]:.2f} {box[1]:.2f}")
        if sizes[component["master"]][2] == "BLOCK":
            macros.append((component["name"], box))
        else:
            cells.append((component["name"], box))
    for pin in design["pins"]:
        if pin.get("box") and in_notch(pin["box"], plan):
            problems.append(f"pin {pin['name']} lies in the notch")
    for wire in design["wires"]:
        if in_notch(wire["box"], plan):
            problems.append(f"{wire['net']} wire on {wire['layer']} lies in the notch")
            break
    report.check("nothing in the notch", problems)

    problems = []
    for name, box in macros:
        keepout = (box[0] - halo[0] + TOLERANCE, box[1] - halo[1] + TOLERANCE,
                   box[2] + halo[0] - TOLERANCE, box[3] + halo[1] - TOLERANCE)
        for cell, cell_box in cells:
            if (cell_box[0] < keepout[2] and cell_box[2] > keepout[0]
                    and cell_box[1] < keepout[3] and cell_box[3] > keepout[1]):
                problems.append(f"{cell} inside the halo of {name}")
    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if (box[0] < other_box[2] - TOLERANCE and other_box[0] < box[2] - TOLERANCE
                    and box[1] < other_box[3] - TOLERANCE and other_box[1] < box[3] - TOLERANCE):
                problems.append(f"{name} overlaps {other}")
    report.check(f"SRAM halos of {halo[0]} x {halo[1]} um are free of cells", problems)


def check_macros(report, design, plan, sizes):
    corner_x = plan["corner_x"]
    corner_y = plan["corner_y"]
    margin = plan["margin"]
    by_master = {}
    for component in design["components"]:
        if sizes[component["master"]][2] == "BLOCK":
            by_master.setdefault(component["master"], []).append(component)

    problems = []
    for master in sorted(by_master):
        members = sorted(by_master[master], key=lambda c: c["name"])
        sites = [site for site in plan["sites"] if site[0] == master]
        if len(members) != len(sites):
            problems.append(f"{len(members)} {master} for {len(sites)} sites")
            continue
        for component, (_, x, y, orient) in zip(members, sites):
            def_orient = {"R0": "N", "MY": "FN"}[orient]
            if abs(component["x"] - x) > TOLERANCE or abs(component["y"] - y) > TOLERANCE:
                problems.append(f"{component['name']} at {component['x']:.3f} {component['y']:.3f}, site {x} {y}")
            if component["orient"] != def_orient:
                problems.append(f"{component['name']} is {component['orient']}, site {orient}")
            if component["status"] not in ("FIXED", "FIRM"):
                problems.append(f"{component['name']} is {component['status']}")
    report.check("SRAMs on their floorplan sites", problems)

    # Weight map: two facing pairs on the south edge of the west leg
    problems = []
    weight_map = sorted(by_master.get("fakeram7_2048x39", []), key=lambda c: c["x"])
    if [c["orient"] for c in weight_map] != ["FN", "N", "FN", "N"]:
        problems.append(f"orientations west to east {[c['orient'] for c in weight_map]}, want MY R0 MY R0")
    boxes = [component_box(c, sizes) for c in weight_map]
    for box in boxes:
        if abs(box[1] - margin) > TOLERANCE or box[2] > corner_x - margin + TOLERANCE:
            problems.append(f"weight-map macro at {box[0]:.2f} {box[1]:.2f} is off the west leg's south edge")
    for index in (0, 2):
        if index + 1 < len(boxes) and boxes[index + 1][0] - boxes[index][2] < WEIGHT_MAP_CHANNEL - TOLERANCE:
            problems.append(f"pin channel of {boxes[index + 1][0] - boxes[index][2]:.2f} um between a facing pair")
    report.check("weight map stands as two facing pairs", problems)

    # Line buffer: tops against the notch edge, pins to the west
    problems = []
    line_buffer = sorted(by_master.get("fakeram_256x128", []), key=lambda c: c["x"])
    previous_east = corner_x - margin
    for component in line_buffer:
        box = component_box(component, sizes)
        if component["orient"] != "N":
            problems.append(f"{component['name']} is {component['orient']}, its pins must face west")
        if abs(box[3] - (corner_y - margin)) > 0.05:
            problems.append(f"{component['name']} top at {box[3]:.2f}, notch edge at {corner_y - margin:.2f}")
        if box[0] - previous_east < PIN_CHANNEL - TOLERANCE:
            problems.append(f"{component['name']} has {box[0] - previous_east:.2f} um for its pins")
        previous_east = box[2]
    report.check("line buffer against the notch, pins west", problems)

    problems = []
    lowest_buffer = min((component_box(c, sizes)[1] for c in line_buffer), default=corner_y)
    for component in by_master.get("fakeram7_64x28", []):
        box = component_box(component, sizes)
        if component["orient"] != "N":
            problems.append(f"{component['name']} is {component['orient']}, its pins must face west")
        if abs(box[1] - margin) > TOLERANCE or box[3] > lowest_buffer or box[0] < corner_x - 20.0:
            problems.append(f"{component['name']} at {box[0]:.2f} {box[1]:.2f} is outside the south band")
    report.check("column accumulators in the south band", problems)


def pin_edge(pin, plan):
    left, bottom, right, top = pin["box"]
    corner_x = plan["corner_x"]
    corner_y = plan["corner_y"]
    if left <= TOLERANCE:
        return "west"
    if bottom <= TOLERANCE:
        return "south"
    if abs(right - plan["width"]) <= TOLERANCE and top <= corner_y + TOLERANCE:
        return "east"
    if abs(top - plan["height"]) <= TOLERANCE and right <= corner_x + TOLERANCE:
        return "north"
    if abs(right - corner_x) <= TOLERANCE or abs(left - corner_x) <= TOLERANCE:
        return "notch"
    if abs(top - corner_y) <= TOLERANCE or abs(bottom - corner_y) <= TOLERANCE:
        return "notch"
    return "inside"


def centroid_x(plan):
    box = plan["width"] * plan["height"]
    notch = (plan["width"] - plan["corner_x"]) * (plan["height"] - plan["corner_y"])
    return (box * plan["width"] / 2 - notch * (plan["corner_x"] + plan["width"]) / 2) / (box - notch)


def check_pins(report, design, plan, sizes):
    pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    problems = []
    for pin in pins:
        if not pin.get("box"):
            problems.append(f"{pin['name']} is not placed")
            continue
        pin["edge"] = pin_edge(pin, plan)
        if pin["edge"] == "notch":
            problems.append(f"{pin['name']} at {pin['x']:.3f} {pin['y']:.3f} is on a notch edge")
            continue
        if pin["edge"] == "inside":
            problems.append(f"{pin['name']} at {pin['x']:.3f} {pin['y']:.3f} is off the die edge")
            continue
        if pin["layer"] in ("M8", "M9"):
            problems.append(f"{pin['name']} is on {pin['layer']}, kept for the supply")
        expected = "west" if pin["name"].startswith("pix_") else "south"
        if not pin["name"].startswith(("pix_",) + SOUTH_PORTS):
            expected = None
        if expected and pin["edge"] != expected:
            problems.append(f"{pin['name']} is on the {pin['edge']} edge, not the {expected}")
    report.check("pins on their edges, none on the notch", problems)
    placed = [pin for pin in pins if pin.get("edge")]

    # Pixel pins above the weight map, pixel by pixel
    problems = []
    weight_map_top = max((component_box(c, sizes)[3] for c in design["components"]
                          if c["master"] == "fakeram7_2048x39"), default=0.0)
    pixel_pins = [pin for pin in placed if pin["name"].startswith("pix_")]
    for pin in pixel_pins:
        if pin["box"][1] < weight_map_top:
            problems.append(f"{pin['name']} at y {pin['y']:.2f} is below the weight map top {weight_map_top:.2f}")
    data = sorted((pin for pin in pixel_pins if "_tdata[" in pin["name"]), key=lambda pin: pin["y"])
    groups = []
    for pin in data:
        stream, bit = re.match(r"pix_(src|flt)_tdata\[(\d+)\]", pin["name"]).groups()
        groups.append((int(bit) // 10, stream))
    pixels = [pixel for pixel, _ in groups]
    if pixels != sorted(pixels):
        problems.append("pixel data pins are not in pixel order along the edge")
    for start in range(0, len(groups), 20):
        block = groups[start:start + 20]
        if len({pixel for pixel, _ in block}) != 1:
            problems.append(f"pins {start} to {start + 19} mix pixels")
            continue
        streams = [stream for _, stream in block]
        runs = sum(1 for index in range(1, len(streams)) if streams[index] != streams[index - 1])
        if runs != 1:
            problems.append(f"pixel {block[0][0]}: source and filtered bits are not side by side")
    report.check("pixel pins pixel by pixel above the weight map", problems)

    # South edge order: clock and reset, offset stream and ring, then scan
    problems = []
    south = {pin["name"]: pin["x"] for pin in placed if pin["edge"] == "south"}
    centroid = centroid_x(plan)
    for name in ("clk", "rst_n"):
        if name in south and abs(south[name] - centroid) > 0.05 * plan["width"]:
            problems.append(f"{name} at x {south[name]:.2f}, the L's centroid at {centroid:.2f}")
    offset = [x for name, x in south.items() if name.startswith("qp_")]
    scan = [x for name, x in south.items() if name.startswith("scan_")]
    if offset and scan and min(scan) < max(offset):
        problems.append("scan pins are not east of the offset port")
    report.check("south pins in order, scan east of the offset port", problems)


def check_layers(report, design, settings):
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for layer in ("M8", "M9"):
        if layer in design["signal_layers"]:
            problems.append(f"signal net {design['signal_layers'][layer]} is routed on {layer}")
        nets = {wire["net"] for wire in design["wires"] if wire["layer"] == layer}
        if nets - {"VDD", "VSS"}:
            problems.append(f"{layer} carries {sorted(nets - {'VDD', 'VSS'})}")
        if not nets:
            problems.append(f"{layer} has no supply mesh")
    report.check("signals on M1 to M7, M8 and M9 for the supply", problems)


def check_sources(report, design, power_toml):
    with open(power_toml, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    problems = []
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        if not points:
            problems.append(f"{net} has no source points")
        straps = [wire["box"] for wire in design["wires"] if wire["net"] == net and wire["layer"] == "M9"]
        for layer, x, y in points:
            on_strap = any(box[0] - TOLERANCE <= x <= box[2] + TOLERANCE
                           and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE for box in straps)
            if layer != "M9" or not on_strap:
                problems.append(f"{net} source {layer} {x} {y} is not on an M9 strap of {net}")
    report.check("power sources on the M9 straps of their nets", problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--power-toml", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    print(f"floorplan check: reading {args.def_file}")
    try:
        sizes = read_lef_sizes(args.lef)
        plan = read_floorplan(args.floorplan)
        settings = read_make_settings(args.config)
        design = read_def(args.def_file)
    except (OSError, KeyError, ValueError, AttributeError) as error:
        sys.exit(f"floorplan check: FAIL, cannot read the inputs ({type(error).__name__}: {error})")
    missing = sorted({c["master"] for c in design["components"]} - set(sizes))
    if missing:
        sys.exit(f"floorplan check: no LEF for {', '.join(missing[:5])}")
    halo = (float(settings.get("MACRO_ROWS_HALO_X", 2)), float(settings.get("MACRO_ROWS_HALO_Y", 2)))

    report = Report()
    check_outline(report, design, plan)
    check_utilization(report, design, plan, sizes)
    check_keepouts(report, design, plan, sizes, halo)
    check_macros(report, design, plan, sizes)
    check_pins(report, design, plan, sizes)
    check_layers(report, design, settings)
    check_sources(report, design, args.power_toml)

    if report.failures:
        print(f"floorplan check: FAIL, {report.failures} checks failed")
        sys.exit(1)
    print("floorplan check: PASS")


if __name__ == "__main__":
    main()
