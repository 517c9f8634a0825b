#!/usr/bin/env python3
# Draws the placed cells of a nextpnr-ecp5 design JSON as a small PNG, one
# colour per top-level unit, and prints the cell count of each unit.
import argparse
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("engine0", (230, 60, 60)),
    ("engine1", (60, 120, 230)),
    ("sram0", (240, 150, 150)),
    ("sram1", (150, 180, 240)),
    ("front.policies", (40, 110, 50)),
    ("front.hash", (110, 210, 120)),
    ("front", (60, 170, 80)),
    ("merge", (200, 160, 40)),
    ("receiver", (150, 80, 200)),
    ("transmitter", (80, 200, 200)),
    ("spi", (120, 120, 120)),
    ("registers", (160, 160, 160)),
    ("log", (100, 100, 100)),
    ("clocks", (0, 0, 0)),
]
OTHER = (200, 200, 200)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    base = name.lstrip("\\")
    for unit, colour in UNITS:
        if base.startswith(unit + ".") or base.startswith(unit + "/"):
            return unit, colour
    return "other", OTHER


def write_png(path, width, height, pixels, scale):
    rows = []
    for y in range(height * scale):
        row = bytearray([0])
        for x in range(width * scale):
            row.extend(pixels[y // scale][x // scale])
        rows.append(bytes(row))
    raw = b"".join(rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--regions", help="write each unit's cell count and extent to this file")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = None
    for module in design["modules"].values():
        if module.get("attributes", {}).get("top"):
            top = module
    if top is None:
        top = next(iter(design["modules"].values()))

    placed = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), name, cell.get("type", "")))
    if not placed:
        sys.exit("placement_png: no placed cells in the design file")

    width = max(x for x, _, _, _ in placed) + 1
    height = max(y for _, y, _, _ in placed) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    counts = {}
    sites = {}
    for x, y, name, kind in placed:
        unit, colour = unit_of(name)
        counts[unit] = counts.get(unit, 0) + 1
        sites.setdefault(unit, []).append((x, y, kind))
        pixels[y][x] = colour
    write_png(args.png, width, height, pixels, args.scale)
    for unit, count in sorted(counts.items()):
        print("placement_png: %-15s %7d cells" % (unit, count))
    if args.regions:
        write_regions(args.regions, sites, width, height)


# Extent of a unit as the 10th to 90th percentile of its cells' columns and
# rows, so that a few stray cells do not stretch it over the die.
def write_regions(path, sites, width, height):
    def spread(values):
        values = sorted(values)
        return values[len(values) // 10], values[(9 * len(values)) // 10], sum(values) / len(values)

    with open(path, "w") as handle:
        handle.write("die %d columns x %d rows\n" % (width, height))
        handle.write("%-15s %7s %5s %13s %13s %9s\n" % ("unit", "cells", "EBRs", "columns", "rows", "centroid"))
        for unit in sorted(sites):
            cells = sites[unit]
            x_low, x_high, x_mean = spread([x for x, _, _ in cells])
            y_low, y_high, y_mean = spread([y for _, y, _ in cells])
            ebrs = sum(1 for _, _, kind in cells if kind == "DP16KD")
            handle.write("%-15s %7d %5d %6d to %3d %6d to %3d %4.0f,%4.0f\n"
                         % (unit, len(cells), ebrs, x_low, x_high, y_low, y_high, x_mean, y_mean))


if __name__ == "__main__":
    main()
