#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

from check_pins import ParseError, pin_edge, read_pins

COLUMNS = ["order", "name", "direction", "layer", "x_um", "width_um", "depth_um", "x_low_um", "x_high_um"]
HEADINGS = ["Order", "Pin", "Direction", "Layer", "x (um)", "Width (um)", "Depth (um)", "From x (um)", "To x (um)"]


def south_rows(layout):
    unplaced = sorted(n for n, p in layout.pins.items() if not p.supply and (p.unplaced_ports or not p.shapes))
    if unplaced:
        raise ParseError(f"{len(unplaced)} signal pins are not placed, first {unplaced[0]}")
    rows = []
    for name, pin in layout.pins.items():
        if pin.supply or pin_edge(pin, layout.die) != "south":
            continue
        if len(pin.shapes) != 1:
            raise ParseError(f"pin {name} has {len(pin.shapes)} shapes, the table takes one a pin")
        layer, x0, y0, x1, y1 = pin.shapes[0]
        rows.append({
            "name": name,
            "direction": (pin.direction or "").lower(),
            "layer": layer,
            "x_um": f"{layout.um((x0 + x1) / 2):.3f}",
            "width_um": f"{layout.um(x1 - x0):.3f}",
            "depth_um": f"{layout.um(y1 - y0):.3f}",
            "x_low_um": f"{layout.um(x0):.3f}",
            "x_high_um": f"{layout.um(x1):.3f}",
            "key": (x0 + x1, name),
        })
    if not rows:
        raise ParseError("no signal pin on the south edge")
    rows.sort(key=lambda row: row["key"])
    for order, row in enumerate(rows, 1):
        row["order"] = str(order)
    return rows


def write_csv(path, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def write_rst(path, rows, title):
    table = [HEADINGS] + [[row[column] for column in COLUMNS] for row in rows]
    widths = [max(len(line[index]) for line in table) for index in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "=" * len(title), "", rule, "  ".join(h.ljust(w) for h, w in zip(HEADINGS, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(line, widths)).rstrip() for line in table[1:]]
    lines += [rule, ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the south pins of a DEF from west to east.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", help="the same table as reStructuredText")
    parser.add_argument("--title", default="South edge pins", help="title of the reStructuredText table")
    args = parser.parse_args()

    try:
        layout = read_pins(args.def_file)
        rows = south_rows(layout)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  cannot write the south pin table: {error}")
        return 2

    write_csv(args.csv, rows)
    if args.rst:
        write_rst(args.rst, rows, args.title)
    layers = sorted({row["layer"] for row in rows})
    print(f"{len(rows)} south pins from {rows[0]['name']} at {rows[0]['x_um']} um to {rows[-1]['name']} at "
          f"{rows[-1]['x_um']} um on {', '.join(layers)}, written to {args.csv}"
          + (f" and {args.rst}" if args.rst else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
