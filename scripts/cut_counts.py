#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

HORIZONTAL = ("M2", "M4", "M6")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(2)


def read_def(path, slice_size):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    if not units or not die:
        fail("DEF has no UNITS or DIEAREA")
    dbu = int(units.group(1))
    slices = {}
    for name, x, y in re.findall(r"-\s+(u_slice\d)\s+rae_slice\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)", text):
        slices[name] = (int(x) / dbu, int(y) / dbu, int(x) / dbu + slice_size[0], int(y) / dbu + slice_size[1])
    if len(slices) != 6:
        fail(f"DEF places {len(slices)} slices, not 6")
    pitches = {}
    for offset, step, layer in re.findall(r"^\s*TRACKS\s+Y\s+(\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(M[46])\s*;",
                                          text, re.M):
        pitches[layer] = int(step) / dbu
    if set(pitches) != {"M4", "M6"}:
        fail("DEF lacks horizontal tracks on M4 or M6")
    special = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not special:
        fail("DEF has no SPECIALNETS")
    straps = []
    for layer, width, x0, y0, x1 in re.findall(
            r"(?:ROUTED|NEW)\s+(M[46])\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(?:\*|\4)\s*\)",
            special.group(1)):
        straps.append((layer, int(width) / dbu, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu))
    return dbu, slices, pitches, straps, (int(die.group(3)) / dbu, int(die.group(4)) / dbu)


def read_guides(path, dbu):
    boxes = defaultdict(list)
    net = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5 and net is not None:
            x0, y0, x1, y1 = (int(v) / dbu for v in fields[:4])
            boxes[fields[4]].append((net, x0, y0, x1, y1))
        elif fields and fields[0] not in "()":
            fail(f"unreadable guide line: {line}")
    if not boxes:
        fail("guide file holds no route")
    return boxes


# CONGESTION MAP
# Demand is one track for each net whose guide covers a gcell on a layer,
# and capacity the layer's tracks across the gcell less the router's 25%
# adjustment. Over a slice only M7 counts, since the slices block M1 to M6.

PITCHES = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def congestion(guides, die, slices, gcell):
    columns = int(numpy.ceil(die[0] / gcell))
    rows = int(numpy.ceil(die[1] / gcell))
    demand = {d: numpy.zeros((rows, columns)) for d in ("H", "V")}
    capacity = {d: numpy.zeros((rows, columns)) for d in ("H", "V")}
    covered = numpy.zeros((rows, columns), dtype=bool)
    for _, (x0, y0, x1, y1) in slices.items():
        covered[int(y0 / gcell):int(numpy.ceil(y1 / gcell)), int(x0 / gcell):int(numpy.ceil(x1 / gcell))] = True
    for layer, pitch in PITCHES.items():
        direction = "H" if layer in HORIZONTAL else "V"
        tracks = numpy.full((rows, columns), 0.75 * gcell / pitch)
        if layer != "M7":
            tracks[covered] = 0.0
        capacity[direction] += tracks
        for net, x0, y0, x1, y1 in guides.get(layer, []):
            demand[direction][int(round(y0 / gcell)):int(round(y1 / gcell)),
                              int(round(x0 / gcell)):int(round(x1 / gcell))] += 1
    ratio = numpy.zeros((rows, columns))
    for direction in ("H", "V"):
        with numpy.errstate(divide="ignore", invalid="ignore"):
            share = numpy.where(capacity[direction] > 0, demand[direction] / capacity[direction],
                                numpy.where(demand[direction] > 0, 9.0, 0.0))
        ratio = numpy.maximum(ratio, share)
    return ratio, covered


