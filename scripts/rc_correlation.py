#!/usr/bin/env python3
# Router's wire estimate against the extraction, by net class

import argparse
import collections
import statistics
import sys

CLASSES = (("weight_map", "weight map inputs"), ("shared", "  to all four macros"), ("sram", "other SRAM inputs"),
           ("clock", "clock nets"), ("signal", "other signal nets"))
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
FITTED = ("M2", "M3", "M4", "M5", "M6", "M7")


def plain(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("cap", "res", "delays")

    def __init__(self, cap):
        self.cap = cap
        self.res = 0.0
        self.delays = {}


def elmore(root, pins, node_cap, edges, pin_cap):
    """Elmore delay in ps from the driver to each pin, over a spanning tree of the resistors"""
    for pin, cap in pin_cap.items():
        if pin in pins:
            node_cap[pins[pin]] = node_cap.get(pins[pin], 0.0) + cap * 1e-3
    adjacent = collections.defaultdict(list)
    for a, b, r in edges:
        adjacent[a].append((b, r))
        adjacent[b].append((a, r))
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, r in adjacent[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    below = dict.fromkeys(order, 0.0)
    for node in reversed(order):
        below[node] += node_cap.get(node, 0.0)
        up = parent[node][0]
        if up is not None:
            below[up] += below[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * below[node]
    return {pin: delay[node] for pin, node in pins.items() if node in delay and node != root}


def read_spef(path, pin_caps, wanted):
    """Capacitance (fF), resistance (ohm) and Elmore delay to each sink (ps) of the wanted nets"""
    names = {}
    nets = {}
    in_map = False
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                in_map = True
                continue
            if in_map:
                if len(words) == 2 and head[1:].isdigit():
                    names[head] = plain(words[1])
                    continue
                in_map = False
            if head == "*D_NET":
                name = names.get(words[1], plain(words[1]))
                net = None
                if name in wanted:
                    net_id = words[1]
                    net = Net(float(words[2]) * 1e3)
                    pins = {}
                    root = None
                    node_cap = {}
                    edges = []
                    section = None
                continue
            if net is None:
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                if root is not None:
                    net.delays = elmore(root, pins, node_cap, edges, pin_caps.get(name, {}))
                nets[name] = net
                net = None
            elif section == "*CONN" and head in ("*I", "*P"):
                node = words[1]
                if head == "*I":
                    inst, _, port = node.rpartition(":")
                    pin = names.get(inst, plain(inst)) + "/" + port
                    drives = words[2] == "O"
                else:
                    pin = names.get(node, plain(node))
                    drives = words[2] == "I"
                if drives:
                    root = node
                else:
                    pins[pin] = node
            elif section == "*CAP":
                if len(words) == 3:
                    node_cap[words[1]] = node_cap.get(words[1], 0.0) + float(words[2])
                else:
                    own = words[1] if words[1].startswith(net_id + ":") or words[1] in pins.values() else words[2]
                    node_cap[own] = node_cap.get(own, 0.0) + float(words[3])
            elif section == "*RES":
                r = float(words[3])
                net.res += r
                edges.append((words[1], words[2], r))
    return nets


def read_nets(path):
    classes = {}
    reach = {}
    pin_caps = {}
    pin_net = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            name = plain(fields[0])
            classes[name] = fields[1]
            reach[name] = int(fields[2])
            caps = {}
            for sink in fields[4].split():
                pin, _, cap = sink.rpartition("=")
                caps[plain(pin)] = float(cap)
                pin_net[plain(pin)] = name
            pin_caps[name] = caps
    return classes, reach, pin_caps, pin_net


def read_lengths(path):
    lengths = {"grt": {}, "drt": {}}
    with open(path) as table:
        for line in table:
            words = line.split()
            if words[0] == "tool":
                header = [word[:-3] for word in words]
                continue
            lengths[words[0].rstrip(":")][plain(words[1])] = {
                header[i]: float(words[i]) for i in range(5, len(words)) if header[i] in LAYERS}
    return lengths


def read_ends(path):
    ends = {"max": {}, "min": {}}
    with open(path) as table:
        for line in table:
            side, pin, slack, _ = line.rstrip("\n").split("\t")
            ends[side].setdefault(pin, float(slack))
    return ends


def read_pins(path):
    delays = {}
    with open(path) as table:
        for line in table:
            pin, _, _, late, early = line.rstrip("\n").split("\t")
            if late != "-" and early != "-":
                delays[pin] = (float(late), float(early))
    return delays


def members(label, classes, reach):
    if label == "shared":
        return [n for n, c in classes.items() if c == "weight_map" and reach[n] == 4]
    return [n for n, c in classes.items() if c == label]


def spread(values):
    if not values:
        return "-", "-"
    return f"{statistics.mean(values):+.2f}", f"{max(values, key=abs):+.2f}"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def class_table(classes, reach, estimate, signoff, lengths):
    print("\nEstimate minus extraction by class: wire capacitance (fF), resistance (ohm) and Elmore delay to the")
    print("slowest sink (ps), as mean and worst, and the global route's length over the routed length\n")
    print(f"{'class':<22} {'nets':>6} {'C mean':>7} {'C worst':>8} {'C ratio':>7} {'R mean':>8} {'R worst':>8}"
          f" {'T mean':>7} {'T worst':>8} {'T est':>6} {'T ext':>6} {'length':>6}")
    for label, title in CLASSES:
        nets = [n for n in members(label, classes, reach) if n in estimate and n in signoff]
        if not nets:
            continue
        d_delay = []
        t_est = []
        t_ext = []
        for n in nets:
            common = set(estimate[n].delays) & set(signoff[n].delays)
            if common:
                sink = max(common, key=lambda pin: signoff[n].delays[pin])
                t_est.append(estimate[n].delays[sink])
                t_ext.append(signoff[n].delays[sink])
                d_delay.append(t_est[-1] - t_ext[-1])
        d_cap = spread([estimate[n].cap - signoff[n].cap for n in nets])
        d_res = spread([estimate[n].res - signoff[n].res for n in nets])
        cap_ratio = sum(estimate[n].cap for n in nets) / max(1e-9, sum(signoff[n].cap for n in nets))
        global_length = sum(sum(lengths["grt"].get(n, {}).values()) for n in nets)
        routed_length = sum(sum(lengths["drt"].get(n, {}).values()) for n in nets)
        print(f"{title:<22} {len(nets):>6} {d_cap[0]:>7} {d_cap[1]:>8} {cap_ratio:>7.3f} {d_res[0]:>8} {d_res[1]:>8}"
              f" {spread(d_delay)[0]:>7} {spread(d_delay)[1]:>8} {statistics.mean(t_est):>6.2f}"
              f" {statistics.mean(t_ext):>6.2f} {global_length / max(routed_length, 1e-9):>6.3f}")


def layer_table(classes, reach, lengths):
    print("\nLength by layer in um, global route against routed wires\n")
    print(f"{'class':<22} " + " ".join(f"{layer + ' GR':>8} {layer + ' DR':>8}" for layer in FITTED))
    for label, title in CLASSES:
        nets = members(label, classes, reach)
        cells = []
        for layer in FITTED:
            cells.append(f"{sum(lengths['grt'].get(n, {}).get(layer, 0.0) for n in nets):>8.0f}")
            cells.append(f"{sum(lengths['drt'].get(n, {}).get(layer, 0.0) for n in nets):>8.0f}")
        print(f"{title:<22} " + " ".join(cells))


def worst_nets(classes, reach, estimate, signoff, lengths, label, count):
    print(f"\nWorst sinks of the {label} nets, Elmore delay of the estimate and the extraction (ps),"
          " and length by layer M2 to M7 (um), global route | routed\n")
    rows = []
    for n in members(label, classes, reach):
        if n in estimate and n in signoff:
            for pin in set(estimate[n].delays) & set(signoff[n].delays):
                rows.append((estimate[n].delays[pin] - signoff[n].delays[pin], n, pin))
    rows.sort(reverse=True)
    for gap, n, pin in rows[:count]:
        routes = " | ".join(" ".join(f"{lengths[tool].get(n, {}).get(layer, 0.0):4.0f}" for layer in FITTED)
                            for tool in ("grt", "drt"))
        print(f"  {gap:+7.2f} {estimate[n].delays[pin]:7.2f} {signoff[n].delays[pin]:7.2f}  {routes}  {n} {pin}")


def pin_table(pin_net, reach, files):
    est_ss, ext_ss, est_ff, ext_ff = (read_pins(path) for path in files)
    print("\nWire delay to the SRAM inputs in the timer, estimate minus extraction (ps), late at SS and early at FF\n")
    print(f"{'inputs':<30} {'pins':>5} {'SS mean':>8} {'SS worst':>9} {'FF mean':>8} {'FF worst':>9}"
          f" {'SS est':>7} {'SS ext':>7}")
    groups = (
        ("weight map, net to all four", lambda pin: "g_wm[" in pin and reach.get(pin_net.get(pin), 0) == 4),
        ("weight map, other nets", lambda pin: "g_wm[" in pin and reach.get(pin_net.get(pin), 0) < 4),
        ("other SRAMs", lambda pin: "g_wm[" not in pin),
    )
    for title, member in groups:
        pins = [pin for pin in ext_ss if member(pin) and pin in est_ss and pin in est_ff and pin in ext_ff]
        if not pins:
            continue
        late = spread([est_ss[pin][0] - ext_ss[pin][0] for pin in pins])
        early = spread([est_ff[pin][1] - ext_ff[pin][1] for pin in pins])
        print(f"{title:<30} {len(pins):>5} {late[0]:>8} {late[1]:>9} {early[0]:>8} {early[1]:>9}"
              f" {statistics.mean(est_ss[pin][0] for pin in pins):>7.2f}"
              f" {statistics.mean(ext_ss[pin][0] for pin in pins):>7.2f}")


def sram_hold_table(estimate_ends, signoff_ends, pin_net, reach):
    print("\nHold slack at the SRAM inputs at FF, estimate minus extraction (ps); the hold repair's extra")
    print("uncertainty at the SRAM clock pins has to cover the positive side\n")
    print(f"{'inputs':<30} {'pins':>5} {'mean':>7} {'99%':>7} {'worst':>7} {'least extracted slack':>22}")
    estimate = estimate_ends["min"]
    signoff = signoff_ends["min"]
    groups = (
        ("weight map, net to all four", lambda pin: "g_wm[" in pin and reach.get(pin_net.get(pin), 0) == 4),
        ("weight map, other nets", lambda pin: "g_wm[" in pin and reach.get(pin_net.get(pin), 0) < 4),
        ("other SRAMs", lambda pin: "g_wm[" not in pin),
    )
    for title, member in groups:
        pins = [pin for pin in signoff if "u_macro/" in pin and member(pin) and pin in estimate]
        if not pins:
            continue
        gaps = [estimate[pin] - signoff[pin] for pin in pins]
        print(f"{title:<30} {len(pins):>5} {statistics.mean(gaps):>+7.2f} {percentile(gaps, 0.99):>+7.2f}"
              f" {max(gaps):>+7.2f} {min(signoff[pin] for pin in pins):>22.2f}")


def end_table(estimate_ends, signoff_ends, side, count, title):
    estimate = estimate_ends[side]
    signoff = signoff_ends[side]
    print(f"\nWorst {title} ends, slack in ps\n")
    print(f"{'end':<60} {'estimate':>9} {'extracted':>9} {'diff':>7}")
    listed = sorted(signoff, key=signoff.get)[:count]
    listed += [pin for pin in sorted(estimate, key=estimate.get)[:count] if pin not in listed]
    for pin in sorted(listed, key=lambda pin: signoff.get(pin, 1e9)):
        if pin in estimate and pin in signoff:
            print(f"{pin:<60} {estimate[pin]:>9.2f} {signoff[pin]:>9.2f} {estimate[pin] - signoff[pin]:>+7.2f}")
    gap = min(estimate.values()) - min(signoff.values())
    print(f"{'worst of all ends':<60} {min(estimate.values()):>9.2f} {min(signoff.values()):>9.2f} {gap:>+7.2f}")
    return gap


def solve(matrix, vector):
    size = len(vector)
    rows = [row[:] + [value] for row, value in zip(matrix, vector)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col and rows[col][col]:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def least_squares(samples):
    size = len(samples[0][0])
    normal = [[0.0] * size for _ in range(size)]
    target = [0.0] * size
    for row, value in samples:
        for i in range(size):
            target[i] += row[i] * value
            for j in range(size):
                normal[i][j] += row[i] * row[j]
    return solve(normal, target)


def fit(probe_dir, classes, signoff):
    """Layer values for which the estimate's capacitance and resistance of each net best match the extraction"""
    probes = {}
    for probe in LAYERS + ("vias",):
        probes[probe] = read_spef(f"{probe_dir}/probe_{probe}.spef", {}, classes)
        print(f"rc_correlation: probe of {probe} read", flush=True)
    nets = [n for n in classes if n in signoff and all(n in probes[p] for p in probes)]
    cap = least_squares([([probes[layer][n].cap for layer in FITTED], signoff[n].cap) for n in nets])
    res = least_squares([([probes[layer][n].res / 1e3 for layer in FITTED] + [probes["vias"][n].res / 1e3],
                          signoff[n].res) for n in nets])
    print(f"\nLayer values fitted over {len(nets)} nets (resistance in kohm a micron, capacitance in fF a micron)\n")
    for layer, r, c in zip(FITTED, res, cap):
        print(f"set_layer_rc -layer {layer} -resistance {r / 1e3:.3E} -capacitance {c:.3E}")
    print(f"\nrc_correlation: the fit's resistance per via priced by the estimate is {res[-1]:.1f} ohm")


def main():
    parser = argparse.ArgumentParser(description="Router's wire estimate against the extraction, by net class")
    parser.add_argument("--nets", required=True, help="nets.tsv of rc_correlation.tcl")
    parser.add_argument("--lengths", required=True, help="lengths.txt of rc_correlation.tcl")
    parser.add_argument("--estimate", help="SPEF of the estimate")
    parser.add_argument("--signoff", required=True, help="SPEF of the extraction")
    parser.add_argument("--pins", nargs=4, metavar=("EST_SS", "EXT_SS", "EST_FF", "EXT_FF"),
                        help="wire delays to the SRAM inputs at SS and at FF, estimate and extraction")
    parser.add_argument("--ends", nargs=4, metavar=("EST_SS", "EXT_SS", "EST_FF", "EXT_FF"),
                        help="slack of every end at SS and at FF, estimate and extraction")
    parser.add_argument("--limit", type=float, default=5.0, help="largest gap allowed at the worst ends, in ps")
    parser.add_argument("--count", type=int, default=10, help="lines in the lists of worst sinks and ends")
    parser.add_argument("--fit", metavar="DIR", help="fit layer values to the probe estimates in this folder")
    args = parser.parse_args()

    classes, reach, pin_caps, pin_net = read_nets(args.nets)
    print(f"rc_correlation: {len(classes)} nets, " +
          ", ".join(f"{title.strip()} {len(members(label, classes, reach))}" for label, title in CLASSES), flush=True)
    lengths = read_lengths(args.lengths)
    signoff = read_spef(args.signoff, pin_caps, classes)
    print(f"rc_correlation: {len(signoff)} nets read from {args.signoff}", flush=True)
    if args.fit:
        fit(args.fit, classes, signoff)
        return 0

    estimate = read_spef(args.estimate, pin_caps, classes)
    print(f"rc_correlation: {len(estimate)} nets read from {args.estimate}", flush=True)
    class_table(classes, reach, estimate, signoff, lengths)
    layer_table(classes, reach, lengths)
    for label in ("shared", "sram", "clock"):
        worst_nets(classes, reach, estimate, signoff, lengths, label, args.count)
    if args.pins:
        pin_table(pin_net, reach, args.pins)
    if not args.ends:
        return 0

    est_ss, ext_ss, est_ff, ext_ff = (read_ends(path) for path in args.ends)
    sram_hold_table(est_ff, ext_ff, pin_net, reach)
    setup = end_table(est_ss, ext_ss, "max", args.count, "setup at SS")
    hold = end_table(est_ff, ext_ff, "min", args.count, "hold at FF")
    verdict = "PASS" if max(abs(setup), abs(hold)) <= args.limit else "FAIL"
    print(f"\nrc_correlation: {verdict}, the worst setup end at SS differs by {setup:+.2f} ps and the worst hold end"
          f" at FF by {hold:+.2f} ps, against {args.limit:.1f} ps allowed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
