#!/usr/bin/env python3
# ----------------------------------------------------------------
# congestion_map.py    Picture and summary of a congestion dump
# ----------------------------------------------------------------
"""Reads the routing-congestion dump of flow/congestion_map.tcl (one row
a routing cell: x0, y0, x1, y1 in um and the usage in percent), writes a
PNG with one pixel block a cell and prints how the usage is spread.

Usage: congestion_map.py DUMP.csv PICTURE.png
"""

import csv
import struct
import sys
import zlib

SCALE = 4  # pixels a routing cell


def colour(value):
    """Blue at 0%, green at 50%, yellow at 75%, red at 100% and over."""
    stops = [(0, (20, 40, 160)), (50, (30, 170, 60)), (75, (240, 220, 40)), (100, (220, 30, 30))]
    value = max(0.0, min(100.0, value))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells = []
    with open(sys.argv[1]) as dump:
        reader = csv.reader(dump)
        header = next(reader, None)
        if header is None or len(header) != 5:
            sys.exit(f"congestion_map: {sys.argv[1]} has no five-column header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 5:
                sys.exit(f"congestion_map: line {number} has {len(row)} fields")
            cells.append(tuple(float(field) for field in row))
    if not cells:
        sys.exit(f"congestion_map: {sys.argv[1]} holds no routing cell")

    xs = sorted({c[0] for c in cells})
    ys = sorted({c[1] for c in cells})
    column = {x: i for i, x in enumerate(xs)}
    line = {y: i for i, y in enumerate(ys)}
    width, height = len(xs) * SCALE, len(ys) * SCALE
    rows = [[255] * (3 * width) for _ in range(height)]
    for x0, y0, _x1, _y1, value in cells:
        r, g, b = colour(value)
        top = (len(ys) - 1 - line[y0]) * SCALE
        left = column[x0] * SCALE
        for dy in range(SCALE):
            row = rows[top + dy]
            for dx in range(SCALE):
                row[3 * (left + dx):3 * (left + dx) + 3] = [r, g, b]
    write_png(sys.argv[2], width, height, rows)

    values = sorted(c[4] for c in cells)
    count = len(values)
    print(f"routing cells {count}, {len(xs)} x {len(ys)}")
    print(f"usage mean {sum(values) / count:.1f} %, median {values[count // 2]:.1f} %, max {values[-1]:.1f} %")
    for limit in (70, 80, 90, 100):
        over = sum(1 for v in values if v > limit)
        print(f"cells over {limit} %: {over} ({100.0 * over / count:.2f} %)")


if __name__ == "__main__":
    main()