def write_png(path, ratio, covered, scale):
    rows, columns = ratio.shape
    rows -= rows % scale
    columns -= columns % scale
    ratio = ratio[:rows, :columns].reshape(rows // scale, scale, columns // scale, scale).max(axis=(1, 3))
    covered = covered[:rows, :columns].reshape(rows // scale, scale, columns // scale, scale).all(axis=(1, 3))
    stops = numpy.array([[0.0, 20, 20, 90], [0.5, 30, 160, 60], [0.8, 230, 210, 30],
                         [1.0, 230, 40, 30], [1.5, 255, 255, 255]])
    image = numpy.zeros(ratio.shape + (3,))
    for channel in range(3):
        image[..., channel] = numpy.interp(ratio, stops[:, 0], stops[:, channel + 1])
    image[covered & (ratio < 0.05)] = (60, 60, 60)
    image = numpy.flipud(image).astype(numpy.uint8)
    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Count the global route's wires across vertical cuts of the south band.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--csv", help="write the table here as well")
    parser.add_argument("--map", help="write a congestion map as PNG here")
    args = parser.parse_args()

    lef = Path(args.slice_lef).read_text()
    size = re.search(r"MACRO\s+rae_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
    if not size:
        fail("slice LEF has no size")
    dbu, slices, pitches, straps, die = read_def(args.def_file, (float(size.group(1)), float(size.group(2))))
    guides = read_guides(args.guide, dbu)

    # BAND AND CUTS
    band_low = 0.0
    band_high = min(box[1] for box in slices.values())
    cuts = set()
    for x0, _, x1, _ in slices.values():
        cuts.update((round(x0, 3), round((x0 + x1) / 2, 3), round(x1, 3)))
    cuts = sorted(cuts)

    # COUNTS
    # A net crosses a cut on a layer when one of its guide boxes there spans
    # the cut by more than one gcell width, so a via stack beside the cut is
    # not counted.
    gcell = min(b[3] - b[1] for layer in guides.values() for b in layer)
    rows = []
    for cut in cuts:
        crossing = {}
        for layer in HORIZONTAL:
            nets = {net for net, x0, y0, x1, y1 in guides.get(layer, [])
                    if x0 < cut < x1 and x1 - x0 > 1.5 * gcell and y0 < band_high and y1 > band_low}
            crossing[layer] = len(nets)
        free = {}
        for layer in ("M4", "M6"):
            pitch = pitches[layer]
            blocked = sum((width + pitch) / pitch for strap_layer, width, x0, y0, x1 in straps
                          if strap_layer == layer and x0 <= cut <= x1 and band_low <= y0 <= band_high)
            free[layer] = (band_high - band_low) / pitch - blocked
        used = crossing["M4"] + crossing["M6"]
        share = 100.0 * used / (free["M4"] + free["M6"])
        rows.append((cut, crossing["M2"], crossing["M4"], crossing["M6"], int(free["M4"]), int(free["M6"]), share))

    header = ("cut_x_um", "m2_wires", "m4_wires", "m6_wires", "m4_tracks", "m6_tracks", "m4_m6_use_pct")
    print(f"south band {band_low:.2f} to {band_high:.2f} um, gcell {gcell:.3f} um")
    print(" ".join(f"{h:>14}" for h in header))
    for row in rows:
        print(" ".join(f"{v:>14.1f}" if isinstance(v, float) else f"{v:>14d}" for v in row))
    if args.csv:
        with open(args.csv, "w") as table:
            table.write(",".join(header) + "\n")
            for row in rows:
                table.write(",".join(f"{v:.1f}" if isinstance(v, float) else str(v) for v in row) + "\n")
    if args.map:
        ratio, covered = congestion(guides, die, slices, gcell)
        write_png(args.map, ratio, covered, 2)
        over = 100.0 * numpy.count_nonzero(ratio > 1.0) / ratio.size
        print(f"congestion map {args.map}: {over:.1f}% of gcells over capacity, highest {ratio.max():.2f}")
    worst = max(rows, key=lambda r: r[-1])
    print(f"busiest cut x = {worst[0]:.1f} um: {worst[2] + worst[3]} wires on M4 and M6, {worst[-1]:.1f}% of free tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
