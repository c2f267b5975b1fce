#!/usr/bin/env bash
# usage: run.sh REVISION FILE TOP [WIRE...]
# proves that module TOP in FILE of the working tree equals the same file at REVISION, register for register; the
# other RTL files come from the working tree on both sides. WIRE names internal nets whose meaning was changed on
# purpose, which are then not matched by name. The script fails unless yosys proves every matched net.
set -euo pipefail

revision=$1
file=$2
top=$3
shift 3

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

git show "$revision:$file" > "$work/gold.sv"
printf '%s\n' "$@" > "$work/blacklist.txt"
others=$(ls rtl/pkg/*.sv rtl/*.sv | grep -v -x "$file" | tr '\n' ' ')

prepare() {
  echo "read_slang $others $1 --top $top"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  echo "async2sync"
  echo "opt_clean"
  echo "rename $top $2"
  echo "design -stash $2"
}

{
  prepare "$work/gold.sv" gold
  prepare "$file" gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make -blacklist $work/blacklist.txt gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -undef"
  echo "equiv_induct -undef"
  echo "equiv_status -assert"
} > "$work/equiv.ys"

if ! yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null; then
  grep -E 'unproven|ERROR' "$work/equiv.log" | tail -5
  echo "rtl-equiv: FAIL, $top in $file differs from $revision"
  exit 1
fi
grep -E 'Found [0-9]+ \$equiv cells|are proven' "$work/equiv.log" | tail -2
echo "rtl-equiv: PASS, $top in $file equals $revision"
