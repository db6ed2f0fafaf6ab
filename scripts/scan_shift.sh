#!/bin/bash
# Shifts a pattern through every scan chain of a netlist in Icarus.
set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/l1d/7_final.v}
out=${2:-build/l1d/scan_shift}
mkdir -p "$out"

if [ ! -f "$netlist" ]; then
  echo "SCAN FAIL no netlist $netlist"
  exit 1
fi

# chain lengths and inversions from the netlist
NETLIST=$netlist CHAINS=$out/chains.txt MEMBERS=$out/members.txt \
  openroad -exit -no_init -threads 1 tests/scan/chains.tcl > "$out/chains.log" 2>&1
status=$?
grep -E "^(problem|chains):" "$out/chains.log"
if [ $status -ne 0 ] || ! grep -q "^chains: .* 0 problems" "$out/chains.log"; then
  echo "SCAN FAIL tracing the chains of $netlist, see $out/chains.log"
  exit 1
fi

# cell models for every flavor, from the kit's RVT models
# Flop and latch outputs get 100 ps, so that a zero-delay clock tree or clock
# gate cannot let the next flop of a chain take the new value in the same edge.
kit=$FLOW_HOME/platforms/asap7/verilog
cells=$out/cells.v
: > "$cells"
for flavor in R L SL; do
  for file in "$kit"/stdcell/asap7sc7p5t_*.v "$kit"/stdcell/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
        -e 's/^\tbuf (\(QN\?\), /\tbuf #0.1 (\1, /' "$file" >> "$cells"
  done
done

# the kit's macro models without their specify blocks, which Icarus rejects,
# and without the warning that they print at every unknown address in shift
for macro in fakeram7_256x256 fakeram7_256x32; do
  sed -e "/^ *specify/,/^ *endspecify/d" -e "/\$display/d" "$kit/$macro.v" > "$out/$macro.v"
done

plusargs=()
while read -r chain length inverted clock; do
  case $clock in
    clk) on_pclk=0 ;;
    pclk) on_pclk=1 ;;
    *) echo "SCAN FAIL chain $chain is clocked from '$clock'"; exit 1 ;;
  esac
  plusargs+=("+length$chain=$length" "+inverted$chain=$inverted" "+pclk$chain=$on_pclk")
done < "$out/chains.txt"

start=$SECONDS
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.sv "$netlist" "$cells" \
  "$out/fakeram7_256x256.v" "$out/fakeram7_256x32.v" > "$out/compile.log" 2>&1 || {
  tail -n 20 "$out/compile.log"
  echo "SCAN FAIL compiling the bench, see $out/compile.log"
  exit 1
}
vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
grep -E "^chain |^SCAN " "$out/sim.log"
echo "compile and simulation: $((SECONDS - start)) s"
if [ "$(grep -c '^SCAN ' "$out/sim.log")" -ne 1 ] || ! grep -q "^SCAN PASS" "$out/sim.log"; then
  tail -n 5 "$out/sim.log"
  echo "SCAN FAIL see $out/sim.log"
  exit 1
fi
