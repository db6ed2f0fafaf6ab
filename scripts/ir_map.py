#!/usr/bin/env python3
"""Draws the static drop of one supply from sign-off's voltage table as a PNG.

Usage: ir_map.py VOLTAGE_CSV NOMINAL_V OUT_PNG [um per pixel]
                 [--supply V] [--instances LIST --hot-spots OUT_TXT [--count N]]

The table is sign-off's ir/NET.voltage.csv, of which the columns X location,
Y location and Voltage are read. NOMINAL_V is the rail's own level (0 for a
ground net); drops are given as a share of --supply, which defaults to it.

Each pixel shows the worst drop of the nodes inside it, from blue (no drop)
through green and yellow to red (the worst drop of the table). Pixels without
nodes are black. With an instance list (scripts/instance_list.tcl) the map
also shows the macros (grey), the keep-out (white), the macro clock pins
(magenta) and the hot spots (white crosses), and the hot-spot text names
each spot by its nearest macro and instance, then lists every macro clock
pin and its buffer, nearest the keep-out first.
"""
import argparse
import csv
import math
import struct
import sys
import zlib


class MapError(Exception):
    pass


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


def read_voltages(path, nominal):
    """Nodes as (x, y, drop in V)."""
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise MapError(f"{path}: empty table, no header")
        header = [column.strip() for column in header]
        missing = [column for column in ("X location", "Y location", "Voltage") if column not in header]
        if missing:
            raise MapError(f"{path}: no column {', '.join(missing)} in the header {header}")
        x_column = header.index("X location")
        y_column = header.index("Y location")
        v_column = header.index("Voltage")
        for number, fields in enumerate(reader, 2):
            if not fields:
                continue
            if len(fields) != len(header):
                raise MapError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            try:
                x, y, volts = float(fields[x_column]), float(fields[y_column]), float(fields[v_column])
            except ValueError:
                raise MapError(f"{path}:{number}: a location or voltage is not a number: {fields}")
            nodes.append((x, y, abs(nominal - volts)))
    if not nodes:
        raise MapError(f"{path}: no rows under the header")
    return nodes


