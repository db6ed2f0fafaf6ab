#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${L1D_TB_BUILD:-$root/build/tb}
period=${L1D_TB_PERIOD:-1.111}
cd "$root"
mkdir -p "$out"

bench="tb/l1d_ref_model.sv tb/l1d_l2_model.sv tb/l1d_core_model.sv tb/l1d_traffic.sv tb/l1d_tb.sv"
rtl=${L1D_TB_RTL:-$(ls rtl/*.sv)}

verilator --binary --timing -j ${L1D_TB_JOBS:-2} -Wno-fatal -Wno-lint -Wno-style \
  --top-module l1d_tb -Mdir "$out/obj" -o l1d_tb \
  $rtl $bench tb/models/*.sv tb/l1d_probe.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$out/build.log"
  echo "build FAIL"
  exit 1
fi

runs=${L1D_TB_RUNS:-"virus hits replay stores evict invalidate credits drain random:1 reset_core reset_apb bist m1 m2 m3 p2 invalidate_overlap victim predictor_reset p1 p3 p4 p5 fill_slot p2_terms bist_fault"}
failed=0
total_start=$(date +%s.%N)
for run in $runs; do
  test=${run%%:*}
  args="+test=$test"
  name=$test
  case "$run" in
    *:*) args="$args +seed=${run#*:}"; name="$test seed ${run#*:}" ;;
  esac
  log="$out/$test.log"
  start=$(date +%s.%N)
  "$out/obj/l1d_tb" $args +period_ns=$period ${L1D_TB_PLUSARGS:-} > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $verdict = FAIL ]; then
    grep -m 1 -e "BENCH FAIL" -e "%Error" "$log" | sed 's/^/    /'
  fi
done
printf 'total %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ $failed -eq 0 ]
