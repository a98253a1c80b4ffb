#!/usr/bin/env python3
import argparse
import json
import math
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
LEVELS = ("slice", "top")


class SumError(Exception):
    pass


# FEED POINTS

def read_feed_points(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise SumError(f"{path}: {error}") from None
    power = data.get("power")
    if not isinstance(power, dict) or not isinstance(power.get("sources"), dict):
        raise SumError(f"{path} has no [power] table with sources")
    sources = power["sources"]
    unknown = sorted(set(sources) - set(RAILS))
    if unknown:
        raise SumError(f"{path} gives feed points for {', '.join(unknown)}, which no analysis reads")
    points = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not isinstance(entries, list) or not entries:
            raise SumError(f"{path} gives no feed points for {rail}")
        seen = set()
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool)
                               and math.isfinite(value) for value in entry[1:])):
                raise SumError(f"{path}: {rail} feed point {entry!r} is not [layer, x, y]")
            key = (entry[0], float(entry[1]), float(entry[2]))
            if key in seen:
                raise SumError(f"{path}: {rail} lists {entry!r} twice")
            seen.add(key)
        points[rail] = sorted(seen, key=lambda point: (point[2], point[1]))
    return points


def write_points(args):
    try:
        points = read_feed_points(args.sources)
    except (SumError, OSError) as error:
        print(f"feed points: {error}", file=sys.stderr)
        return 1
    lines = [f"{rail} {layer} {x:.4f} {y:.4f}" for rail in RAILS for layer, x, y in points[rail]]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(", ".join(f"{rail} {len(points[rail])} feed points" for rail in RAILS))
    return 0


# DROPS

def read_level(folder, level):
    folder = Path(folder)
    summary = folder / "summary.txt"
    metrics = folder / "metrics.json"
    for path in (summary, metrics):
        if not path.exists():
            raise SumError(f"{path} is missing: the analysis of that level did not run or stopped early")
    figures = {}
    for number, line in enumerate(summary.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 2:
            raise SumError(f"{summary}:{number}: unreadable line {line!r}")
        figures[parts[0]] = parts[1]
    for key in ("level", "supply_v", "activity", "total_power_w", "VDD_cell_drop_v", "VSS_cell_drop_v",
                "unannotated_nets", "complete"):
        if key not in figures:
            raise SumError(f"{summary} lacks {key}")
    if int(figures["unannotated_nets"]) != 0:
        raise SumError(f"{summary}: {figures['unannotated_nets']} routed nets were analysed without their parasitics")
    if figures["level"] != level:
        raise SumError(f"{summary} is the analysis of the {figures['level']}, not of the {level}")
    if level == "top":
        for rail in RAILS:
            if int(figures.get(f"{rail}_feed_points", "0")) <= 0:
                raise SumError(f"{summary}: the top was not fed at the bumps on {rail}")
    supply = float(figures["supply_v"])
    if supply <= 0:
        raise SumError(f"{summary}: supply of {supply} V")
    if float(figures["total_power_w"]) <= 0:
        raise SumError(f"{summary}: no power drawn")
    try:
        values = json.loads(metrics.read_text())
    except json.JSONDecodeError as error:
        raise SumError(f"{metrics}: {error}") from None
    drops = {}
    for rail in RAILS:
        key = f"design_powergrid__drop__worst__net:{rail}__corner:default"
        if key not in values:
            raise SumError(f"{metrics} has no worst drop of {rail}")
        block = figures.get(f"{rail}_block_node_drop_v")
        drops[rail] = {
            "cell": 100.0 * float(figures[f"{rail}_cell_drop_v"]) / supply,
            "node": 100.0 * float(values[key]) / supply,
            "block": 100.0 * float(block) / supply if block is not None else None,
            "where": figures.get(f"{rail}_cell_worst", "?"),
        }
    return figures, drops


def add_drops(args):
    lines = []
    failures = 0
    try:
        levels = {level: read_level(getattr(args, level), level) for level in LEVELS}
        shares = {"slice": args.slice_share, "top": args.top_share}
        for level in LEVELS:
            figures, drops = levels[level]
            lines.append(f"{level}: {float(figures['total_power_w']) * 1e3:.1f} mW at {figures['supply_v']} V,"
                         f" activity {figures['activity']}")
            for rail in RAILS:
                drop = drops[rail]
                within = drop["cell"] <= shares[level]
                lines.append(f"  {rail} worst drop at a cell {drop['cell']:.3f}% ({drop['where']}),"
                             f" {'within' if within else 'over'} the {shares[level]:g}% share of the {level}")
                if drop["block"] is not None:
                    lines.append(f"  {rail} worst drop at the lumped node of a macro or slice {drop['block']:.3f}%,"
                                 f" at any node {drop['node']:.3f}%")
        for rail in RAILS:
            total = sum(levels[level][1][rail]["cell"] for level in LEVELS)
            passed = total <= args.limit
            failures += not passed
            lines.append(f"{'PASS' if passed else 'FAIL'}  {rail} slice and top together {total:.3f}%"
                         f"  (at most {args.limit:g}%)")
    except (SumError, OSError, ValueError) as error:
        lines.append(f"FAIL  cannot add the drops: {type(error).__name__}: {error}")
        failures += 1

    lines.append(f"IR drop: {failures} failed" if failures else "IR drop: every rail within the limit")
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Feed points and the sum of the static IR drops of the slice and the top.")
    commands = parser.add_subparsers(dest="command", required=True)

    points = commands.add_parser("points", help="list the bump feed points of the top's power grid, rail by rail")
    points.add_argument("--sources", required=True, help="TOML file that the top's power grid wrote")
    points.add_argument("--out", required=True)
    points.set_defaults(run=write_points)

    total = commands.add_parser("sum", help="add the drops of both levels, rail by rail")
    total.add_argument("--slice", required=True, help="folder of the slice's analysis")
    total.add_argument("--top", required=True, help="folder of the top's analysis")
    total.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail, both levels together")
    total.add_argument("--slice-share", type=float, default=1.0)
    total.add_argument("--top-share", type=float, default=2.0)
    total.add_argument("--summary", required=True)
    total.set_defaults(run=add_drops)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
