#!/usr/bin/env bash
# the rc fit check fails on a missing table, database or parasitics file, and names it, before it reads the design
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/reports/test_rc_fit}
mkdir -p "$work"
export MPC_OUT=$OUT TECH_DIR=$TECH MPC_SDC=$SDC NUM_THREADS
export MPC_RC_NETS=1000 MPC_RC_MEDIAN_PCT=10 MPC_RC_P95_PCT=25 MPC_RC_WORK=$work

# stand-ins, which the check must not get as far as reading
touch "$work/design.odb" "$work/design.spef"
missing=$work/missing

for input in table database parasitics; do
  table=flow/rc_fit.tcl
  odb=$work/design.odb
  spef=$work/design.spef
  case $input in
    table) table=$missing ;;
    database) odb=$missing ;;
    parasitics) spef=$missing ;;
  esac
  if MPC_RC_TABLE=$table MPC_RC_ODB=$odb MPC_RC_SPEF=$spef openroad -no_init -exit scripts/rc_fit/check.tcl > "$work/$input.log" 2>&1; then
    tail -n 5 "$work/$input.log"
    echo "rc fit: passed with no $input"
    exit 1
  fi
  grep -q "rc_fit: cannot read $missing" "$work/$input.log" || { tail -n 5 "$work/$input.log"; echo "rc fit: the missing $input was not named"; exit 1; }
done
echo "rc fit: a missing table, database or parasitics file fails the check"

# a net whose parasitics leave a load unconnected is named, and a connected one is not
if ! openroad -no_init -exit tests/rc_fit/unreached.tcl > "$work/unreached.log" 2>&1; then
  tail -n 5 "$work/unreached.log"
  echo "rc fit: the unreached load was not found"
  exit 1
fi
echo "rc fit: an estimate that misses a load is named"
