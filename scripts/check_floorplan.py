#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class ParseError(Exception):
    pass


# LEF AND DEF READING

def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                masters["SITE " + match.group(1)] = {"width": float(size.group(1)),
                                                     "height": float(size.group(2)), "class": "SITE"}
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if not size or not kind:
                raise ParseError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
            }
    if not masters:
        raise ParseError("no MACRO found in the LEF files")
    return masters


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise ParseError(f"DEF has no {name} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise ParseError("DEF has no UNITS or rectangular DIEAREA")
        self.dbu = int(units.group(1))
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.rows = []
        for match in re.finditer(
                r"^\s*ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups()[1:])
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, count_y,
                              match.group(1)))
        if not self.rows:
            raise ParseError("DEF has no ROW")
        self.components = {}
        for statement in section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              statement)
            if not match:
                raise ParseError(f"unreadable component: {statement[:80]}")
            self.components[unescape(match.group(1))] = {
                "master": match.group(2),
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for statement in section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins[unescape(name)] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
            }
        self.nets = {}
        self.wire_layers = set()
        for statement in section(text, "NETS"):
            name = unescape(re.match(r"-\s+(\S+)", statement).group(1))
            head = statement.split("+", 1)[0]
            connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[name] = connections
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
        self.text = text

    def placed_box(self, name, masters):
        component = self.components[name]
        master = masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# EXPECTED SOUTH ORDER

def expected_south_order(ports):
    present = set(ports)

    def bits(name, low, high):
        return [f"{name}[{bit}]" for bit in range(low, high + 1) if f"{name}[{bit}]" in present]

    def take(pattern):
        return sorted((p for p in ports if re.match(pattern, p)), key=dictionary_key)

    order = take(r"rx_t(valid|ready|last|user)") + bits("rx_tdata", 0, 511)
    for port in range(6):
        prefix = f"mem{port}_"
        order += take(prefix + "ar") + take(prefix + "aw")
        lanes = len(take(prefix + "wstrb"))
        for lane in range(lanes):
            order += bits(prefix + "rdata", 8 * lane, 8 * lane + 7)
            order += bits(prefix + "wdata", 8 * lane, 8 * lane + 7)
            order.append(f"{prefix}wstrb[{lane}]")
        order += take(prefix + "(rvalid|rready|rid|rresp|rlast)")
        order += take(prefix + "(wvalid|wready|wlast)") + take(prefix + "b")
    order += bits("rpl_tdata", 0, 511) + take(r"rpl_t(valid|ready|last|user)")
    return order


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {figure}")
        if not passed:
            self.failures += 1


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def row_height(row, masters):
    site = masters.get("SITE " + row[4])
    if site is None:
        raise ParseError(f"no LEF for site {row[4]}")
    return site["height"]


def check_utilization(design, masters, report, level):
    cell_area = 0.0
    macro_area = 0.0
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            raise ParseError(f"no LEF for master {component['master']} of {name}")
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    row_area = sum((r[2] - r[0]) * row_height(r, masters) * r[3] for r in design.rows)
    # The core is taken as the box around the rows and the macros.
    boxes = [(r[0], r[1], r[2], r[1] + row_height(r, masters) * r[3]) for r in design.rows]
    boxes += [design.placed_box(n, masters) for n, c in design.components.items()
              if masters[c["master"]]["class"] == "BLOCK" and c["x"] is not None]
    core_area = ((max(b[2] for b in boxes) - min(b[0] for b in boxes))
                 * (max(b[3] for b in boxes) - min(b[1] for b in boxes)))
    percent = 100.0 * (cell_area + macro_area) / core_area
    figure = (f"{percent:.1f}% of the core (cells, taps and macros), cells {100.0 * cell_area / row_area:.1f}%"
              f" of the rows, macros {macro_area:.0f} um2")
    if level == "slice":
        report.item("utilization", abs(percent - 62.0) <= 3.0, figure + " (62 +- 3 wanted)")
    else:
        report.item("utilization", percent <= 100.0, figure + " (no target at the top)")


