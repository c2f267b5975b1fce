#!/usr/bin/env bash
set -euo pipefail

work=$1
mkdir -p "$work"

GOOD_ODB=$MPC_TARGETS_ODB BROKEN_ODB=$work/broken.odb openroad -no_init -exit tests/targets/break.tcl > "$work/break.log" 2>&1

# 5 ps clock transition limit
cp "$FUNC_SDC" "$work/tight.sdc"
echo "set_max_transition -clock_path 5 [get_clocks clk_core]" >> "$work/tight.sdc"

# each fault must fail
status=0
MPC_TARGETS_ODB=$work/broken.odb MPC_UTILISATION_TOLERANCE=0.1 MPC_SDC=$FUNC_SDC \
  openroad -no_init -exit scripts/targets/targets.tcl > "$work/targets.log" 2>&1 || status=$?
if [ $status -eq 0 ]; then
  echo "targets passed a broken database"
  exit 1
fi
status=0
MPC_SDC=$work/tight.sdc MPC_TARGETS_MODE=func openroad -no_init -exit scripts/targets/clock_slew.tcl > "$work/clock_slew.log" 2>&1 || status=$?
if [ $status -eq 0 ]; then
  echo "clock_slew passed a 5 ps clock transition limit"
  exit 1
fi
for name in utilisation hold_buffers routing_layers bank_clock_buffers; do
  if ! grep -q "^FAIL  $name:" "$work/targets.log"; then
    echo "targets did not report $name"
    grep -E "^(pass|FAIL)" "$work/targets.log" || tail -n 5 "$work/targets.log"
    exit 1
  fi
done
if ! grep -q "^FAIL  clock_slew_func_clk_core:" "$work/clock_slew.log"; then
  echo "clock_slew did not report clk_core"
  grep -E "^(pass|FAIL|n/a)" "$work/clock_slew.log" || tail -n 5 "$work/clock_slew.log"
  exit 1
fi
grep -h "^FAIL" "$work/targets.log" "$work/clock_slew.log"
echo "targets failed the broken inputs as expected"
