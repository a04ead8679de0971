#!/usr/bin/env python3
"""GDS copy with one shape added on a base layer."""

import argparse
import os
import sys

import klayout.db as db


def free_spot(top, index, size, steps=40):
    """Return the first box of the given size, scanning from the middle out, that touches no shape on the layer."""
    frame = top.bbox()
    centre = frame.center()
    candidates = []
    for row in range(steps):
        for column in range(steps):
            x = frame.left + (column + 0.5) * frame.width() // steps
            y = frame.bottom + (row + 0.5) * frame.height() // steps
            candidates.append((abs(x - centre.x) + abs(y - centre.y), int(x), int(y)))
    for _, x, y in sorted(candidates):
        box = db.Box(x - size // 2, y - size // 2, x + size // 2, y + size // 2)
        if db.Region(top.begin_shapes_rec_touching(index, box)).is_empty():
            return box
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("copy", help="GDS to write")
    parser.add_argument("--top", default="pinner_oht")
    parser.add_argument("--layer", default="7/0", help="layer/datatype of the added shape (7/0 is the gate)")
    parser.add_argument("--size", type=float, default=0.5, help="edge of the added square in um")
    args = parser.parse_args()

    layer, datatype = (int(number) for number in args.layer.split("/"))

    print(f"Reading {args.source}", flush=True)
    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: {args.source} has no cell {args.top}")

    # Place the square clear of other shapes so that it stays one polygon of its own
    index = layout.layer(layer, datatype)
    box = free_spot(top, index, int(round(args.size / layout.dbu)))
    if box is None:
        sys.exit(f"FAIL: no free spot for a {args.size} um square on {args.layer}")
    top.shapes(index).insert(box)
    print(f"Added a {args.size:g} x {args.size:g} um square on {args.layer} at {box.to_dtype(layout.dbu)} in {args.top}",
          flush=True)

    folder = os.path.dirname(args.copy)
    if folder:
        os.makedirs(folder, exist_ok=True)
    layout.write(args.copy)
    print(f"Wrote {args.copy}", flush=True)


if __name__ == "__main__":
    main()
