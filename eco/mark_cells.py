"""Draws the die with the cells that an ECO added marked, from the instance
lists of its start and its result (scripts/instance_list.tcl).

Usage: mark_cells.py START_TSV RESULT_TSV OUT_PNG [pixels per um]
"""

import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from ir_map import write_png  # noqa: E402

WHITE = (255, 255, 255)
COLOURS = {
    "macro": (150, 150, 150),
    "keepout": (230, 210, 210),
    "tap": (225, 225, 225),
    "logic": (200, 205, 215),
    "clock_buffer": (120, 170, 120),
    "clock_gate": (120, 170, 120),
    "flop": (175, 185, 205),
}
ADDED = (210, 30, 30)
ADDED_FLOP = (30, 60, 210)


def read(path):
    with open(path) as lines:
        rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows or rows[0]["kind"] != "die":
        sys.exit(f"mark_cells: {path} does not start with the die")
    return rows


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    start = {row["name"] for row in read(sys.argv[1])}
    rows = read(sys.argv[2])
    scale = float(sys.argv[4]) if len(sys.argv) == 5 else 2.0
    die = rows[0]
    width = int(float(die["x1_um"]) * scale) + 1
    height = int(float(die["y1_um"]) * scale) + 1
    image = [[WHITE] * width for _ in range(height)]

    def fill(row, colour, least=0):
        x0 = int(float(row["x0_um"]) * scale)
        x1 = max(int(float(row["x1_um"]) * scale), x0 + least)
        y0 = int(float(row["y0_um"]) * scale)
        y1 = max(int(float(row["y1_um"]) * scale), y0 + least)
        for y in range(max(y0, 0), min(y1 + 1, height)):
            line = image[height - 1 - y]
            for x in range(max(x0, 0), min(x1 + 1, width)):
                line[x] = colour

    added = []
    for row in rows[1:]:
        if row["kind"] in COLOURS:
            fill(row, COLOURS[row["kind"]])
        if row["name"] not in start and row["kind"] in ("logic", "flop", "clock_buffer"):
            added.append(row)
    if not added:
        sys.exit("mark_cells: no cell was added")
    for row in added:
        fill(row, ADDED_FLOP if row["kind"] == "flop" else ADDED, least=3)
    write_png(sys.argv[3], width, height, [[channel for pixel in line for channel in pixel] for line in image])
    print(f"mark_cells: {len(added)} added cells marked, {sum(row['kind'] == 'flop' for row in added)} of them flops")


if __name__ == "__main__":
    main()
