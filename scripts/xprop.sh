#!/bin/bash
# Four-state simulation of the RTL in Icarus. No control output of l1d may be
# unknown once reset has acted.
set -u
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=${2:-build/l1d/xprop}
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "XPROP FAIL reading the file list of design.json"
  exit 1
}
sources=()
for file in $files; do
  if [ ! -f "$rtl/$(basename "$file")" ]; then
    echo "XPROP FAIL no $rtl/$(basename "$file")"
    exit 1
  fi
  sources+=("$rtl/$(basename "$file")")
done

# kit models of the macros and the clock gate
# Icarus rejects the macros' specify blocks. The kit's write ORs new data into
# the old word, which would leave every word written after power-up unknown, so
# it is made a plain write, as on the macro.
kit=$FLOW_HOME/platforms/asap7/verilog
for macro in fakeram7_256x256 fakeram7_256x32; do
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$macro.v" > "$out/$macro.v"
  if ! grep -q "mem\[addr_in\] <= wd_in;" "$out/$macro.v" || grep -q "specify" "$out/$macro.v"; then
    echo "XPROP FAIL the kit's model of $macro has changed, see $out/$macro.v"
    exit 1
  fi
done
seq=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  sed -n '/^primitive altos_latch (/,/^endprimitive/{p;/^endprimitive/q}' "$seq"
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$seq"
} > "$out/icg.v"
if ! grep -q "^endmodule" "$out/icg.v"; then
  echo "XPROP FAIL no ICGx1_ASAP7_75t_R in $seq"
  exit 1
fi

iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb tests/xprop/xprop_tb.sv "${sources[@]}" \
  "$out/fakeram7_256x256.v" "$out/fakeram7_256x32.v" "$out/icg.v" > "$out/compile.log" 2>&1 || {
  grep -v "sorry: constant selects" "$out/compile.log" | tail -n 20
  echo "XPROP FAIL compiling the bench, see $out/compile.log"
  exit 1
}
start=$SECONDS
vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1
grep -v "^warning: ce_in" "$out/sim.log" | grep -v "^VCD"
echo "simulation: $((SECONDS - start)) s"
if [ "$(grep -c '^XPROP ' "$out/sim.log")" -ne 1 ] || ! grep -q "^XPROP PASS" "$out/sim.log"; then
  echo "XPROP FAIL see $out/sim.log"
  exit 1
fi
