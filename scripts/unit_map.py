"""Where each unit's cells lie in a placed database.

Run as: openroad -python -exit scripts/unit_map.py DB OUT_PREFIX
Writes OUT_PREFIX.txt (cells, area, mean and middle 80% of x and y per unit)
and OUT_PREFIX.png (cells colored by unit, macros grey, keep-out dark red).

Flat synthesis keeps a unit's name only on its registers and on some nets. A
cell is given the unit of its own name, else of the net its output drives,
else the unit of the nearest named cell in the netlist (breadth first over
signal nets of at most 16 pins; clock nets are not followed). Cells reached
from no named cell are 'unassigned'. The split is therefore an estimate for
combinational logic, exact for named registers.
"""
import sys, re, zlib, struct, collections
import odb
import numpy as np

db_path, out_prefix = sys.argv[-2], sys.argv[-1]
db = odb.dbDatabase.create()
db = odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()

UNITS = ["u_line_buffers", "u_store_buffer", "u_way_mux_h0", "u_way_mux_h1", "u_l2_link",
         "u_tag_match", "u_color_pred", "u_pipe", "u_load_align", "u_bist", "u_apb_regs"]
COLORS = {
    "u_line_buffers": (255, 60, 60), "u_store_buffer": (255, 200, 0), "u_way_mux_h0": (0, 200, 255),
    "u_way_mux_h1": (0, 110, 255), "u_l2_link": (255, 0, 255), "u_tag_match": (0, 220, 0),
    "u_color_pred": (150, 255, 150), "u_pipe": (255, 140, 0), "u_load_align": (180, 120, 255),
    "u_bist": (255, 255, 255), "u_apb_regs": (160, 160, 160), "clock tree": (90, 90, 90),
    "unassigned": (70, 70, 140),
}

def unit_of(name):
    name = name.lstrip("\\")
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return None

insts = [i for i in block.getInsts() if not i.getMaster().isBlock()
         and not i.getMaster().getName().startswith("TAPCELL")]
label = {}
for inst in insts:
    unit = unit_of(inst.getName())
    if unit is None:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None:
                unit = unit_of(net.getName())
                if unit:
                    break
    if unit is None and inst.getName().startswith(("clkbuf", "clkload", "cts")):
        unit = "clock tree"
    if unit:
        label[inst.getName()] = unit

# breadth first from the named cells
queue = collections.deque(n for n, u in label.items() if u in UNITS)
by_name = {i.getName(): i for i in insts}
while queue:
    name = queue.popleft()
    inst = by_name.get(name)
    if inst is None:
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        terms = net.getITerms()
        if len(terms) > 16 or "clk" in net.getName():
            continue
        for other in terms:
            other_name = other.getInst().getName()
            if other_name in by_name and other_name not in label:
                label[other_name] = label[name]
                queue.append(other_name)

stats = collections.defaultdict(list)
for inst in insts:
    box = inst.getBBox()
    stats[label.get(inst.getName(), "unassigned")].append(
        ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu,
         inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu, box))

with open(out_prefix + ".txt", "w") as out:
    out.write(f"# unit placement in {db_path}, written by scripts/unit_map.py\n")
    out.write(f"{'unit':<16} {'cells':>6} {'area um2':>9} {'x mean':>7} {'y mean':>7}   "
              f"{'x 10%..90%':>14}   {'y 10%..90%':>14}\n")
    for unit in UNITS + ["clock tree", "unassigned"]:
        cells = stats.get(unit, [])
        if not cells:
            out.write(f"{unit:<16} {0:>6}\n")
            continue
        xs = np.array([c[0] for c in cells]); ys = np.array([c[1] for c in cells])
        out.write(f"{unit:<16} {len(cells):>6} {sum(c[2] for c in cells):>9.1f} {xs.mean():>7.1f} "
                  f"{ys.mean():>7.1f}   {np.quantile(xs, .1):>6.1f}..{np.quantile(xs, .9):<6.1f}   "
                  f"{np.quantile(ys, .1):>6.1f}..{np.quantile(ys, .9):<6.1f}\n")

# picture, 4 pixels per um, north up
scale = 4.0
die = block.getDieArea()
width = int(die.xMax() / dbu * scale) + 1
height = int(die.yMax() / dbu * scale) + 1
image = np.zeros((height, width, 3), dtype=np.uint8)

def fill(box, color):
    x0 = int(box.xMin() / dbu * scale); x1 = max(x0 + 1, int(box.xMax() / dbu * scale))
    y0 = int(box.yMin() / dbu * scale); y1 = max(y0 + 1, int(box.yMax() / dbu * scale))
    image[height - y1:height - y0, x0:x1] = color

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (110, 110, 110))
for blockage in block.getBlockages():
    fill(blockage.getBBox(), (120, 0, 0))
for unit, cells in stats.items():
    for c in cells:
        fill(c[3], COLORS[unit])
# legend: one swatch per unit along the top-left, in the order of the table
for k, unit in enumerate(UNITS + ["clock tree", "unassigned"]):
    image[4:12, 4 + 14 * k:14 + 14 * k] = COLORS[unit]

def png(path, pixels):
    h, w, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(h))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", w, h, 8, 2, 0, 0, 0))
                + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))

png(out_prefix + ".png", image)
print(open(out_prefix + ".txt").read())
