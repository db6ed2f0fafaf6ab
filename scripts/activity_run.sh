#!/bin/bash
# Usage: scripts/activity_run.sh OUT_DIR
set -u
cd "$(dirname "$0")/.."
out=$1
period=1.111
mkdir -p "$out"

# bench build with SAIF tracing, from the files that sign-off builds
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') || exit 1
verilator --binary --timing --trace-saif -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module l1d_tb -Mdir "$out/obj" -o l1d_tb \
  $files tb/models/*.sv scripts/activity_dump.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "activity_run: bench build failed, see $out/build.log"
  exit 1
}

# whole run, for its verdict and the window of the measured phase
"$out/obj/l1d_tb" +test=virus +period_ns=$period > "$out/virus.log" 2>&1
if [ "$(grep -v '^- ' "$out/virus.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "activity_run: +test=virus did not end with BENCH PASS, see $out/virus.log"
  exit 1
fi
start=$(awk '$1 == "FIGURE" && $2 == "virus_start_ns" { print $3 }' "$out/virus.log")
end=$(awk '$1 == "FIGURE" && $2 == "virus_end_ns" { print $3 }' "$out/virus.log")
if [ -z "$start" ] || [ -z "$end" ]; then
  echo "activity_run: no FIGURE virus_start_ns or virus_end_ns in $out/virus.log"
  exit 1
fi

# same run again, traced over the measured phase alone
rm -f "$out/virus.saif"
"$out/obj/l1d_tb" +test=virus +period_ns=$period +activity_saif="$out/virus.saif" \
  +activity_from_ns=$start +activity_to_ns=$end > "$out/virus_window.log" 2>&1
if ! grep -q '^activity: window' "$out/virus_window.log" || [ ! -s "$out/virus.saif" ]; then
  echo "activity_run: the traced run wrote no window, see $out/virus_window.log"
  exit 1
fi
echo "activity_run: window $start to $end ns, $(wc -c < "$out/virus.saif") bytes of SAIF"
