#!/usr/bin/env python3
"""Activity and power of the power virus, as a hand-off view in Markdown.

Toggle data come from a SAIF that Verilator writes of the RTL bench's
+test=virus run over its measured phase (scripts/activity_run.sh). Netlist
flops are matched to RTL register bits by name, clock gates and macros by
instance path. Power comes from sign-off's power/instances.tsv, grouped by the
kind of each instance in the final database (scripts/instance_list.tcl).

Sign-off's help names power/instances.tsv but not its columns. The table is
read by its header: the instance column is the one headed instance, inst or
name, and the power is the first column whose header starts with total, in
the unit that the header names (W, mW, uW or nW). Any other column is not read.
"""
import argparse
import collections
import csv
import re
import sys
import tomllib


class ViewError(Exception):
    pass


# saif

SAIF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
SAIF_NET = re.compile(r"^\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)(?:\s+\(\w+ \d+\))*?\s+\(TC (\d+)\).*\)\s*$")
SAIF_HEADER = re.compile(r"^\s*\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*$")


def read_saif(path, scope):
    """Nets under scope as {dotted name: (T1, TC)}, with the duration in ps."""
    nets = {}
    stack = []
    duration = None
    timescale_ps = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            match = SAIF_INSTANCE.match(line)
            if match:
                stack.append(match.group(1).replace("\\", ""))
                continue
            if text == "(NET":
                stack.append(None)
                continue
            if text == ")":
                if stack:
                    stack.pop()
                continue
            match = SAIF_NET.match(line)
            if match and stack and stack[-1] is None:
                path_names = [name for name in stack if name is not None]
                if path_names[:len(scope)] == scope:
                    name = ".".join(path_names[len(scope):] + [match.group(1).replace("\\", "")])
                    nets[name] = (int(match.group(3)), int(match.group(4)))
                continue
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
                continue
            if text.startswith("(TIMESCALE"):
                unit = re.match(r"\(TIMESCALE\s+(\d+)\s*(ps|ns|fs)\)", text)
                if not unit:
                    raise ViewError(f"{path}:{number}: cannot read the timescale: {text}")
                timescale_ps = int(unit.group(1)) * {"fs": 0.001, "ps": 1.0, "ns": 1000.0}[unit.group(2)]
                continue
            if SAIF_HEADER.match(line):
                continue
            raise ViewError(f"{path}:{number}: cannot read this line: {text[:80]}")
    if duration is None or timescale_ps is None:
        raise ViewError(f"{path}: no DURATION or TIMESCALE")
    if not nets:
        raise ViewError(f"{path}: no nets under {'/'.join(scope)}")
    return nets, duration * timescale_ps


def array_shapes(nets):
    """Unpacked arrays of the RTL as {base: (first element, elements, width)}."""
    elements = collections.defaultdict(set)
    widths = collections.defaultdict(int)
    for name in nets:
        match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", name)
        if match:
            elements[match.group(1)].add(int(match.group(2)))
            widths[match.group(1)] = max(widths[match.group(1)], int(match.group(3)) + 1)
    return {base: (min(found), len(found), widths[base]) for base, found in elements.items()}


def rtl_bit(flop, nets, shapes):
    """RTL net of a netlist flop, or None."""
    name = re.sub(r"\$_[A-Za-z0-9_]+_$", "", flop.replace("\\", ""))
    if name in nets:
        return name
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if not match:
        return None
    base, index = match.group(1), int(match.group(2))
    if base in shapes:
        # synthesis flattens an unpacked array [N] with element 0 in the top bits
        first, count, width = shapes[base]
        element = first + count - 1 - index // width
        candidate = f"{base}[{element}][{index % width}]"
        if candidate in nets:
            return candidate
    return None


# instance list and power table

