#!/usr/bin/env bash
set -uo pipefail

netlist=$1
cells=$2
out=$3
scripts=$(dirname "$0")
bank_model=rtl/model/fakeram_256x128.sv

for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "XPROP FAIL: $tool not found" >&2; exit 1; }
done
for file in "$netlist" "$cells" $bank_model; do
  [ -f "$file" ] || { echo "XPROP FAIL: $file not found" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

start=$SECONDS
iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" $scripts/xprop_tb.sv "$cells" $bank_model "$netlist" > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry: ifnone" "$out/compile.log" | tail -20 >&2
  echo "XPROP FAIL: compile failed, see $out/compile.log" >&2
  exit 1
fi
echo "compiled in $((SECONDS - start)) s"

start=$SECONDS
timeout 1200 vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
echo "simulated in $((SECONDS - start)) s"
if [ $status -ne 0 ] || [ "$(grep -c '^XPROP PASS' "$out/sim.log")" -ne 1 ]; then
  echo "XPROP FAIL: $netlist" >&2
  exit 1
fi
