#!/bin/bash
# A copy of the RTL in which apb_pslverr loses its reset. The four-state run
# must then report apb_pslverr unknown while presetn is asserted.
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/l1d/xprop/xprop_no_pslverr_reset}
mkdir -p "$out/rtl"

cp rtl/*.sv "$out/rtl/"
sed -i "/^ *apb_pslverr <= 1'b0;$/d" "$out/rtl/l1d_apb_regs.sv"
removed=$(diff rtl/l1d_apb_regs.sv "$out/rtl/l1d_apb_regs.sv" | grep -c "^<")
if [ "$removed" -ne 1 ]; then
  echo "bad case xprop_no_pslverr_reset: $removed lines removed from the copy, expected 1"
  exit 1
fi

if bash scripts/xprop.sh "$out/rtl" "$out" > "$out/run.log" 2>&1; then
  echo "bad case xprop_no_pslverr_reset: the four-state check passed without the reset"
  exit 1
elif grep -q "^apb_pslverr  *unknown in" "$out/run.log"; then
  echo "bad case xprop_no_pslverr_reset: failed as intended ($(grep "^apb_pslverr  *unknown in" "$out/run.log"))"
else
  echo "bad case xprop_no_pslverr_reset: the run stopped without apb_pslverr unknown, see $out/run.log"
  exit 1
fi
