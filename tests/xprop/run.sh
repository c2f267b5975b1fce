#!/usr/bin/env bash
set -uo pipefail

good=$1
cells=$2
work=$3
rm -rf "$work"
mkdir -p "$work"

python3 tests/xprop/unreset_output.py "$good" "$work/broken.v" || exit 1

# the check must fail, and on the output that the flag drives
if scripts/xprop/run.sh "$work/broken.v" "$cells" "$work/check" > "$work/check.log" 2>&1; then
  echo "xprop passed a netlist with an unreset output"
  exit 1
fi
if ! grep -q "ring_out_valid is unknown" "$work/check.log"; then
  echo "xprop did not report ring_out_valid"
  tail -30 "$work/check.log"
  exit 1
fi
grep -E "is unknown|^(output|fill_tready|pix_|ring_out)|^XPROP FAIL" "$work/check.log"
echo "xprop failed the netlist with an unreset output as expected"
