"""Compare each net's routing in two DEFs written by scripts/eco_incremental_probe.tcl.

Usage: python3 scripts/eco_incremental_compare.py before.def after.def
Prints how many nets kept their routing exactly, which changed, and which are
new or gone. Fails when either DEF has no NETS section or no routed net.
"""
import re, sys

def nets(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no NETS section")
    result = {}
    for block in re.split(r"\n(?=\s*- )", match.group(1)):
        block = block.strip()
        if not block.startswith("- "):
            continue
        name = block.split()[1]
        routing = re.sub(r"\s+", " ", block.split("+ ROUTED", 1)[1]) if "+ ROUTED" in block else ""
        result[name] = routing
    if not any(result.values()):
        sys.exit(f"{path}: no routed net")
    return result

before, after = nets(sys.argv[1]), nets(sys.argv[2])
kept = [n for n in before if n in after and before[n] == after[n]]
changed = [n for n in before if n in after and before[n] != after[n]]
gone = [n for n in before if n not in after]
new = [n for n in after if n not in before]
print(f"nets before {len(before)}, after {len(after)}")
print(f"kept exactly: {len(kept)}; routing changed: {len(changed)}; new: {len(new)}; gone: {len(gone)}")
for n in changed[:40]:
    print(f"changed: {n}")
for n in new:
    print(f"new: {n}")
