#!/usr/bin/env bash
set -uo pipefail

netlist=$1
cells=$2
out=$3
scripts=$(dirname "$0")
bank_model=rtl/model/fakeram_256x128.sv

for tool in python3 iverilog vvp; do
  command -v $tool >/dev/null || { echo "SCAN SHIFT FAIL: $tool not found" >&2; exit 1; }
done
for file in "$netlist" "$cells" $bank_model; do
  [ -f "$file" ] || { echo "SCAN SHIFT FAIL: $file not found" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
status=0

# chains from the netlist
python3 $scripts/trace_chains.py "$netlist" "$cells" $bank_model --out "$out" | tee "$out/chains.log"
[ ${PIPESTATUS[0]} -eq 0 ] || status=1
[ -s "$out/stimulus.mem" ] || { echo "SCAN SHIFT FAIL: no stimulus written" >&2; exit 1; }

# shift simulation
start=$SECONDS
iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" $scripts/scan_shift_tb.sv "$cells" $bank_model "$netlist" > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry: ifnone" "$out/compile.log" | tail -20 >&2
  echo "SCAN SHIFT FAIL: compile failed, see $out/compile.log" >&2
  exit 1
fi
echo "compiled in $((SECONDS - start)) s"

start=$SECONDS
cycles=$(wc -l < "$out/stimulus.mem")
timeout 1200 vvp -n "$out/scan_shift.vvp" +stimulus="$out/stimulus.mem" +observed="$out/observed.txt" +cycles=$cycles > "$out/sim.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "^SCAN SHIFT DONE" "$out/sim.log"; then
  tail -20 "$out/sim.log" >&2
  echo "SCAN SHIFT FAIL: simulation did not finish, see $out/sim.log" >&2
  exit 1
fi
echo "simulated $cycles cycles in $((SECONDS - start)) s"

# comparison
python3 $scripts/check_shift.py "$out/chains.txt" "$out/stimulus.mem" "$out/observed.txt" | tee "$out/result.log"
[ ${PIPESTATUS[0]} -eq 0 ] || status=1

if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: $netlist" >&2
fi
exit $status
