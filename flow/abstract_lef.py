#!/usr/bin/env python3
# L-shaped LEF abstract

import argparse
import re
import sys
import tomllib

OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MESH_LAYERS = ["M8", "M9"]

# Feed points closer than one pad belong to the same bump
PAD_SIZE = 16.0


def fail(message):
    print(f"abstract_lef: FAIL, {message}")
    sys.exit(1)


def read_spacings(path):
    spacings = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[:1] == ["SPACING"] and layer not in spacings:
                spacings[layer] = float(words[1])
    return spacings


def read_def(path):
    design = {"pins": [], "straps": [], "outline": None, "units": None}
    section = None
    entry = ""
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["outline"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    entry = ""
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    design["pins"].append(parse_pin(entry))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) .*?\( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match and match.group(1) in MESH_LAYERS:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["straps"].append((net, layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    if design["outline"] is None or design["units"] is None:
        fail(f"{path} has no DIEAREA or UNITS")
    return design


def parse_pin(entry):
    name = re.search(r"- (\S+)", entry).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", entry)
    use = re.search(r"\+ USE (\S+)", entry)
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not (direction and layer and place):
        fail(f"pin {name} has no direction, shape or location")
    if place.group(3) != "N":
        fail(f"pin {name} is placed {place.group(3)}, only N is read")
    x, y = int(place.group(1)), int(place.group(2))
    x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
    return {
        "name": name,
        "direction": direction.group(1),
        "use": use.group(1) if use else "SIGNAL",
        "layer": layer.group(1),
        "box": (x + x1, y + y1, x + x2, y + y2),
    }


def strap_box(strap):
    _, _, width, x1, y1, x2, y2 = strap
    half = width // 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)


def subtract(boxes, cut):
    pieces = []
    for box in boxes:
        x1, y1, x2, y2 = box
        if cut[0] >= x2 or cut[2] <= x1 or cut[1] >= y2 or cut[3] <= y1:
            pieces.append(box)
            continue
        if cut[1] > y1:
            pieces.append((x1, y1, x2, cut[1]))
        if cut[3] < y2:
            pieces.append((x1, cut[3], x2, y2))
        low, high = max(y1, cut[1]), min(y2, cut[3])
        if cut[0] > x1:
            pieces.append((x1, low, cut[0], high))
        if cut[2] < x2:
            pieces.append((cut[2], low, x2, high))
    return pieces


def l_shape(outline):
    # The six vertices of an L whose missing quarter is the northeast one
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if len(outline) != 6 or len(xs) != 3 or len(ys) != 3:
        fail(f"the die is not an L: {outline}")
    if (xs[2], ys[2]) in outline or (xs[1], ys[1]) not in outline:
        fail(f"the notch of the die is not its northeast corner: {outline}")
    south = (xs[0], ys[0], xs[2], ys[1])
    west = (xs[0], ys[1], xs[1], ys[2])
    notch = (xs[1], ys[1], xs[2], ys[2])
    return south, west, notch


def check_pin_edges(pins, south, notch):
    for pin in pins:
        x1, y1, x2, y2 = pin["box"]
        on_west = x1 == south[0]
        on_south = y1 == south[1]
        if not (on_west or on_south):
            fail(f"pin {pin['name']} is not on the west or south edge")
        if x2 > notch[0] and y2 > notch[1]:
            fail(f"pin {pin['name']} lies in the notch")


def edge_obstructions(south, west, pins, spacing):
    # Keep a window of one spacing around each pin free, so that the
    # router can reach the pin from outside the block. Only the strips
    # along the two pin edges are cut, the rest stays whole.
    if not pins:
        return [south, west]
    depth = max(min(pin["box"][2] - south[0], pin["box"][3] - south[1]) for pin in pins) + spacing
    west_strip = (south[0], south[1], south[0] + depth, west[3])
    south_strip = (south[0] + depth, south[1], south[2], south[1] + depth)
    boxes = subtract(subtract([south, west], west_strip), south_strip)
    strips = [west_strip, south_strip]
    for pin in pins:
        x1, y1, x2, y2 = pin["box"]
        if x1 == south[0]:
            window = (x1, y1 - spacing, x1 + depth, y2 + spacing)
        else:
            window = (x1 - spacing, y1, x2 + spacing, y1 + depth)
        strips = subtract(strips, window)
    return boxes + strips


def bump_ports(sources, straps, design_units):
    ports = []
    reach = PAD_SIZE * design_units
    for net, points in sorted(sources.items()):
        clusters = []
        for x, y in sorted((round(x * design_units), round(y * design_units)) for _, x, y in points):
            for cluster in clusters:
                if any(abs(x - cx) <= reach and abs(y - cy) <= reach for cx, cy in cluster):
                    cluster.append((x, y))
                    break
            else:
                clusters.append([(x, y)])
        for cluster in clusters:
            shapes = []
            columns = sorted({x for x, _ in cluster})
            rows = sorted({y for _, y in cluster})
            vertical = [strap for strap in straps if strap[0] == net and strap[3] == strap[5]]
            horizontal = [strap for strap in straps if strap[0] == net and strap[4] == strap[6]]
            column_straps = [find_strap(vertical, x, rows[0], net) for x in columns]
            row_straps = [find_strap(horizontal, columns[0], y, net) for y in rows]
            low_x = min(strap_box(strap)[0] for strap in column_straps)
            high_x = max(strap_box(strap)[2] for strap in column_straps)
            low_y = min(strap_box(strap)[1] for strap in row_straps)
            high_y = max(strap_box(strap)[3] for strap in row_straps)
            for strap in column_straps:
                box = strap_box(strap)
                shapes.append((strap[1], (box[0], low_y, box[2], high_y)))
            for strap in row_straps:
                box = strap_box(strap)
                shapes.append((strap[1], (low_x, box[1], high_x, box[3])))
            ports.append((net, shapes))
    return ports


def find_strap(straps, x, y, net):
    for strap in straps:
        x1, y1, x2, y2 = strap_box(strap)
        if x1 <= x <= x2 and y1 <= y <= y2:
            return strap
    fail(f"no {net} strap of the mesh under the feed point ({x}, {y})")


def microns(value, units):
    return f"{value / units:.3f}"


def rect(box, units):
    return "RECT " + " ".join(microns(value, units) for value in box) + " ;"


def write_lef(path, design, spacings, ports, header):
    units = design["units"]
    south, west, _ = l_shape(design["outline"])
    width = south[2] - south[0]
    height = west[3] - south[1]
    signal_pins = sorted((pin for pin in design["pins"] if pin["use"] == "SIGNAL"), key=lambda pin: pin["name"])
    lines = [f"# {line}" if line else "#" for line in header]
    lines += [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {units} ;",
        "END UNITS",
        "",
        "MACRO aqe",
        "  CLASS BLOCK ;",
        "  FOREIGN aqe 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {microns(width, units)} BY {microns(height, units)} ;",
        "  SYMMETRY X Y ;",
    ]

    # Signal pins, as the layout places them
    for pin in signal_pins:
        lines += [
            f"  PIN {pin['name']}",
            f"    DIRECTION {pin['direction']} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {pin['layer']} ;",
            f"        {rect(pin['box'], units)}",
            "    END",
            f"  END {pin['name']}",
        ]

    # Supply pins, one port for each bump
    pin_shapes = []
    for net in sorted({net for net, _ in ports}):
        use = "GROUND" if net == "VSS" else "POWER"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for port_net, shapes in ports:
            if port_net != net:
                continue
            lines.append("    PORT")
            for layer in MESH_LAYERS:
                boxes = [box for shape_layer, box in shapes if shape_layer == layer]
                if boxes:
                    lines.append(f"      LAYER {layer} ;")
                    lines += [f"        {rect(box, units)}" for box in sorted(boxes)]
                    pin_shapes += [(layer, box) for box in boxes]
            lines.append("    END")
        lines.append(f"  END {net}")

    # Obstructions over the L, and the rest of the mesh
    lines.append("  OBS")
    for layer in OBSTRUCTED_LAYERS:
        layer_pins = [pin for pin in signal_pins if pin["layer"] == layer]
        boxes = edge_obstructions(south, west, layer_pins, round(spacings.get(layer, 0) * units))
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(box, units)}" for box in sorted(boxes)]
    for layer in MESH_LAYERS:
        boxes = []
        for strap in design["straps"]:
            if strap[1] != layer:
                continue
            pieces = [strap_box(strap)]
            for shape_layer, box in pin_shapes:
                if shape_layer == layer:
                    pieces = subtract(pieces, box)
            boxes += pieces
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(box, units)}" for box in sorted(set(boxes))]

    # The outline itself, since SIZE can give only the bounding box
    outline = " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in design["outline"])
    lines += ["    LAYER OVERLAP ;", f"      POLYGON {outline} ;", "  END", "END aqe", "", "END LIBRARY"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--power-toml", required=True)
    parser.add_argument("--header", default="aqe abstract, drawn by flow/abstract_lef.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"abstract_lef: reading {args.def_path}")
    design = read_def(args.def_path)
    spacings = read_spacings(args.tech_lef)
    with open(args.power_toml, "rb") as toml:
        sources = tomllib.load(toml)["power"]["sources"]

    south, _, notch = l_shape(design["outline"])
    signal_pins = [pin for pin in design["pins"] if pin["use"] == "SIGNAL"]
    check_pin_edges(signal_pins, south, notch)
    ports = bump_ports(sources, design["straps"], design["units"])

    write_lef(args.out, design, spacings, ports, [args.header])
    counts = {net: sum(1 for port_net, _ in ports if port_net == net) for net in sorted(sources)}
    print(f"abstract_lef: {len(signal_pins)} signal pins, bumps " + ", ".join(f"{net} {count}" for net, count in counts.items()))
    print(f"abstract_lef: wrote {args.out}")


if __name__ == "__main__":
    main()
