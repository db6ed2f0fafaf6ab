#!/bin/bash
# A copy of the netlist in which two neighbouring flops of chain 2 exchange
# their SI nets, so the first shifts into itself and the chain skips it.
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/l1d/7_final.v}
out=${2:-build/l1d/scan_shift/scan_swapped_flops}
mkdir -p "$out"

NETLIST=$netlist CHAINS=$out/good_chains.txt MEMBERS=$out/good_members.txt \
  openroad -exit -no_init -threads 1 tests/scan/chains.tcl > "$out/good_chains.log" 2>&1
# odb escapes brackets, and the netlist escapes the whole name instead
first=$(awk '$1 == 2 && $2 == 100 { print $3 }' "$out/good_members.txt" | tr -d '\\')
second=$(awk '$1 == 2 && $2 == 101 { print $3 }' "$out/good_members.txt" | tr -d '\\')
if [ -z "$first" ] || [ -z "$second" ]; then
  echo "bad case scan_swapped_flops: chain 2 of the netlist has no flops 100 and 101, see $out/good_chains.log"
  exit 1
fi

# the SI net of each flop, then the copy with the two exchanged
si_net() {
  awk -v name="$1" '
    { instance = $2; sub(/^\\/, "", instance) }
    instance == name { found = 1 }
    found && /\.SI\(/ { match($0, /\.SI\([^)]*\)/); print substr($0, RSTART + 4, RLENGTH - 5); exit }' "$netlist"
}
# names go through the environment, because awk -v reads backslashes as escapes
export FIRST=$first SECOND=$second FIRST_NET=$(si_net "$first") SECOND_NET=$(si_net "$second")
awk '
  { name = $2; sub(/^\\/, "", name) }
  name == ENVIRON["FIRST"] { instance = 1 }
  name == ENVIRON["SECOND"] { instance = 2 }
  instance && match($0, /\.SI\([^)]*\)/) {
    net = instance == 1 ? ENVIRON["SECOND_NET"] : ENVIRON["FIRST_NET"]
    $0 = substr($0, 1, RSTART - 1) ".SI(" net ")" substr($0, RSTART + RLENGTH)
    instance = 0
  }
  { print }' "$netlist" > "$out/netlist.v"
changed=$(diff "$netlist" "$out/netlist.v" | grep -c "^>")
if [ "$changed" -ne 2 ]; then
  echo "bad case scan_swapped_flops: $changed lines changed in the copy, expected 2"
  exit 1
fi

if bash scripts/scan_shift.sh "$out/netlist.v" "$out" > "$out/run.log" 2>&1; then
  echo "bad case scan_swapped_flops: the shift check passed with the SI nets of $first and $second exchanged"
  exit 1
elif grep -qE "^problem:|mismatches +[1-9]" "$out/run.log"; then
  echo "bad case scan_swapped_flops: failed as intended, SI nets of $first and $second exchanged"
  grep -E "^problem:|mismatches +[1-9]" "$out/run.log"
else
  echo "bad case scan_swapped_flops: the run stopped without a chain fault, see $out/run.log"
  exit 1
fi
