#!/usr/bin/env python3
"""Draws the static drop of one supply from sign-off's voltage table as a PNG.

Usage: ir_map.py VOLTAGE_CSV NOMINAL_V OUT_PNG [um per pixel]

Each pixel shows the worst drop of the instance pins inside it, from blue
(no drop) through green and yellow to red (the worst drop of the table).
Pixels without pins are black. The run records commit the picture; this
script is its generator.
"""
import csv
import struct
import sys
import zlib


def colour(fraction):
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (230, 210, 0)), (1.0, (220, 0, 0))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0) if f1 > f0 else 0.0
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    table, nominal, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    step = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0
    worst = {}
    count = 0
    with open(table) as handle:
        for row in csv.DictReader(handle):
            x = int(float(row["X location"]) / step)
            y = int(float(row["Y location"]) / step)
            drop = abs(nominal - float(row["Voltage"]))
            if drop > worst.get((x, y), -1.0):
                worst[(x, y)] = drop
            count += 1
    if not worst:
        sys.exit(f"ir_map: no rows in {table}")
    width = max(x for x, _ in worst) + 1
    height = max(y for _, y in worst) + 1
    peak = max(worst.values())
    scale = 3
    rows = []
    for y in range(height - 1, -1, -1):
        line = []
        for x in range(width):
            drop = worst.get((x, y))
            pixel = (0, 0, 0) if drop is None else colour(drop / peak if peak > 0 else 0.0)
            line.extend(pixel * scale)
        for _ in range(scale):
            rows.append(line)
    write_png(out, width * scale, height * scale, rows)
    print(f"ir_map: {count} pins, worst drop {peak * 1000:.2f} mV ({peak / nominal * 100:.2f}%), "
          f"{width} x {height} pixels of {step} um")


if __name__ == "__main__":
    main()
