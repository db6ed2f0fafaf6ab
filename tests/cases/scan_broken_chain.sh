#!/bin/bash
# A copy of the netlist in which one scan flop has its SE pin tied low. The SI
# wiring is intact, so only the shift simulation can see the break.
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/l1d/7_final.v}
out=${2:-build/l1d/scan_shift/scan_broken_chain}
mkdir -p "$out"

awk -v target=5000 '
  /^ *SDFH[A-Za-z0-9_]* / { count++ }
  count == target && !done && /\.SE\(/ {
    sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)")
    done = 1
  }
  { print }' "$netlist" > "$out/netlist.v"
changed=$(diff "$netlist" "$out/netlist.v" | grep -c "^>")
if [ "$changed" -ne 1 ]; then
  echo "bad case scan_broken_chain: $changed lines changed in the copy, expected 1"
  exit 1
fi
flop=$(awk -v target=5000 '/^ *SDFH[A-Za-z0-9_]* / && ++count == target { print $2 }' "$netlist")

if bash scripts/scan_shift.sh "$out/netlist.v" "$out" > "$out/run.log" 2>&1; then
  echo "bad case scan_broken_chain: the shift simulation passed with SE of $flop tied low"
  exit 1
elif grep -qE "mismatches +[1-9]" "$out/run.log"; then
  echo "bad case scan_broken_chain: failed as intended, SE of $flop tied low"
  grep -E "mismatches +[1-9]" "$out/run.log"
else
  echo "bad case scan_broken_chain: the run stopped without a chain mismatch, see $out/run.log"
  exit 1
fi
