#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path


class ParseError(Exception):
    pass


# DEF PINS READING
# Only the header and the PINS section are read. Every clause of a pin must
# be one that is understood here, so that a pin is never half read.

DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
STATUSES = {"PLACED", "FIXED", "COVER"}

# (x, y) to the placed frame. FW and FE are as the layout database writes
# them, a mirror about x or y followed by a quarter turn.
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []
        self.unplaced_ports = 0

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")


class Layout:
    def __init__(self, path, dbu, die, pins):
        self.path = path
        self.dbu = dbu
        self.die = die
        self.pins = pins

    def scale(self, factor):
        self.dbu *= factor
        self.die = tuple(v * factor for v in self.die)
        for pin in self.pins.values():
            pin.shapes = [(layer, *(v * factor for v in box)) for layer, *box in pin.shapes]

    def um(self, value):
        return value / self.dbu

    @property
    def height(self):
        return self.die[3] - self.die[1]


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def take_point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise ParseError(f"{where}: point expected at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2]), index + 4
    except ValueError:
        raise ParseError(f"{where}: point with a non-integer coordinate") from None


def parse_pin(statement, line, path):
    where = f"{path}:{line}"
    tokens = tokens_of(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{where}: PINS statement does not start with '- name': {statement[:60]!r}")
    pin = Pin(tokens[1].replace("\\", ""), line)
    where = f"{where} (pin {pin.name})"
    port = None
    ports = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ParseError(f"{where}: '+' expected at '{' '.join(tokens[index:index + 3])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE", "LAYER") and index >= len(tokens):
            raise ParseError(f"{where}: '+ {keyword}' without a value")
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            if tokens[index] not in DIRECTIONS:
                raise ParseError(f"{where}: unknown direction")
            pin.direction = tokens[index]
            index += 1
        elif keyword == "USE":
            if tokens[index] not in USES:
                raise ParseError(f"{where}: unknown use")
            pin.use = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = tokens[index]
            index += 1
            while index + 1 < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x0, y0, index = take_point(tokens, index, where)
            x1, y1, index = take_point(tokens, index, where)
            port["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in STATUSES:
            if port is None or not port["shapes"]:
                raise ParseError(f"{where}: {keyword} without a LAYER shape")
            x, y, index = take_point(tokens, index, where)
            if index >= len(tokens) or tokens[index] not in ORIENTS:
                raise ParseError(f"{where}: unknown orientation after {keyword}")
            port["place"] = (x, y, tokens[index])
            index += 1
            port = None
        else:
            raise ParseError(f"{where}: clause '+ {keyword}' is not read by this check")
    for entry in ports:
        if not entry["shapes"]:
            raise ParseError(f"{where}: PORT without a shape")
        if entry["place"] is None:
            pin.unplaced_ports += 1
            continue
        x, y, orient = entry["place"]
        transform = ORIENTS[orient]
        for layer, x0, y0, x1, y1 in entry["shapes"]:
            ax, ay = transform(x0, y0)
            bx, by = transform(x1, y1)
            pin.shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if not ports:
        pin.unplaced_ports = 1
    return pin


def read_pins(path):
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"{path}: no such file")
    dbu = None
    die = None
    pins = {}
    declared = None
    statement = ""
    statement_line = 0
    ended = False
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if declared is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                if match:
                    dbu = int(match.group(1))
                if text.startswith("DIEAREA"):
                    points = [tuple(int(v) for v in p) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                    xs = sorted({p[0] for p in points})
                    ys = sorted({p[1] for p in points})
                    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                        raise ParseError(f"{path}:{number}: DIEAREA is not a rectangle")
                    die = (xs[0], ys[0], xs[1], ys[1])
                match = re.match(r"PINS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                continue
            if text == "" or text.startswith("#"):
                continue
            if re.match(r"END\s+PINS$", text):
                if statement.strip():
                    raise ParseError(f"{path}:{statement_line}: unterminated pin statement")
                ended = True
                break
            if not statement.strip():
                statement_line = number
            statement += " " + text
            while ";" in statement:
                head, statement = statement.split(";", 1)
                pin = parse_pin(head, statement_line, path)
                if pin.name in pins:
                    raise ParseError(f"{path}:{statement_line}: pin {pin.name} appears twice")
                pins[pin.name] = pin
                statement_line = number
    if dbu is None or die is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA before the PINS section")
    if declared is None or not ended:
        raise ParseError(f"{path}: no complete PINS section")
    if declared != len(pins):
        raise ParseError(f"{path}: PINS declares {declared} pins, {len(pins)} were read")
    return Layout(path, dbu, die, pins)


# EDGES

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    distances = {"south": y0 - die[1], "north": die[3] - y1, "west": x0 - die[0], "east": die[2] - x1}
    return min(distances, key=distances.get)


def pin_edge(pin, die):
    edges = {edge_of(shape, die) for shape in pin.shapes}
    if not edges:
        return "unplaced"
    return edges.pop() if len(edges) == 1 else "several"


def describe(layout, shape):
    layer, x0, y0, x1, y1 = shape
    um = layout.um
    return (f"{layer} ({um((x0 + x1) / 2):.3f}, {um((y0 + y1) / 2):.3f}) "
            f"{um(x1 - x0):.3f} x {um(y1 - y0):.3f}")


# CHECKS

class Report:
    def __init__(self, limit):
        self.failures = 0
        self.limit = limit

    def item(self, name, passed, figure, details=()):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<30} {figure}")
        if passed:
            return
        self.failures += 1
        shown = details if self.limit == 0 else details[:self.limit]
        for line in shown:
            print(f"        {line}")
        if len(details) > len(shown):
            print(f"        ... {len(details) - len(shown)} more (--limit 0 lists all)")


def difference(base, revised, base_pin, revised_pin, expected):
    if len(base_pin.shapes) == 1 and len(revised_pin.shapes) == 1:
        was, now = expected[0], revised_pin.shapes[0]
        if was[0] != now[0]:
            return f"layer {was[0]} in the base, {now[0]} in the revised"
        if (was[3] - was[1], was[4] - was[2]) != (now[3] - now[1], now[4] - now[2]):
            return f"shape {describe(base, base_pin.shapes[0])} in the base, {describe(revised, now)} in the revised"
        return f"at {describe(revised, now)} in the revised, {describe(revised, was)} expected"
    missing = sorted(set(expected) - set(revised_pin.shapes))
    return (f"{len(missing)} of {len(expected)} shapes not where expected, first "
            f"{describe(revised, missing[0]) if missing else '-'} expected")


def check_outline(base, revised, report):
    same_sides = base.die[0] == revised.die[0] and base.die[2] == revised.die[2] and base.die[1] == revised.die[1]
    # The revised outline gives up at least 4% of the base height.
    lower = revised.die[3] < base.die[3] and 100 * revised.height <= 96 * base.height
    shift = revised.die[3] - base.die[3]
    report.item("outline", same_sides and lower,
                f"base {base.um(base.die[2] - base.die[0]):.3f} x {base.um(base.height):.3f} um, "
                f"revised {revised.um(revised.die[2] - revised.die[0]):.3f} x {revised.um(revised.height):.3f} um, "
                f"north edge {revised.um(shift):+.3f} um ({100.0 * revised.height / base.height:.3f}% of the base height, "
                f"at most 96%)")
    return shift


def check_placed(layout, label, report):
    unplaced = sorted(n for n, p in layout.pins.items() if p.unplaced_ports or not p.shapes)
    report.item(f"pins placed, {label}", not unplaced, f"{len(layout.pins)} pins, {len(unplaced)} unplaced",
                [f"{name}: no placed shape" for name in unplaced])


def check_names(base, revised, report):
    missing = sorted(set(base.pins) - set(revised.pins))
    extra = sorted(set(revised.pins) - set(base.pins))
    report.item("same pins", not missing and not extra,
                f"{len(base.pins)} in the base, {len(revised.pins)} in the revised, "
                f"{len(missing)} missing, {len(extra)} added",
                [f"{n}: missing in the revised" for n in missing] + [f"{n}: not in the base" for n in extra])


def check_positions(base, revised, shift, report):
    groups = {"south": [], "east": [], "west": [], "north": [], "several": []}
    for name, pin in base.pins.items():
        edge = pin_edge(pin, base.die)
        if edge in groups:
            groups[edge].append(name)
    titles = {
        "south": "south pins at base position",
        "east": "east pins at base position",
        "west": "west pins at base position",
        "north": "north pins moved with edge",
        "several": "pins on several edges",
    }
    for edge, names in groups.items():
        if edge == "several" and not names:
            continue
        failed = []
        compared = 0
        for name in sorted(names, key=natural):
            base_pin = base.pins[name]
            revised_pin = revised.pins.get(name)
            if revised_pin is None or not base_pin.shapes or not revised_pin.shapes:
                continue
            compared += 1
            expected = []
            for shape in base_pin.shapes:
                layer, x0, y0, x1, y1 = shape
                if edge_of(shape, base.die) == "north":
                    shape = (layer, x0, y0 + shift, x1, y1 + shift)
                expected.append(shape)
            if sorted(expected) != sorted(revised_pin.shapes):
                failed.append(f"{name}: {difference(base, revised, base_pin, revised_pin, expected)}")
        skipped = len(names) - compared
        figure = f"{compared} of {len(names)} compared, {len(failed)} differ"
        if edge == "north":
            figure += f", edge moved {revised.um(shift):+.3f} um"
        if skipped:
            figure += f", {skipped} missing or unplaced (see above)"
        report.item(titles[edge], not failed and not skipped and (bool(names) or edge == "several"), figure, failed)
    return groups


def check_north_order(base, revised, report):
    def order(layout):
        names = [n for n, p in layout.pins.items() if pin_edge(p, layout.die) == "north" and not p.supply]
        return sorted(names, key=lambda n: (min(s[1] for s in layout.pins[n].shapes), n))

    was = order(base)
    now = order(revised)
    details = []
    if was != now:
        first = next((i for i, (a, b) in enumerate(zip(was, now)) if a != b), min(len(was), len(now)))
        details.append(f"first difference at position {first} from the west: "
                       f"{was[first] if first < len(was) else '-'} in the base, "
                       f"{now[first] if first < len(now) else '-'} in the revised")
        common = [n for n in was if n in set(now)]
        revised_common = [n for n in now if n in set(was)]
        details += [f"{a}: now at position {revised_common.index(a)}, {i} in the base"
                    for i, a in enumerate(common) if revised_common[i] != a]
        details += [f"{n}: on the north edge of the base only" for n in was if n not in set(now)]
        details += [f"{n}: on the north edge of the revised only" for n in now if n not in set(was)]
    report.item("north order", was == now and bool(was),
                f"{len(was)} signal pins in the base, {len(now)} in the revised, west to east", details)


def check_northern_tenth(layout, label, report):
    limit = layout.die[3] - layout.height / 10.0
    inside = []
    highest = None
    for name, pin in sorted(layout.pins.items()):
        for shape in pin.shapes:
            edge = edge_of(shape, layout.die)
            if edge not in ("east", "west"):
                continue
            highest = shape[4] if highest is None else max(highest, shape[4])
            if shape[4] > limit:
                inside.append(f"{name}: {edge} edge, {describe(layout, shape)}, top at {layout.um(shape[4]):.3f} um")
    report.item(f"northern tenth, {label}", not inside,
                f"east and west pins reach {layout.um(highest) if highest is not None else 0.0:.3f} um, "
                f"northern tenth from {layout.um(limit):.3f} um, {len(inside)} pins inside", inside)


def summary(layout, label):
    counts = {"south": 0, "north": 0, "west": 0, "east": 0, "several": 0, "unplaced": 0}
    supplies = 0
    for pin in layout.pins.values():
        counts[pin_edge(pin, layout.die)] += 1
        supplies += pin.supply
    print(f"{label}: {layout.path}, die {layout.um(layout.die[2] - layout.die[0]):.3f} x "
          f"{layout.um(layout.height):.3f} um, {len(layout.pins)} pins: " +
          ", ".join(f"{edge.replace('several', 'several edges')} {count}" for edge, count in counts.items() if count) +
          f" ({supplies} supply pins)")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Compare the revised top's pins with the base top's.")
    parser.add_argument("--base", required=True, help="DEF of the base outline")
    parser.add_argument("--revised", required=True, help="DEF of the revised outline")
    parser.add_argument("--limit", type=int, default=20, help="pins listed under a failed item, 0 for all")
    args = parser.parse_args()

    report = Report(args.limit)
    try:
        base = read_pins(args.base)
        revised = read_pins(args.revised)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  cannot check: {error}")
        return 2

    # Both layouts in one database unit
    common = math.lcm(base.dbu, revised.dbu)
    base.scale(common // base.dbu)
    revised.scale(common // revised.dbu)

    summary(base, "base")
    summary(revised, "revised")
    shift = check_outline(base, revised, report)
    check_placed(base, "base", report)
    check_placed(revised, "revised", report)
    check_names(base, revised, report)
    check_positions(base, revised, shift, report)
    check_north_order(base, revised, report)
    check_northern_tenth(base, "base", report)
    check_northern_tenth(revised, "revised", report)
    print(f"{report.failures} item(s) failed" if report.failures else "pin check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