def read_instances(path):
    required = ["kind", "name", "master", "x0_um", "y0_um", "x1_um", "y1_um", "clock", "driver"]
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise ViewError(f"{path}: empty instance list")
        missing = [column for column in required if column not in header]
        if missing:
            raise ViewError(f"{path}: no column {', '.join(missing)} in the header {header}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise ViewError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            row = dict(zip(header, fields))
            try:
                for column in ("x0_um", "y0_um", "x1_um", "y1_um"):
                    row[column] = float(row[column])
            except ValueError:
                raise ViewError(f"{path}:{number}: a coordinate is not a number: {fields}")
            rows.append(row)
    if not any(row["kind"] == "die" for row in rows):
        raise ViewError(f"{path}: no die row")
    return rows


UNITS_MW = {"w": 1000.0, "mw": 1.0, "uw": 0.001, "nw": 0.000001}


def read_power(path):
    """{instance: mW} from sign-off's power/instances.tsv."""
    with open(path, newline="") as handle:
        lines = [(number, line.rstrip("\r\n")) for number, line in enumerate(handle, 1)]
    lines = [(number, line) for number, line in lines if line.strip() and not line.startswith("#")]
    if not lines:
        raise ViewError(f"{path}: empty power table")
    header = lines[0][1].split("\t")
    lowered = [column.strip().lower() for column in header]
    names = [index for index, column in enumerate(lowered) if column in ("instance", "inst", "name")]
    totals = [index for index, column in enumerate(lowered) if column.startswith("total")]
    if not names:
        raise ViewError(f"{path}: no instance column (instance, inst or name) in the header {header}")
    if not totals:
        raise ViewError(f"{path}: no total power column (header starting with total) in the header {header}")
    name_column, total_column = names[0], totals[0]
    unit = re.search(r"(?:^|[_ (\[])(w|mw|uw|nw)\)?\]?$", lowered[total_column])
    if not unit:
        raise ViewError(f"{path}: the header '{header[total_column]}' names no unit (W, mW, uW or nW)")
    scale = UNITS_MW[unit.group(1)]
    power = {}
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ViewError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        try:
            value = float(fields[total_column]) * scale
        except ValueError:
            raise ViewError(f"{path}:{number}: total power '{fields[total_column]}' is not a number")
        power[fields[name_column].replace("\\", "")] = value
    if not power:
        raise ViewError(f"{path}: no instance rows")
    return power, f"{header[name_column]} and {header[total_column]}"


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                figures[fields[1]] = float(fields[2])
    for name in ("cycles", "virus_start_ns", "virus_end_ns", "accesses_per_cycle"):
        if name not in figures:
            raise ViewError(f"{path}: no FIGURE {name}")
    return figures


# view

def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def build(args):
    nets, duration_ps = read_saif(args.saif, ["l1d_tb", "dut"])
    figures = read_figures(args.bench_log)
    instances = read_instances(args.instances)
    power, power_columns = read_power(args.power)
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    with open(args.config, "rb") as handle:
        power_settings = tomllib.load(handle).get("power", {})

    # clock cycles in the window
    cycles = {}
    for clock in ("clk", "pclk"):
        if clock not in nets:
            raise ViewError(f"{args.saif}: no net {clock} at the top of the design")
        cycles[clock] = nets[clock][1] / 2
        if cycles[clock] == 0:
            raise ViewError(f"{args.saif}: {clock} does not toggle in the window")

    # Verilator counts the time before the dump starts as T0, so the window is
    # the duration less the start of the measured phase
    window_ns = duration_ps / 1000.0 - figures["virus_start_ns"]
    if abs(window_ns - (figures["virus_end_ns"] - figures["virus_start_ns"])) > 2 * args.period_ns:
        raise ViewError(f"{args.saif}: it ends at {duration_ps / 1000.0:.1f} ns, not at the end of the "
                        f"measured phase ({figures['virus_end_ns']:.1f} ns)")
    if abs(cycles["clk"] * args.period_ns - window_ns) > 0.01 * window_ns:
        raise ViewError(f"{args.saif}: {cycles['clk']:.0f} clk cycles do not fill the {window_ns:.1f} ns "
                        f"window at {args.period_ns} ns")

    kinds = collections.defaultdict(list)
    for row in instances:
        kinds[row["kind"]].append(row)
    if not kinds["flop"]:
        raise ViewError(f"{args.instances}: no flops")

    # flops by clock domain and by unit
    shapes = array_shapes(nets)
    by_domain = collections.defaultdict(lambda: [0, 0, 0])
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0])
    for row in kinds["flop"]:
        domain = row["clock"]
        entry = by_domain[domain]
        entry[0] += 1
        bit = rtl_bit(row["name"], nets, shapes)
        if bit is None or domain not in cycles:
            continue
        entry[1] += 1
        entry[2] += nets[bit][1]
        unit = row["name"].split(".")[0] if row["name"].startswith("u_") else "l1d (top)"
        by_unit[unit][0] += 1
        by_unit[unit][1] += nets[bit][1]
        by_unit[unit][2] += nets[bit][1] / cycles[domain]
    flops = sum(entry[0] for entry in by_domain.values())
    matched = sum(entry[1] for entry in by_domain.values())
    if matched < args.min_matched * flops:
        raise ViewError(f"only {matched} of {flops} flops matched an RTL register bit "
                        f"(at least {args.min_matched:.0%} needed)")

    # clock gates, as the share of cycles on which the gated clock pulses
    gates = collections.defaultdict(list)
    unmatched_gates = 0
    for row in kinds["clock_gate"]:
        net = nets.get(row["name"] + ".GCLK")
        if net is None or row["clock"] not in cycles:
            unmatched_gates += 1
            continue
        gates[row["clock"]].append(net[1] / 2 / cycles[row["clock"]])
    if kinds["clock_gate"] and unmatched_gates > (1 - args.min_matched) * len(kinds["clock_gate"]):
        raise ViewError(f"{unmatched_gates} of {len(kinds['clock_gate'])} clock gates have no GCLK in the SAIF")

    # macros, as the share of time with ce_in high, which changes only at clk edges
    macros = []
    for row in sorted(kinds["macro"], key=lambda row: row["name"]):
        enable = nets.get(row["name"] + ".ce_in")
        write = nets.get(row["name"] + ".we_in")
        if enable is None or write is None:
            raise ViewError(f"{args.saif}: no ce_in or we_in of macro {row['name']}")
        if row["master"] not in macro_mw:
            raise ViewError(f"{args.limits}: no stated power (power.macro_mw) for {row['master']}")
        macros.append((row["name"], row["master"], enable[0] / window_ns / 1000, write[0] / window_ns / 1000,
                       macro_mw[row["master"]]))

    # power by group
    group_of = {}
    for kind, group in (("clock_buffer", "clock tree"), ("clock_gate", "clock tree"), ("flop", "flops"),
                        ("logic", "other logic"), ("tap", "other logic"), ("macro", "macros")):
        for row in kinds[kind]:
            group_of[row["name"]] = group
    groups = collections.defaultdict(lambda: [0, 0.0])
    unknown = [0, 0.0]
    for name, value in power.items():
        group = group_of.get(name)
        if group is None:
            unknown[0] += 1
            unknown[1] += value
            group = "other logic"
        groups[group][0] += 1
        groups[group][1] += value
    table_total = sum(power.values())
    if unknown[1] > 0.01 * table_total:
        raise ViewError(f"{unknown[0]} instances of the power table ({unknown[1]:.3f} mW) are not in "
                        f"{args.instances}, so the table and the database do not match")
    stated = sum(macro[4] for macro in macros)

    # report
    period = args.period_ns
    window = ("the whole run" if "from_ns" not in power_settings and "to_ns" not in power_settings
              else f"from {power_settings.get('from_ns', 'the start')} to {power_settings.get('to_ns', 'the end')}")
    out = []
    out.append("# l1d activity of the power virus\n")
    out.append("These figures are estimates. The macro power is the stated power of the specification "
               f"({', '.join(f'{mw} mW per {name}' for name, mw in sorted(macro_mw.items()))} when enabled every "
               "cycle), because the macros have no characterized power, and their timing comes from the kit's "
               "typical-only model. Toggle rates are from a zero-delay RTL simulation, so glitches are not "
               "counted.\n")
    out.append("## Window\n")
    out.append(table(["figure", "value", "source"], [
        ["measured phase", f"{figures['virus_start_ns']:.1f} to {figures['virus_end_ns']:.1f} ns",
         "FIGURE virus_start_ns, virus_end_ns of +test=virus"],
        ["traced window", f"{window_ns:.1f} ns, {window_ns / period:.0f} cycles at {period} ns",
         "SAIF duration less the start"],
        ["clk cycles in the window", f"{cycles['clk']:.0f}", "SAIF, clk"],
        ["pclk cycles in the window", f"{cycles['pclk']:.0f}", "SAIF, pclk"],
        ["first to last accepted access", f"{figures['cycles']:.0f} cycles, "
         f"{figures['cycles'] * period:.1f} ns", "FIGURE cycles"],
        ["accesses per cycle", f"{figures['accesses_per_cycle']:.3f}", "FIGURE accesses_per_cycle"],
        ["power window", f"{window} of {power_settings.get('workload', 'the workload')}",
         "[power] of the sign-off configuration"],
    ]))
    out.append("")

    out.append("## Toggle rates by clock domain\n")
    out.append("A rate is the mean number of output transitions of a flop per cycle of its own clock.\n")
    rows = []
    for domain in sorted(by_domain):
        count, found, toggles = by_domain[domain]
        rate = toggles / found / cycles[domain] if found and domain in cycles else None
        rows.append([domain, count, found, "-" if rate is None else f"{rate:.4f}"])
    out.append(table(["clock", "flops", "matched to RTL", "toggles per flop per cycle"], rows))
    out.append("")

    out.append("## Toggle rates by unit\n")
    out.append("A flop counts under the unit whose instance name begins its name. Flops that synthesis named "
               "after a net of the top module count under l1d (top).\n")
    rows = [[unit, count, f"{rates / count:.4f}"] for unit, (count, _, rates) in sorted(by_unit.items())]
    out.append(table(["unit", "flops matched", "toggles per flop per cycle"], rows))
    out.append("")
    rows = []
    for domain in sorted(gates):
        shares = gates[domain]
        rows.append([domain, len(shares), f"{sum(shares) / len(shares):.4f}", f"{max(shares):.4f}",
                     sum(1 for share in shares if share == 0)])
    out.append(table(["clock gates on", "gates", "mean share of cycles enabled", "largest", "never enabled"],
                     rows))
    out.append("")
    out.append(table(["macro", "model", "ce_in per cycle", "we_in per cycle", "stated power mW"],
                     [[name, master, f"{enable:.4f}", f"{write:.4f}", f"{mw}"]
                      for name, master, enable, write, mw in macros]))
    out.append("")

    out.append("## Power by group\n")
    out.append(f"Standard-cell power is the sum of sign-off's power/instances.tsv (columns {power_columns}), "
               "grouped by the kind of each instance in the final database. Clock gates count with the clock "
               "tree. Each macro counts its stated power, whatever its enable rate above.\n")
    rows = [[group, groups[group][0], f"{groups[group][1]:.3f}"] for group in ("clock tree", "flops", "other logic")]
    rows.append(["macros (stated)", len(macros), f"{stated:.3f}"])
    rows.append(["total", sum(groups[group][0] for group in ("clock tree", "flops", "other logic")) + len(macros),
                 f"{sum(groups[group][1] for group in ('clock tree', 'flops', 'other logic')) + stated:.3f}"])
    out.append(table(["group", "instances", "mW"], rows))
    out.append("")
    out.append(f"The power table's own rows for the macros sum to {groups['macros'][1]:.3f} mW and are not "
               f"counted above. {unknown[0]} rows of the table ({unknown[1]:.3f} mW) name no instance of the "
               "list and count as other logic.\n")
    return "\n".join(out), matched, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--saif", required=True)
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--period-ns", type=float, default=1.111)
    parser.add_argument("--min-matched", type=float, default=0.9)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text, matched, flops = build(args)
    except (ViewError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"activity_view: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"activity_view: {matched} of {flops} flops matched, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
