#!/usr/bin/env bash
set -uo pipefail

logs=$1
mkdir -p "$logs"
status=0

step() {
  local name=$1
  shift
  if ! "$@" > "$logs/$name.log" 2>&1; then
    status=1
    if ! grep -q '^FAIL ' "$logs/$name.log"; then
      echo "FAIL  $name: ended without a verdict, see $logs/$name.log"
      tail -n 3 "$logs/$name.log"
    fi
  fi
  grep -E '^(pass|FAIL|n/a) ' "$logs/$name.log"
}

# floorplan, pins and slvt
step check_floorplan env MPC_CHECK_ODB="$MPC_TARGETS_ODB" MPC_SDC="$FUNC_SDC" openroad -no_init -exit scripts/check_floorplan.tcl

step targets env MPC_SDC="$FUNC_SDC" openroad -no_init -exit scripts/targets/targets.tcl

# clock transition per mode
step clock_slew_func env MPC_SDC="$FUNC_SDC" MPC_TARGETS_MODE=func openroad -no_init -exit scripts/targets/clock_slew.tcl
step clock_slew_shift env MPC_SDC="$SHIFT_SDC" MPC_TARGETS_MODE=shift openroad -no_init -exit scripts/targets/clock_slew.tcl

if [ $status -ne 0 ]; then
  echo "targets: failed, logs in $logs"
  exit 1
fi
echo "targets: all passed"
