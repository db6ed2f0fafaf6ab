"""Gates of a synthesized netlist whose outputs equal given signals, or their
inverse. ABC spreads one RTL signal over several gates, and a netlist patch
must reach each copy. The netlist is flattened by Yosys with the cells'
functions (eco/copies.ys) and simulated on random words; two runs, one with
free bits drawn uniformly and one with most free bits following a shared
word, so that address compares match often. Only gates that match in both
runs are printed; equivalence of the patched netlist is the proof.

Usage: python3 eco/copies.py FLAT.json CELL.Y [CELL.Y ...]
"""

import json
import random
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1

module = json.load(open(sys.argv[1]))["modules"]["l1d"]
names = {}
for name, net in module["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            names.setdefault(bit, []).append(name if len(net["bits"]) == 1 else f"{name}[{index}]")

gates = []
free = []
for cell in module["cells"].values():
    if cell["type"] in ("$_AND_", "$_OR_", "$_NOT_"):
        gates.append((cell["type"], cell["connections"]))
    elif cell["type"] != "$scopeinfo":
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                free += [bit for bit in bits if isinstance(bit, int)]
for port in module["ports"].values():
    if port["direction"] == "input":
        free += [bit for bit in port["bits"] if isinstance(bit, int)]


def constant(bit):
    return 0 if bit == "0" else MASK


def simulate(seed, shared):
    draw = random.Random(seed)
    common = draw.getrandbits(WIDTH)
    values = {}
    for bit in free:
        follow = 0
        for _ in range(shared):
            follow |= draw.getrandbits(WIDTH)
        values[bit] = (common & follow) | (draw.getrandbits(WIDTH) & ~follow & MASK)
    pending = gates
    while pending:
        left = []
        for kind, pins in pending:
            a = values.get(pins["A"][0]) if isinstance(pins["A"][0], int) else constant(pins["A"][0])
            b = None
            if kind != "$_NOT_":
                b = values.get(pins["B"][0]) if isinstance(pins["B"][0], int) else constant(pins["B"][0])
            if a is None or (kind != "$_NOT_" and b is None):
                left.append((kind, pins))
                continue
            if kind == "$_NOT_":
                values[pins["Y"][0]] = ~a & MASK
            elif kind == "$_AND_":
                values[pins["Y"][0]] = a & b
            else:
                values[pins["Y"][0]] = a | b
        if len(left) == len(pending):
            sys.exit("copies: the netlist has a combinational loop")
        pending = left
    return values


runs = [simulate(1, 0), simulate(2, 3)]
for signal in sys.argv[2:]:
    bits = [bit for bit, found in names.items() if signal in found]
    if not bits:
        sys.exit(f"copies: no signal {signal}")
    same = None
    inverse = None
    for values in runs:
        value = values[bits[0]]
        run_same = {bit for bit, other in values.items() if other == value}
        run_inverse = {bit for bit, other in values.items() if other == ~value & MASK}
        same = run_same if same is None else same & run_same
        inverse = run_inverse if inverse is None else inverse & run_inverse
    gate_outputs = lambda found: sorted({n for bit in found for n in names.get(bit, []) if n.endswith(".Y")})
    print(f"{signal} same: {' '.join(gate_outputs(same))}")
    print(f"{signal} inverse: {' '.join(gate_outputs(inverse))}")
