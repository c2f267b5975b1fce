#!/usr/bin/env bash
set -euo pipefail

good=$1
work=build/flow/check_test
mkdir -p "$work"
export MPC_OUT=$OUT TECH_DIR=$TECH NUM_THREADS=$NUM_CORES

GOOD_ODB=$good BROKEN_ODB=$work/broken.odb MPC_SDC=$SDC openroad -no_init -exit tests/check_floorplan/break.tcl > "$work/break.log" 2>&1

# constraints with a pattern that matches nothing and an output left without a delay
grep -v "get_ports fill_tready\]$" "$SDC" > "$work/broken.sdc"
echo "set_false_path -to [get_ports no_such_port]" >> "$work/broken.sdc"

# the check must fail, and for each fault put in
if MPC_CHECK_ODB=$work/broken.odb MPC_CHECK_LEGALISE=1 MPC_SDC=$work/broken.sdc openroad -no_init -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
  echo "check_floorplan passed a broken database"
  exit 1
fi
for name in constraints check_setup bank_row supply_pins chain_domains clock_pockets; do
  if ! grep -q "^FAIL  $name:" "$work/check.log"; then
    echo "check_floorplan did not report $name"
    grep -E "^(pass|FAIL)" "$work/check.log"
    exit 1
  fi
done
grep -E "^FAIL" "$work/check.log"
echo "check_floorplan failed the broken database as expected"
