#!/usr/bin/env python3
# ECO net wiring in DEF

import argparse
import collections
import re
import sys
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "R0", "R90", "R180", "R270", "MX", "MY", "MX90", "MY90"}
HELD_LAYERS = ("M8", "V8", "M9")
QUOTED = re.compile(r'"[^"]*"|\S+')

# Top-level statements and sections
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
NET_SECTIONS = ("SPECIALNETS", "NETS")
STOPS = {"NEW", "+", ";"}

# Net options and the words each takes
NET_OPTIONS = {"SHIELDNET": 1, "XTALK": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "FIXEDBUMP": 0, "FREQUENCY": 1,
               "ORIGINAL": 1, "USE": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1, "VOLTAGE": 1}
REGULAR_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class DefError(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def words(line):
    return QUOTED.findall(line) if '"' in line else line.split()


class Net:
    def __init__(self, name, special, first, last, text):
        self.name = name
        self.special = special
        self.first = first
        self.last = last
        self.text = text
        self.pins = ()
        self.options = ()
        self.shapes = collections.Counter()


class Layout:
    # A DEF read statement by statement, with all its nets or the named ones
    # parsed in full. Nets of the same text share one parse through the cache.
    def __init__(self, path, technology, names=None, cache=None):
        self.path = Path(path)
        self.names = names
        self.cache = {} if cache is None else cache
        self.lines = self.path.read_text().splitlines(keepends=True)
        self.routing = technology.routing
        self.vias = dict(technology.vias)
        self.far_sides = {}
        self.statements = collections.defaultdict(list)
        self.nets = {}
        self.special = {}
        self.read()

    def fail(self, number, message):
        raise DefError(f"{self.path}:{number}: {message}")

    def read(self):
        index = 0
        count = len(self.lines)
        ended = False
        while index < count:
            tokens = words(self.lines[index])
            if not tokens or tokens[0].startswith("#"):
                index += 1
                continue
            if ended:
                self.fail(index + 1, "text after END DESIGN")
            keyword = tokens[0]
            if keyword == "END" and tokens[1:] == ["DESIGN"]:
                ended = True
                index += 1
            elif keyword in STATEMENTS:
                statement, index = self.statement(index)
                self.statements["header"].append(" ".join(statement))
            elif keyword in SECTIONS:
                index = self.section(index, keyword)
            elif keyword == "BEGINEXT":
                start = index
                while index < count and not self.lines[index].strip().startswith("ENDEXT"):
                    index += 1
                if index == count:
                    self.fail(start + 1, "BEGINEXT without ENDEXT")
                self.statements["extensions"].append(" ".join("".join(self.lines[start:index + 1]).split()))
                index += 1
            else:
                self.fail(index + 1, f"cannot parse '{self.lines[index].strip()[:80]}'")
        if not ended:
            self.fail(count, "no END DESIGN")

    def statement(self, index):
        # Words up to the closing ';', which must end its line
        tokens = []
        start = index
        while index < len(self.lines):
            line = words(self.lines[index])
            tokens.extend(line)
            index += 1
            if ";" in line:
                if line[-1] != ";" or line.count(";") > 1:
                    self.fail(index, "a statement must end its line with ';'")
                return tokens, index
        self.fail(start + 1, "statement without ';'")

    def section(self, index, keyword):
        header = words(self.lines[index])
        declared = None
        if len(header) == 3 and header[2] == ";" and header[1].isdigit():
            declared = int(header[1])
        elif header != [keyword]:
            self.fail(index + 1, f"cannot parse the {keyword} header")
        start = index
        index += 1
        listed = 0
        while True:
            if index >= len(self.lines):
                self.fail(start + 1, f"{keyword} without END {keyword}")
            tokens = words(self.lines[index])
            if not tokens or tokens[0].startswith("#"):
                index += 1
                continue
            if tokens[0] == "END":
                if tokens[1:] != [keyword]:
                    self.fail(index + 1, f"END {keyword} expected")
                index += 1
                break
            first = index
            statement, index = self.statement(index)
            if statement[0] == "-":
                listed += 1
            if keyword in NET_SECTIONS:
                self.net(statement, keyword == "SPECIALNETS", first, index)
            else:
                self.statements[keyword].append(" ".join(statement))
        if declared is not None and declared != listed:
            self.fail(start + 1, f"{keyword} declares {declared}, {listed} read")
        if keyword == "VIAS":
            self.read_vias(self.statements["VIAS"])
        self.statements["header"].append(" ".join(header))
        return index

    def read_vias(self, statements):
        for statement in statements:
            tokens = statement.split()
            layers = []
            for position, token in enumerate(tokens):
                if token == "LAYERS":
                    layers.extend(tokens[position + 1:position + 4])
                elif token in ("RECT", "POLYGON") and tokens[position - 1] == "+":
                    layers.append(tokens[position + 1])
            if tokens[0] != "-" or not layers:
                raise DefError(f"{self.path}: cannot read the via '{statement[:80]}'")
            self.vias[tokens[1]] = list(dict.fromkeys(layers))

    def net(self, tokens, special, first, last):
        if len(tokens) < 3 or tokens[0] != "-":
            self.fail(first + 1, "a net must begin with '- name'")
        net = Net(tokens[1], special, first, last, " ".join(tokens))
        table = self.special if special else self.nets
        if net.name in table:
            self.fail(first + 1, f"net {net.name} appears twice")
        table[net.name] = net
        if self.names is not None and net.name not in self.names:
            return
        key = (special, net.text)
        if key not in self.cache:
            try:
                NetParser(self, net, tokens).parse()
            except IndexError:
                self.fail(first + 1, f"net {net.name} ends early")
            except DefError as error:
                self.fail(first + 1, f"net {net.name}: {error}")
            self.cache[key] = (net.pins, net.options, net.shapes)
        net.pins, net.options, net.shapes = self.cache[key]

    def layers(self, via):
        if via not in self.vias:
            raise DefError(f"via {via} is defined neither in the DEF nor in a LEF given with --lef")
        return self.vias[via]

    def beyond(self, via, layer):
        # Metal on the far side of a via, where a path goes on after it
        key = (via, layer)
        if key not in self.far_sides:
            layers = self.layers(via)
            metals = [name for name in layers if name in self.routing] if self.routing else [layers[0], layers[-1]]
            others = [name for name in metals if name != layer]
            self.far_sides[key] = others[0] if others else layer
        return self.far_sides[key]


class NetParser:
    # One net statement into pins, options and a count of its shapes
    def __init__(self, layout, net, tokens):
        self.layout = layout
        self.net = net
        self.tokens = tokens
        self.index = 2

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def expect(self, token):
        if self.take() != token:
            raise DefError(f"'{token}' expected before word {self.index}")

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            raise DefError(f"number expected, found '{token}'") from None

    def parse(self):
        pins = []
        options = []
        while self.peek() == "(" or self.peek() == "MUSTJOIN":
            mustjoin = self.peek() == "MUSTJOIN"
            if mustjoin:
                self.take()
            self.expect("(")
            pin = ["MUSTJOIN"] if mustjoin else []
            pin += [self.take(), self.take()]
            if self.peek() == "+":
                self.take()
                if self.take() != "SYNTHESIZED":
                    raise DefError("only + SYNTHESIZED may follow a pin")
                pin.append("SYNTHESIZED")
            self.expect(")")
            pins.append(tuple(pin))
        while self.peek() != ";":
            self.expect("+")
            keyword = self.take()
            if keyword == "PROPERTY":
                while self.peek() not in ("+", ";"):
                    options.append(("PROPERTY", self.take(), self.take()))
            elif keyword in NET_OPTIONS:
                options.append((keyword, *[self.take() for _ in range(NET_OPTIONS[keyword])]))
            elif self.net.special:
                self.special_wiring(keyword)
            elif keyword in REGULAR_STATUS:
                self.regular_wiring(keyword)
            else:
                raise DefError(f"cannot parse '+ {keyword}'")
        if self.index != len(self.tokens) - 1:
            raise DefError("words after ';'")
        self.net.pins = tuple(sorted(pins))
        self.net.options = tuple(sorted(options))

    def point(self, last):
        # ( x y [ext] ), where '*' repeats the last point's coordinate
        tokens, index = self.tokens, self.index
        if tokens[index] != "(":
            raise DefError(f"'(' expected before word {index}")
        if tokens[index + 3] == ")":
            values, self.index = tokens[index + 1:index + 3], index + 4
        elif tokens[index + 4] == ")":
            values, self.index = tokens[index + 1:index + 4], index + 5
        else:
            raise DefError("a point has two coordinates and an optional extension")
        point = []
        for axis, token in enumerate(values):
            if token == "*" and axis < 2:
                if last is None:
                    raise DefError("'*' without a point before it")
                point.append(last[axis])
                continue
            try:
                point.append(int(token))
            except ValueError:
                raise DefError(f"cannot parse the point word '{token}'") from None
        return (point[0], point[1], point[2] if len(point) == 3 else -1)

    def add(self, *shape):
        self.net.shapes[shape] += 1

    def path(self, status, layer, width, style):
        # Points, vias and rectangles of one path, until NEW, '+' or ';'
        tokens = self.tokens
        shapes = self.net.shapes
        last = None
        mask = None
        virtual = False
        while True:
            token = tokens[self.index]
            if token == "(":
                point = self.point(last)
                if last is not None and not virtual:
                    ends = (last, point) if last <= point else (point, last)
                    shapes["wire", status, layer, width, style, mask, *ends] += 1
                elif last is None and tokens[self.index] in STOPS:
                    raise DefError(f"a path on {layer} has a single point and nothing at it")
                last, virtual, mask = point, False, None
            elif token in STOPS:
                return layer
            elif token == "MASK":
                mask = tokens[self.index + 1]
                self.index += 2
            elif token == "VIRTUAL":
                self.index += 1
                last, virtual = self.point(last), True
            elif token == "RECT":
                self.index += 1
                if last is None:
                    raise DefError("RECT without a point before it")
                self.expect("(")
                box = [self.number() for _ in range(4)]
                self.expect(")")
                shapes["rect", status, layer, mask, last[0] + box[0], last[1] + box[1],
                       last[0] + box[2], last[1] + box[3]] += 1
                mask = None
            else:
                self.index += 1
                if last is None:
                    raise DefError(f"via {token} without a point before it")
                orient = self.take() if tokens[self.index] in ORIENTS else "N"
                array = ()
                if tokens[self.index] == "DO":
                    self.index += 1
                    columns = self.number()
                    self.expect("BY")
                    rows = self.number()
                    self.expect("STEP")
                    array = (columns, rows, self.number(), self.number())
                shapes["via", status, token, orient, style if width is not None else "", mask,
                       last[0], last[1], array] += 1
                layer = self.layout.beyond(token, layer)
                mask = None

    def regular_wiring(self, status):
        while True:
            layer = self.take()
            style = ""
            if self.peek() == "TAPER":
                style = self.take()
            elif self.peek() == "TAPERRULE":
                style = f"{self.take()} {self.take()}"
            if self.peek() == "STYLE":
                style += f" {self.take()} {self.take()}"
            self.path(status, layer, None, style)
            if self.peek() != "NEW":
                return
            self.take()

    def special_options(self, style):
        while self.peek() == "+" and self.peek(1) in ("SHAPE", "MASK", "STYLE"):
            self.take()
            keyword = self.take()
            style = f"{style} {keyword} {self.take()}".strip()
        return style

    def special_wiring(self, keyword):
        if keyword in ("RECT", "POLYGON"):
            layer = self.take()
            mask = self.special_options("")
            points = []
            while self.peek() == "(":
                points.append(self.point(points[-1] if points else None)[:2])
            if len(points) < (2 if keyword == "RECT" else 3):
                raise DefError(f"+ {keyword} on {layer} has too few points")
            self.add(keyword.lower(), "", layer, mask, *points)
            return
        if keyword == "VIA":
            via = self.take()
            mask = self.special_options("")
            orient = self.take() if self.peek() in ORIENTS else "N"
            self.layout.layers(via)
            while self.peek() == "(":
                point = self.point(None)
                self.add("via", "", via, orient, "", mask, point[0], point[1], ())
            return
        if keyword not in SPECIAL_STATUS:
            raise DefError(f"cannot parse '+ {keyword}'")
        status = f"SHIELD {self.take()}" if keyword == "SHIELD" else keyword
        first = self.special_options("")
        while True:
            layer = self.take()
            width = self.number()
            style = self.special_options(first)
            self.path(status, layer, width, style)
            if self.peek() != "NEW":
                return
            self.take()
            first = ""


class Technology:
    # Routing layers and fixed vias of the LEFs
    def __init__(self, paths):
        self.routing = set()
        self.vias = {}
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        block = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            tokens = line.split("#", 1)[0].split()
            if not tokens:
                continue
            if block is None:
                if tokens[0] in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE") and len(tokens) >= 2 and ";" not in tokens:
                    block = (tokens[0], tokens[1])
                    if tokens[0] == "VIA":
                        self.vias[tokens[1]] = []
                elif tokens[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block = (tokens[0], tokens[0])
            elif tokens[0] == "END" and tokens[1:2] == [block[1]]:
                if block[0] == "VIA" and not self.vias[block[1]]:
                    raise DefError(f"{path}:{number}: via {block[1]} has no layers")
                block = None
            elif block[0] == "LAYER" and tokens[:3] == ["TYPE", "ROUTING", ";"]:
                self.routing.add(block[1])
            elif block[0] == "VIA" and tokens[0] == "LAYER" and len(tokens) >= 2:
                self.vias[block[1]].append(tokens[1])


def read_list(path):
    names = []
    for line in Path(path).read_text().splitlines():
        name = line.split("#", 1)[0].strip()
        if name:
            names.append(name)
    if not names:
        raise DefError(f"{path} lists no net")
    if len(set(names)) != len(names):
        repeated = sorted(name for name, count in collections.Counter(names).items() if count > 1)
        raise DefError(f"{path} lists {', '.join(repeated[:5])} more than once")
    return set(names)


def load(path, technology, names=None, cache=None):
    print(f"eco_nets: reading {path}")
    layout = Layout(path, technology, names, cache)
    print(f"eco_nets: {plural(len(layout.nets), 'net')}, {plural(len(layout.special), 'special net')}")
    return layout


def held_shapes(layout, held):
    # Shapes of every net that lie on a held layer, vias by their layers
    shapes = collections.Counter()
    for table in (layout.special, layout.nets):
        for net in table.values():
            for shape, count in net.shapes.items():
                if shape[0] == "via":
                    touched = bool(set(layout.layers(shape[2])) & held)
                else:
                    touched = shape[2] in held
                if touched:
                    shapes[(net.name, shape)] += count
    return shapes


def compare(args):
    technology = Technology(args.lef)
    listed = read_list(args.nets)
    cache = {}
    before = load(args.before, technology, cache=cache)
    after = load(args.after, technology, cache=cache)
    print(f"eco_nets: {plural(len(listed), 'net')} listed")
    failures = []
    rows = []

    # Compare the statements outside the nets
    for section in sorted(set(before.statements) | set(after.statements)):
        old = collections.Counter(before.statements.get(section, []))
        new = collections.Counter(after.statements.get(section, []))
        if old != new:
            lost, gained = sum((old - new).values()), sum((new - old).values())
            print(f"eco_nets: {section} differs ({lost} statements only before, {gained} only after)")
            if section == "header" and lost == gained == 1 and all(
                    statement.startswith("NETS ") for statement in (old - new) | (new - old)):
                print("eco_nets: only the net count differs, which listed nets added or removed may explain")
                continue
            failures.append(f"{section} differs")

    # Compare the special nets and the shapes on held layers
    for name in sorted(set(before.special) | set(after.special)):
        old, new = before.special.get(name), after.special.get(name)
        if old is None or new is None or old.text != new.text and (
                old.pins, old.options, old.shapes) != (new.pins, new.options, new.shapes):
            print(f"eco_nets: special net {name} differs")
            failures.append(f"special net {name} differs")
    held = set(args.held_layers)
    old_held, new_held = held_shapes(before, held), held_shapes(after, held)
    layers = " ".join(args.held_layers)
    print(f"eco_nets: {layers}: {sum(old_held.values())} shapes before, {sum(new_held.values())} after")
    if old_held != new_held:
        moved = sorted({name for name, _ in (old_held - new_held) + (new_held - old_held)})
        print(f"eco_nets: shapes on {layers} differ on {', '.join(moved[:10])}")
        failures.append(f"shapes on {layers} differ")

    # Compare the nets one by one
    counts = collections.Counter()
    for name in sorted(set(before.nets) | set(after.nets)):
        old, new = before.nets.get(name), after.nets.get(name)
        if old is not None and new is not None and old.text == new.text:
            continue
        if old is None or new is None:
            parts = ["only after" if old is None else "only before"]
        else:
            parts = [part for part, differs in (("pins", old.pins != new.pins), ("options", old.options != new.options),
                                                ("wiring", old.shapes != new.shapes)) if differs]
        if not parts:
            continue
        shapes = (sum(old.shapes.values()) if old else 0, sum(new.shapes.values()) if new else 0)
        state = "listed" if name in listed else "not listed"
        rows.append((name, state, " ".join(parts), *shapes))
        counts[state] += 1
        if old and new:
            verb = "differs" if len(parts) == 1 else "differ"
            what = f"its {' and '.join(parts)} {verb} ({shapes[0]} shapes before, {shapes[1]} after)"
        else:
            what = f"it is in the {'second' if old is None else 'first'} DEF alone"
        if name in listed:
            print(f"eco_nets: listed net {name}: {what}")
        else:
            print(f"eco_nets: net {name} is not listed, and {what}")
            failures.append(f"net {name} is not listed and differs")
    for name in sorted(listed - set(before.nets) - set(after.nets)):
        print(f"eco_nets: listed net {name} is in neither DEF")
        failures.append(f"listed net {name} is missing")
    changed_listed = {row[0] for row in rows if row[1] == "listed"}
    print(f"eco_nets: {plural(len(rows), 'net')} differ, {counts['listed']} listed and {counts['not listed']} not")
    for name in sorted(listed - changed_listed):
        if name in before.nets or name in after.nets:
            print(f"eco_nets: listed net {name} is unchanged")

    if args.report:
        with open(args.report, "w") as report:
            report.write("net\tlist\tdiffers\tshapes before\tshapes after\n")
            for row in rows:
                report.write("\t".join(str(value) for value in row) + "\n")
        print(f"eco_nets: wrote {args.report}")
    if failures:
        print(f"eco_nets: FAIL, {failures[0]}" + (f" and {len(failures) - 1} more" if len(failures) > 1 else ""))
        return 1
    print("eco_nets: PASS")
    return 0


def splice(args):
    technology = Technology(args.lef)
    listed = read_list(args.nets)
    eco = load(args.eco, technology, listed)
    routed = load(args.routed, technology, listed)
    print(f"eco_nets: {plural(len(listed), 'net')} listed")

    # Check that every listed net is a plain net of both, with the same pins
    problems = []
    for name in sorted(listed):
        old, new = eco.nets.get(name), routed.nets.get(name)
        if old is None or new is None:
            problems.append(f"listed net {name} is not a net of {args.eco if old is None else args.routed}")
        elif (old.pins, old.options) != (new.pins, new.options):
            problems.append(f"listed net {name} has other pins or options in {args.routed}")
        elif len(new.pins) > 1 and not new.shapes:
            problems.append(f"listed net {name} has no wiring in {args.routed}")
    for problem in problems:
        print(f"eco_nets: {problem}")
    if problems:
        print(f"eco_nets: FAIL, {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))
        return 1

    # Replace the listed nets' statements, line for line
    lines = list(eco.lines)
    for name in sorted(listed, key=lambda net: eco.nets[net].first, reverse=True):
        old, new = eco.nets[name], routed.nets[name]
        lines[old.first:old.last] = routed.lines[new.first:new.last]
        print(f"eco_nets: {name}: {sum(old.shapes.values())} shapes replaced by {sum(new.shapes.values())}")
    Path(args.out).write_text("".join(lines))
    print(f"eco_nets: wrote {args.out}")
    print("eco_nets: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Splices routed nets into an ECO's DEF and compares DEFs net by net.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("splice", help="put the listed nets' wiring from the routed DEF into the ECO's DEF")
    command.add_argument("--eco", required=True, help="DEF of the ECO, whose other nets are kept")
    command.add_argument("--routed", required=True, help="DEF of the routing session")
    command.add_argument("--nets", required=True, help="net list, one name a line")
    command.add_argument("--lef", action="append", default=[], help="LEF that defines vias, repeatable")
    command.add_argument("--out", required=True, help="DEF to write")
    command.set_defaults(run=splice)

    command = commands.add_parser("compare", help="list the nets whose pins or wiring differ between two DEFs")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--nets", required=True, help="net list, one name a line; only these may differ")
    command.add_argument("--lef", action="append", default=[], help="LEF that defines vias, repeatable")
    command.add_argument("--held-layers", nargs="+", default=list(HELD_LAYERS),
                         help="layers whose shapes must not change (default M8 V8 M9)")
    command.add_argument("--report", help="file for the table of differing nets")
    command.set_defaults(run=compare)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (OSError, UnicodeDecodeError, DefError) as error:
        print(f"eco_nets: {error}")
        print("eco_nets: FAIL, the check could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
