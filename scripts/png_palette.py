#!/usr/bin/env python3
"""Rewrite an opaque 8-bit RGB or RGBA PNG with a palette of at most N colours.

The layout pictures have tens of thousands of blended colours and compress
poorly as RGBA. Colours are grouped in boxes of 8 levels a channel; the N
boxes that hold the most pixels give the palette (each the pixel-weighted
mean of its box), and every pixel takes the nearest palette colour.
"""

import argparse
import collections
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"
SAMPLES = {2: 3, 6: 4}  # RGB, RGBA


class PictureError(Exception):
    pass


def chunks(data):
    if data[:8] != SIGNATURE:
        raise PictureError("not a PNG file")
    at = 8
    while at < len(data):
        if at + 8 > len(data):
            raise PictureError("chunk header cut short")
        length, = struct.unpack(">I", data[at:at + 4])
        kind = data[at + 4:at + 8]
        body = data[at + 8:at + 8 + length]
        if len(body) != length or at + 12 + length > len(data):
            raise PictureError(f"chunk {kind!r} cut short")
        crc, = struct.unpack(">I", data[at + 8 + length:at + 12 + length])
        if zlib.crc32(kind + body) & 0xFFFFFFFF != crc:
            raise PictureError(f"chunk {kind!r} fails its CRC")
        yield kind, body
        at += 12 + length
        if kind == b"IEND":
            return
    raise PictureError("no IEND chunk")


def paeth(a, b, c):
    p = a + b - c
    pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
    if pa <= pb and pa <= pc:
        return a
    return b if pb <= pc else c


def read_png(path):
    """Width, height and one bytes object of RGB triples a row."""
    with open(path, "rb") as handle:
        data = handle.read()
    header, idat = None, bytearray()
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat.extend(body)
    if header is None:
        raise PictureError("no IHDR chunk")
    width, height, depth, colour_type, _, _, interlace = header
    if depth != 8 or colour_type not in SAMPLES:
        raise PictureError(f"bit depth {depth}, colour type {colour_type}: only 8-bit RGB or RGBA is read")
    if interlace:
        raise PictureError("interlaced pictures are not read")
    step = SAMPLES[colour_type]
    stride = width * step
    raw = zlib.decompress(bytes(idat))
    if len(raw) != height * (stride + 1):
        raise PictureError(f"{len(raw)} bytes of pixel data where {height * (stride + 1)} were expected")
    rows, prior = [], bytearray(stride)
    for y in range(height):
        at = y * (stride + 1)
        kind, row = raw[at], bytearray(raw[at + 1:at + 1 + stride])
        if kind == 1:
            for i in range(step, stride):
                row[i] = (row[i] + row[i - step]) & 0xFF
        elif kind == 2:
            for i in range(stride):
                row[i] = (row[i] + prior[i]) & 0xFF
        elif kind == 3:
            for i in range(stride):
                left = row[i - step] if i >= step else 0
                row[i] = (row[i] + ((left + prior[i]) >> 1)) & 0xFF
        elif kind == 4:
            for i in range(stride):
                left = row[i - step] if i >= step else 0
                corner = prior[i - step] if i >= step else 0
                row[i] = (row[i] + paeth(left, prior[i], corner)) & 0xFF
        elif kind != 0:
            raise PictureError(f"row {y} has filter type {kind}")
        prior = row
        if step == 4:
            if any(alpha != 0xFF for alpha in row[3::4]):
                raise PictureError(f"row {y} has transparent pixels")
            row = bytearray(b for i, b in enumerate(row) if i % 4 != 3)
        rows.append(bytes(row))
    return width, height, rows


def palette_of(rows, most):
    counts = collections.Counter()
    for row in rows:
        counts.update(row[i:i + 3] for i in range(0, len(row), 3))
    boxes = collections.defaultdict(lambda: [0, 0, 0, 0])
    for colour, number in counts.items():
        box = boxes[(colour[0] >> 3, colour[1] >> 3, colour[2] >> 3)]
        box[0] += number
        for channel in range(3):
            box[channel + 1] += number * colour[channel]
    chosen = sorted(boxes.values(), key=lambda box: -box[0])[:most]
    palette = [tuple(round(box[channel + 1] / box[0]) for channel in range(3)) for box in chosen]
    index = {}
    for colour in counts:
        index[colour] = min(range(len(palette)),
                            key=lambda i: sum((palette[i][c] - colour[c]) ** 2 for c in range(3)))
    return palette, index, len(counts)


def write_png(path, width, height, palette, pixels, comment=None):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(SIGNATURE)
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        if comment:
            handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="opaque 8-bit RGB or RGBA PNG")
    parser.add_argument("target", help="palette PNG to write")
    parser.add_argument("--colours", type=int, default=128, help="most palette entries (2 to 256)")
    parser.add_argument("--comment", help="text for the picture's Comment entry, such as its generator")
    args = parser.parse_args()
    if not 2 <= args.colours <= 256:
        parser.error("--colours must be 2 to 256")
    try:
        width, height, rows = read_png(args.source)
    except (OSError, PictureError, zlib.error) as fault:
        print(f"png_palette: FAIL, {args.source}: {fault}")
        return 1
    palette, index, found = palette_of(rows, args.colours)
    pixels = bytearray()
    for row in rows:
        pixels.append(0)
        pixels.extend(index[row[i:i + 3]] for i in range(0, len(row), 3))
    write_png(args.target, width, height, palette, pixels, args.comment)
    print(f"png_palette: {width} x {height}, {found} colours into {len(palette)}, wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