def check_keepouts(design, masters, report, halo):
    blocks = [n for n, c in design.components.items() if masters[c["master"]]["class"] == "BLOCK"]
    intrusions = 0
    for name in blocks:
        bx0, by0, bx1, by1 = design.placed_box(name, masters)
        for row in design.rows:
            x0, y0, x1, count = row[:4]
            y1 = y0 + row_height(row, masters) * count
            if x0 < bx1 + halo - 1e-3 and x1 > bx0 - halo + 1e-3 and y0 < by1 + halo - 1e-3 and y1 > by0 - halo + 1e-3:
                intrusions += 1
        for other, component in design.components.items():
            master = masters[component["master"]]
            if master["class"] == "BLOCK" or component["x"] is None:
                continue
            cx0, cy0 = component["x"], component["y"]
            cx1, cy1 = cx0 + master["width"], cy0 + master["height"]
            if cx0 < bx1 + halo - 1e-3 and cx1 > bx0 - halo + 1e-3 and cy0 < by1 + halo - 1e-3 and cy1 > by0 - halo + 1e-3:
                intrusions += 1
    report.item("keep-outs", intrusions == 0 and blocks,
                f"{intrusions} rows or cells within {halo} um of {len(blocks)} macros")


def check_slices(design, masters, report, channel_limit):
    slices = {}
    for name, component in design.components.items():
        match = re.fullmatch(r"u_slice(\d)", name)
        if match and masters[component["master"]]["class"] == "BLOCK":
            slices[int(match.group(1))] = name
    if sorted(slices) != list(range(6)):
        report.item("slice instances", False, f"found {sorted(slices)}")
        return
    orients = {design.components[n]["orient"] for n in slices.values()}
    report.item("macro orientation", orients == {"N"}, f"slices in {sorted(orients)} (all N wanted)")
    boxes = {k: design.placed_box(n, masters) for k, n in slices.items()}
    front = sorted((k for k in boxes if k % 2), key=lambda k: boxes[k][0])
    back = sorted((k for k in boxes if not k % 2), key=lambda k: boxes[k][0])
    rows_ok = (front == [1, 3, 5] and back == [0, 2, 4]
               and max(boxes[k][3] for k in front) <= min(boxes[k][1] for k in back))
    report.item("slice rows", rows_ok, f"front {front}, back {back}, west to east")
    gaps = []
    for row in (front, back):
        for left, right in zip(row, row[1:]):
            gaps.append(boxes[right][0] - boxes[left][2])
    for column in range(3):
        gaps.append(boxes[2 * column][1] - boxes[2 * column + 1][3])
    report.item("channel widths", all(0 < g <= channel_limit + 1e-3 for g in gaps),
                f"{min(gaps):.2f} to {max(gaps):.2f} um (at most {channel_limit} um)")
    south = min(b[1] for b in boxes.values()) - design.die[1]
    north = design.die[3] - max(b[3] for b in boxes.values())
    report.item("bands", south > 0 and north > 0, f"south {south:.2f} um, north {north:.2f} um")


def check_top_pins(design, report, base_height):
    die = design.die
    sides = {"south": [], "north": [], "west": [], "east": []}
    unplaced = [n for n, p in design.pins.items() if p["x"] is None]
    if unplaced:
        report.item("pins placed", False, f"{len(unplaced)} unplaced, first {unplaced[0]}")
        return
    for name, pin in design.pins.items():
        sides[edge_of(pin, die)].append(name)
    wanted = {
        "south": r"(rx_|rpl_|mem\d_)",
        "north": r"ahb_",
        "west": r"(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|scan_mode|scan_in\[|scan_out\[)",
        "east": r"(irq$|err_)",
    }
    for side, pattern in wanted.items():
        wrong = [n for n in sides[side] if not re.match(pattern, n)]
        missing = [n for n in design.pins if re.match(pattern, n) and n not in sides[side]]
        report.item(f"pins {side}", not wrong and not missing and sides[side],
                    f"{len(sides[side])} pins, {len(wrong)} foreign, {len(missing)} elsewhere"
                    + (f" ({(wrong + missing)[0]})" if wrong or missing else ""))
    south = sorted(sides["south"], key=lambda n: design.pins[n]["x"])
    expected = expected_south_order(list(design.pins))
    first_miss = next((i for i, (a, b) in enumerate(zip(south, expected)) if a != b), None)
    same = len(south) == len(expected) and first_miss is None
    xs = [design.pins[n]["x"] for n in south]
    pitch = (xs[-1] - xs[0]) / max(len(xs) - 1, 1) if xs else 0.0
    closest = min((b - a for a, b in zip(xs, xs[1:])), default=0.0)
    report.item("south order", same,
                f"{len(south)} pins, pitch {pitch:.3f} um, closest {closest:.3f} um" + ("" if same else
                f", first difference at {first_miss}: {south[first_miss] if first_miss is not None else '-'}"))
    south_layers = sorted({design.pins[n]["layer"] for n in south})
    report.item("south layers", set(south_layers) <= {"M5", "M7"}, ", ".join(south_layers))
    side_pins = sides["west"] + sides["east"]
    ys = sorted(design.pins[n]["y"] for n in sides["west"])
    side_pitch = min((b - a for a, b in zip(ys, ys[1:]) if b - a > 1e-3), default=0.0)
    limit = 0.9 * 0.96 * base_height - side_pitch
    highest = max(design.pins[n]["y"] for n in side_pins)
    report.item("side pins below limit", highest <= limit + 1e-3,
                f"highest {highest:.3f} um, limit {limit:.3f} um (0.864 x {base_height:.3f} less {side_pitch:.3f})")
    tenth = die[3] - 0.1 * (die[3] - die[1])
    report.item("side pins northern tenth", highest < tenth, f"northern tenth starts at {tenth:.3f} um")


