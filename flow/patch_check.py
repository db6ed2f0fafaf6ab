# Check step of the patch stage's route rounds (see flow/patch_route.py).
#
# The router works on a copy in which the held nets' wires are obstructions,
# and it checks the new wires only as its own search sees them. When the held
# wires were special wires, it missed rules: run 13's held route ended with no
# marker, and sign-off then found 22 corner-spacing markers on M2 and M3, each
# between a rerouted net and its neighbour. So after each round the output
# copy, in which every net is regular again, goes through the router's own
# checker (drt::check_drc) around each rerouted net. A marker counts if it names a rerouted net or a
# new or resized cell (the repair step's "placed" list): in run 15's route,
# markers between held wires and new scan flops, which have M2 shapes, named
# no rerouted net and went uncounted. A held net that a counted marker names
# is released in the next round; markers between rerouted nets alone send
# the route to its last round, which runs the router to its end.
#
# Run as: openroad -python -exit flow/patch_check.py, with IN_DB (the round's
# output), REPORTS, PATCH_NETS, PATCH_ROUND and PATCH_RELEASE in the
# environment. Exit status 0: clean, or the last round; 3: more nets
# released; 4: the last round next.

import os
import sys

import odb
from openroad import Design, Tech

in_db = os.environ["IN_DB"]
reports = os.environ["REPORTS"]
nets_file = os.environ["PATCH_NETS"]
round_index = int(os.environ["PATCH_ROUND"])
release_file = os.environ["PATCH_RELEASE"]
last_round = 4


def fail(message):
    print(f"ERROR: patch check: {message}", file=sys.stderr)
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(in_db)
block = design.getBlock()


def tcl(command):
    result = design.evalTclString(
        f"if {{[catch {{{command}}} message]}} {{ set message \"ERROR: $message\" }} else {{ set message }}")
    if result.startswith("ERROR: "):
        fail(f"{command.split()[0]}: {result[7:]}")
    return result


tcl(f"source {nets_file}")
changed = set(tcl("join $destroyed \\n").split("\n")) - {""}
released = []
if os.path.exists(release_file):
    with open(release_file) as lines:
        released = [line.strip() for line in lines if line.strip()]
rerouted = sorted(changed | set(released))
if not changed:
    fail(f"no changed nets in {nets_file}")
placed = set(tcl("join $placed \\n").split("\n")) - {""}
if any(block.findInst(name) is None for name in placed):
    fail(f"cells listed as placed are not in {in_db}")
placed |= {name.replace("\\", "") for name in placed}

# a box around each rerouted net's wires, 1 um wider on every side
margin = block.getDbUnitsPerMicron()
die = block.getDieArea()
boxes = []
for name in rerouted:
    net = block.findNet(name)
    if net is None:
        fail(f"rerouted net {name} is not in {in_db}")
    if net.getWire() is None:
        # a net with one pin has nothing to join (see flow/patch_route.py)
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        fail(f"rerouted net {name} has no wires in {in_db}")
    xs, ys = [], []
    path_iter = odb.dbWirePathItr()
    path_iter.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iter.getNextPath(path):
        while path_iter.getNextShape(path_shape):
            shape = path_shape.shape
            xs += [shape.xMin(), shape.xMax()]
            ys += [shape.yMin(), shape.yMax()]
    if not xs:
        fail(f"rerouted net {name} has an empty wire")
    boxes.append((max(die.xMin(), min(xs) - margin), max(die.yMin(), min(ys) - margin),
                  min(die.xMax(), max(xs) + margin), min(die.yMax(), max(ys) + margin)))

tcl("set_thread_count 12")
markers = []
for index, (x1, y1, x2, y2) in enumerate(boxes):
    report = f"{reports}/6_3_patch_check_{round_index}_{index}.rpt"
    tcl(f"drt::check_drc -box {{{x1} {y1} {x2} {y2}}} -output_file {report} -marker_name patch_check_{index}")
    with open(report) as lines:
        text = lines.read()
    for entry in text.split("violation type:")[1:]:
        kind = entry.split("\n")[0].strip()
        sources, cells, where = [], [], ""
        for line in entry.split("\n"):
            line = line.strip()
            if line.startswith("srcs:"):
                sources = [source[4:] for source in line.split()[1:] if source.startswith("net:")]
                cells = [source[5:] for source in line.split()[1:] if source.startswith("inst:")]
            elif line.startswith("bbox"):
                where = line
        markers.append((kind, tuple(sorted(sources)), tuple(sorted(cells)), where))

# markers that touch a rerouted net; the others were in the layout before
names = set(rerouted) | {name.replace("\\", "") for name in rerouted}
touching = sorted({marker for marker in markers
                   if any(source in names or source.replace("\\", "") in names for source in marker[1])
                   or any(cell in placed or cell.replace("\\", "") in placed for cell in marker[2])})
held = sorted({source for marker in touching for source in marker[1]
               if source not in names and source.replace("\\", "") not in names and source not in ("VDD", "VSS")})

with open(f"{reports}/6_3_patch.txt", "a") as report:
    report.write(
        f"check of round {round_index} (flow/patch_check.py, drt::check_drc around {len(rerouted)} rerouted nets):\n"
        f"  markers in the boxes: {len(set(markers))}, touching a rerouted net or a new or resized cell: {len(touching)}\n"
        + "".join(f"    {kind}: {' and '.join(sources + cells)} {where}\n" for kind, sources, cells, where in touching[:40])
        + f"  held nets that they name: {len(held)} {held}\n"
    )
    if touching and round_index < last_round:
        if held:
            with open(release_file, "a") as lines:
                lines.writelines(f"{name}\n" for name in held)
            report.write("  these are released in the next round\n")
            sys.exit(3)
        report.write("  the last round runs the router to its own end\n")
        sys.exit(4)
    if touching:
        report.write(f"WARNING: the patch route leaves {len(touching)} markers on rerouted nets\n")
print(f"patch check: round {round_index}: {len(touching)} markers on rerouted nets")
