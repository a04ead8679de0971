#!/usr/bin/env python3
"""Congestion map of a global route, by region, with a picture."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import sram_macros

ROOT = Path(__file__).resolve().parent.parent
SCALE = 4


def read_macros(path, platform):
    """Die and the box of each SRAM macro in um, in DEF order."""
    layout, masters, placed = sram_macros.layout_macros(path, platform)
    macros = [(component.name, *sram_macros.box(component, masters[component.master], layout.units))
              for component in placed]
    return layout.die, macros


def regions(die, macros, halo):
    # The widest gap between store macros parts column A from column B
    stores = sorted(m for m in macros if "store_bank" in m[0])
    spans = sorted({(m[1], m[3]) for m in stores})
    if len(spans) < 2:
        raise sram_macros.MacroError("the store macros stand in fewer than two columns")
    gaps = [(spans[index + 1][0] - max(right for _, right in spans[:index + 1]), index)
            for index in range(len(spans) - 1)]
    split = spans[max(gaps)[1] + 1][0]
    column_a = min(m[1] for m in stores)
    column_b = split
    column_a_ux = max(m[3] for m in stores if m[1] < split)
    column_b_ux = max(m[3] for m in stores)
    west = [m for m in macros if m[3] <= column_a]
    if not west:
        raise sram_macros.MacroError("no macro stands west of the store columns")
    west_ux = max(m[3] for m in west)
    return {
        "logic region": (west_ux + halo, 0.0, column_a - halo, die[3]),
        "below the west column": (0.0, 0.0, west_ux + halo, min(m[2] for m in west) - halo),
        "read channel": (column_a_ux + halo, 0.0, column_b - halo, die[3]),
        "lookup strip": (column_b_ux + halo, 0.0, die[2], die[3]),
    }


def colour(value):
    # Blue to green to yellow to red over 0 to 100 %, white above
    if value > 100:
        return (255, 255, 255)
    stops = [(0, (20, 30, 90)), (40, (30, 140, 60)), (70, (230, 210, 40)), (90, (230, 120, 30)),
             (100, (200, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv_file", metavar="CSV", help="routing congestion heat map, x0,y0,x1,y1,value")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--png")
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/asap7")
    args = parser.parse_args()

    try:
        die, macros = read_macros(args.def_file, args.platform)
        areas = regions(die, macros, args.halo)
    except sram_macros.MacroError as error:
        print(f"congestion_map: FAIL, {error}")
        return 1
    tiles = []
    with open(args.csv_file) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 5:
            print(f"congestion_map: FAIL, unexpected header {header}")
            return 1
        for row in reader:
            try:
                tiles.append(tuple(float(v) for v in row))
            except ValueError:
                print(f"congestion_map: FAIL, unparsed line {row}")
                return 1
    if not tiles:
        print("congestion_map: FAIL, no tiles")
        return 1

    # Summarize by region, from tile centres
    print(f"{'region':24} {'tiles':>6} {'mean':>6} {'p95':>6} {'max':>6} {'>=90%':>6} {'>100%':>6}")
    for name, box in areas.items():
        values = sorted(t[4] for t in tiles
                        if box[0] <= (t[0] + t[2]) / 2 < box[2] and box[1] <= (t[1] + t[3]) / 2 < box[3])
        if not values:
            print(f"congestion_map: FAIL, no tiles in the {name}")
            return 1
        p95 = values[int(0.95 * (len(values) - 1))]
        print(f"{name:24} {len(values):6d} {sum(values) / len(values):6.1f} {p95:6.1f} {values[-1]:6.1f} "
              f"{sum(v >= 90 for v in values):6d} {sum(v > 100 for v in values):6d}")
    worst = max(tiles, key=lambda t: t[4])
    print(f"worst tile ({worst[0]:.2f}, {worst[1]:.2f}) to ({worst[2]:.2f}, {worst[3]:.2f}) um at {worst[4]:.1f} %")

    # Draw tiles, then macro outlines in grey
    if args.png:
        step = min(t[2] - t[0] for t in tiles)
        width, height = int(die[2] / step * SCALE) + 1, int(die[3] / step * SCALE) + 1
        pixels = bytearray(width * height * 3)
        for x0, y0, x1, y1, value in tiles:
            rgb = colour(value)
            for py in range(int(y0 / step * SCALE), min(height, int(y1 / step * SCALE))):
                row = (height - 1 - py) * width
                for px in range(int(x0 / step * SCALE), min(width, int(x1 / step * SCALE))):
                    pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(rgb)
        for _, x0, y0, x1, y1 in macros:
            for px in range(int(x0 / step * SCALE), min(width, int(x1 / step * SCALE))):
                for py in (int(y0 / step * SCALE), min(height - 1, int(y1 / step * SCALE))):
                    pixels[((height - 1 - py) * width + px) * 3:((height - 1 - py) * width + px) * 3 + 3] = b"\xc0\xc0\xc0"
            for py in range(int(y0 / step * SCALE), min(height, int(y1 / step * SCALE))):
                for px in (int(x0 / step * SCALE), min(width - 1, int(x1 / step * SCALE))):
                    pixels[((height - 1 - py) * width + px) * 3:((height - 1 - py) * width + px) * 3 + 3] = b"\xc0\xc0\xc0"
        write_png(args.png, width, height, pixels)
        print(f"wrote {args.png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
