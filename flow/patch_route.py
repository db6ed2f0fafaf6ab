# Route step of the patch stage (flow/patch.tcl): the detailed route of the
# nets that the repair changed, with the wires of every other net held.
#
# On a database with wires, the installed detailed router reroutes the whole
# die in its first iterations: on run 10's layout, with 57 nets changed, its
# first two iterations took 38.5 minutes each on 12 threads, left 3,239 and
# 2,750 markers, and a pin of an unchanged net then had no access point
# (DRT-1231). So this step holds the other nets' wires out of the router's
# reach.
#
# The database is read twice. In the first copy, which the router works on,
# each signal net that keeps its wires becomes a special net without wires,
# and each of its wire shapes (segments, the boxes of its vias, and the
# router's patches) becomes an obstruction of the block. The router routes
# only the regular nets without wires, which are the changed ones, and checks
# their new wires against the obstructions with the layer's rules. An earlier
# form of this step held the shapes as the nets' special wires instead; the
# router's checker then saw neither shorts nor corner spacing against them
# (on run 15's routed ECO, drt::check_drc around three markers found 18 with
# every net regular, and 4 with the held nets as special wires), and the
# rounds below never converged. Three faults of the installed router bear on
# this copy: it stops (DRT-0218) on the guides of nets whose pins it does not
# route, so the held nets' guides are removed there; it crashes while it
# writes access points back (SIGSEGV in dbITerm::setAccessPoint) unless the
# stored access points are cleared first; and it would remove the held
# nets' own wires when it writes its result. So the first copy is not the
# output. The output is the second copy, as the repair step wrote it, with
# only the rerouted nets' new wires appended from the first; every other
# net's wires, guides and access points are the repair step's, and the step
# checks that each held wire is the same, entry for entry, as before.
#
# A new or resized cell may stand under a held wire: ASAP7's scan flop has
# pins and obstructions on M2. Such a wire can only move, so each held net
# with a shape on a layer of a new or resized cell's shapes, closer to one of
# them than twice the layer's minimum spacing, is released (routed again) in
# the first round. The repair step lists those cells as "placed".
#
# Run as: openroad -python -exit flow/patch_route.py, with IN_DB, OUT_DB,
# REPORTS, PATCH_NETS (the repair step's list of changed nets), PATCH_ROUND
# and PATCH_RELEASE (the held nets released by earlier rounds) in the
# environment; the Makefile runs the rounds. The thread count is the flow's pinned route_thread_count
# (flow/late.tcl), since the router's result depends on it.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

in_db = os.environ["IN_DB"]
out_db = os.environ["OUT_DB"]
reports = os.environ["REPORTS"]
nets_file = os.environ["PATCH_NETS"]
with open("flow/late.tcl") as late:
    pinned = re.findall(r"^set route_thread_count (\d+)$", late.read(), re.M)
if len(pinned) != 1:
    print("ERROR: patch route: no single route_thread_count in flow/late.tcl", file=sys.stderr)
    sys.exit(1)
threads = int(pinned[0])

tech = Tech()
design = Design(tech)
design.readDb(in_db)
block = design.getBlock()
db_tech = block.getTech()
# the copy that is written out
out_database = odb.dbDatabase.create()
odb.read_db(out_database, in_db)
out_block = out_database.getChip().getBlock()

# the raw wire codes of a patch rectangle (odb's dbWireCodec): an opcode 14
# whose data is the first x offset, then three operands (opcode 11)
RAW_RECT = 14
RAW_OPERAND = 11
OPCODE_MASK = 0x1F


def fail(message):
    print(f"ERROR: patch route: {message}", file=sys.stderr)
    sys.exit(1)


def wire_signature(wire):
    """Length and a checksum over every entry of the encoded wire."""
    total = 0
    for index in range(wire.length()):
        total = (total * 31 + wire.getOpcode(index) * 7 + wire.getData(index)) % 1000000007
    return (wire.length(), total)


