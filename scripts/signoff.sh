#!/bin/bash
# Full sign-off of the built layouts, release 1.0 and the release 1.2 ECO on
# it: the signoff command's checks and the project's own for each. An own check that fails is open only while signoff/pending
# has a row under its key, and a row under a passing check is an error.
# Usage: scripts/signoff.sh [extra signoff arguments, such as --record]
set -u
cd "$(dirname "$0")/.."
out=build/signoff/own
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0
open=0

pending_row() {
  grep -E "^$1[[:space:]]" signoff/pending
}

own() {
  local key=$1
  shift
  local log=$out/$key.log
  local start=$SECONDS
  local status=0
  "$@" > "$log" 2>&1 || status=1
  local verdict
  if [ $status -eq 0 ]; then
    if pending_row "$key" > /dev/null; then
      verdict="FAIL $key: passes, so its row in signoff/pending must go"
      failed=$((failed + 1))
    else
      verdict="PASS $key"
    fi
  elif pending_row "$key" > /dev/null; then
    verdict="OPEN $key: $(pending_row "$key" | sed -E 's/^[^[:space:]]+[[:space:]]+//')"
    open=$((open + 1))
  else
    verdict="FAIL $key, see $log"
    failed=$((failed + 1))
  fi
  echo "$verdict ($((SECONDS - start)) s)" | tee -a "$summary"
}

# the signoff command on each configuration, every group, both modes and
# corners, beside the own checks
signoff run signoff/l1d.toml -j 6 "$@" > build/signoff/l1d.log 2>&1 &
signoff_pid=$!
signoff run signoff/l1d-1.2.toml -j 6 "$@" > build/signoff/l1d-1.2.log 2>&1 &
eco_pid=$!

# own checks
own scan_shift make scan-shift
own xprop make xprop
own scan_chains make check-scan
own utilization make check-utilization
own slvt make check-slvt
own skew make check-skew METRICS_SPEF=build/l1d/views/l1d_SS.spef
own floorplan make check-floorplan
own liberty_strip make check-liberty-strip

# the same own checks on release 1.2, where its layout or RTL differs
eco=build/l1d-1.2
own eco_scan_shift make scan-shift BUILD=$eco ROUTED_DB=$eco/6_4_patch.odb
own eco_xprop bash scripts/xprop.sh $eco/src/rtl $eco/xprop
own eco_scan_chains make check-scan METRICS_DB=$eco/7_final.odb METRICS_LOGS=$eco/logs/metrics
own eco_utilization make check-utilization METRICS_DB=$eco/7_final.odb METRICS_LOGS=$eco/logs/metrics
own eco_slvt make check-slvt METRICS_DB=$eco/7_final.odb METRICS_LOGS=$eco/logs/metrics
own eco_skew make check-skew METRICS_DB=$eco/7_final.odb METRICS_SPEF=$eco/views/l1d_SS.spef \
  METRICS_LOGS=$eco/logs/metrics

signoff_status=0
for config in l1d l1d-1.2; do
  if [ $config = l1d ]; then
    wait $signoff_pid || signoff_status=1
  else
    wait $eco_pid || signoff_status=1
  fi
  grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF" build/signoff/$config.log | sed "s/^/$config: /" | tee -a "$summary"
  verdict=$(grep -E "^SIGNOFF" build/signoff/$config.log | tail -n 1)
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "own checks: $failed failed, $open open; signoff exit $signoff_status" | tee -a "$summary"
[ $failed -eq 0 ]
