#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as db

# GDS numbers of the cut layers in the platform's layer map
CUT_LAYERS = {(21, 0): "V1", (25, 0): "V2", (35, 0): "V3", (45, 0): "V4",
              (55, 0): "V5", (65, 0): "V6", (75, 0): "V7", (85, 0): "V8", (95, 0): "V9"}


def fail(message):
    print(f"stream: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def lef_vias(paths):
    names = set()
    for path in paths:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA" and not re.match(r"[-\d.]", words[1]):
                    names.add(words[1])
    return names


def read_def(path, via_names):
    masters = collections.Counter()
    vias = {"NETS": collections.Counter(), "SPECIALNETS": collections.Counter()}
    via_names = set(via_names)
    declared = None
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                if section == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS" and words[0] == "-":
                via_names.add(words[1])
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] += 1
            elif section in vias:
                # a via can follow a point or another via, and a net's name follows a dash
                for index, word in enumerate(words):
                    if word in via_names and (index == 0 or words[index - 1] != "-"):
                        count = 1
                        if words[index + 1:index + 2] == ["DO"]:
                            count = int(words[index + 2]) * int(words[index + 4])
                        vias[section][word] += count
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if sum(masters.values()) != declared:
        fail(f"{path} declares {declared} components and lists {sum(masters.values())}")
    return masters, vias


def stream(args):
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    # absolute LEF paths: the .lyt's own paths count from the DEF's folder, and
    # a via that is not found is dropped with only a warning
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        fail(f"{args.def_file} has no design {args.top}")
    top_index = layout.cell(args.top).cell_index()

    # cells take their layout from the GDS files, never from their LEF views
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))
    result.write(args.out, tech.save_layout_options)


def check(args, masters, vias):
    layout = db.Layout()
    layout.read(args.out)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.out} has top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)

    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.cell_inst.size()

    # cells
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = []
    for name in sorted(masters):
        if placed[name] != masters[name]:
            errors.append(f"{name}: {placed[name]} in the GDS, {masters[name]} in the DEF")
        cell = layout.cell(name)
        if cell is None or (cell.is_empty() and not (allowed and allowed.fullmatch(name))):
            errors.append(f"{name} has no layout")
    for expected in args.macro:
        name, count = expected.split("=")
        if placed[name] != int(count):
            errors.append(f"{placed[name]} instances of {name}, {count} expected")
    extra = [name for name in placed if name not in masters and not name.startswith("VIA_")]
    if extra:
        errors.append(f"cells not in the DEF: {extra[:5]}")

    # vias, by name and by cut layer
    cuts = collections.Counter()
    used = vias["NETS"] + vias["SPECIALNETS"]
    for name, count in sorted(used.items()):
        cell_name = "VIA_" + name
        if placed[cell_name] != count:
            errors.append(f"via {name}: {placed[cell_name]} in the GDS, {count} in the DEF")
            continue
        if name not in vias["NETS"]:
            continue
        cell = layout.cell(cell_name)
        found = 0
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            shapes = cell.shapes(layer).size()
            if shapes and (info.layer, info.datatype) in CUT_LAYERS:
                cuts[CUT_LAYERS[info.layer, info.datatype]] += shapes * vias["NETS"][name]
                found += shapes
        if not found:
            errors.append(f"via {name} has no cut shape")
    if sum(vias["NETS"].values()) == 0:
        errors.append("no via on any signal net in the DEF: the design is not routed")
    elif sum(cuts.values()) == 0:
        errors.append("no cut shape in the signal vias")

    instances = sum(count for name, count in placed.items() if not name.startswith("VIA_"))
    macros = sum(placed[name.split("=")[0]] for name in args.macro)
    print(f"stream: {args.out}: top {args.top}, {instances} instances of {len(masters)} cells, "
          f"{macros} macros")
    print(f"stream: signal vias {sum(vias['NETS'].values())}, supply vias {sum(vias['SPECIALNETS'].values())}")
    print("stream: signal cuts " + ", ".join(f"{layer} {count}" for layer, count in sorted(cuts.items())))
    if errors:
        for error in errors[:20]:
            print(f"stream: {error}", file=sys.stderr)
        fail(f"{len(errors)} faults in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--macro", action="append", default=[], help="NAME=COUNT")
    parser.add_argument("--check-only", action="store_true")
    args = parser.parse_args()

    if not args.lef:
        fail("the LEF files are needed for their via names")
    masters, vias = read_def(args.def_file, lef_vias(args.lef))
    if not args.check_only:
        if not args.lyt or not args.gds:
            fail("streaming needs --lyt and --gds")
        stream(args)
    check(args, masters, vias)


if __name__ == "__main__":
    main()