def raw_rects(wire):
    """The patch rectangles of a wire, as offsets, in their order in the wire."""
    rects = []
    length = wire.length()
    for index in range(length):
        if wire.getOpcode(index) & OPCODE_MASK != RAW_RECT:
            continue
        if index + 3 >= length or any(
            wire.getOpcode(index + k) & OPCODE_MASK != RAW_OPERAND for k in (1, 2, 3)
        ):
            fail(f"a patch rectangle without its three operands at entry {index}")
        rects.append(tuple(wire.getData(index + k) for k in range(4)))
    return rects


def wire_shapes(net):
    """Segments (layer, box), vias (via, x, y) and patches (layer, box) of a net."""
    wire = net.getWire()
    segments, vias = [], []
    path_iter = odb.dbWirePathItr()
    path_iter.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iter.getNextPath(path):
        while path_iter.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                vias.append((via, x, y))
            else:
                segments.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    # patches: the path iterator leaves them out, so the decoder gives the
    # point and layer that each one counts from
    offsets = raw_rects(wire)
    patches = []
    if offsets:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer, point, after_via = None, None, False
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op == odb.dbWireDecoder.PATH or op == odb.dbWireDecoder.JUNCTION or op == odb.dbWireDecoder.SHORT:
                layer, after_via = decoder.getLayer(), False
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
            elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                after_via = True
            elif op == odb.dbWireDecoder.RECT:
                if layer is None or point is None or after_via or not offsets:
                    fail(f"net {net.getName()}: a patch whose layer or point is not known")
                dx1, dy1, dx2, dy2 = offsets.pop(0)
                x, y = point
                patches.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
        if offsets:
            fail(f"net {net.getName()}: {len(offsets)} patches that the decoder did not reach")
    return segments, vias, patches


def tcl(command):
    """A Tcl command whose error stops this step."""
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ set message \"ERROR: $message\" }} else {{ set message }}")
    if result.startswith("ERROR: "):
        fail(f"{command.split()[0]}: {result[7:]}")
    return result


# the changed nets and the new or resized cells, as the repair step listed them
tcl(f"source {nets_file}")
changed = set(tcl("join $destroyed \\n").split("\n")) - {""}
if not changed:
    fail(f"no changed nets in {nets_file}")
placed_names = set(tcl("join $placed \\n").split("\n")) - {""}
placed_insts = [block.findInst(name) for name in sorted(placed_names)]
if None in placed_insts:
    fail(f"cells listed as placed are not in {in_db}")

# Rounds. A marker that the router cannot clear lies between a new wire and
# a held one, since the router may not move held wires. Each held net that
# such a marker names is released in the next round: its wires are removed
# and it is routed too, as a full router would have ripped it up. Each round
# is an OpenROAD run of its own on a fresh copy of the database (make runs
# them; see the Makefile), since in one session the router found no access
# to the pins of nets released after its first route (DRT-0215, DRT-0218).
# The last round runs the router to its own end; earlier rounds stop after
# ten iterations, since on this layout the markers that the router could
# clear were gone by its fourth.
last_round = 4
round_index = int(os.environ["PATCH_ROUND"])
release_file = os.environ["PATCH_RELEASE"]
released = []
if round_index > 1 and os.path.exists(release_file):
    with open(release_file) as lines:
        released = [line.strip() for line in lines if line.strip()]
if not 1 <= round_index <= last_round:
    fail(f"round {round_index} is not between 1 and {last_round}")

