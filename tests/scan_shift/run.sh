#!/usr/bin/env bash
set -uo pipefail

good=$1
cells=$2
work=$3
rm -rf "$work"
mkdir -p "$work"

python3 tests/scan_shift/break_chain.py "$good" "$work/broken.v" | tee "$work/break.log"
[ ${PIPESTATUS[0]} -eq 0 ] || exit 1
flop=$(sed -n 's/^rewired \(.*\)\/SI from .*$/\1/p' "$work/break.log")

# the check must fail: the trace on the rewired flop, the simulation on the chains behind the shut clock gate
if scripts/scan_shift/run.sh "$work/broken.v" "$cells" "$work/check" > "$work/check.log" 2>&1; then
  echo "scan shift passed a broken netlist"
  exit 1
fi
if ! grep -qF "$flop/SI is driven by" "$work/check.log"; then
  echo "scan shift did not report the rewired scan input of $flop"
  tail -30 "$work/check.log"
  exit 1
fi
if ! awk '$2 > 0 && / at cycle /' "$work/check/result.log" | grep -q .; then
  echo "scan shift simulated every traced chain clean with a clock gate shut"
  tail -30 "$work/check.log"
  exit 1
fi
grep -E "^scan chains:|^ +[0-9]+ +[0-9]+ +(odd|even) .*(at cycle|not traced)|^SCAN SHIFT FAIL" "$work/check.log"
echo "scan shift failed the broken netlist as expected"