def check_slice_pins(design, report):
    unplaced = [n for n, p in design.pins.items() if p["x"] is None]
    report.item("pins placed", not unplaced, f"{len(design.pins)} pins, {len(unplaced)} unplaced")


# SCAN CHAINS
# As rae_pkg: forty chains a slice, and at the top, after the slices' chains,
# 23 chains of the core domain and one of the fabric domain.
SLICE_CHAINS = 40
TOP_CORE_CHAINS = 23

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_INPUTS = {"A", "CLK"}


def loads_through_buffers(design, pin_net, net):
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen or current not in design.nets:
            continue
        seen.add(current)
        for instance, pin in design.nets[current]:
            if instance != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", design.components[instance]["master"]):
                output = pin_net.get((instance, "Y"))
                if output is not None:
                    frontier.append(output)
                    continue
            found.append((instance, pin))
    return found


def next_in_chain(design, pin_net, net):
    return [(instance, pin) for instance, pin in loads_through_buffers(design, pin_net, net)
            if pin == "SI" or (instance == "PIN" and pin.startswith("scan_out"))]


def trace_chains(design, scan_indices, slice_passthrough, slice_chains):
    pin_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    chains = {}
    for index in scan_indices:
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            raise ParseError(f"scan_in[{index}] has no net")
        flops = []
        seen = set()
        while True:
            loads = next_in_chain(design, pin_net, net)
            if len(loads) != 1:
                chains[index] = (flops, f"a net with {len(loads)} scan loads ({net})")
                break
            instance, pin = loads[0]
            if instance == "PIN":
                chains[index] = (flops, pin)
                break
            if instance in seen:
                raise ParseError(f"chain {index} loops at {instance}")
            seen.add(instance)
            flops.append(instance)
            net = pin_net.get((instance, "QN"))
            if net is None:
                chains[index] = (flops, f"an open output of {instance}")
                break
    passthrough = {}
    for slice_index in slice_passthrough:
        instance = f"u_slice{slice_index}"
        for bit in range(slice_chains):
            index = slice_chains * slice_index + bit
            net_in = pin_net.get(("PIN", f"scan_in[{index}]"))
            net_out = pin_net.get((instance, f"scan_out[{bit}]"))
            into = (instance, f"scan_in[{bit}]") in loads_through_buffers(design, pin_net, net_in)
            out = ("PIN", f"scan_out[{index}]") in loads_through_buffers(design, pin_net, net_out)
            passthrough[index] = into and out
    return chains, passthrough, pin_net


def clock_root(design, pin_net, instance):
    net = pin_net.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ports = [p for i, p in design.nets[net] if i == "PIN"]
        if ports:
            return ports[0]
        drivers = [(i, p) for i, p in design.nets[net] if i != "PIN" and p in OUTPUT_PINS]
        if len(drivers) != 1:
            return None
        driver = drivers[0][0]
        net = next((pin_net[(driver, p)] for p in ("CLK", "A") if (driver, p) in pin_net), None)
    return None