def read_instances(path):
    required = ["kind", "name", "master", "x0_um", "y0_um", "x1_um", "y1_um", "clock", "driver"]
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise MapError(f"{path}: empty instance list")
        missing = [column for column in required if column not in header]
        if missing:
            raise MapError(f"{path}: no column {', '.join(missing)} in the header {header}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise MapError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            row = dict(zip(header, fields))
            try:
                row["box"] = tuple(float(row[column]) for column in ("x0_um", "y0_um", "x1_um", "y1_um"))
            except ValueError:
                raise MapError(f"{path}:{number}: a coordinate is not a number: {fields}")
            rows.append(row)
    for kind in ("die", "keepout", "macro", "clock_pin"):
        if not any(row["kind"] == kind for row in rows):
            raise MapError(f"{path}: no {kind} row")
    keepouts = sum(1 for row in rows if row["kind"] == "keepout")
    if keepouts != 1:
        raise MapError(f"{path}: {keepouts} keepout rows where the block has one keep-out")
    return rows


def box_distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


class Grid:
    """Buckets of points for nearest and radius searches."""

    def __init__(self, items, step):
        self.step = step
        self.cells = {}
        for item in items:
            x, y = item[0], item[1]
            self.cells.setdefault((int(x // step), int(y // step)), []).append(item)

    def near(self, x, y, radius):
        reach = int(radius // self.step) + 1
        column, row = int(x // self.step), int(y // self.step)
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                for item in self.cells.get((i, j), ()):
                    if math.hypot(item[0] - x, item[1] - y) <= radius:
                        yield item

    def nearest(self, x, y, limit=200.0):
        radius = self.step
        while radius <= limit:
            found = list(self.near(x, y, radius))
            if found:
                return min(found, key=lambda item: math.hypot(item[0] - x, item[1] - y))
            radius *= 2
        return None


def worst_near(nodes, x, y, radius):
    found = list(nodes.near(x, y, radius))
    if not found:
        found = [nodes.nearest(x, y)]
    found = [node for node in found if node is not None]
    if not found:
        raise MapError(f"no node of the table near ({x:.2f}, {y:.2f})")
    return max(node[2] for node in found)


def hot_spots(nodes, count, cell_um, separation_um):
    worst = {}
    for node in nodes:
        key = (int(node[0] // cell_um), int(node[1] // cell_um))
        if key not in worst or node[2] > worst[key][2]:
            worst[key] = node
    chosen = []
    for node in sorted(worst.values(), key=lambda node: -node[2]):
        if all(math.hypot(node[0] - other[0], node[1] - other[1]) >= separation_um for other in chosen):
            chosen.append(node)
            if len(chosen) == count:
                break
    return chosen


def report(args, nodes, instances, peak, spots):
    macros = [row for row in instances if row["kind"] == "macro"]
    keepouts = [row for row in instances if row["kind"] == "keepout"]
    cells = [(*centre(row["box"]), row) for row in instances
             if row["kind"] in ("flop", "logic", "clock_gate", "clock_buffer", "tap")]
    if not cells:
        raise MapError(f"{args.instances}: no standard cells")
    cell_grid = Grid(cells, 5.0)
    node_grid = Grid(nodes, 2.0)
    by_name = {row["name"]: row for row in instances}
    supply = args.supply
    rail = args.rail

    lines = [f"{rail}: static drop from {args.table}",
             f"supply {supply:.3f} V, {len(nodes)} nodes, worst {peak * 1000:.2f} mV "
             f"({peak / supply * 100:.2f}%), map {args.out} (blue no drop, red {peak * 1000:.2f} mV)",
             "",
             f"hot spots: worst node of each {args.cell_um:g} um square, at least {args.separation_um:g} um apart",
             f"{'rank':<5}{'mV':>7}{'%':>7}{'x um':>9}{'y um':>9}  {'nearest macro':<34}{'nearest instance'}"]
    for rank, (x, y, drop) in enumerate(spots, 1):
        macro = min(macros, key=lambda row: box_distance(row["box"], x, y))
        distance = box_distance(macro["box"], x, y)
        macro_text = f"{macro['name']} ({'over it' if distance == 0 else f'{distance:.1f} um'})"
        near = cell_grid.nearest(x, y)
        cell_text = "-" if near is None else (
            f"{near[2]['name']} ({near[2]['master']}, {math.hypot(near[0] - x, near[1] - y):.1f} um)")
        lines.append(f"{rank:<5}{drop * 1000:>7.2f}{drop / supply * 100:>7.2f}{x:>9.2f}{y:>9.2f}  "
                     f"{macro_text:<34}{cell_text}")

    # macro clock pins beside the keep-out
    keepout = keepouts[0]["box"]
    keepout_x, keepout_y = centre(keepout)
    lines += ["",
              f"macro clock pins and their buffers, nearest the keep-out at ({keepout_x:.2f}, {keepout_y:.2f}) first; "
              f"drop is the worst node within {args.pin_radius_um:g} um",
              f"{'pin':<30}{'x um':>9}{'y um':>9}{'mV':>7}  {'buffer':<40}{'x um':>9}{'y um':>9}{'mV':>7}"
              f"{'to keep-out um':>16}"]
    pins = [row for row in instances if row["kind"] == "clock_pin"]
    for pin in sorted(pins, key=lambda row: box_distance(keepout, row["box"][0], row["box"][1])):
        x, y = pin["box"][0], pin["box"][1]
        drop = worst_near(node_grid, x, y, args.pin_radius_um)
        buffer = by_name.get(pin["driver"])
        if buffer is None:
            buffer_text = f"{pin['driver']:<40}{'-':>9}{'-':>9}{'-':>7}"
        else:
            buffer_x, buffer_y = centre(buffer["box"])
            buffer_drop = worst_near(node_grid, buffer_x, buffer_y, args.pin_radius_um)
            buffer_text = f"{buffer['name']:<40}{buffer_x:>9.2f}{buffer_y:>9.2f}{buffer_drop * 1000:>7.2f}"
        lines.append(f"{pin['name']:<30}{x:>9.2f}{y:>9.2f}{drop * 1000:>7.2f}  {buffer_text}"
                     f"{box_distance(keepout, x, y):>16.1f}")
    return "\n".join(lines) + "\n"


def draw(args, nodes, instances, peak, spots):
    step = args.step
    worst = {}
    for x, y, drop in nodes:
        key = (int(x / step), int(y / step))
        if drop > worst.get(key, -1.0):
            worst[key] = drop
    die = next((row["box"] for row in instances if row["kind"] == "die"), None)
    if die is not None:
        width, height = int(die[2] / step) + 1, int(die[3] / step) + 1
    else:
        width = max(x for x, _ in worst) + 1
        height = max(y for _, y in worst) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for (x, y), drop in worst.items():
        if 0 <= x < width and 0 <= y < height:
            pixels[y][x] = colour(drop / peak if peak > 0 else 0.0)

    def put(x, y, value):
        column, row = int(x / step), int(y / step)
        if 0 <= column < width and 0 <= row < height:
            pixels[row][column] = value

    def outline(box, value):
        x0, y0, x1, y1 = (int(coordinate / step) for coordinate in box)
        for column in range(x0, x1 + 1):
            put(column * step, y0 * step, value)
            put(column * step, y1 * step, value)
        for row in range(y0, y1 + 1):
            put(x0 * step, row * step, value)
            put(x1 * step, row * step, value)

    for row in instances:
        if row["kind"] == "macro":
            outline(row["box"], (150, 150, 150))
        elif row["kind"] == "keepout":
            outline(row["box"], (255, 255, 255))
    for row in instances:
        if row["kind"] == "clock_pin":
            put(row["box"][0], row["box"][1], (255, 0, 255))
    for x, y, _ in spots:
        for offset in range(-2, 3):
            put(x + offset * step, y, (255, 255, 255))
            put(x, y + offset * step, (255, 255, 255))

    scale = 3
    rows = []
    for y in range(height - 1, -1, -1):
        line = []
        for pixel in pixels[y]:
            line.extend(pixel * scale)
        for _ in range(scale):
            rows.append(line)
    write_png(args.out, width * scale, height * scale, rows)
    return width, height


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1])
    parser.add_argument("table")
    parser.add_argument("nominal", type=float)
    parser.add_argument("out")
    parser.add_argument("step", type=float, nargs="?", default=1.0)
    parser.add_argument("--supply", type=float)
    parser.add_argument("--rail")
    parser.add_argument("--instances")
    parser.add_argument("--hot-spots")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--cell-um", type=float, default=5.0)
    parser.add_argument("--separation-um", type=float, default=15.0)
    parser.add_argument("--pin-radius-um", type=float, default=3.0)
    args = parser.parse_args()
    args.supply = args.supply or args.nominal
    args.rail = args.rail or args.table.split("/")[-1].split(".")[0]
    if args.supply <= 0:
        parser.error("--supply is needed for a ground net")
    if bool(args.instances) != bool(args.hot_spots):
        parser.error("--instances and --hot-spots go together")
    try:
        nodes = read_voltages(args.table, args.nominal)
        instances = read_instances(args.instances) if args.instances else []
        peak = max(drop for _, _, drop in nodes)
        spots = hot_spots(nodes, args.count, args.cell_um, args.separation_um)
        text = report(args, nodes, instances, peak, spots) if instances else None
        width, height = draw(args, nodes, instances, peak, spots if instances else [])
    except (MapError, OSError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1
    if text is not None:
        with open(args.hot_spots, "w") as handle:
            handle.write(text)
    print(f"ir_map: {args.rail}, {len(nodes)} nodes, worst drop {peak * 1000:.2f} mV "
          f"({peak / args.supply * 100:.2f}%), {width} x {height} pixels of {args.step} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