def wire_guides(name):
    """Guides along a net's wires as the output copy holds them, and over its
    pins: a box of whole gcells, one more on each side, around each segment,
    patch and via (on both its layers) and around each pin (on the pin's
    layers and the one above), on the route copy's layers."""
    grid = block.getGCellGrid()
    xs, ys = grid.getGridX(), grid.getGridY()
    if len(xs) < 2 or len(ys) < 2:
        fail("the block has no gcell grid")
    step_x, step_y = xs[1] - xs[0], ys[1] - ys[0]
    die = block.getDieArea()

    def snapped(x1, y1, x2, y2):
        return (max(die.xMin(), (x1 // step_x - 1) * step_x), max(die.yMin(), (y1 // step_y - 1) * step_y),
                min(die.xMax(), (-(-max(x2, x1 + 1) // step_x) + 1) * step_x),
                min(die.yMax(), (-(-max(y2, y1 + 1) // step_y) + 1) * step_y))

    net = out_block.findNet(name)
    segments, vias, patches = wire_shapes(net)
    boxes = set()
    for layer, x1, y1, x2, y2 in segments + patches:
        boxes.add((layer.getName(),) + snapped(x1, y1, x2, y2))
    for via, x, y in vias:
        for layer in (via.getBottomLayer(), via.getTopLayer()):
            boxes.add((layer.getName(),) + snapped(x, y, x, y))
    for iterm in net.getITerms():
        box = iterm.getBBox()
        layers = set()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    layers.add(layer)
                    if layer.getUpperLayer() is not None and layer.getUpperLayer().getUpperLayer() is not None:
                        layers.add(layer.getUpperLayer().getUpperLayer())
        for layer in layers:
            boxes.add((layer.getName(),) + snapped(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def marker_nets(drc_report):
    """The nets that the router's markers name, from its report, and the
    places of the markers that name an obstruction: (layer, x1, y1, x2, y2)
    in database units."""
    names = set()
    markers = 0
    places = []
    sources = []
    scale = block.getDbUnitsPerMicron()
    with open(drc_report) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("violation type:"):
                markers += 1
            elif line.startswith("srcs:"):
                sources = line.split()[1:]
                for source in sources:
                    if source.startswith("net:"):
                        names.add(source[4:])
                    elif not source.startswith(("inst:", "iterm:", "bterm:", "obs:", "blockage:", "obstruction:")):
                        fail(f"unknown marker source {source} in {drc_report}")
            elif line.startswith("bbox") and any(source.startswith("obstruction:") for source in sources):
                found = re.match(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$", line)
                if not found:
                    fail(f"unparsed marker place '{line}' in {drc_report}")
                x1, y1, x2, y2 = (round(float(value) * scale) for value in found.groups()[:4])
                places.append((found.group(5), x1, y1, x2, y2))
    return markers, names, places


def nets_at(places):
    """The held nets (as the output copy holds them) with a shape on the
    layer of a marker, within twice the layer's minimum spacing of it."""
    found = set()
    for net in out_block.getNets():
        name = net.getName()
        if name not in signatures:
            continue
        for layer, x1, y1, x2, y2 in held_boxes(*wire_shapes(net)):
            for place_layer, px1, py1, px2, py2 in places:
                if layer.getName() != place_layer:
                    continue
                bloat = 2 * layer.getSpacing()
                if x1 < px2 + bloat and px1 - bloat < x2 and y1 < py2 + bloat and py1 - bloat < y2:
                    found.add(name)
    return found


def cell_shapes(inst):
    """The shapes of a cell's pins and obstructions on routing and cut
    layers, placed: (layer, x1, y1, x2, y2)."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x0, y0 = inst.getLocation()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"cell {inst.getName()} has orientation {orient}")
    boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    boxes += list(master.getObstructions())
    shapes = []
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None or layer.getType() not in ("ROUTING", "CUT"):
            continue
        x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x1, x2 = width - x2, width - x1
        if orient in ("MX", "R180"):
            y1, y2 = height - y2, height - y1
        shapes.append((layer.getName(), x0 + x1, y0 + y1, x0 + x2, y0 + y2))
    return shapes


# the placed cells' shapes, bloated by twice the layer's minimum spacing, in
# buckets of 1 um
BUCKET = block.getDbUnitsPerMicron()
cell_buckets = {}
for inst in placed_insts:
    for layer_name, x1, y1, x2, y2 in cell_shapes(inst):
        bloat = 2 * db_tech.findLayer(layer_name).getSpacing()
        box = (x1 - bloat, y1 - bloat, x2 + bloat, y2 + bloat)
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                cell_buckets.setdefault((layer_name, bx, by), []).append(box)


def touches_cells(layer_name, x1, y1, x2, y2):
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            for cx1, cy1, cx2, cy2 in cell_buckets.get((layer_name, bx, by), ()):
                if x1 < cx2 and cx1 < x2 and y1 < cy2 and cy1 < y2:
                    return True
    return False


def held_boxes(segments, vias, patches):
    """A held net's shapes as boxes: (layer, x1, y1, x2, y2)."""
    boxes = [(layer, x1, y1, x2, y2) for layer, x1, y1, x2, y2 in segments + patches]
    for via, x, y in vias:
        for box in via.getBoxes():
            boxes.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return boxes


def release(net, name):
    """A held net to route again, with guides along its wires and over its
    pins: the guides stored with it, which the router updated in the full
    route, stopped the router (DRT-0218)."""
    net.clearGuides()
    for layer_name, x1, y1, x2, y2 in sorted(wire_guides(name)):
        layer = db_tech.findLayer(layer_name)
        odb.dbGuide_create(net, layer, layer, odb.Rect(x1, y1, x2, y2), False)
    odb.dbWire_destroy(net.getWire())


start = time.time()
held = 0
signatures = {}
counts = {"segments": 0, "vias": 0, "patches": 0, "obstructions": 0}
cleared = []
unrouted_others = []
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    wire = net.getWire()
    if name in changed:
        if wire is not None:
            fail(f"changed net {name} still has wires")
        continue
    if wire is None:
        # the global router's incremental mode drops the wires of the nets
        # of a resized cell, even one that keeps its footprint
        if net.getITermCount() + net.getBTermCount() > 1:
            unrouted_others.append(name)
            changed.add(name)
        continue
    if name in released:
        release(net, name)
        continue
    segments, vias, patches = wire_shapes(net)
    boxes = held_boxes(segments, vias, patches)
    if any(touches_cells(layer.getName(), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in boxes):
        release(net, name)
        cleared.append(name)
        continue
    signatures[name] = wire_signature(net.getWire())
    for layer, x1, y1, x2, y2 in boxes:
        odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
    odb.dbWire_destroy(net.getWire())
    # the router reads the guides of every net, special or not, and stops
    # (DRT-0218) on those of a net whose pins it does not route
    net.clearGuides()
    net.setSpecial()
    held += 1
    counts["segments"] += len(segments)
    counts["vias"] += len(vias)
    counts["patches"] += len(patches)
    counts["obstructions"] += len(boxes)
hold_time = time.time() - start
# the check step reads the release list for the nets that it boxes
if unrouted_others or cleared:
    with open(release_file, "a") as lines:
        lines.writelines(f"{name}\n" for name in unrouted_others + cleared if name not in released)
released += cleared
missing = [name for name in released if block.findNet(name) is None]
if missing:
    fail(f"released nets not in the database: {missing[:5]}")
print(f"patch route: round {round_index}: {held} nets held as obstructions ({counts}), "
      f"{len(changed)} changed and {len(released)} released nets to route "
      f"({len(cleared)} of them under or beside {len(placed_insts)} new or resized cells), {hold_time:.0f} s")

# the stored access points, which the router would otherwise fail to
# write back (the pin access index of each master as its instances use it)
indices = {}
for inst in block.getInsts():
    master = inst.getMaster()
    indices.setdefault(master.getName(), (master, set()))[1].add(inst.getPinAccessIdx())
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
for master, used in indices.values():
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for index in used:
                mpin.clearPinAccess(index)

# the route, on the pinned thread count
tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
end_iteration = 64 if round_index == last_round else 10
drc_report = f"{reports}/6_3_patch_drc_{round_index}.rpt"
route_start = time.time()
tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iteration} -verbose 1")
route_time = time.time() - route_start
violations = int(tcl("detailed_route_num_drvs"))
markers, names, places = marker_nets(drc_report) if violations else (0, set(), [])
if markers != violations:
    fail(f"the router counts {violations} violations and its report {drc_report} has {markers}")
held_names = set(signatures)
# a held net appears in a marker as an obstruction: found by its shapes
names |= nets_at(places) if places else set()
# the report escapes brackets as odb does; a name without them is tried too
to_release = sorted({name if name in held_names else name.replace("\\", "") for name in names} & held_names)

report = open(f"{reports}/6_3_patch.txt", "a")
report.write(
    f"route step (flow/patch_route.py), round {round_index}:\n"
    f"  nets held as obstructions: {held} (segments {counts['segments']}, vias {counts['vias']}, "
    f"patches {counts['patches']}; obstructions {counts['obstructions']}), in {hold_time:.0f} s\n"
    f"  held nets released under or beside the {len(placed_insts)} new or resized cells: {len(cleared)} {cleared}\n"
    f"  nets routed: {len(changed)} changed ({len(unrouted_others)} of them without wires, though not listed) "
    f"and {len(released)} released {released}\n"
    f"  detailed route on {threads} threads, {end_iteration} iterations at most: {route_time / 60:.1f} minutes, "
    f"violations {violations}\n"
    f"  held nets that the markers name: {len(to_release)} {to_release}\n"
)
report.flush()

if violations and round_index < last_round:
    if to_release:
        with open(release_file, "a") as lines:
            lines.writelines(f"{name}\n" for name in to_release)
        report.write("  these are released in the next round\n")
        report.close()
        sys.exit(3)
    report.write("  the last round runs the router to its own end\n")
    report.close()
    sys.exit(4)

# the rerouted nets' wires go to the output copy; the held nets there were
# never touched
rerouted = sorted(changed | set(released))
unrouted = []
pinless = []
copied = 0
for name in rerouted:
    source = block.findNet(name)
    target = out_block.findNet(name)
    if source is None or target is None:
        fail(f"net {name} is missing from a copy of the database")
    if source.getWire() is None:
        # a net left with one pin, such as the output of a cell whose load
        # the patch moved to a new gate, has nothing to join
        if len(target.getITerms()) + len(target.getBTerms()) < 2:
            pinless.append(name)
        else:
            unrouted.append(name)
        continue
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    target_wire = odb.dbWire_create(target)
    target_wire.append(source.getWire())
    if wire_signature(target_wire) != wire_signature(source.getWire()):
        fail(f"net {name}: the wire appended to the output copy differs from the routed one")
    copied += 1
changed_wires = [
    name for name, signature in signatures.items()
    if out_block.findNet(name).getWire() is None or wire_signature(out_block.findNet(name).getWire()) != signature
]
report.write(
    f"  held nets whose wires differ in the output copy: {len(changed_wires)}\n"
    f"  rerouted nets whose wires went to the output copy: {copied}, left without wires: {len(unrouted)}\n"
    f"  changed nets with one pin, which need no wires: {len(pinless)} {pinless}\n"
    f"violations after detailed route: {violations}\n"
)
report.close()

if changed_wires:
    fail(f"{len(changed_wires)} held nets have other wires in the output copy, e.g. {changed_wires[:5]}")
if unrouted:
    fail(f"{len(unrouted)} rerouted nets have no wires after the route, e.g. {unrouted[:5]}")

odb.write_db(out_database, out_db)
if violations:
    print(f"WARNING: detailed route of the ECO leaves {violations} violations")
print(f"patch route: round {round_index}: {violations} violations, {route_time / 60:.1f} minutes")