def check_scan(design, report, level):
    if level == "top":
        first = 6 * SLICE_CHAINS
        fabric = first + TOP_CORE_CHAINS
        indices = list(range(first, fabric + 1))
        passthrough = range(6)
        domains = {i: "core_clk" for i in range(first, fabric)}
        domains[fabric] = "fabric_clk"
    else:
        indices = list(range(SLICE_CHAINS))
        passthrough = []
        domains = {i: "core_clk" for i in indices}
    chains, through, pin_net = trace_chains(design, indices, passthrough, SLICE_CHAINS)
    broken = {i: end for i, (flops, end) in chains.items() if end != f"scan_out[{i}]"}
    lengths = [len(chains[i][0]) for i in indices if i in chains]
    report.item("scan chains", not broken and len(lengths) == len(indices),
                f"{len(indices) - len(broken)} of {len(indices)} end at their own scan_out"
                + (f", chain {min(broken)} ends at {broken[min(broken)]}" if broken else ""))
    if passthrough:
        missing = sorted(i for i, ok in through.items() if not ok)
        report.item("slice chains", not missing,
                    f"{len(through) - len(missing)} of {len(through)} pass through their slice"
                    + (f", scan_in[{missing[0]}] does not" if missing else ""))
    longest = max(lengths, default=0)
    report.item("scan length", 0 < longest <= 1000,
                f"longest {longest} flops, shortest {min(lengths, default=0)} (at most 1000)")
    mixed = []
    for index in indices:
        for flop in chains.get(index, ([], ""))[0]:
            root = clock_root(design, pin_net, flop)
            if root != domains[index]:
                mixed.append((index, flop, root))
    report.item("scan domains", not mixed and longest > 0,
                f"{len(mixed)} flops off their chain's clock" + (f", first {mixed[0]}" if mixed else ""))
    # Reset synchronizer stages stay plain flops by design.
    scan_flops = sum(1 for c in design.components.values() if c["master"].startswith("SDF"))
    plain = [n for n, c in design.components.items() if re.match(r"DFF", c["master"])]
    synchronizers = [n for n in plain if re.search(r"reset_sync", n)]
    others = len(plain) - len(synchronizers)
    report.item("scan flops", others == 0 and scan_flops == sum(lengths),
                f"{scan_flops} scan flops, {sum(lengths)} on chains, {others} plain flops"
                f" besides {len(synchronizers)} in reset synchronizers")


# ROUTING LAYERS

def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise ParseError(f"unknown layer {name}")
    return int(match.group(1))


def check_layers(design, report, max_layer, flow_files):
    pin_layers = {p["layer"] for p in design.pins.values() if p["layer"]}
    used = pin_layers | design.wire_layers
    highest = max((layer_number(l) for l in used), default=0)
    report.item("signal layers in DEF", 0 < highest <= max_layer,
                f"highest M{highest} (at most M{max_layer})")
    settings = []
    for path in flow_files:
        for match in re.finditer(r"set_routing_layers\b([^\n]*)", Path(path).read_text()):
            for kind, low, high in re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", match.group(1)):
                settings.append((path, kind, layer_number(high)))
    if not settings:
        raise ParseError("no set_routing_layers in the flow files")
    worst = max(s[2] for s in settings)
    report.item("routing layers in flow", worst <= max_layer,
                f"{len(settings)} settings, highest M{worst} (at most M{max_layer})")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--level", choices=("top", "slice"), required=True)
    parser.add_argument("--outline", choices=("base", "revised"), default="base")
    parser.add_argument("--base-height", type=float, help="die height of the base outline in um")
    parser.add_argument("--flow", action="append", default=[], help="flow script with set_routing_layers")
    parser.add_argument("--halo", type=float, default=2.0)
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lef_sizes(args.lef)
        design = Design(args.def_file)
        print(f"die {design.die[2] - design.die[0]:.3f} x {design.die[3] - design.die[1]:.3f} um, "
              f"{len(design.components)} instances, {len(design.pins)} signal pins")
        check_utilization(design, masters, report, args.level)
        check_keepouts(design, masters, report, args.halo)
        if args.level == "top":
            if args.outline == "revised" and args.base_height is None:
                raise ParseError("a revised outline needs --base-height")
            base_height = args.base_height or design.die[3] - design.die[1]
            if args.outline == "base":
                ratio = (design.die[2] - design.die[0]) / (design.die[3] - design.die[1])
                report.item("aspect ratio", abs(ratio - 1.4) <= 0.01, f"{ratio:.3f} (1.4 wanted)")
            check_slices(design, masters, report, 14.0 if args.outline == "base" else 10.0)
            check_top_pins(design, report, base_height)
        else:
            check_slice_pins(design, report)
        check_scan(design, report, args.level)
        check_layers(design, report, 7 if args.level == "top" else 6, args.flow)
    except (ParseError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL  cannot check: {type(error).__name__}: {error}")
        return 2
    print(f"{report.failures} item(s) failed" if report.failures else "floorplan check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
